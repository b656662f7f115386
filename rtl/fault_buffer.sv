module fault_buffer (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        push,
  input  logic [10:0] push_tag,
  input  logic [1:0]  push_fault,

  output logic        out_valid,
  input  logic        out_ready,
  output logic [10:0] out_tag,
  output logic [1:0]  out_fault,
  output logic        popped
);

  // the head register and seven stored entries make eight
  localparam int STORE_DEPTH = 7;

  logic        pop;
  logic        head_free;
  logic        store_nonempty;
  logic        head_load;
  logic        store_push;
  logic        store_pop;
  logic [2:0]  write_pointer;
  logic [2:0]  read_pointer;
  logic [2:0]  stored;
  logic [10:0] tag [STORE_DEPTH];
  logic [1:0]  fault [STORE_DEPTH];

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

  // storage
  always_ff @(posedge clk) begin
    if (store_push) begin
      tag[write_pointer] <= push_tag;
      fault[write_pointer] <= push_fault;
    end
  end

  // head register, reset so the outputs are known before the first fault
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_tag <= '0;
      out_fault <= '0;
    end else if (head_load && store_nonempty) begin
      out_tag <= tag[read_pointer];
      out_fault <= fault[read_pointer];
    end else if (head_load) begin
      out_tag <= push_tag;
      out_fault <= push_fault;
    end
  end

endmodule
