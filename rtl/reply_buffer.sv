module reply_buffer #(
  parameter int DEPTH = 16,
  parameter int WIDTH = 84,
  localparam int SLOT_BITS = $clog2(DEPTH)
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,

  // slot reservation at issue
  input  logic                 reserve,
  output logic                 slot_available,
  output logic [SLOT_BITS-1:0] reserve_slot,

  // reply from the ALU stage
  input  logic                 write,
  input  logic [SLOT_BITS-1:0] write_slot,
  input  logic [WIDTH-1:0]     write_data,

  // head
  output logic                 head_valid,
  output logic [WIDTH-1:0]     head_data,
  input  logic                 pop
);

  localparam int COUNT_BITS = $clog2(DEPTH + 1);
  localparam logic [SLOT_BITS-1:0] LAST_SLOT = SLOT_BITS'(DEPTH - 1);

  logic [SLOT_BITS-1:0]  allocate_pointer;
  logic [COUNT_BITS-1:0] used;
  logic [COUNT_BITS-1:0] used_after_reserve;
  logic                  full;
  logic                  fills;

  logic [DEPTH-1:0]      head_select;
  logic [DEPTH-1:0]      next_select;
  logic [DEPTH-1:0]      written;
  logic [DEPTH-1:0]      write_decode;
  logic [WIDTH-1:0]      entry [DEPTH];

  logic [WIDTH-1:0]      stored_next;
  logic [WIDTH-1:0]      next_data;
  logic                  next_valid;
  logic [WIDTH-1:0]      hold_data;
  logic                  hold_valid;

  // slot reservation
  always_ff @(posedge clk) begin
    if (!rst_n)
      allocate_pointer <= '0;
    else if (reserve)
      allocate_pointer <= (allocate_pointer == LAST_SLOT) ? '0 : allocate_pointer + 1'b1;
  end

  assign reserve_slot = allocate_pointer;

  // Occupancy is registered, so a pop reaches the issue check one cycle
  // later. pop only picks between two precomputed values here.
  assign used_after_reserve = used + COUNT_BITS'(reserve);
  assign fills = used_after_reserve == COUNT_BITS'(DEPTH);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      used <= '0;
      full <= 1'b0;
    end else begin
      used <= pop ? used_after_reserve - 1'b1 : used_after_reserve;
      full <= fills & ~pop;
    end
  end

  assign slot_available = ~full;

  // entries, each on its own gated clock
  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic             entry_clk;
    logic [WIDTH-1:0] stored;

    assign write_decode[i] = write && (write_slot == SLOT_BITS'(i));

    clock_gate u_gate (
      .clk(clk),
      .enable(write_decode[i]),
      .test_enable(scan_en),
      .gated_clk(entry_clk)
    );

    always_ff @(posedge entry_clk)
      stored <= write_data;

    assign entry[i] = stored;
  end

  // written flags
  always_ff @(posedge clk) begin
    if (!rst_n)
      written <= '0;
    else
      written <= write_decode | (written & ~(head_select & {DEPTH{pop}}));
  end

  // head pointer, one-hot
  assign next_select = {head_select[DEPTH-2:0], head_select[DEPTH-1]};

  always_ff @(posedge clk) begin
    if (!rst_n)
      head_select <= DEPTH'(1);
    else if (pop)
      head_select <= next_select;
  end

  // entry behind the head, from the array or from this cycle's write
  always_comb begin
    stored_next = '0;
    for (int i = 0; i < DEPTH; i++)
      stored_next = stored_next | ({WIDTH{next_select[i]}} & entry[i]);
  end

  assign next_valid = |(next_select & (written | write_decode));
  assign next_data = |(next_select & write_decode) ? write_data : stored_next;

  // an empty head takes the reply written into its slot
  assign hold_valid = head_valid | |(head_select & write_decode);
  assign hold_data = head_valid ? head_data : write_data;

  // The head register holds a copy of the oldest entry so the outputs come
  // straight from flops. pop arrives late from the top and only steers the
  // last mux in front of it.
  always_ff @(posedge clk) begin
    if (!rst_n)
      head_valid <= 1'b0;
    else
      head_valid <= pop ? next_valid : hold_valid;
  end

  always_ff @(posedge clk)
    head_data <= pop ? next_data : hold_data;

endmodule
