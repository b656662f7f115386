module dispatch_register (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,

  // one-hot grant for this slice
  input  logic [3:0]        grant,

  // eastbound request buses, one per port
  input  logic [3:0][4:0]   port_seq,
  input  logic [3:0][15:0]  port_word,
  input  logic [3:0][2:0]   port_byte,
  input  logic [3:0][3:0]   port_opcode,
  input  logic [3:0][10:0]  port_tag,
  input  logic [3:0][63:0]  port_operand_a,
  input  logic [3:0][63:0]  port_operand_b,

  // request into the slice
  output logic              req_valid,
  output logic [1:0]        req_port,
  output logic [4:0]        req_seq,
  output logic [15:0]       req_word,
  output logic [2:0]        req_byte,
  output logic [3:0]        req_opcode,
  output logic [10:0]       req_tag,
  output logic [63:0]       req_operand_a,
  output logic [63:0]       req_operand_b
);

  logic         granted;
  logic [1:0]   port;
  logic [102:0] selected;
  logic         payload_clk;
  logic         swap_granted;
  logic [63:0]  selected_operand_b;
  logic         swap_clk;

  assign granted = |grant;
  assign port = {grant[3] | grant[2], grant[3] | grant[1]};

  // AND-OR selection from the granted port's bus
  always_comb begin
    selected = '0;
    for (int p = 0; p < 4; p++) begin
      selected = selected | ({port_seq[p], port_word[p], port_byte[p], port_opcode[p], port_tag[p], port_operand_a[p]} & {103{grant[p]}});
    end
  end

  // Only a compare-swap reads its swap value, which is clocked in only with
  // one.
  always_comb begin
    swap_granted = 1'b0;
    selected_operand_b = '0;
    for (int p = 0; p < 4; p++) begin
      swap_granted = swap_granted | (grant[p] & (port_opcode[p] == amo_pkg::OP_CAS));
      selected_operand_b = selected_operand_b | (port_operand_b[p] & {64{grant[p]}});
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      req_valid <= 1'b0;
    end else begin
      req_valid <= granted;
    end
  end

  clock_gate u_payload_clock_gate (
    .clk(clk),
    .enable(granted),
    .test_enable(scan_en),
    .gated_clk(payload_clk)
  );

  always_ff @(posedge payload_clk) begin
    req_port <= port;
    {req_seq, req_word, req_byte, req_opcode, req_tag, req_operand_a} <= selected;
  end

  clock_gate u_swap_clock_gate (
    .clk(clk),
    .enable(swap_granted),
    .test_enable(scan_en),
    .gated_clk(swap_clk)
  );

  always_ff @(posedge swap_clk) begin
    req_operand_b <= selected_operand_b;
  end

endmodule
