module slice_hazard (
  input  logic [15:0] head_word,

  // in-flight operations, index k issued k cycles before the head
  input  logic [5:1]  older_live,
  input  logic [15:0] older_word [1:5],

  output logic        forward_previous,
  output logic [4:0]  capture_select
);

  logic [5:1] match;

  // An operation writes the bank four edges after its issue, and the bank
  // shows a write only to reads that leave two or more edges later. Each of
  // the five previous operations can therefore be a forwarding source.
  for (genvar k = 1; k <= 5; k++) begin : g_match
    assign match[k] = older_live[k] && (older_word[k] == head_word);
  end

  // One-hot over six sources. The previous operation's result is not yet
  // registered at the bank data edge, so it gets its own select, and the
  // capture picks nothing in that case.
  assign forward_previous = match[1];
  assign capture_select[0] = ~|match[5:1];
  assign capture_select[1] = match[2] & ~match[1];
  assign capture_select[2] = match[3] & ~|match[2:1];
  assign capture_select[3] = match[4] & ~|match[3:1];
  assign capture_select[4] = match[5] & ~|match[4:1];

endmodule
