module amo_slice #(
  parameter int REPLY_DEPTH = 24
) (
  input  logic         clk,
  input  logic         rst_n,

  // request from dispatch
  input  logic         req_valid,
  input  logic [1:0]   req_port,
  input  logic [4:0]   req_seq,
  input  logic [15:0]  req_word,
  input  logic [2:0]   req_byte,
  input  logic [3:0]   req_opcode,
  input  logic [10:0]  req_tag,
  input  logic [63:0]  req_operand_a,
  input  logic [63:0]  req_operand_b,
  output logic         req_credit,

  // head of the reply buffer
  output logic         rsp_valid,
  output logic [1:0]   rsp_port,
  output logic [4:0]   rsp_seq,
  output logic [10:0]  rsp_tag,
  output logic [63:0]  rsp_data,
  output logic [1:0]   rsp_status,
  input  logic         rsp_pop,

  // local-store bank
  output logic         bk_rd_en,
  output logic [15:0]  bk_rd_addr,
  input  logic [63:0]  bk_rd_data,
  output logic         bk_wr_en,
  output logic [15:0]  bk_wr_addr,
  output logic [63:0]  bk_wr_data,

  // test
  input  logic         scan_en,
  // verilator lint_off UNUSEDSIGNAL
  // scan is stitched into the netlist after the floorplan
  input  logic [1:0]   scan_in,
  // verilator lint_on UNUSEDSIGNAL
  output logic [1:0]   scan_out
);

  import amo_pkg::*;

  localparam int SLOT_BITS = $clog2(REPLY_DEPTH);
  localparam int REQUEST_BITS = 2 + 5 + 11 + 16 + 3 + 4 + 64 + 64;
  localparam int REPLY_BITS = 2 + 5 + 11 + 2 + 64;

  // operation carried from issue to the ALU
  typedef struct packed {
    logic [1:0]           port;
    logic [4:0]           seq;
    logic [10:0]          tag;
    logic [SLOT_BITS-1:0] slot;
    logic [1:0]           status;
    logic [15:0]          word;
    logic                 writes;
    logic                 op_keep;
    logic                 op_take_a;
    logic                 op_add;
    logic                 op_cas;
    logic                 op_and;
    logic                 op_or;
    logic                 op_xor;
    logic                 op_min;
    logic                 op_max;
    logic                 op_signed;
    logic [63:0]          operand_a;
  } operation_t;

  // request queue
  logic [REQUEST_BITS-1:0] request_in;
  logic [REQUEST_BITS-1:0] head_request;
  logic                    head_valid;
  logic [1:0]              head_port;
  logic [4:0]              head_seq;
  logic [10:0]             head_tag;
  logic [15:0]             head_word;
  logic [2:0]              head_byte;
  logic [3:0]              head_opcode;
  logic [63:0]             head_operand_a;
  logic [63:0]             head_operand_b;

  // issue
  logic                    slot_available;
  logic [SLOT_BITS-1:0]    reserve_slot;
  logic                    issue;
  logic                    misaligned;
  logic                    bad_opcode;
  logic                    error;
  operation_t              issue_operation;
  logic                    issue_forward_previous;
  logic [4:0]              issue_capture_select;
  logic [15:0]             older_word [1:5];

  // pipeline, stage 1 loaded at issue and stage 4 with the bank data
  logic [4:1]              stage_valid;
  logic [4:1]              stage_live;
  operation_t              stage [1:4];
  logic [4:1]              stage_swap_enable;
  logic [4:1][63:0]        stage_operand_b;
  logic [3:1]              forward_previous;
  logic [4:0]              capture_select [1:2];
  logic [1:0]              capture_near;
  logic [2:0]              history_select;
  logic [63:0]             captured_old;

  // ALU and result
  logic [63:0]             old_value;
  logic [63:0]             new_value;
  logic                    cas_equal;
  logic [63:0]             result_value;
  logic [63:0]             forward_value;
  logic [15:0]             result_word;
  logic                    result_live;
  logic [1:0]              history_pointer;
  logic [1:0]              history_previous;
  logic [1:0]              history_following;
  logic [2:0][63:0]        history;
  logic [63:0]             reply_value;
  logic [REPLY_BITS-1:0]   reply_in;
  logic [REPLY_BITS-1:0]   reply_head;

  // request queue
  assign request_in = {req_port, req_seq, req_tag, req_word, req_byte, req_opcode, req_operand_a, req_operand_b};

  slice_queue #(
    .WIDTH(REQUEST_BITS)
  ) u_queue (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .push(req_valid),
    .push_data(request_in),
    .pop(issue),
    .head_valid(head_valid),
    .head_data(head_request)
  );

  assign {head_port, head_seq, head_tag, head_word, head_byte, head_opcode, head_operand_a, head_operand_b} = head_request;

  // issue only waits for a reply slot
  assign issue = head_valid & slot_available;

  // decode
  assign misaligned = head_byte != 3'd0;
  assign bad_opcode = head_opcode[3] & head_opcode[2];
  assign error = misaligned | bad_opcode;

  always_comb begin
    issue_operation = '0;
    issue_operation.port = head_port;
    issue_operation.seq = head_seq;
    issue_operation.tag = head_tag;
    issue_operation.slot = reserve_slot;
    issue_operation.word = head_word;
    issue_operation.operand_a = head_operand_a;
    if (misaligned)
      issue_operation.status = STATUS_MISALIGNED;
    else if (bad_opcode)
      issue_operation.status = STATUS_BAD_OPCODE;
    else
      issue_operation.status = STATUS_OK;
    if (!error) begin
      case (head_opcode)
        OP_LOAD: issue_operation.op_keep = 1'b1;
        OP_STORE, OP_SWAP: issue_operation.op_take_a = 1'b1;
        OP_ADD: issue_operation.op_add = 1'b1;
        OP_CAS: issue_operation.op_cas = 1'b1;
        OP_AND: issue_operation.op_and = 1'b1;
        OP_OR: issue_operation.op_or = 1'b1;
        OP_XOR: issue_operation.op_xor = 1'b1;
        OP_SMIN, OP_UMIN: issue_operation.op_min = 1'b1;
        OP_SMAX, OP_UMAX: issue_operation.op_max = 1'b1;
        default: ;
      endcase
      issue_operation.op_signed = (head_opcode == OP_SMIN) || (head_opcode == OP_SMAX);
      issue_operation.writes = (head_opcode != OP_LOAD) && (head_opcode != OP_CAS);
    end
  end

  // same-address check against the five operations in flight
  assign older_word[1] = stage[1].word;
  assign older_word[2] = stage[2].word;
  assign older_word[3] = stage[3].word;
  assign older_word[4] = stage[4].word;
  assign older_word[5] = result_word;

  slice_hazard u_hazard (
    .head_word(head_word),
    .older_live({result_live, stage_live[4:1]}),
    .older_word(older_word),
    .forward_previous(issue_forward_previous),
    .capture_select(issue_capture_select)
  );

  // pipeline control
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_valid <= '0;
      stage_live <= '0;
      req_credit <= 1'b0;
    end else begin
      stage_valid <= {stage_valid[3:1], issue};
      stage_live <= {stage_live[3:1], issue & ~error};
      req_credit <= issue;
    end
  end

  // pipeline payload
  always_ff @(posedge clk) begin
    stage[1] <= issue_operation;
    stage[2] <= stage[1];
    stage[3] <= stage[2];
    stage[4] <= stage[3];
    forward_previous <= {forward_previous[2:1], issue_forward_previous};
    capture_select[1] <= issue_capture_select;
    capture_select[2] <= capture_select[1];
  end

  // Only a compare-swap reads its swap value, so each stage's copy of it is
  // clocked only behind a compare-swap, and it holds still for the others.
  assign stage_swap_enable[1] = issue & issue_operation.op_cas;
  assign stage_swap_enable[2] = stage_valid[1] & stage[1].op_cas;
  assign stage_swap_enable[3] = stage_valid[2] & stage[2].op_cas;
  assign stage_swap_enable[4] = stage_valid[3] & stage[3].op_cas;

  for (genvar n = 1; n <= 4; n++) begin : g_swap_value
    logic swap_clk;

    clock_gate u_gate (
      .clk(clk),
      .enable(stage_swap_enable[n]),
      .test_enable(scan_en),
      .gated_clk(swap_clk)
    );

    if (n == 1) begin : g_first
      always_ff @(posedge swap_clk)
        stage_operand_b[1] <= head_operand_b;
    end else begin : g_next
      always_ff @(posedge swap_clk)
        stage_operand_b[n] <= stage_operand_b[n-1];
    end
  end

  // bank read leaves at issue
  assign bk_rd_en = stage_live[1];
  assign bk_rd_addr = stage[1].word;

  // The three results before the latest stand in a ring of three entries,
  // and each edge writes only one of them, where a shift register would clock
  // all three. The pointer names the entry that the next edge writes. Between
  // two edges the entry behind the pointer holds the result register's value
  // of one cycle before, the entry behind that the value of two cycles
  // before, and the pointer's own entry that of three.
  assign history_previous = (history_pointer == 2'd0) ? 2'd2 : history_pointer - 2'd1;
  assign history_following = (history_pointer == 2'd2) ? 2'd0 : history_pointer + 2'd1;

  always_ff @(posedge clk) begin
    if (!rst_n)
      history_pointer <= 2'd0;
    else
      history_pointer <= history_following;
  end

  for (genvar i = 0; i < 3; i++) begin : g_history
    logic history_clk;

    clock_gate u_gate (
      .clk(clk),
      .enable(history_pointer == 2'(i)),
      .test_enable(scan_en),
      .gated_clk(history_clk)
    );

    always_ff @(posedge history_clk)
      history[i] <= result_value;
  end

  // The capture's select by age becomes a select by entry one edge ahead,
  // from the pointer that the entries will have then.
  always_ff @(posedge clk) begin
    capture_near <= capture_select[2][1:0];
    for (int i = 0; i < 3; i++) begin
      history_select[i] <= (capture_select[2][2] && history_pointer == 2'(i))
                         | (capture_select[2][3] && history_previous == 2'(i))
                         | (capture_select[2][4] && history_following == 2'(i));
    end
  end

  // The bank data edge also takes any older result still inside the bank's
  // window. The capture is zero when the previous operation is the source.
  always_ff @(posedge clk) begin
    captured_old <= ({64{capture_near[0]}} & bk_rd_data)
                  | ({64{capture_near[1]}} & result_value)
                  | ({64{history_select[0]}} & history[0])
                  | ({64{history_select[1]}} & history[1])
                  | ({64{history_select[2]}} & history[2]);
  end

  // Both terms are masked a cycle ahead, so the one-cycle forward from the
  // previous result costs an OR gate and no late select in front of the ALU.
  assign old_value = forward_value | captured_old;

  // ALU
  amo_alu u_alu (
    .old_value(old_value),
    .operand_a(stage[4].operand_a),
    .operand_b(stage_operand_b[4]),
    .op_keep(stage[4].op_keep),
    .op_take_a(stage[4].op_take_a),
    .op_add(stage[4].op_add),
    .op_cas(stage[4].op_cas),
    .op_and(stage[4].op_and),
    .op_or(stage[4].op_or),
    .op_xor(stage[4].op_xor),
    .op_min(stage[4].op_min),
    .op_max(stage[4].op_max),
    .op_signed(stage[4].op_signed),
    .new_value(new_value),
    .cas_equal(cas_equal)
  );

  // Every live operation registers the word's new value, loads and failed
  // compare-swaps included, so any of them can be a forwarding source.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      result_live <= 1'b0;
      bk_wr_en <= 1'b0;
    end else begin
      result_live <= stage_live[4];
      bk_wr_en <= stage_live[4] & (stage[4].writes | (stage[4].op_cas & cas_equal));
    end
  end

  // result of the latest operation
  always_ff @(posedge clk) begin
    result_value <= new_value;
    forward_value <= {64{forward_previous[3]}} & new_value;
    result_word <= stage[4].word;
  end

  assign bk_wr_addr = result_word;
  assign bk_wr_data = result_value;

  // reply buffer
  assign reply_value = {64{stage_live[4]}} & old_value;
  assign reply_in = {stage[4].port, stage[4].seq, stage[4].tag, stage[4].status, reply_value};

  reply_buffer #(
    .DEPTH(REPLY_DEPTH),
    .WIDTH(REPLY_BITS)
  ) u_reply (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .reserve(issue),
    .slot_available(slot_available),
    .reserve_slot(reserve_slot),
    .write(stage_valid[4]),
    .write_slot(stage[4].slot),
    .write_data(reply_in),
    .head_valid(rsp_valid),
    .head_data(reply_head),
    .pop(rsp_pop)
  );

  assign {rsp_port, rsp_seq, rsp_tag, rsp_status, rsp_data} = reply_head;

  assign scan_out = 2'b00;

endmodule
