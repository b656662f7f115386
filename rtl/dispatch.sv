module dispatch
  import amo_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,
  input  logic             slice_rst_n,

  // port heads, one-hot by the slice they select
  input  logic [3:0][7:0]  head_select,
  output logic [3:0]       head_pop,
  output logic [3:0][4:0]  port_seq,

  // one-hot grants toward the slices' dispatch registers
  output logic [7:0][3:0]  grant,

  // queue credits returned by the slices
  input  logic [7:0]       credit_return
);

  logic [7:0][3:0] request;
  logic [7:0][3:0] masked;
  logic [7:0][3:0] after_last;
  logic [7:0][2:0] credit;
  logic [7:0][2:0] credit_next;
  logic [7:0]      credit_ok;
  logic [7:0]      granted;
  logic [3:0][4:0] seq_carry;

  // heads that select each slice, while it has a credit
  always_comb begin
    for (int k = 0; k < SLICES; k++) begin
      for (int p = 0; p < PORTS; p++) begin
        request[k][p] = head_select[p][k] & credit_ok[k];
      end
    end
  end

  // round robin: the lowest request after the last grant, else the lowest
  always_comb begin
    for (int k = 0; k < SLICES; k++) begin
      masked[k] = request[k] & after_last[k];
      if (masked[k] != 4'd0) begin
        grant[k] = masked[k] & ~(masked[k] - 4'd1);
      end else begin
        grant[k] = request[k] & ~(request[k] - 4'd1);
      end
      granted[k] = |request[k];
    end
  end

  // a port's head selects one slice, so it gets at most one grant
  always_comb begin
    for (int p = 0; p < PORTS; p++) begin
      head_pop[p] = 1'b0;
      for (int k = 0; k < SLICES; k++) begin
        head_pop[p] = head_pop[p] | grant[k][p];
      end
    end
  end

  // the carries come from the counter alone, so a pop passes only an AND and an XOR
  always_comb begin
    for (int p = 0; p < PORTS; p++) begin
      seq_carry[p] = {&port_seq[p][3:0], &port_seq[p][2:0], &port_seq[p][1:0], port_seq[p][0], 1'b1};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      after_last <= '0;
      port_seq <= '0;
    end else begin
      for (int k = 0; k < SLICES; k++) begin
        if (granted[k]) begin
          after_last[k] <= {grant[k][2:0], 1'b0} | {grant[k][1:0], 2'b0} | {grant[k][0], 3'b0};
        end
      end
      for (int p = 0; p < PORTS; p++) begin
        port_seq[p] <= port_seq[p] ^ (seq_carry[p] & {SEQ_BITS{head_pop[p]}});
      end
    end
  end

  // queue credits, four per slice after every slice reset
  always_comb begin
    for (int k = 0; k < SLICES; k++) begin
      credit_next[k] = credit[k] - {2'd0, granted[k]} + {2'd0, credit_return[k]};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || !slice_rst_n) begin
      for (int k = 0; k < SLICES; k++) begin
        credit[k] <= 3'd4;
      end
      credit_ok <= '1;
    end else begin
      for (int k = 0; k < SLICES; k++) begin
        credit[k] <= credit_next[k];
        credit_ok[k] <= credit_next[k] != 3'd0;
      end
    end
  end

endmodule
