module scan_shift_tb;
  timeunit 1ns;
  timeprecision 1ps;

  `include "scan_chains.svh"

  localparam int EXTRA_BITS = 64;
  localparam real PERIOD_NS = 10.0;

  logic shift_clock = 1'b0;
  logic [SCAN_WIDTH-1:0] scan_data_in = '0;
  wire [SCAN_WIDTH-1:0] scan_data_out;

  `include "scan_dut.svh"

  int unsigned seed = 1;
  bit pattern [CHAINS][];
  int compared [CHAINS];
  int mismatches [CHAINS];
  int first_mismatch [CHAINS];
  logic seen_at_first [CHAINS];

  function automatic int pattern_index(int chain, int cycle);
    if (CHAIN_LENGTH[chain] == 0)
      return cycle;
    return cycle - CHAIN_LENGTH[chain] + 1;
  endfunction

  initial begin
    int cycles;
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));

    // random pattern, long enough to fill each chain and then some
    for (int c = 0; c < CHAINS; c++) begin
      pattern[c] = new[CHAIN_LENGTH[c] + EXTRA_BITS];
      for (int i = 0; i < pattern[c].size(); i++)
        pattern[c][i] = 1'($urandom);
      compared[c] = 0;
      mismatches[c] = 0;
      first_mismatch[c] = -1;
      scan_data_in[CHAIN_IN[c]] = pattern[c][0];
    end
    cycles = 2 * LONGEST + EXTRA_BITS;

    // shift, compare each chain output before the next input bit
    for (int m = 0; m < cycles; m++) begin
      #(PERIOD_NS / 2) shift_clock = 1'b1;
      #(PERIOD_NS / 2) shift_clock = 1'b0;
      for (int c = 0; c < CHAINS; c++) begin
        int index;
        logic expected;
        logic actual;
        index = pattern_index(c, m);
        if (index >= 0 && index < pattern[c].size()) begin
          expected = pattern[c][index] ^ CHAIN_INVERTED[c];
          actual = scan_data_out[CHAIN_OUT[c]];
          compared[c]++;
          if (actual !== expected) begin
            if (mismatches[c] == 0) begin
              first_mismatch[c] = index;
              seen_at_first[c] = actual;
            end
            mismatches[c]++;
          end
        end
        scan_data_in[CHAIN_IN[c]] = (m + 1 < pattern[c].size()) ? pattern[c][m + 1] : 1'b0;
      end
    end

    // one result per chain
    for (int c = 0; c < CHAINS; c++) begin
      string name;
      name = $sformatf("%s scan_in[%0d] to scan_out[%0d], %0d flip-flops, %s", DUT_NAME, CHAIN_IN[c],
                       CHAIN_OUT[c], CHAIN_LENGTH[c], CHAIN_INVERTED[c] ? "inverting" : "not inverting");
      if (mismatches[c] == 0 && compared[c] == pattern[c].size())
        $display("pass %s: %0d bits", name, compared[c]);
      else
        $display("FAIL %s: %0d of %0d bits wrong, first at bit %0d (seen %b)", name, mismatches[c],
                 compared[c], first_mismatch[c], seen_at_first[c]);
    end
    $finish;
  end

endmodule
