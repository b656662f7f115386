module rtr_egress (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  // reply from the spine register
  input  logic         in_valid,
  input  logic [10:0]  in_tag,
  input  logic [63:0]  in_data,
  input  logic [1:0]   in_status,

  // router reply port
  output logic         rsp_valid,
  input  logic         rsp_ready,
  output logic [10:0]  rsp_tag,
  output logic [63:0]  rsp_data,
  output logic [1:0]   rsp_status,

  // toward the slices and the port's outstanding count
  output logic         stop,
  output logic         reply_done
);

  localparam int WIDTH = 77;
  localparam int SKID_DEPTH = 4;

  logic [SKID_DEPTH-1:0][WIDTH-1:0] skid_data;
  logic [1:0]                       write_pointer;
  logic [1:0]                       read_pointer;
  logic [2:0]                       skid_count;
  logic [2:0]                       skid_count_next;
  logic                             skid_empty;
  logic                             skid_push;
  logic                             skid_pop;
  logic                             out_free;
  logic                             out_load;
  logic                             out_valid_next;
  logic [2:0]                       occupancy;
  logic [2:0]                       held;
  logic                             stop_next;
  logic [WIDTH-1:0]                 in_reply;
  logic                             out_clk;

  assign in_reply = {in_tag, in_data, in_status};
  assign reply_done = rsp_valid & rsp_ready;

  // output register first, skid entries behind it
  assign out_free = ~rsp_valid | rsp_ready;
  assign out_load = out_free & (~skid_empty | in_valid);
  assign skid_pop = out_free & ~skid_empty;
  assign skid_push = in_valid & ~(out_free & skid_empty);
  assign skid_count_next = skid_count + {2'd0, skid_push} - {2'd0, skid_pop};
  assign out_valid_next = out_load | (rsp_valid & ~rsp_ready);

  // Up to four replies still arrive once stop is set: those in the spine and merge
  // registers, and the pops of the two cycles before the slices' copy of stop changes.
  // Stop is therefore raised when two of the five places are taken. The count is
  // formed without rsp_ready, which arrives late, and the transfer only selects.
  assign occupancy = skid_count + {2'd0, rsp_valid};
  assign held = occupancy + {2'd0, in_valid};
  assign stop_next = reply_done ? held > 3'd2 : held > 3'd1;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rsp_valid <= 1'b0;
      skid_count <= 3'd0;
      skid_empty <= 1'b1;
      write_pointer <= 2'd0;
      read_pointer <= 2'd0;
      stop <= 1'b0;
    end else begin
      rsp_valid <= out_valid_next;
      skid_count <= skid_count_next;
      skid_empty <= skid_count_next == 3'd0;
      write_pointer <= write_pointer + {1'b0, skid_push};
      read_pointer <= read_pointer + {1'b0, skid_pop};
      stop <= stop_next;
    end
  end

  // skid entries
  for (genvar i = 0; i < SKID_DEPTH; i++) begin : g_entry
    logic             entry_clk;
    logic [WIDTH-1:0] entry;

    clock_gate u_entry_clock_gate (
      .clk(clk),
      .enable(skid_push && write_pointer == 2'(i)),
      .test_enable(scan_en),
      .gated_clk(entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry <= in_reply;
    end

    assign skid_data[i] = entry;
  end

  // output register
  clock_gate u_out_clock_gate (
    .clk(clk),
    .enable(out_load),
    .test_enable(scan_en),
    .gated_clk(out_clk)
  );

  always_ff @(posedge out_clk) begin
    {rsp_tag, rsp_data, rsp_status} <= skid_empty ? in_reply : skid_data[read_pointer];
  end

endmodule
