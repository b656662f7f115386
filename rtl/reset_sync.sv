module reset_sync (
  input  logic clk,
  input  logic reset_in_n,
  input  logic test_mode,
  output logic reset_out_n
);

  logic sync1_n;
  logic sync2_n;
  logic bypass_n;
  logic delay1_n;
  logic delay2_n;

  // asynchronous assertion, synchronous release
  always_ff @(posedge clk or negedge reset_in_n) begin
    if (!reset_in_n) begin
      sync1_n <= 1'b0;
      sync2_n <= 1'b0;
    end else begin
      sync1_n <= 1'b1;
      sync2_n <= sync1_n;
    end
  end

  assign bypass_n = test_mode ? reset_in_n : sync2_n;

  // Two more stages without reset time the assertion from a clock edge too, so no
  // synchronous-reset register can see the reset one cycle before its neighbours.
  always_ff @(posedge clk) begin
    delay1_n <= bypass_n;
    delay2_n <= delay1_n;
  end

  assign reset_out_n = delay2_n;

endmodule
