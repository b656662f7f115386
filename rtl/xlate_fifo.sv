module xlate_fifo (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic         push,
  input  logic [205:0] push_data,

  output logic         out_valid,
  input  logic         out_ready,
  output logic [205:0] out_data,
  output logic         popped
);

  // the head register and seven stored entries make eight
  localparam int STORE_DEPTH = 7;

  logic         pop;
  logic         head_free;
  logic         store_nonempty;
  logic         head_load;
  logic         store_push;
  logic         store_pop;
  logic [2:0]   write_pointer;
  logic [2:0]   read_pointer;
  logic [2:0]   stored;
  logic [205:0] entry [STORE_DEPTH];
  logic         head_clk;

  assign pop = out_valid & out_ready;
  assign popped = pop;

  // a push goes straight to the head when nothing is stored ahead of it
  assign head_free = ~out_valid | pop;
  assign store_nonempty = stored != 3'd0;
  assign head_load = head_free & (store_nonempty | push);
  assign store_pop = head_free & store_nonempty;
  assign store_push = push & ~(head_free & ~store_nonempty);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      write_pointer <= '0;
      read_pointer <= '0;
      stored <= '0;
    end else begin
      out_valid <= ~head_free | store_nonempty | push;
      if (store_push) begin
        write_pointer <= (write_pointer == 3'(STORE_DEPTH - 1)) ? 3'd0 : write_pointer + 3'd1;
      end
      if (store_pop) begin
        read_pointer <= (read_pointer == 3'(STORE_DEPTH - 1)) ? 3'd0 : read_pointer + 3'd1;
      end
      stored <= stored + {2'd0, store_push} - {2'd0, store_pop};
    end
  end

  // storage, one clock gate per entry
  for (genvar i = 0; i < STORE_DEPTH; i++) begin : g_entry
    logic         entry_clk;
    logic [205:0] data;

    clock_gate u_entry_clock_gate (
      .clk(clk),
      .enable(store_push && write_pointer == 3'(i)),
      .test_enable(scan_en),
      .gated_clk(entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      data <= push_data;
    end

    assign entry[i] = data;
  end

  // head register
  // The head drives the output pins directly and is reset, so the outputs are
  // known before the first request.
  clock_gate u_head_clock_gate (
    .clk(clk),
    .enable(head_load | ~rst_n),
    .test_enable(scan_en),
    .gated_clk(head_clk)
  );

  always_ff @(posedge head_clk) begin
    if (!rst_n) begin
      out_data <= '0;
    end else if (store_nonempty) begin
      out_data <= entry[read_pointer];
    end else begin
      out_data <= push_data;
    end
  end

endmodule
