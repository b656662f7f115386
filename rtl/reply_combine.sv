module reply_combine (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,

  // one port's replies from the eight slices, at most one valid
  input  logic [7:0]        slice_valid,
  input  logic [7:0][10:0]  slice_tag,
  input  logic [7:0][63:0]  slice_data,
  input  logic [7:0][1:0]   slice_status,

  // spine register
  output logic              reply_valid,
  output logic [10:0]       reply_tag,
  output logic [63:0]       reply_data,
  output logic [1:0]        reply_status
);

  logic [10:0] tag_any;
  logic [63:0] data_any;
  logic [1:0]  status_any;
  logic        any_valid;
  logic        payload_clk;

  // the expected sequence number is unique, so the bus is OR-combined
  always_comb begin
    tag_any = '0;
    data_any = '0;
    status_any = '0;
    for (int k = 0; k < 8; k++) begin
      tag_any = tag_any | (slice_tag[k] & {11{slice_valid[k]}});
      data_any = data_any | (slice_data[k] & {64{slice_valid[k]}});
      status_any = status_any | (slice_status[k] & {2{slice_valid[k]}});
    end
  end

  assign any_valid = |slice_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reply_valid <= 1'b0;
    end else begin
      reply_valid <= any_valid;
    end
  end

  clock_gate u_payload_clock_gate (
    .clk(clk),
    .enable(any_valid),
    .test_enable(scan_en),
    .gated_clk(payload_clk)
  );

  always_ff @(posedge payload_clk) begin
    reply_tag <= tag_any;
    reply_data <= data_any;
    reply_status <= status_any;
  end

endmodule
