module mag_compare #(
  parameter int WIDTH = 64
) (
  input  logic [WIDTH-1:0] a,
  input  logic [WIDTH-1:0] b,
  output logic             less,
  output logic             greater
);

  // Binary tree in heap order: node n covers nodes 2n (lower bits) and 2n+1
  // (upper bits), and leaf WIDTH+i is bit i. WIDTH must be a power of two.
  logic [2*WIDTH-1:1] greater_node;
  logic [2*WIDTH-1:1] less_node;

  // bit compare
  for (genvar i = 0; i < WIDTH; i++) begin : g_leaf
    assign greater_node[WIDTH+i] = a[i] & ~b[i];
    assign less_node[WIDTH+i] = ~a[i] & b[i];
  end

  // upper half decides unless equal
  for (genvar n = 1; n < WIDTH; n++) begin : g_node
    assign greater_node[n] = greater_node[2*n+1] | (~less_node[2*n+1] & greater_node[2*n]);
    assign less_node[n] = less_node[2*n+1] | (~greater_node[2*n+1] & less_node[2*n]);
  end

  assign less = less_node[1];
  assign greater = greater_node[1];

endmodule
