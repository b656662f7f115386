module iso_clamp #(
  parameter int WIDTH = 1
) (
  input  logic [WIDTH-1:0] data_in,
  input  logic             pass,
  output logic [WIDTH-1:0] data_out
);

  // one AND cell per bit, so each clamp can be placed at its slice pin
  for (genvar i = 0; i < WIDTH; i++) begin : g_bit
    AND2x2_ASAP7_75t_R u_and (
      .A(data_in[i]),
      .B(pass),
      .Y(data_out[i])
    );
  end

endmodule
