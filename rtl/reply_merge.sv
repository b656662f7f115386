module reply_merge (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  // head of the slice's reply buffer, after its clamp
  input  logic         rsp_valid,
  input  logic [1:0]   rsp_port,
  input  logic [4:0]   rsp_seq,
  input  logic [10:0]  rsp_tag,
  input  logic [63:0]  rsp_data,
  input  logic [1:0]   rsp_status,
  output logic         rsp_pop,

  // delivery pulses, this slice's and the OR over all slices
  output logic [3:0]   delivery,
  input  logic [3:0]   delivered,

  // stop from each port's output stage
  input  logic [3:0]   stop_in,

  // popped reply toward the westbound buses
  output logic [3:0]   reply_valid,
  output logic [10:0]  reply_tag,
  output logic [63:0]  reply_data,
  output logic [1:0]   reply_status
);

  logic [3:0][4:0] expected;
  logic [3:0][4:0] carry;
  logic [3:0]      stop;
  logic            payload_clk;

  // The compare, the OR over the slices and the copy increment close in one cycle, so
  // one reply per cycle can leave on each port. No register may be added in this loop,
  // and the head is compared with all four copies at once to keep the mux out of it.
  always_comb begin
    for (int p = 0; p < 4; p++) begin
      delivery[p] = rsp_valid & (rsp_port == 2'(p)) & (rsp_seq == expected[p]) & ~stop[p];
    end
  end

  assign rsp_pop = |delivery;

  // The carries depend on the copy alone, so a delivery pulse passes only an AND and
  // an XOR on its way into the copy.
  always_comb begin
    for (int p = 0; p < 4; p++) begin
      carry[p] = {&expected[p][3:0], &expected[p][2:0], &expected[p][1:0], expected[p][0], 1'b1};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      expected <= '0;
      stop <= '0;
      reply_valid <= '0;
    end else begin
      for (int p = 0; p < 4; p++) begin
        expected[p] <= expected[p] ^ (carry[p] & {5{delivered[p]}});
      end
      stop <= stop_in;
      reply_valid <= delivery;
    end
  end

  // popped payload
  clock_gate u_payload_clock_gate (
    .clk(clk),
    .enable(rsp_pop),
    .test_enable(scan_en),
    .gated_clk(payload_clk)
  );

  always_ff @(posedge payload_clk) begin
    reply_tag <= rsp_tag;
    reply_data <= rsp_data;
    reply_status <= rsp_status;
  end

endmodule
