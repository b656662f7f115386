module bank_model (
  input  logic              clk,
  input  int                bank,
  input  int unsigned       seed,
  input  logic              enable,
  input  int                window_answer,
  input  logic              rd_en,
  input  logic [15:0]       rd_addr,
  output logic [63:0]       rd_data,
  input  logic              wr_en,
  input  logic [15:0]       wr_addr,
  input  logic [63:0]       wr_data
);
  timeunit 1ns;
  timeprecision 1ps;

  import amo_ref_pkg::*;

  logic [63:0] memory [int];
  longint edge_count = 0;
  int window_reads = 0;

  // writes still inside the two-edge window
  longint window_edge [$];
  logic [15:0] window_addr [$];
  logic [63:0] window_data [$];

  // read data due at a later edge
  longint due_edge [$];
  logic [63:0] due_data [$];

  random_stream random = null;

  function automatic logic [63:0] stored(logic [15:0] addr);
    int key;
    key = word_key(bank, addr);
    if (memory.exists(key))
      return memory[key];
    return initial_word(key);
  endfunction

  always @(posedge clk) begin
    logic [63:0] value;
    int versions;

    if (random == null)
      random = new(seed, 32'h0B00 + 32'(bank));
    edge_count++;

    // writes sampled two or more edges ago are visible to every read
    while (window_edge.size() > 0 && window_edge[0] <= edge_count - 2) begin
      memory[word_key(bank, window_addr[0])] = window_data[0];
      void'(window_edge.pop_front());
      void'(window_addr.pop_front());
      void'(window_data.pop_front());
    end

    if (enable && wr_en) begin
      window_edge.push_back(edge_count);
      window_addr.push_back(wr_addr);
      window_data.push_back(wr_data);
    end

    // A read inside a write's window returns the old or the new value, at random
    // unless window_answer asks for the oldest (1) or the newest (2).
    if (enable && rd_en) begin
      value = stored(rd_addr);
      versions = 0;
      for (int i = 0; i < window_edge.size(); i++)
        if (window_addr[i] == rd_addr)
          versions++;
      if (versions > 0) begin
        int take;
        window_reads++;
        if (window_answer == 1)
          take = 0;
        else if (window_answer == 2)
          take = versions;
        else
          take = int'(random.below(32'(versions + 1)));
        for (int i = 0; i < window_edge.size() && take > 0; i++)
          if (window_addr[i] == rd_addr) begin
            value = window_data[i];
            take--;
          end
      end
      due_edge.push_back(edge_count + 2);
      due_data.push_back(value);
    end
  end

  // read data holds at its due edge and is noise otherwise
  always @(negedge clk) begin
    if (random != null) begin
      if (due_edge.size() > 0 && due_edge[0] == edge_count + 1) begin
        rd_data <= due_data[0];
        void'(due_edge.pop_front());
        void'(due_data.pop_front());
      end else begin
        rd_data <= random.next();
      end
    end
  end

endmodule
