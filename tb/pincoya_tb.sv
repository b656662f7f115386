module pincoya_tb;
  timeunit 1ns;
  timeprecision 1ps;

  import amo_ref_pkg::*;

  // router port traffic
  localparam int MODE_IDLE = 0;
  localparam int MODE_DIRECTED = 1;
  localparam int MODE_OWN_BANK = 2;
  localparam int MODE_ONE_WORD = 3;
  localparam int MODE_RANDOM = 4;
  localparam int MODE_ALL_BANKS = 5;
  localparam int MODE_ONE_BANK = 6;
  localparam int MODE_HOT_SPREAD = 7;
  localparam int MODE_RECORD_FIELD = 8;
  localparam int MODE_UNIT_STRIDE = 9;

  // Every port adds to one field of consecutive 64-byte records in its own region.
  // The ports start two records apart, so each cycle's four requests hit four banks
  // under the hashed map and one bank under the map of release 1.1.
  localparam logic [5:0] RECORD_FIELD = 6'h18;
  localparam int RECORD_REGION = 8192;

  // Every port walks consecutive 8-byte words of its own region, the ports one
  // word apart. Under release 1.1's map each cycle's four requests hit four
  // banks; under the hashed map two ports meet on one bank whenever one has
  // crossed a 64-byte boundary and the other has not.
  localparam int STRIDE_REGION = 65536;

  // bank answer inside a write window
  localparam int ANSWER_RANDOM = 0;
  localparam int ANSWER_OLD = 1;
  localparam int ANSWER_NEW = 2;

  // load-store traffic
  localparam int LS_IDLE = 0;
  localparam int LS_STREAM = 1;
  localparam int LS_DIRECTED = 2;

  // Outputs may still move for three edges after rst_n falls, because the reset is
  // timed from a clock edge inside the block. The same holds for rrst_n and rclk.
  localparam int RESET_GRACE = 4;
  localparam int MAX_ERRORS = 20;

  // A two-stage synchronizer shows a pin change at the second edge at the earliest.
  localparam int SYNC_EDGES = 2;

  // Last edge at which no router request may transfer after rst_n rises. The domain
  // leaves reset at the fourth edge, the slices stay in reset for eight cycles after
  // it and the clamps open one cycle later.
  localparam int RESET_CLOSED_EDGES = RESET_RELEASE_EDGES + SLICE_RESET_CYCLES + 1;

  // The same after pwr_sleep_req falls, where the clocks start after the
  // synchronizer and the slice reset begins with them at the earliest.
  localparam int WAKE_CLOSED_EDGES = SYNC_EDGES + SLICE_RESET_CYCLES + 2;

  // Last rclk edge at which reg_ack may still be low for an access held since
  // before rrst_n rose: the port leaves reset at the fourth edge, can see reg_req
  // at the fifth and acknowledges two edges after that.
  localparam int RRESET_CLOSED_EDGES = RESET_RELEASE_EDGES + 1 + QUICK_ACK_EDGES;

  // run options
  string test_name = "workload";
  string case_name = "";
  int unsigned seed = 1;
  real period_ns = 0.941;
  longint run_limit = 200000;

  `include "pincoya_signals.svh"

  pincoya_amo dut (
    .clk(clk),
    .rst_n(rst_n),
    .rclk(rclk),
    .rrst_n(rrst_n),
    .rtr0_req_valid(req_valid[0]),
    .rtr0_req_ready(req_ready[0]),
    .rtr0_req_offset(req_offset[0]),
    .rtr0_req_opcode(req_opcode[0]),
    .rtr0_req_tag(req_tag[0]),
    .rtr0_req_operand_a(req_operand_a[0]),
    .rtr0_req_operand_b(req_operand_b[0]),
    .rtr0_rsp_valid(rsp_valid[0]),
    .rtr0_rsp_ready(rsp_ready[0]),
    .rtr0_rsp_tag(rsp_tag[0]),
    .rtr0_rsp_data(rsp_data[0]),
    .rtr0_rsp_status(rsp_status[0]),
    .rtr1_req_valid(req_valid[1]),
    .rtr1_req_ready(req_ready[1]),
    .rtr1_req_offset(req_offset[1]),
    .rtr1_req_opcode(req_opcode[1]),
    .rtr1_req_tag(req_tag[1]),
    .rtr1_req_operand_a(req_operand_a[1]),
    .rtr1_req_operand_b(req_operand_b[1]),
    .rtr1_rsp_valid(rsp_valid[1]),
    .rtr1_rsp_ready(rsp_ready[1]),
    .rtr1_rsp_tag(rsp_tag[1]),
    .rtr1_rsp_data(rsp_data[1]),
    .rtr1_rsp_status(rsp_status[1]),
    .rtr2_req_valid(req_valid[2]),
    .rtr2_req_ready(req_ready[2]),
    .rtr2_req_offset(req_offset[2]),
    .rtr2_req_opcode(req_opcode[2]),
    .rtr2_req_tag(req_tag[2]),
    .rtr2_req_operand_a(req_operand_a[2]),
    .rtr2_req_operand_b(req_operand_b[2]),
    .rtr2_rsp_valid(rsp_valid[2]),
    .rtr2_rsp_ready(rsp_ready[2]),
    .rtr2_rsp_tag(rsp_tag[2]),
    .rtr2_rsp_data(rsp_data[2]),
    .rtr2_rsp_status(rsp_status[2]),
    .rtr3_req_valid(req_valid[3]),
    .rtr3_req_ready(req_ready[3]),
    .rtr3_req_offset(req_offset[3]),
    .rtr3_req_opcode(req_opcode[3]),
    .rtr3_req_tag(req_tag[3]),
    .rtr3_req_operand_a(req_operand_a[3]),
    .rtr3_req_operand_b(req_operand_b[3]),
    .rtr3_rsp_valid(rsp_valid[3]),
    .rtr3_rsp_ready(rsp_ready[3]),
    .rtr3_rsp_tag(rsp_tag[3]),
    .rtr3_rsp_data(rsp_data[3]),
    .rtr3_rsp_status(rsp_status[3]),
    .rtr_out_valid(out_valid),
    .rtr_out_ready(out_ready),
    .rtr_out_tile(out_tile),
    .rtr_out_addr(out_addr),
    .rtr_out_opcode(out_opcode),
    .rtr_out_tag(out_tag),
    .rtr_out_operand_a(out_operand_a),
    .rtr_out_operand_b(out_operand_b),
    .ls_req_valid(ls_req_valid),
    .ls_req_ready(ls_req_ready),
    .ls_req_segment(ls_req_segment),
    .ls_req_offset(ls_req_offset),
    .ls_req_opcode(ls_req_opcode),
    .ls_req_tag(ls_req_tag),
    .ls_req_operand_a(ls_req_operand_a),
    .ls_req_operand_b(ls_req_operand_b),
    .ls_rsp_valid(ls_rsp_valid),
    .ls_rsp_ready(ls_rsp_ready),
    .ls_rsp_tag(ls_rsp_tag),
    .ls_rsp_fault(ls_rsp_fault),
    .bk0_rd_en(bk_rd_en[0]),
    .bk0_rd_addr(bk_rd_addr[0]),
    .bk0_rd_data(bk_rd_data[0]),
    .bk0_wr_en(bk_wr_en[0]),
    .bk0_wr_addr(bk_wr_addr[0]),
    .bk0_wr_data(bk_wr_data[0]),
    .bk1_rd_en(bk_rd_en[1]),
    .bk1_rd_addr(bk_rd_addr[1]),
    .bk1_rd_data(bk_rd_data[1]),
    .bk1_wr_en(bk_wr_en[1]),
    .bk1_wr_addr(bk_wr_addr[1]),
    .bk1_wr_data(bk_wr_data[1]),
    .bk2_rd_en(bk_rd_en[2]),
    .bk2_rd_addr(bk_rd_addr[2]),
    .bk2_rd_data(bk_rd_data[2]),
    .bk2_wr_en(bk_wr_en[2]),
    .bk2_wr_addr(bk_wr_addr[2]),
    .bk2_wr_data(bk_wr_data[2]),
    .bk3_rd_en(bk_rd_en[3]),
    .bk3_rd_addr(bk_rd_addr[3]),
    .bk3_rd_data(bk_rd_data[3]),
    .bk3_wr_en(bk_wr_en[3]),
    .bk3_wr_addr(bk_wr_addr[3]),
    .bk3_wr_data(bk_wr_data[3]),
    .bk4_rd_en(bk_rd_en[4]),
    .bk4_rd_addr(bk_rd_addr[4]),
    .bk4_rd_data(bk_rd_data[4]),
    .bk4_wr_en(bk_wr_en[4]),
    .bk4_wr_addr(bk_wr_addr[4]),
    .bk4_wr_data(bk_wr_data[4]),
    .bk5_rd_en(bk_rd_en[5]),
    .bk5_rd_addr(bk_rd_addr[5]),
    .bk5_rd_data(bk_rd_data[5]),
    .bk5_wr_en(bk_wr_en[5]),
    .bk5_wr_addr(bk_wr_addr[5]),
    .bk5_wr_data(bk_wr_data[5]),
    .bk6_rd_en(bk_rd_en[6]),
    .bk6_rd_addr(bk_rd_addr[6]),
    .bk6_rd_data(bk_rd_data[6]),
    .bk6_wr_en(bk_wr_en[6]),
    .bk6_wr_addr(bk_wr_addr[6]),
    .bk6_wr_data(bk_wr_data[6]),
    .bk7_rd_en(bk_rd_en[7]),
    .bk7_rd_addr(bk_rd_addr[7]),
    .bk7_rd_data(bk_rd_data[7]),
    .bk7_wr_en(bk_wr_en[7]),
    .bk7_wr_addr(bk_wr_addr[7]),
    .bk7_wr_data(bk_wr_data[7]),
    .reg_req(reg_req),
    .reg_ack(reg_ack),
    .reg_write(reg_write),
    .reg_addr(reg_addr),
    .reg_wdata(reg_wdata),
    .reg_rdata(reg_rdata),
    .pwr_sleep_req(pwr_sleep_req),
    .pwr_sleep_ack(pwr_sleep_ack),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // banks
  logic bank_enable = 1'b0;
  int bank_answer = ANSWER_RANDOM;

  for (genvar k = 0; k < BANKS; k++) begin : g_bank
    bank_model u_bank (
      .clk(clk),
      .bank(k),
      .seed(seed),
      .enable(bank_enable),
      .window_answer(bank_answer),
      .rd_en(bk_rd_en[k]),
      .rd_addr(bk_rd_addr[k]),
      .rd_data(bk_rd_data[k]),
      .wr_en(bk_wr_en[k]),
      .wr_addr(bk_wr_addr[k]),
      .wr_data(bk_wr_data[k])
    );
  end

  // clocks
  initial begin
    real high;
    real low;
    void'($value$plusargs("period_ns=%f", period_ns));
    high = $floor(period_ns * 500.0) / 1000.0;
    low = period_ns - high;
    forever begin
      #(low) clk = 1'b1;
      #(high) clk = 1'b0;
    end
  end

  initial begin
    int unsigned phase_seed;
    phase_seed = 1;
    void'($value$plusargs("seed=%d", phase_seed));
    #(0.3 + real'((phase_seed * 7919) % 4300) / 1000.0);
    forever begin
      rclk = 1'b1;
      #2.5;
      rclk = 1'b0;
      #2.5;
    end
  end

  // failures
  int errors = 0;
  longint cycle = 0;

  function automatic void fail(string message);
    errors++;
    $display("BENCH FAIL at cycle %0d (%0.3f ns): %s", cycle, $realtime, message);
    $error("%s", message);
    if (errors >= MAX_ERRORS) begin
      $display("BENCH FAIL: %0d errors, stopping", errors);
      $finish;
    end
  endfunction

  // random streams
  random_stream port_random [PORTS];
  random_stream ls_random = null;
  random_stream ready_random = null;
  random_stream test_random = null;

  // router scoreboard
  typedef struct {
    logic [10:0] tag;
    logic [21:0] offset;
    logic [3:0] opcode;
    logic [63:0] operand_a;
    logic [63:0] operand_b;
    logic [1:0] status;
    int key;
    int history_index;
    longint accepted;
    longint presented;
    bit predicted;
    logic [63:0] expected;
    bit isolated;
  } router_request_t;

  typedef struct {
    int owner;
    bit shared;
    logic [63:0] value;
  } prediction_t;

  router_request_t in_flight [PORTS][$];
  word_history histories [int];
  int pending_words [int];
  logic [63:0] word_value [int];
  prediction_t predictions [int];
  longint accepted_total [PORTS];
  longint replied_total [PORTS];
  longint error_replies = 0;
  int max_outstanding [PORTS];
  int max_isolated_latency = 0;
  int isolated_replies = 0;
  int checked_words = 0;
  int dropped_requests = 0;
  longint bank_accepted [BANKS];
  longint bank_reads [BANKS];
  longint limit_accepts [PORTS];
  bit accepted_now [PORTS];
  bit reply_hold [PORTS];
  logic [10:0] held_tag [PORTS];
  logic [63:0] held_data [PORTS];
  logic [1:0] held_status [PORTS];
  bit watch_first_ready [PORTS];
  int first_ready_accesses = 0;

  // router drivers
  int port_mode [PORTS];
  int port_rate [PORTS];
  int rsp_ready_percent [PORTS];
  bit rsp_hold_low [PORTS];
  bit drive_valid [PORTS];
  router_request_t drive [PORTS];
  router_request_t directed [PORTS][$];
  longint directed_at [PORTS][$];
  logic [10:0] next_tag [PORTS];
  int word_pool_bank [$];
  logic [15:0] word_pool_word [$];
  int error_percent = 0;
  int one_word_bank = 0;
  logic [15:0] one_word = '0;
  int hot_percent = 50;
  int spread_bank [PORTS];
  int record_index [PORTS];
  int stride_index [PORTS];

  // translation scoreboard
  typedef struct {
    logic [10:0] tag;
    logic [7:0] segment;
    logic [55:0] offset;
    logic [3:0] opcode;
    logic [63:0] operand_a;
    logic [63:0] operand_b;
    longint accepted;
    int choices;
    logic [1:0] fault [2];
    logic [6:0] tile [2];
    logic [55:0] addr [2];
    bit isolated;
  } translation_t;

  translation_t translations [$];
  logic [127:0] table_model [256];
  bit command_pending = 1'b0;
  bit command_live = 1'b0;
  int command_segment = 0;
  logic [127:0] command_entry = '0;
  longint translations_accepted = 0;
  longint translations_routed = 0;
  longint translations_faulted = 0;
  int max_route_latency = 0;
  int max_fault_latency = 0;
  int isolated_translations = 0;
  bit exact_translation_latency = 1'b0;
  bit out_hold = 1'b0;
  logic [6:0] held_out_tile;
  logic [55:0] held_out_addr;
  logic [3:0] held_out_opcode;
  logic [10:0] held_out_tag;
  logic [63:0] held_out_operand_a;
  logic [63:0] held_out_operand_b;
  bit fault_hold = 1'b0;
  logic [10:0] held_fault_tag;
  logic [1:0] held_fault;

  // load-store driver
  int ls_mode = LS_IDLE;
  int ls_rate = 100;
  int out_ready_percent = 100;
  int fault_ready_percent = 100;
  int out_stall_left = 0;
  int fault_stall_left = 0;
  int stall_percent = 0;
  bit ls_drive_valid = 1'b0;
  bit ls_accepted_now = 1'b0;
  logic [10:0] ls_next_tag = '0;
  int segment_pool [$];
  translation_t ls_directed [$];

  // reset and power state as seen at the pins
  bit reset_acted = 1'b0;
  int reset_low_edges = 0;
  int since_release = 0;
  bit ls_ready_seen = 1'b0;
  int sleep_high_edges = 0;
  int sleep_low_edges = 0;
  bit asleep_at_wake = 1'b0;
  logic [PORTS-1:0] ready_sampled = '0;
  logic [PORTS-1:0] ready_since_reset = '0;
  longint status_outstanding [4];

  // register port model
  logic [31:0] stage_model [4];
  bit stage_known [4];
  logic [8:0] command_model = '0;
  bit command_known = 1'b0;
  bit command_either = 1'b0;
  logic [8:0] command_alternative = '0;
  bit status_window = 1'b0;
  longint status_min = 0;
  longint status_max = 0;
  bit status_seen_ack [2];
  bit status_table_ready_sure = 1'b0;
  bit status_awake_sure = 1'b1;
  bit status_asleep_sure = 1'b0;
  bit reg_abort = 1'b0;
  bit ack_may_wait = 1'b0;
  int reg_accesses = 0;
  realtime last_release_time = 0;

  // measurement windows
  bit measure = 1'b0;
  longint measure_cycles = 0;
  longint measure_replies = 0;
  longint measure_translations = 0;

  function automatic int total_outstanding();
    int total;
    total = 0;
    for (int p = 0; p < PORTS; p++)
      total += in_flight[p].size();
    return total;
  endfunction

  function automatic bit in_flight_at(int key);
    if (!pending_words.exists(key))
      return 1'b0;
    return pending_words[key] > 0;
  endfunction

  function automatic logic [63:0] current_word(int key);
    if (word_value.exists(key))
      return word_value[key];
    return initial_word(key);
  endfunction

  // value a port will see next at a word only it uses, for compare-swap operands
  function automatic logic [63:0] predicted_value(int key, int port);
    // a read of a missing key would create it, so test existence first
    if (predictions.exists(key)) begin
      if (!predictions[key].shared && predictions[key].owner == port)
        return predictions[key].value;
    end
    return current_word(key);
  endfunction

  // router acceptance
  function automatic void accept_request(int p, bit isolated);
    router_request_t request;
    logic [63:0] result;

    request.tag = req_tag[p];
    request.offset = req_offset[p];
    request.opcode = req_opcode[p];
    request.operand_a = req_operand_a[p];
    request.operand_b = req_operand_b[p];
    request.status = reply_status(req_offset[p], req_opcode[p]);
    request.key = word_key(bank_of(req_offset[p]), req_offset[p][21:6]);
    request.accepted = cycle;
    request.presented = 0;
    request.predicted = 1'b0;
    request.expected = '0;
    request.isolated = isolated;
    request.history_index = -1;

    if (in_flight[p].size() >= MAX_OUTSTANDING)
      fail($sformatf("port %0d accepted a request with %0d outstanding", p, in_flight[p].size()));
    if (drive_valid[p] && (drive[p].tag != req_tag[p] || drive[p].offset != req_offset[p]))
      fail($sformatf("port %0d request pins differ from the driver", p));

    if (request.status == STATUS_DONE) begin
      word_operation_t op;
      bank_accepted[bank_of(request.offset)]++;
      if (!histories.exists(request.key))
        histories[request.key] = new(request.key, current_word(request.key));
      op.port = p;
      op.opcode = request.opcode;
      op.operand_a = request.operand_a;
      op.operand_b = request.operand_b;
      op.replied = 1'b0;
      op.returned = '0;
      op.accepted = cycle;
      op.replied_at = 0;
      request.history_index = histories[request.key].ops[p].size();
      histories[request.key].ops[p].push_back(op);
      if (pending_words.exists(request.key))
        pending_words[request.key]++;
      else
        pending_words[request.key] = 1;

      if (!predictions.exists(request.key)) begin
        prediction_t fresh;
        fresh.owner = p;
        fresh.shared = 1'b0;
        fresh.value = current_word(request.key);
        predictions[request.key] = fresh;
      end else if (predictions[request.key].owner != p) begin
        predictions[request.key].shared = 1'b1;
      end
      if (!predictions[request.key].shared) begin
        request.predicted = 1'b1;
        request.expected = predictions[request.key].value;
        if (execute(request.opcode, request.expected, request.operand_a, request.operand_b, result))
          predictions[request.key].value = result;
      end
    end

    in_flight[p].push_back(request);
    accepted_total[p]++;
    if (in_flight[p].size() > max_outstanding[p])
      max_outstanding[p] = in_flight[p].size();
  endfunction

  // router reply
  function automatic void take_reply(int p);
    router_request_t request;
    int latency;

    if (in_flight[p].size() == 0) begin
      fail($sformatf("port %0d reply (tag %h) with no request outstanding", p, rsp_tag[p]));
      return;
    end
    request = in_flight[p].pop_front();
    replied_total[p]++;
    if (measure)
      measure_replies++;

    if (rsp_tag[p] !== request.tag)
      fail($sformatf("port %0d reply tag %h, expected %h (request accepted at cycle %0d)",
                     p, rsp_tag[p], request.tag, request.accepted));
    if (rsp_status[p] !== request.status)
      fail($sformatf("port %0d tag %h reply status %0d, expected %0d (offset %h opcode %0d)",
                     p, request.tag, rsp_status[p], request.status, request.offset, request.opcode));

    if (request.status != STATUS_DONE) begin
      error_replies++;
      if (rsp_data[p] !== 64'd0)
        fail($sformatf("port %0d tag %h error reply data %h, expected 0", p, request.tag, rsp_data[p]));
    end else begin
      if (request.predicted && !predictions[request.key].shared && rsp_data[p] !== request.expected)
        fail($sformatf("port %0d tag %h %s at %s returned %h, expected %h",
                       p, request.tag, opcode_name(request.opcode),
                       histories[request.key].name(), rsp_data[p], request.expected));
      histories[request.key].ops[p][request.history_index].replied = 1'b1;
      histories[request.key].ops[p][request.history_index].returned = rsp_data[p];
      histories[request.key].ops[p][request.history_index].replied_at = cycle;
      histories[request.key].replied_count++;
      pending_words[request.key]--;
    end

    latency = int'(request.presented - request.accepted - 1);
    if (request.isolated) begin
      isolated_replies++;
      if (latency > max_isolated_latency)
        max_isolated_latency = latency;
      if (latency > LATENCY_LIMIT)
        fail($sformatf("port %0d uncontended latency %0d cycles, limit %0d", p, latency, LATENCY_LIMIT));
    end
  endfunction

  // every operation of a reset epoch, checked word by word
  function automatic void check_histories();
    string message;
    foreach (histories[key]) begin
      checked_words++;
      if (!histories[key].check(message))
        fail(message);
    end
    histories.delete();
    predictions.delete();
    pending_words.delete();
  endfunction

  // requests and translations in flight when a reset takes effect are dropped
  function automatic void drop_in_flight();
    for (int p = 0; p < PORTS; p++) begin
      while (in_flight[p].size() > 0) begin
        router_request_t request;
        request = in_flight[p].pop_front();
        dropped_requests++;
        if (request.status == STATUS_DONE)
          histories[request.key].dropped_count++;
      end
      reply_hold[p] = 1'b0;
    end
    check_histories();
    translations.delete();
    out_hold = 1'b0;
    fault_hold = 1'b0;
    for (int s = 0; s < 256; s++)
      table_model[s] = '0;
  endfunction

  // translation acceptance
  function automatic void accept_translation(bit isolated);
    translation_t t;
    t.tag = ls_req_tag;
    t.segment = ls_req_segment;
    t.offset = ls_req_offset;
    t.opcode = ls_req_opcode;
    t.operand_a = ls_req_operand_a;
    t.operand_b = ls_req_operand_b;
    t.accepted = cycle;
    t.isolated = isolated;
    t.choices = 1;
    translate(table_model[ls_req_segment], ls_req_opcode, ls_req_offset, t.fault[0], t.tile[0], t.addr[0]);
    t.fault[1] = t.fault[0];
    t.tile[1] = t.tile[0];
    t.addr[1] = t.addr[0];
    if (command_pending && command_segment == int'(ls_req_segment)) begin
      t.choices = 2;
      translate(command_entry, ls_req_opcode, ls_req_offset, t.fault[1], t.tile[1], t.addr[1]);
    end
    foreach (translations[i])
      if (translations[i].tag == t.tag)
        fail($sformatf("load-store tag %h reused while outstanding", t.tag));
    translations.push_back(t);
    translations_accepted++;
    if (measure)
      measure_translations++;
  endfunction

  function automatic bit can_route(translation_t t);
    for (int c = 0; c < t.choices; c++)
      if (t.fault[c] == FAULT_NONE)
        return 1'b1;
    return 1'b0;
  endfunction

  function automatic bit can_fault(translation_t t);
    for (int c = 0; c < t.choices; c++)
      if (t.fault[c] != FAULT_NONE)
        return 1'b1;
    return 1'b0;
  endfunction

  function automatic int find_translation(logic [10:0] tag);
    foreach (translations[i])
      if (translations[i].tag == tag)
        return i;
    return -1;
  endfunction

  function automatic void take_routed();
    int index;
    bit matched;
    index = find_translation(out_tag);
    if (index < 0) begin
      fail($sformatf("rtr_out tag %h matches no accepted translation", out_tag));
      return;
    end
    for (int i = 0; i < index; i++)
      if (!can_fault(translations[i]))
        fail($sformatf("rtr_out tag %h left before tag %h, which was accepted earlier and cannot fault",
                       out_tag, translations[i].tag));
    matched = 1'b0;
    for (int c = 0; c < translations[index].choices; c++)
      if (translations[index].fault[c] == FAULT_NONE && out_tile == translations[index].tile[c]
          && out_addr == translations[index].addr[c])
        matched = 1'b1;
    if (!matched) begin
      if (!can_route(translations[index]))
        fail($sformatf("tag %h left on rtr_out, expected fault %0d (segment %0d offset %h opcode %0d)",
                       out_tag, translations[index].fault[0], translations[index].segment,
                       translations[index].offset, translations[index].opcode));
      else
        fail($sformatf("tag %h rtr_out tile %h addr %h, expected tile %h addr %h (segment %0d offset %h)",
                       out_tag, out_tile, out_addr, translations[index].tile[0],
                       translations[index].addr[translations[index].choices - 1],
                       translations[index].segment, translations[index].offset));
    end
    if (out_opcode != translations[index].opcode || out_operand_a != translations[index].operand_a
        || out_operand_b != translations[index].operand_b)
      fail($sformatf("tag %h rtr_out opcode or operands changed", out_tag));
    if (translations[index].isolated) begin
      int latency;
      latency = int'(cycle - translations[index].accepted - 1);
      isolated_translations++;
      if (latency > max_route_latency)
        max_route_latency = latency;
    end
    for (int i = 0; i < index; i++)
      narrow(i, 1'b1);
    translations.delete(index);
    translations_routed++;
  endfunction

  function automatic void take_fault();
    int index;
    bit matched;
    index = find_translation(ls_rsp_tag);
    if (index < 0) begin
      fail($sformatf("ls_rsp tag %h matches no accepted translation", ls_rsp_tag));
      return;
    end
    for (int i = 0; i < index; i++)
      if (!can_route(translations[i]))
        fail($sformatf("ls_rsp tag %h left before tag %h, which was accepted earlier and faults",
                       ls_rsp_tag, translations[i].tag));
    matched = 1'b0;
    for (int c = 0; c < translations[index].choices; c++)
      if (translations[index].fault[c] != FAULT_NONE && ls_rsp_fault == translations[index].fault[c])
        matched = 1'b1;
    if (!matched)
      fail($sformatf("tag %h ls_rsp fault %0d, expected %0d (segment %0d offset %h opcode %0d)",
                     ls_rsp_tag, ls_rsp_fault, translations[index].fault[0],
                     translations[index].segment, translations[index].offset,
                     translations[index].opcode));
    if (translations[index].isolated) begin
      int latency;
      latency = int'(cycle - translations[index].accepted - 1);
      if (latency > max_fault_latency)
        max_fault_latency = latency;
    end
    for (int i = 0; i < index; i++)
      narrow(i, 1'b0);
    translations.delete(index);
    translations_faulted++;
  endfunction

  // an earlier translation passed by the other output must leave on its own
  function automatic void narrow(int index, bit to_fault);
    translation_t t;
    int kept;
    t = translations[index];
    kept = 0;
    for (int c = 0; c < t.choices; c++)
      if ((t.fault[c] != FAULT_NONE) == to_fault) begin
        t.fault[kept] = t.fault[c];
        t.tile[kept] = t.tile[c];
        t.addr[kept] = t.addr[c];
        kept++;
      end
    if (kept > 0)
      t.choices = kept;
    translations[index] = t;
  endfunction

  // router request generation
  function automatic void pick_word(int p, output int bank, output logic [15:0] word);
    int index;
    if (word_pool_bank.size() == 0 || port_random[p].chance(10)) begin
      bank = int'(port_random[p].below(BANKS));
      word = 16'(port_random[p].next());
    end else begin
      index = int'(port_random[p].below(32'(word_pool_bank.size())));
      bank = word_pool_bank[index];
      word = word_pool_word[index];
    end
  endfunction

  function automatic void make_request(int p);
    router_request_t request;
    int bank;
    logic [15:0] word;
    logic [3:0] opcode;
    int key;

    request.predicted = 1'b0;
    request.expected = '0;
    request.isolated = 1'b0;
    request.status = STATUS_DONE;
    request.key = 0;
    request.history_index = -1;
    request.accepted = 0;
    request.presented = 0;
    request.operand_a = port_random[p].operand();
    request.operand_b = port_random[p].operand();
    drive_valid[p] = 1'b0;

    case (port_mode[p])
      MODE_DIRECTED: begin
        if (directed[p].size() > 0 && cycle >= directed_at[p][0]) begin
          request = directed[p].pop_front();
          void'(directed_at[p].pop_front());
          drive_valid[p] = 1'b1;
        end
      end

      MODE_OWN_BANK, MODE_ONE_WORD, MODE_RANDOM, MODE_ALL_BANKS, MODE_ONE_BANK, MODE_HOT_SPREAD,
      MODE_RECORD_FIELD, MODE_UNIT_STRIDE: begin
        if (port_random[p].chance(port_rate[p])) begin
          if (port_mode[p] == MODE_OWN_BANK) begin
            bank = p;
            word = 16'(port_random[p].next());
            opcode = port_random[p].chance(50) ? OP_ADD : OP_CAS;
          end else if (port_mode[p] == MODE_ONE_WORD) begin
            bank = one_word_bank;
            word = one_word;
            opcode = 4'(port_random[p].below(12));
          end else if (port_mode[p] == MODE_ALL_BANKS) begin
            bank = spread_bank[p];
            spread_bank[p] = (spread_bank[p] + 1) % BANKS;
            word = 16'(port_random[p].below(4));
            opcode = 4'(port_random[p].below(12));
          end else if (port_mode[p] == MODE_ONE_BANK) begin
            bank = one_word_bank;
            word = 16'(16'h0200 + 16'(4 * p) + 16'(port_random[p].below(4)));
            opcode = 4'(port_random[p].below(12));
          end else if (port_mode[p] == MODE_HOT_SPREAD && port_random[p].chance(hot_percent)) begin
            // adds with random operands keep the serial-order search on the shared word short
            bank = one_word_bank;
            word = one_word;
            opcode = OP_ADD;
            request.operand_a = port_random[p].next();
          end else if (port_mode[p] == MODE_HOT_SPREAD) begin
            bank = spread_bank[p];
            spread_bank[p] = (spread_bank[p] + 1) % BANKS;
            word = 16'(16'h0100 + 16'(4 * p) + 16'(port_random[p].below(4)));
            opcode = 4'(port_random[p].below(12));
          end else if (port_mode[p] == MODE_RECORD_FIELD) begin
            word = 16'(record_index[p]);
            bank = bank_of({word, RECORD_FIELD});
            record_index[p]++;
            opcode = OP_ADD;
          end else if (port_mode[p] == MODE_UNIT_STRIDE) begin
            word = 16'(stride_index[p] >> 3);
            bank = bank_of({word, 3'(stride_index[p]), 3'b000});
            stride_index[p]++;
            opcode = OP_ADD;
          end else begin
            pick_word(p, bank, word);
            opcode = 4'(port_random[p].below(12));
          end
          request.offset = offset_of(bank, word);
          key = word_key(bank, word);
          if (opcode == OP_CAS && port_random[p].chance(50))
            request.operand_a = predicted_value(key, p);
          if (port_random[p].chance(error_percent)) begin
            if (port_random[p].chance(50))
              request.offset[2:0] = 3'(1 + port_random[p].below(7));
            else
              opcode = 4'(12 + port_random[p].below(4));
          end
          request.opcode = opcode;
          drive_valid[p] = 1'b1;
        end
      end

      default: ;
    endcase

    if (drive_valid[p]) begin
      request.tag = next_tag[p];
      next_tag[p]++;
      drive[p] = request;
    end
  endfunction

  // load-store request generation
  function automatic void make_translation();
    translation_t t;
    segment_entry_t entry;
    int segment;
    ls_drive_valid = 1'b0;
    if (ls_mode == LS_DIRECTED) begin
      if (ls_directed.size() > 0) begin
        t = ls_directed.pop_front();
        ls_drive_valid = 1'b1;
      end
    end else if (ls_mode == LS_STREAM && ls_random.chance(ls_rate)) begin
      if (segment_pool.size() > 0 && !ls_random.chance(5))
        segment = segment_pool[ls_random.below(32'(segment_pool.size()))];
      else
        segment = int'(ls_random.below(256));
      entry = segment_entry_t'(table_model[segment]);
      t.segment = 8'(segment);
      case (ls_random.below(10))
        0: t.offset = entry.limit;
        1: t.offset = entry.limit - 56'd1;
        2: t.offset = 56'(ls_random.next());
        default: t.offset = (entry.limit == 0) ? 56'(ls_random.next())
                                                : 56'(ls_random.next()) % entry.limit;
      endcase
      t.opcode = ls_random.chance(4) ? 4'(12 + ls_random.below(4)) : 4'(ls_random.below(12));
      t.operand_a = ls_random.operand();
      t.operand_b = ls_random.operand();
      ls_drive_valid = 1'b1;
    end
    if (ls_drive_valid) begin
      ls_req_segment <= t.segment;
      ls_req_offset <= t.offset;
      ls_req_opcode <= t.opcode;
      ls_req_tag <= ls_next_tag;
      ls_req_operand_a <= t.operand_a;
      ls_req_operand_b <= t.operand_b;
      ls_next_tag++;
    end
  endfunction

  // stimulus, applied away from the sampling edge
  always @(negedge clk) begin
    for (int p = 0; p < PORTS; p++) begin
      if (!drive_valid[p] || accepted_now[p]) begin
        accepted_now[p] = 1'b0;
        make_request(p);
      end
      req_valid[p] <= drive_valid[p];
      if (drive_valid[p]) begin
        req_offset[p] <= drive[p].offset;
        req_opcode[p] <= drive[p].opcode;
        req_tag[p] <= drive[p].tag;
        req_operand_a[p] <= drive[p].operand_a;
        req_operand_b[p] <= drive[p].operand_b;
      end
      rsp_ready[p] <= !rsp_hold_low[p] && ready_random.chance(rsp_ready_percent[p]);
    end

    if (!ls_drive_valid || ls_accepted_now) begin
      ls_accepted_now = 1'b0;
      make_translation();
    end
    ls_req_valid <= ls_drive_valid;

    // output backpressure with long stalls now and then
    if (out_stall_left > 0)
      out_stall_left--;
    else if (ready_random.chance(stall_percent))
      out_stall_left = 20 + int'(ready_random.below(60));
    if (fault_stall_left > 0)
      fault_stall_left--;
    else if (ready_random.chance(stall_percent))
      fault_stall_left = 20 + int'(ready_random.below(60));
    out_ready <= out_stall_left == 0 && ready_random.chance(out_ready_percent);
    ls_rsp_ready <= fault_stall_left == 0 && ready_random.chance(fault_ready_percent);
  end

  // clk-domain monitor and checkers
  always @(posedge clk) begin
    bit in_reset;
    bit clamped;
    bit isolated;
    int accepted_here;

    cycle++;
    if (cycle > run_limit) begin
      fail($sformatf("watchdog: test %s still running after %0d cycles", test_name, run_limit));
      $finish;
    end

    // reset as seen at the pin
    if (!rst_n) begin
      reset_low_edges++;
      since_release = 0;
    end else begin
      reset_low_edges = 0;
      if (since_release < 1000000)
        since_release++;
    end
    // From an unknown start the first assertion may have no falling edge to act on.
    if (reset_low_edges == 2 * RESET_GRACE) begin
      reset_acted = 1'b1;
      bank_enable = 1'b1;
    end
    in_reset = reset_low_edges >= RESET_GRACE;

    // power request as seen at the pin
    if (pwr_sleep_req) begin
      sleep_high_edges++;
      sleep_low_edges = 0;
    end else begin
      if (sleep_high_edges > 0)
        asleep_at_wake = pwr_sleep_ack;
      sleep_high_edges = 0;
      sleep_low_edges++;
    end

    if (reset_acted) begin
      // control outputs and the fields they qualify must be known once reset has acted
      if ($isunknown({req_ready, rsp_valid, out_valid, ls_req_ready, ls_rsp_valid, pwr_sleep_ack,
                      bk_rd_en, bk_wr_en}))
        fail("a control output is unknown");
      for (int p = 0; p < PORTS; p++)
        if (rsp_valid[p] === 1'b1 && $isunknown({rsp_tag[p], rsp_data[p], rsp_status[p]}))
          fail($sformatf("rtr%0d reply fields unknown while valid", p));
      if (out_valid === 1'b1 && $isunknown({out_tile, out_addr, out_opcode, out_tag, out_operand_a, out_operand_b}))
        fail("rtr_out fields unknown while valid");
      if (ls_rsp_valid === 1'b1 && $isunknown({ls_rsp_tag, ls_rsp_fault}))
        fail("ls_rsp fields unknown while valid");
      for (int k = 0; k < BANKS; k++)
        if ((bk_rd_en[k] === 1'b1 && $isunknown(bk_rd_addr[k]))
            || (bk_wr_en[k] === 1'b1 && $isunknown({bk_wr_addr[k], bk_wr_data[k]})))
          fail($sformatf("bank %0d address or data unknown while enabled", k));

      clamped = in_reset || pwr_sleep_ack || (rst_n && since_release <= RESET_CLOSED_EDGES);

      // router ready rules
      for (int p = 0; p < PORTS; p++) begin
        if (req_ready[p] !== 1'b0 && clamped)
          fail($sformatf("rtr%0d_req_ready high while in reset, asleep or clamped", p));
        if (req_ready[p] && sleep_high_edges > 5)
          fail($sformatf("rtr%0d_req_ready high %0d edges after pwr_sleep_req rose", p, sleep_high_edges));
        if (req_ready[p] && asleep_at_wake && sleep_low_edges >= 1 && sleep_low_edges <= WAKE_CLOSED_EDGES)
          fail($sformatf("rtr%0d_req_ready high %0d edges after wake-up began", p, sleep_low_edges));
        if (rsp_valid[p] && in_reset)
          fail($sformatf("rtr%0d_rsp_valid high during reset", p));
      end
      if (sleep_high_edges >= 1 && sleep_high_edges <= 6 && ready_sampled == '1
          && req_ready != '1 && req_ready != '0)
        fail($sformatf("router readies fell in different cycles on sleep entry (%b)", req_ready));
      if (in_reset)
        ready_since_reset = '0;
      else
        ready_since_reset |= req_ready;
      if (since_release == 60 && sleep_high_edges == 0 && sleep_low_edges > 60 && ready_since_reset != '1)
        fail($sformatf("router readies %b not yet high 60 cycles after reset", ready_since_reset));

      // sleep acknowledge rules
      if (pwr_sleep_ack && !in_reset) begin
        if (total_outstanding() != 0 || rsp_valid != '0)
          fail($sformatf("pwr_sleep_ack high with %0d requests outstanding", total_outstanding()));
        if (asleep_at_wake && sleep_low_edges > 40)
          fail("pwr_sleep_ack still high 40 cycles after pwr_sleep_req fell");
      end
      if (!pwr_sleep_ack && asleep_at_wake && sleep_low_edges >= 1 && sleep_low_edges <= WAKE_CLOSED_EDGES)
        fail($sformatf("pwr_sleep_ack fell %0d edges after pwr_sleep_req fell", sleep_low_edges));

      // translation port during reset and the sweep
      if (in_reset && (ls_req_ready || out_valid || ls_rsp_valid))
        fail("load-store port active during reset");
      if (ls_req_ready && rst_n && since_release <= SWEEP_CYCLES)
        fail($sformatf("ls_req_ready high %0d cycles after reset, before the invalidation sweep can end",
                       since_release));
      if (in_reset)
        ls_ready_seen = 1'b0;
      else if (ls_req_ready)
        ls_ready_seen = 1'b1;
      if (since_release == SWEEP_CYCLES + 64 && !ls_ready_seen)
        fail("ls_req_ready never rose after the invalidation sweep");

      // clamps
      if (clamped)
        for (int k = 0; k < BANKS; k++)
          if ({bk_rd_en[k], bk_wr_en[k], bk_rd_addr[k], bk_wr_addr[k], bk_wr_data[k]} !== '0)
            fail($sformatf("bank %0d outputs not zero while clamped", k));

      // first access after a reset or wake-up
      for (int p = 0; p < PORTS; p++)
        if (watch_first_ready[p] && req_ready[p] && !clamped) begin
          watch_first_ready[p] = 1'b0;
          if (!req_valid[p])
            fail($sformatf("port %0d had no request waiting in its first ready cycle", p));
          else
            first_ready_accesses++;
        end

      // router replies, then acceptance
      for (int p = 0; p < PORTS; p++) begin
        if (reply_hold[p] && !in_reset) begin
          if (!rsp_valid[p])
            fail($sformatf("rtr%0d_rsp_valid fell before its reply transferred", p));
          else if (rsp_tag[p] != held_tag[p] || rsp_data[p] != held_data[p] || rsp_status[p] != held_status[p])
            fail($sformatf("rtr%0d reply fields changed while waiting", p));
        end
        if (rsp_valid[p] && in_flight[p].size() > 0 && in_flight[p][0].presented == 0)
          in_flight[p][0].presented = cycle;
        if (rsp_valid[p] && rsp_ready[p])
          take_reply(p);
        reply_hold[p] = rsp_valid[p] && !rsp_ready[p];
        held_tag[p] = rsp_tag[p];
        held_data[p] = rsp_data[p];
        held_status[p] = rsp_status[p];
      end

      accepted_here = 0;
      for (int p = 0; p < PORTS; p++)
        if (req_valid[p] && req_ready[p])
          accepted_here++;
      isolated = accepted_here == 1 && total_outstanding() == 0;
      for (int p = 0; p < PORTS; p++)
        if (req_valid[p] && req_ready[p]) begin
          if (pwr_sleep_ack)
            fail($sformatf("port %0d accepted a request while pwr_sleep_ack was high", p));
          if (in_flight[p].size() == MAX_OUTSTANDING - 1)
            limit_accepts[p]++;
          accept_request(p, isolated && rsp_ready_percent[p] == 100);
          accepted_now[p] = 1'b1;
        end

      // bank accesses
      for (int k = 0; k < BANKS; k++) begin
        if (bk_rd_en[k]) begin
          int key;
          bank_reads[k]++;
          key = word_key(k, bk_rd_addr[k]);
          if (!in_flight_at(key))
            fail($sformatf("bank %0d read of word %h with no operation in flight", k, bk_rd_addr[k]));
          else
            histories[key].reads++;
        end
        if (bk_wr_en[k]) begin
          int key;
          key = word_key(k, bk_wr_addr[k]);
          word_value[key] = bk_wr_data[k];
          if (!in_flight_at(key))
            fail($sformatf("bank %0d write of word %h with no operation in flight", k, bk_wr_addr[k]));
          else
            histories[key].writes.push_back(bk_wr_data[k]);
        end
      end

      // translations
      if (command_live && command_pending && reg_ack) begin
        table_model[command_segment] = command_entry;
        command_pending = 1'b0;
      end
      if (out_hold && !in_reset) begin
        if (!out_valid)
          fail("rtr_out_valid fell before its request transferred");
        else if (out_tile != held_out_tile || out_addr != held_out_addr || out_opcode != held_out_opcode
                 || out_tag != held_out_tag || out_operand_a != held_out_operand_a
                 || out_operand_b != held_out_operand_b)
          fail("rtr_out fields changed while waiting");
      end
      if (fault_hold && !in_reset) begin
        if (!ls_rsp_valid)
          fail("ls_rsp_valid fell before its fault transferred");
        else if (ls_rsp_tag != held_fault_tag || ls_rsp_fault != held_fault)
          fail("ls_rsp fields changed while waiting");
      end
      if (exact_translation_latency && translations.size() == 1 && translations[0].isolated) begin
        int latency;
        latency = int'(cycle - translations[0].accepted - 1);
        if (out_valid && latency != ROUTE_LATENCY)
          fail($sformatf("rtr_out_valid rose %0d cycles after acceptance, expected %0d", latency, ROUTE_LATENCY));
        if (ls_rsp_valid && latency != FAULT_LATENCY)
          fail($sformatf("ls_rsp_valid rose %0d cycles after acceptance, expected %0d", latency, FAULT_LATENCY));
      end
      if (out_valid && out_ready)
        take_routed();
      if (ls_rsp_valid && ls_rsp_ready)
        take_fault();
      out_hold = out_valid && !out_ready;
      held_out_tile = out_tile;
      held_out_addr = out_addr;
      held_out_opcode = out_opcode;
      held_out_tag = out_tag;
      held_out_operand_a = out_operand_a;
      held_out_operand_b = out_operand_b;
      fault_hold = ls_rsp_valid && !ls_rsp_ready;
      held_fault_tag = ls_rsp_tag;
      held_fault = ls_rsp_fault;

      if (ls_req_valid && ls_req_ready) begin
        accept_translation(translations.size() == 0);
        ls_accepted_now = 1'b1;
      end

      // reservations bound what can wait for each output
      begin
        int routes;
        int faults;
        routes = 0;
        faults = 0;
        foreach (translations[i]) begin
          if (!can_fault(translations[i]))
            routes++;
          if (!can_route(translations[i]))
            faults++;
        end
        if (routes > OUTPUT_FIFO_ENTRIES)
          fail($sformatf("%0d accepted translations wait for rtr_out, more than the FIFO holds", routes));
        if (faults > FAULT_BUFFER_ENTRIES)
          fail($sformatf("%0d accepted translations wait for ls_rsp, more than the fault buffer holds", faults));
      end

      // reset takes effect
      if (reset_low_edges == RESET_GRACE)
        drop_in_flight();
    end

    // status snapshot window
    for (int i = 3; i > 0; i--)
      status_outstanding[i] = status_outstanding[i - 1];
    status_outstanding[0] = total_outstanding();
    if (status_window) begin
      for (int i = 0; i < 4; i++) begin
        if (status_outstanding[i] < status_min)
          status_min = status_outstanding[i];
        if (status_outstanding[i] > status_max)
          status_max = status_outstanding[i];
      end
      status_seen_ack[pwr_sleep_ack] = 1'b1;
      if (!ls_ready_seen || in_reset)
        status_table_ready_sure = 1'b0;
      if (pwr_sleep_req || pwr_sleep_ack || in_reset || since_release < 40 || sleep_low_edges < 40)
        status_awake_sure = 1'b0;
      if (!pwr_sleep_ack)
        status_asleep_sure = 1'b0;
    end

    if (measure)
      measure_cycles++;
    ready_sampled = req_ready;
  end

  // register port protocol
  int rreset_low_edges = 0;
  int rsince_release = 0;
  bit rreset_acted = 1'b0;
  logic ack_before = 1'b0;
  logic req_before = 1'b0;
  logic [31:0] rdata_before = '0;

  always @(posedge rclk) begin
    if (!rrst_n) begin
      rreset_low_edges++;
      rsince_release = 0;
    end else begin
      rreset_low_edges = 0;
      if (rsince_release < 1000000)
        rsince_release++;
    end
    if (rreset_low_edges == 2 * RESET_GRACE)
      rreset_acted = 1'b1;
    if (rreset_acted && rreset_low_edges >= RESET_GRACE && reg_ack !== 1'b0)
      fail("reg_ack not low during rrst_n");
    if (rreset_acted && $isunknown(reg_ack))
      fail("reg_ack unknown");
    if (rreset_acted && rrst_n && rsince_release <= RRESET_CLOSED_EDGES && reg_ack !== 1'b0)
      fail($sformatf("reg_ack high %0d rclk edges after rrst_n rose", rsince_release));
    if (reg_ack === 1'b1 && $isunknown(reg_rdata))
      fail("reg_rdata unknown while reg_ack is high");
    if (rreset_low_edges == 0 && reset_acted) begin
      if (reg_ack && !ack_before && !req_before)
        fail("reg_ack rose without reg_req");
      if (!reg_ack && ack_before && req_before)
        fail("reg_ack fell while reg_req was high");
      if (reg_ack && ack_before && reg_rdata != rdata_before)
        fail("reg_rdata changed while reg_ack was high");
    end
    ack_before = reg_ack;
    req_before = reg_req;
    rdata_before = reg_rdata;
  end

  // register master, four-phase on rclk
  task automatic reg_access(input bit write, input logic [11:0] addr, input logic [31:0] wdata,
                            output logic [31:0] rdata, output int ack_edges);
    int edges;
    rdata = '0;
    ack_edges = 0;
    @(negedge rclk);
    if (!rrst_n) begin
      reg_abort = 1'b1;
      return;
    end
    reg_req = 1'b1;
    reg_write = write;
    reg_addr = addr;
    reg_wdata = wdata;
    if (write && addr == ADDR_COMMAND && wdata[COMMAND_WRITE])
      command_live = 1'b1;
    if (!write && addr == ADDR_STATUS) begin
      status_window = 1'b1;
      status_min = 1000;
      status_max = -1;
      status_seen_ack[0] = 1'b0;
      status_seen_ack[1] = 1'b0;
      status_table_ready_sure = ls_ready_seen;
      status_awake_sure = 1'b1;
      status_asleep_sure = pwr_sleep_ack;
    end
    reg_accesses++;
    edges = 0;
    forever begin
      @(posedge rclk);
      edges++;
      if (!rrst_n) begin
        reg_abort = 1'b1;
        break;
      end
      if (reg_ack)
        break;
      if (edges > 4000) begin
        fail($sformatf("no reg_ack for access to %h", addr));
        break;
      end
    end
    rdata = reg_rdata;
    ack_edges = edges - 1;
    command_live = 1'b0;
    status_window = 1'b0;
    @(negedge rclk);
    reg_req = 1'b0;
    if (reg_abort)
      return;
    edges = 0;
    forever begin
      @(posedge rclk);
      edges++;
      if (!reg_ack || !rrst_n)
        break;
      if (edges > 4000) begin
        fail($sformatf("reg_ack stayed high after access to %h", addr));
        break;
      end
    end
  endtask

  task automatic reg_write_word(input logic [11:0] addr, input logic [31:0] wdata);
    logic [31:0] ignored;
    int ack_edges;
    reg_access(1'b1, addr, wdata, ignored, ack_edges);
    if (reg_abort)
      return;
    if (addr <= ADDR_STAGE3 && addr[1:0] == 2'b00) begin
      stage_model[addr[3:2]] = wdata;
      stage_known[addr[3:2]] = 1'b1;
    end
    if (addr <= ADDR_STAGE3 && ack_edges != QUICK_ACK_EDGES + 1)
      fail($sformatf("staging write acknowledged %0d edges after reg_req was seen", ack_edges));
    if (addr == ADDR_COMMAND) begin
      command_model = wdata[8:0];
      command_known = 1'b1;
      command_either = 1'b0;
    end
  endtask

  task automatic reg_read_word(input logic [11:0] addr, output logic [31:0] rdata);
    int ack_edges;
    reg_access(1'b0, addr, '0, rdata, ack_edges);
    if (reg_abort)
      return;
    if ((addr <= ADDR_STAGE3 || addr == ADDR_COMMAND || addr == ADDR_ID) && ack_edges != QUICK_ACK_EDGES + 1
        && !ack_may_wait)
      fail($sformatf("read of %h acknowledged %0d edges after reg_req was seen", addr, ack_edges));
  endtask

  // expected register contents
  task automatic reg_check(input logic [11:0] addr);
    logic [31:0] value;
    logic [31:0] expected;
    reg_read_word(addr, value);
    if (reg_abort)
      return;
    if (addr <= ADDR_STAGE3) begin
      if (stage_known[addr[3:2]] && value != stage_model[addr[3:2]])
        fail($sformatf("STAGE%0d read %h, expected %h", addr[3:2], value, stage_model[addr[3:2]]));
    end else if (addr == ADDR_COMMAND) begin
      if (command_either) begin
        if (value[8:0] != command_model && value[8:0] != command_alternative)
          fail($sformatf("COMMAND read %h, expected %h or %h", value[8:0], command_model, command_alternative));
        command_model = value[8:0];
        command_either = 1'b0;
      end else if (command_known && value[8:0] != command_model)
        fail($sformatf("COMMAND read %h, expected %h", value[8:0], command_model));
    end else if (addr == ADDR_STATUS) begin
      if (status_table_ready_sure && !value[STATUS_TABLE_READY])
        fail("STATUS table-ready bit clear after the sweep");
      if (!status_seen_ack[value[STATUS_ASLEEP]])
        fail($sformatf("STATUS asleep bit %0d, pwr_sleep_ack never had that value during the read",
                       value[STATUS_ASLEEP]));
      if (status_awake_sure && value[STATUS_CLAMPED])
        fail("STATUS clamps bit set while awake");
      if (status_asleep_sure && !value[STATUS_CLAMPED])
        fail("STATUS clamps bit clear while asleep");
      if (longint'(value[15:8]) < status_min || longint'(value[15:8]) > status_max)
        fail($sformatf("STATUS outstanding %0d, the pins showed %0d to %0d during the read",
                       value[15:8], status_min, status_max));
    end else begin
      expected = (addr == ADDR_ID) ? ID_VALUE : 32'd0;
      if (value != expected)
        fail($sformatf("register %h read %h, expected %h", addr, value, expected));
    end
  endtask

  // a STATUS read issued right after rst_n is answered during the sweep
  task automatic status_after_sweep();
    logic [31:0] value;
    realtime acked;
    reg_read_word(ADDR_STATUS, value);
    acked = $realtime;
    if (acked - last_release_time >= real'(SWEEP_CYCLES) * period_ns)
      fail($sformatf("STATUS read acknowledged %0.1f ns after rst_n rose, it waited for the sweep",
                     acked - last_release_time));
    if (value[STATUS_TABLE_READY])
      fail("STATUS read during the sweep shows the table ready");
    wait_table_ready();
    reg_read_word(ADDR_STATUS, value);
    if (!value[STATUS_TABLE_READY])
      fail("STATUS read after the sweep shows the table not ready");
  endtask

  // table commands
  task automatic write_entry(input int segment, input logic [127:0] entry);
    for (int i = 0; i < 4; i++)
      reg_write_word(12'(4 * i), entry[32 * i +: 32]);
    command_segment = segment;
    command_entry = entry;
    command_pending = 1'b1;
    reg_write_word(ADDR_COMMAND, 32'h100 | 32'(segment));
    if (reg_abort)
      return;
    command_pending = 1'b0;
    table_model[segment] = entry;
  endtask

  task automatic read_entry(input int segment);
    logic [31:0] value;
    logic [127:0] seen;
    bit either;
    reg_write_word(ADDR_COMMAND, 32'(segment));
    if (reg_abort)
      return;
    either = command_pending && command_segment == segment;
    for (int i = 0; i < 4; i++) begin
      reg_read_word(12'(4 * i), value);
      seen[32 * i +: 32] = value;
    end
    if (either) begin
      if (seen != table_model[segment] && seen != command_entry)
        fail($sformatf("entry %0d read %h, expected %h or %h", segment, seen, table_model[segment],
                       command_entry));
      table_model[segment] = seen;
      command_pending = 1'b0;
    end else if (seen != table_model[segment])
      fail($sformatf("entry %0d read %h, expected %h", segment, seen, table_model[segment]));
    for (int i = 0; i < 4; i++) begin
      stage_model[i] = seen[32 * i +: 32];
      stage_known[i] = 1'b1;
    end
  endtask

  function automatic logic [127:0] make_entry(logic [55:0] base, logic [55:0] limit, logic [6:0] tile,
                                              bit valid, logic [6:0] permissions, bit spare);
    segment_entry_t entry;
    entry.base = base;
    entry.limit = limit;
    entry.tile = tile;
    entry.valid = valid;
    entry.permissions = permissions;
    entry.spare = spare;
    return entry;
  endfunction

  // a small table that gives every fault and wraps the address sum
  task automatic program_table();
    write_entry(1, make_entry(56'(test_random.next()), 56'h10_0000, 7'(test_random.next()), 1'b1, 7'h7F, 1'b0));
    write_entry(2, make_entry(56'(test_random.next()), 56'h1_0000, 7'h15, 1'b1, 7'h03, 1'b1));
    write_entry(7, make_entry(56'hFF_FFFF_FFFF_F000, 56'hFF_FFFF_FFFF_FFFF, 7'h7F, 1'b1, 7'h55, 1'b0));
    write_entry(9, make_entry(56'(test_random.next()), 56'h400, 7'h2A, 1'b0, 7'h7F, 1'b0));
    write_entry(200, make_entry(56'(test_random.next()), 56'h8000, 7'h01, 1'b1, 7'h3E, 1'b1));
    segment_pool = '{1, 2, 7, 9, 200, 1, 1, 7};
  endtask

  // waits
  task automatic wait_cycles(input int count);
    repeat (count) @(negedge clk);
  endtask

  task automatic wait_router_idle(input int limit);
    int waited;
    waited = 0;
    while (waited < limit) begin
      bit busy;
      @(negedge clk);
      waited++;
      busy = 1'b0;
      for (int p = 0; p < PORTS; p++)
        if (drive_valid[p] || in_flight[p].size() > 0 || directed[p].size() > 0)
          busy = 1'b1;
      if (!busy)
        return;
    end
    fail($sformatf("router ports not idle after %0d cycles (outstanding %0d)", limit, total_outstanding()));
  endtask

  task automatic wait_translations_idle(input int limit);
    int waited;
    waited = 0;
    while (waited < limit) begin
      @(negedge clk);
      waited++;
      if (!ls_drive_valid && translations.size() == 0 && ls_directed.size() == 0)
        return;
    end
    fail($sformatf("%0d translations still outstanding after %0d cycles", translations.size(), limit));
  endtask

  task automatic stop_traffic();
    for (int p = 0; p < PORTS; p++)
      port_mode[p] = MODE_IDLE;
    ls_mode = LS_IDLE;
    wait_router_idle(4000);
    wait_translations_idle(4000);
  endtask

  task automatic all_ready();
    for (int p = 0; p < PORTS; p++) begin
      rsp_ready_percent[p] = 100;
      rsp_hold_low[p] = 1'b0;
    end
    out_ready_percent = 100;
    fault_ready_percent = 100;
    stall_percent = 0;
  endtask

  task automatic send_directed(input int p, input logic [21:0] offset, input logic [3:0] opcode,
                               input logic [63:0] operand_a, input logic [63:0] operand_b,
                               input int delay);
    router_request_t request;
    request.offset = offset;
    request.opcode = opcode;
    request.operand_a = operand_a;
    request.operand_b = operand_b;
    request.tag = '0;
    request.status = STATUS_DONE;
    request.key = 0;
    request.history_index = -1;
    request.accepted = 0;
    request.presented = 0;
    request.predicted = 1'b0;
    request.expected = '0;
    request.isolated = 1'b0;
    directed[p].push_back(request);
    directed_at[p].push_back(cycle + longint'(delay));
  endtask

  task automatic send_translation(input int segment, input logic [55:0] offset, input logic [3:0] opcode);
    translation_t t;
    t.segment = 8'(segment);
    t.offset = offset;
    t.opcode = opcode;
    t.operand_a = ls_random.next();
    t.operand_b = ls_random.next();
    ls_directed.push_back(t);
  endtask

  // power-on reset of both domains
  task automatic power_on();
    rst_n = 1'b0;
    rrst_n = 1'b0;
    repeat (12) @(negedge rclk);
    #(0.137);
    rrst_n = 1'b1;
    repeat (3) @(negedge clk);
    #(0.211);
    rst_n = 1'b1;
    last_release_time = $realtime;
    wait_cycles(40);
  endtask

  task automatic wait_table_ready();
    int waited;
    waited = 0;
    while (!ls_ready_seen && waited < 2 * SWEEP_CYCLES) begin
      @(negedge clk);
      waited++;
    end
    if (!ls_ready_seen)
      fail("ls_req_ready did not rise after the invalidation sweep");
  endtask

  task automatic wait_sleep_ack(input int limit);
    int waited;
    waited = 0;
    while (!pwr_sleep_ack && waited < limit) begin
      @(negedge clk);
      waited++;
    end
    if (!pwr_sleep_ack)
      fail($sformatf("pwr_sleep_ack did not rise within %0d cycles", limit));
  endtask

  function automatic longint accepted_sum();
    longint total;
    total = 0;
    for (int p = 0; p < PORTS; p++)
      total += accepted_total[p];
    return total;
  endfunction

  task automatic start_measure();
    measure_cycles = 0;
    measure_replies = 0;
    measure_translations = 0;
    measure = 1'b1;
  endtask

  // tests
  task automatic test_workload();
    realtime window_start;
    realtime window_end;
    power_on();
    program_table();
    wait_table_ready();
    all_ready();
    ls_mode = LS_STREAM;
    ls_rate = 100;
    for (int p = 0; p < PORTS; p++) begin
      port_mode[p] = MODE_OWN_BANK;
      port_rate[p] = 100;
    end
    wait_cycles(400);
    start_measure();
    window_start = $realtime;
    wait_cycles(2000);
    measure = 1'b0;
    window_end = $realtime;
    stop_traffic();
    $display("FIGURE workload_start_ns %0.1f", window_start);
    $display("FIGURE workload_end_ns %0.1f", window_end);
    $display("FIGURE atomics_per_cycle %0.3f", real'(measure_replies) / real'(measure_cycles));
    $display("FIGURE translations_per_cycle %0.3f", real'(measure_translations) / real'(measure_cycles));
    if (measure_replies < 4 * measure_cycles)
      fail($sformatf("%0d replies in %0d cycles, below four atomics per cycle", measure_replies, measure_cycles));
    if (measure_translations < measure_cycles)
      fail($sformatf("%0d translations in %0d cycles, below one per cycle", measure_translations, measure_cycles));
  endtask

  task automatic test_same_address();
    power_on();
    wait_table_ready();
    all_ready();
    one_word_bank = int'(test_random.below(BANKS));
    one_word = 16'(test_random.next());
    port_mode[0] = MODE_ONE_WORD;
    port_rate[0] = 100;
    wait_cycles(100);
    start_measure();
    wait_cycles(1000);
    measure = 1'b0;
    stop_traffic();
    $display("FIGURE same_address_per_cycle %0.3f", real'(measure_replies) / real'(measure_cycles));
    if (measure_replies < measure_cycles)
      fail($sformatf("%0d replies in %0d cycles to one word, below one per cycle", measure_replies, measure_cycles));
  endtask

  task automatic test_record_field();
    all_ready();
    for (int p = 0; p < PORTS; p++) begin
      record_index[p] = p * RECORD_REGION + 2 * p;
      port_mode[p] = MODE_RECORD_FIELD;
      port_rate[p] = 100;
    end
    wait_cycles(100);
    start_measure();
    wait_cycles(1500);
    measure = 1'b0;
    stop_traffic();
    $display("FIGURE record_field_atomics_per_cycle %0.3f", real'(measure_replies) / real'(measure_cycles));

    // the map of release 1.1 puts every port on one bank, so its figure is only printed
    if (HASHED_BANKS && measure_replies < 4 * measure_cycles)
      fail($sformatf("%0d replies in %0d cycles to one field of consecutive records, below four atomics per cycle",
                     measure_replies, measure_cycles));
  endtask

  // The hashed map trades this pattern for the record field's, so its figure is
  // recorded and not held to four.
  task automatic test_unit_stride();
    all_ready();
    for (int p = 0; p < PORTS; p++) begin
      stride_index[p] = p * STRIDE_REGION + p;
      port_mode[p] = MODE_UNIT_STRIDE;
      port_rate[p] = 100;
    end
    wait_cycles(100);
    start_measure();
    wait_cycles(1500);
    measure = 1'b0;
    stop_traffic();
    $display("FIGURE unit_stride_atomics_per_cycle %0.3f", real'(measure_replies) / real'(measure_cycles));
  endtask

  task automatic test_latency();
    power_on();
    program_table();
    wait_table_ready();
    all_ready();
    for (int p = 0; p < PORTS; p++)
      port_mode[p] = MODE_DIRECTED;

    // every port to every bank, every opcode, and both errors
    for (int p = 0; p < PORTS; p++)
      for (int k = 0; k < BANKS; k++) begin
        logic [3:0] opcode;
        logic [21:0] offset;
        opcode = 4'((p * BANKS + k) % 16);
        offset = offset_of(k, 16'(test_random.next()));
        if ((p + k) % 7 == 3)
          offset[2:0] = 3'(1 + test_random.below(7));
        send_directed(p, offset, opcode, test_random.next(), test_random.next(), 0);
        wait_router_idle(100);
        wait_cycles(3);
      end

    // back-to-back on one word, then two ports on one bank
    for (int i = 0; i < 16; i++)
      send_directed(1, offset_of(5, 16'h0042), 4'(i % 12), test_random.operand(), test_random.operand(), 0);
    wait_router_idle(200);
    for (int i = 0; i < 8; i++) begin
      send_directed(2, offset_of(3, 16'h0100), OP_ADD, 64'd1, 64'd0, 0);
      send_directed(3, offset_of(3, 16'h0100), OP_ADD, 64'd2, 64'd0, 0);
    end
    wait_router_idle(200);

    // isolated translations for each outcome
    exact_translation_latency = 1'b1;
    ls_mode = LS_DIRECTED;
    for (int i = 0; i < 24; i++) begin
      int segment;
      segment = segment_pool[i % segment_pool.size()];
      send_translation(segment, 56'(test_random.below(32'h2_0000)), 4'(test_random.below(16)));
      wait_translations_idle(100);
      wait_cycles(2);
    end
    exact_translation_latency = 1'b0;
    stop_traffic();

    $display("FIGURE uncontended_latency_cycles %0d", max_isolated_latency);
    $display("FIGURE route_latency_cycles %0d", max_route_latency);
    $display("FIGURE fault_latency_cycles %0d", max_fault_latency);
    if (isolated_replies < PORTS * BANKS)
      fail($sformatf("only %0d isolated replies measured", isolated_replies));
    if (isolated_translations == 0)
      fail("no isolated translation measured");
  endtask

  task automatic test_contention(input int words);
    power_on();
    program_table();
    wait_table_ready();
    for (int i = 0; i < words; i++) begin
      word_pool_bank.push_back(int'(test_random.below(3)) * 2 + 1);
      word_pool_word.push_back(16'(test_random.below(4)));
    end
    error_percent = 8;
    for (int p = 0; p < PORTS; p++) begin
      port_mode[p] = MODE_RANDOM;
      port_rate[p] = 60 + int'(test_random.below(41));
      rsp_ready_percent[p] = 50 + int'(test_random.below(51));
    end
    ls_mode = LS_STREAM;
    ls_rate = 70;
    out_ready_percent = 60;
    fault_ready_percent = 50;
    stall_percent = 2;
    wait_cycles(1500);

    // one reply port stops, the others go on until the buffers fill
    rsp_hold_low[2] = 1'b1;
    port_rate[2] = 100;
    wait_cycles(600);
    rsp_hold_low[2] = 1'b0;
    wait_cycles(1200);

    // outstanding limit with one port spread over every bank
    for (int p = 0; p < PORTS; p++)
      port_mode[p] = MODE_IDLE;
    wait_router_idle(2000);
    rsp_hold_low[0] = 1'b1;
    port_mode[0] = MODE_ALL_BANKS;
    port_rate[0] = 100;
    wait_cycles(300);
    if (in_flight[0].size() != MAX_OUTSTANDING)
      fail($sformatf("port 0 stalled with %0d outstanding, expected %0d", in_flight[0].size(), MAX_OUTSTANDING));
    rsp_hold_low[0] = 1'b0;
    wait_cycles(200);
    stop_traffic();
  endtask

  task automatic test_resets();
    power_on();
    program_table();
    wait_table_ready();
    for (int i = 0; i < 6; i++) begin
      word_pool_bank.push_back(int'(test_random.below(BANKS)));
      word_pool_word.push_back(16'(test_random.below(2)));
    end
    error_percent = 4;
    for (int p = 0; p < PORTS; p++) begin
      port_mode[p] = MODE_RANDOM;
      port_rate[p] = 90;
      rsp_ready_percent[p] = 90;
    end
    ls_mode = LS_STREAM;
    ls_rate = 80;
    out_ready_percent = 90;
    fault_ready_percent = 90;
    wait_cycles(500);

    // rst_n alone, staging written during it, command in the first rclk cycle after it
    begin
      logic [127:0] entry;
      realtime acked;
      entry = make_entry(56'h12_3456_789A_BCDE, 56'hFFFF, 7'h33, 1'b1, 7'h7F, 1'b0);
      #(0.3);
      rst_n = 1'b0;
      for (int i = 0; i < 4; i++)
        reg_write_word(12'(4 * i), entry[32 * i +: 32]);
      for (int p = 0; p < PORTS; p++)
        watch_first_ready[p] = 1'b1;
      wait_cycles(2);
      #(0.1);
      rst_n = 1'b1;
      last_release_time = $realtime;
      @(posedge rclk);
      command_segment = 44;
      command_entry = entry;
      command_pending = 1'b1;
      reg_write_word(ADDR_COMMAND, 32'h100 | 32'd44);
      command_pending = 1'b0;
      table_model[44] = entry;
      acked = $realtime;
      if (acked - last_release_time < real'(SWEEP_CYCLES) * period_ns)
        fail($sformatf("table write after rst_n acknowledged %0.1f ns after release, before the sweep could end",
                       acked - last_release_time));
      ls_mode = LS_DIRECTED;
      send_translation(44, 56'h100, OP_ADD);
      send_translation(44, 56'hFFFF, OP_LOAD);
      wait_translations_idle(400);
      segment_pool.push_back(44);
    end
    for (int p = 0; p < PORTS; p++)
      if (watch_first_ready[p])
        fail($sformatf("port %0d never became ready after rst_n", p));
    ls_mode = LS_STREAM;
    program_table();
    wait_cycles(300);

    // rrst_n alone during a table write, then an access in the first rclk cycle after it
    begin
      logic [127:0] entry;
      entry = make_entry(56'h7_0000, 56'h7FF, 7'h44, 1'b1, 7'h01, 1'b1);
      for (int i = 0; i < 4; i++)
        reg_write_word(12'(4 * i), entry[32 * i +: 32]);
      command_segment = 2;
      command_entry = entry;
      command_pending = 1'b1;
      command_either = 1'b1;
      command_alternative = 9'h102;
      fork
        reg_write_word(ADDR_COMMAND, 32'h102);
      join_none
      repeat (3) @(posedge rclk);
      #(0.4);
      rrst_n = 1'b0;
      repeat (10) @(posedge rclk);
      #(0.2);
      rrst_n = 1'b1;
      wait (reg_req == 1'b0);
      reg_abort = 1'b0;

      // this access waits for the interrupted command's acknowledge
      ack_may_wait = 1'b1;
      reg_check(ADDR_COMMAND);
      ack_may_wait = 1'b0;
      for (int i = 0; i < 4; i++)
        reg_check(12'(4 * i));
      read_entry(2);
      reg_check(ADDR_ID);
    end
    access_across_rrst();
    reg_check(ADDR_ID);
    wait_cycles(200);
    stop_traffic();
    reg_check(ADDR_STATUS);
  endtask

  // an ID read raised inside rrst_n and held across its release
  task automatic access_across_rrst();
    int edges;
    @(negedge rclk);
    rrst_n = 1'b0;
    repeat (3) @(negedge rclk);
    reg_req = 1'b1;
    reg_write = 1'b0;
    reg_addr = ADDR_ID;
    reg_wdata = '0;
    repeat (7) @(negedge rclk);
    #(0.3);
    rrst_n = 1'b1;
    edges = 0;
    while (reg_ack !== 1'b1 && edges < 4000) begin
      @(posedge rclk);
      edges++;
    end
    if (reg_ack !== 1'b1)
      fail("no reg_ack for an access held across rrst_n");
    else if (reg_rdata != ID_VALUE)
      fail($sformatf("ID read across rrst_n returned %h", reg_rdata));
    reg_accesses++;
    @(negedge rclk);
    reg_req = 1'b0;
    edges = 0;
    while (reg_ack !== 1'b0 && edges < 4000) begin
      @(posedge rclk);
      edges++;
    end
    if (reg_ack !== 1'b0)
      fail("reg_ack stayed high after the access held across rrst_n");
  endtask

  task automatic test_sleep();
    int drained_trials;
    int closed_trials;
    power_on();
    program_table();
    wait_table_ready();
    all_ready();

    // sleep requested with nothing outstanding, every port valid each cycle from a
    // few edges before the readies fall to after
    drained_trials = 0;
    closed_trials = 0;
    for (int start = 0; start < 8; start++) begin
      longint accepted_before;
      accepted_before = accepted_sum();
      #(0.05 + 0.11 * start);
      pwr_sleep_req = 1'b1;
      wait_cycles(start);
      for (int p = 0; p < PORTS; p++) begin
        port_mode[p] = MODE_OWN_BANK;
        port_rate[p] = 100;
      end
      wait_sleep_ack(400);
      wait_cycles(10);
      if (accepted_sum() > accepted_before)
        drained_trials++;
      else
        closed_trials++;
      for (int p = 0; p < PORTS; p++)
        watch_first_ready[p] = 1'b1;
      #(0.29);
      pwr_sleep_req = 1'b0;
      wait_cycles(40);
      for (int p = 0; p < PORTS; p++) begin
        if (watch_first_ready[p])
          fail($sformatf("port %0d never became ready after wake-up", p));
        port_mode[p] = MODE_IDLE;
      end
      wait_router_idle(500);
    end

    // the sleep request returns while the wake-up sequence runs, every port valid
    for (int p = 0; p < PORTS; p++)
      port_mode[p] = MODE_OWN_BANK;
    #(0.21);
    pwr_sleep_req = 1'b1;
    wait_sleep_ack(400);
    for (int delay = 6; delay < 22; delay++) begin
      longint accepted_before;
      accepted_before = accepted_sum();
      #(0.13);
      pwr_sleep_req = 1'b0;
      wait_cycles(delay);
      #(0.09 * (delay % 4));
      pwr_sleep_req = 1'b1;
      wait_sleep_ack(400);
      wait_cycles(6);
      if (accepted_sum() > accepted_before)
        drained_trials++;
      else
        closed_trials++;
    end
    $display("sleep-entry trials %0d with requests to drain, %0d without", drained_trials, closed_trials);
    if (drained_trials == 0 || closed_trials == 0)
      fail($sformatf("sleep-entry sweep gave %0d trials with acceptances and %0d without, expected both",
                     drained_trials, closed_trials));
    #(0.17);
    pwr_sleep_req = 1'b0;
    wait_cycles(40);
    for (int p = 0; p < PORTS; p++)
      port_mode[p] = MODE_IDLE;
    wait_router_idle(500);
    ls_mode = LS_STREAM;
    ls_rate = 100;
    for (int p = 0; p < PORTS; p++) begin
      port_mode[p] = MODE_OWN_BANK;
      port_rate[p] = 100;
    end
    wait_cycles(300);

    // sleep while every port presents a request each cycle
    #(0.17);
    pwr_sleep_req = 1'b1;
    begin
      int waited;
      waited = 0;
      while (!pwr_sleep_ack && waited < 400) begin
        @(negedge clk);
        waited++;
      end
      if (!pwr_sleep_ack)
        fail("pwr_sleep_ack did not rise");
    end
    reg_check(ADDR_STATUS);
    read_entry(1);
    write_entry(3, make_entry(56'h3000, 56'h3000, 7'h03, 1'b1, 7'h7F, 1'b0));
    segment_pool.push_back(3);
    wait_cycles(100);
    for (int p = 0; p < PORTS; p++)
      watch_first_ready[p] = 1'b1;
    #(0.29);
    pwr_sleep_req = 1'b0;
    wait_cycles(60);
    for (int p = 0; p < PORTS; p++)
      if (watch_first_ready[p])
        fail($sformatf("port %0d never became ready after wake-up", p));
    wait_cycles(200);
    read_entry(200);
    read_entry(3);

    // a sleep request withdrawn while replies are held back
    rsp_hold_low[3] = 1'b1;
    wait_cycles(40);
    #(0.19);
    pwr_sleep_req = 1'b1;
    wait_cycles(40);
    if (pwr_sleep_ack)
      fail("pwr_sleep_ack rose with replies still held back");
    for (int p = 0; p < PORTS; p++)
      watch_first_ready[p] = 1'b1;
    #(0.07);
    pwr_sleep_req = 1'b0;
    wait_cycles(20);
    rsp_hold_low[3] = 1'b0;
    wait_cycles(100);
    for (int p = 0; p < PORTS; p++)
      if (watch_first_ready[p])
        fail($sformatf("port %0d not ready again after the sleep request was withdrawn", p));

    // rst_n while sleep is requested leaves the block asleep
    for (int p = 0; p < PORTS; p++)
      port_mode[p] = MODE_IDLE;
    wait_router_idle(500);
    #(0.23);
    pwr_sleep_req = 1'b1;
    wait_cycles(100);
    #(0.1);
    rst_n = 1'b0;
    wait_cycles(10);
    rst_n = 1'b1;
    last_release_time = $realtime;
    for (int p = 0; p < PORTS; p++) begin
      port_mode[p] = MODE_OWN_BANK;
      watch_first_ready[p] = 1'b1;
    end
    status_after_sweep();
    if (!pwr_sleep_ack)
      fail("pwr_sleep_ack low after rst_n with pwr_sleep_req high");
    wait_table_ready();
    program_table();
    #(0.31);
    pwr_sleep_req = 1'b0;
    wait_cycles(200);
    for (int p = 0; p < PORTS; p++)
      if (watch_first_ready[p])
        fail($sformatf("port %0d never became ready after wake-up from reset", p));
    stop_traffic();
  endtask

  task automatic test_regport();
    power_on();
    status_after_sweep();

    // staging words and quick registers
    for (int i = 0; i < 4; i++) begin
      reg_write_word(12'(4 * i), 32'(test_random.next()));
      reg_check(12'(4 * i));
    end
    reg_check(ADDR_ID);
    reg_write_word(ADDR_ID, 32'hFFFF_FFFF);
    reg_check(ADDR_ID);
    reg_write_word(ADDR_STATUS, 32'hFFFF_FFFF);
    reg_write_word(12'h01C, 32'h1234_5678);
    reg_check(12'h01C);
    reg_check(12'h020);
    reg_check(12'h800);
    reg_check(12'hFFC);
    wait_table_ready();
    reg_check(ADDR_STATUS);

    // table writes and reads
    program_table();
    for (int i = 0; i < 6; i++) begin
      int segment;
      segment = int'(test_random.below(256));
      write_entry(segment, {test_random.next(), test_random.next()});
      reg_check(ADDR_COMMAND);
      read_entry(segment);
      reg_check(ADDR_COMMAND);
      for (int j = 0; j < 4; j++)
        reg_check(12'(4 * j));
    end
    read_entry(9);
    read_entry(0);

    // an entry rewritten with fewer bits set, translated through at once
    all_ready();
    ls_mode = LS_DIRECTED;
    write_entry(60, make_entry(56'hFF_FFFF_FFFF_FFFF, 56'hFF_FFFF_FFFF_FFFF, 7'h7F, 1'b1, 7'h7F, 1'b1));
    send_translation(60, 56'h10, OP_LOAD);
    wait_translations_idle(200);
    write_entry(60, make_entry(56'h00_0000_0001_0000, 56'h00_0000_0000_1000, 7'h01, 1'b1, 7'h01, 1'b0));
    send_translation(60, 56'h10, OP_LOAD);
    send_translation(60, 56'h10, OP_STORE);
    send_translation(60, 56'h1000, OP_LOAD);
    wait_translations_idle(200);
    read_entry(60);

    // translations race a table write
    segment_pool = '{60, 60, 61};
    ls_mode = LS_STREAM;
    ls_rate = 100;
    for (int i = 0; i < 4; i++)
      write_entry(60 + (i % 2), make_entry(56'(test_random.next()), 56'(test_random.next()),
                                           7'(test_random.next()), 1'(i != 1), 7'(test_random.next()), 1'b0));
    ls_mode = LS_IDLE;
    wait_translations_idle(200);

    // status under traffic
    for (int i = 0; i < 4; i++)
      word_pool_bank.push_back(i * 2);
    for (int i = 0; i < 4; i++)
      word_pool_word.push_back(16'(i));
    for (int p = 0; p < PORTS; p++) begin
      port_mode[p] = MODE_RANDOM;
      port_rate[p] = 50 + 15 * p;
      rsp_ready_percent[p] = 30 + 20 * p;
    end
    for (int i = 0; i < 12; i++) begin
      reg_check(ADDR_STATUS);
      if (i == 6)
        rsp_hold_low[1] = 1'b1;
    end
    rsp_hold_low[1] = 1'b0;
    stop_traffic();
    reg_check(ADDR_STATUS);
  endtask

  task automatic test_translation();
    power_on();
    program_table();
    wait_table_ready();
    all_ready();
    for (int p = 0; p < PORTS; p++) begin
      port_mode[p] = MODE_OWN_BANK;
      port_rate[p] = 30;
    end
    ls_mode = LS_STREAM;
    ls_rate = 100;
    out_ready_percent = 70;
    fault_ready_percent = 70;
    stall_percent = 4;
    wait_cycles(800);

    // both outputs stopped, then each alone, with a request waiting every cycle
    out_stall_left = 300;
    fault_stall_left = 300;
    wait_cycles(400);
    out_stall_left = 400;
    wait_cycles(500);
    fault_stall_left = 400;
    wait_cycles(500);

    // rewrites of live segments under the same traffic
    for (int i = 0; i < 4; i++) begin
      int segment;
      segment = segment_pool[i];
      write_entry(segment, make_entry(56'(test_random.next()), 56'(test_random.next()) >> (4 * i),
                                      7'(test_random.next()), 1'(i != 2), 7'(test_random.next()), 1'(i)));
    end
    read_entry(segment_pool[0]);
    stop_traffic();
    if (translations_routed < 100 || translations_faulted < 100)
      fail($sformatf("translation mix too thin: %0d routed, %0d faulted", translations_routed,
                     translations_faulted));
  endtask

  task automatic test_ordering();
    int least_limit_accepts;
    power_on();
    wait_table_ready();
    all_ready();

    // every port at its outstanding limit over all slices, one slice hot on one word
    one_word_bank = int'(test_random.below(BANKS));
    one_word = 16'(test_random.next()) | 16'h8000;
    hot_percent = 50;
    for (int p = 0; p < PORTS; p++) begin
      port_mode[p] = MODE_HOT_SPREAD;
      port_rate[p] = 100;
    end
    wait_cycles(300);

    // Slow reply ports keep every port at its limit. The hot share is lowered first,
    // because a full reply buffer in the hot slice would stall the ports below it.
    hot_percent = 15;
    for (int p = 0; p < PORTS; p++)
      rsp_ready_percent[p] = 40 + int'(test_random.below(20));
    wait_cycles(800);
    for (int p = 0; p < PORTS; p++)
      rsp_hold_low[p] = 1'b1;
    wait_cycles(60);
    all_ready();
    wait_cycles(300);
    for (int p = 0; p < PORTS; p++)
      port_mode[p] = MODE_IDLE;
    wait_router_idle(2000);

    least_limit_accepts = int'(limit_accepts[0]);
    for (int p = 0; p < PORTS; p++) begin
      if (limit_accepts[p] < least_limit_accepts)
        least_limit_accepts = int'(limit_accepts[p]);
      if (max_outstanding[p] != MAX_OUTSTANDING)
        fail($sformatf("port %0d reached %0d outstanding, expected %0d", p, max_outstanding[p], MAX_OUTSTANDING));
    end
    $display("requests accepted at the outstanding limit %0d/%0d/%0d/%0d", limit_accepts[0], limit_accepts[1],
             limit_accepts[2], limit_accepts[3]);
    if (least_limit_accepts < MAX_OUTSTANDING)
      fail($sformatf("a port took only %0d requests at its outstanding limit, less than one turn of its sequence numbers",
                     least_limit_accepts));

    // Each slice in turn gets every port's requests with every reply port held, so its
    // reply buffer fills and it must stop issuing with requests still queued.
    for (int k = 0; k < BANKS; k++) begin
      longint accepted_before;
      longint reads_before;
      one_word_bank = k;
      accepted_before = bank_accepted[k];
      reads_before = bank_reads[k];
      for (int p = 0; p < PORTS; p++) begin
        rsp_hold_low[p] = 1'b1;
        port_mode[p] = MODE_ONE_BANK;
      end
      wait_cycles(200);
      if (bank_reads[k] - reads_before >= bank_accepted[k] - accepted_before)
        fail($sformatf("slice %0d issued all %0d requests with every reply port held", k,
                       bank_accepted[k] - accepted_before));
      for (int p = 0; p < PORTS; p++) begin
        port_mode[p] = MODE_IDLE;
        rsp_hold_low[p] = 1'b0;
      end
      wait_router_idle(2000);
    end
  endtask

  // a store, then a load of the same word after 0 to 6 idle cycles, from one port
  task automatic test_forwarding();
    int window_before;
    int spacing_checked;
    power_on();
    wait_table_ready();
    all_ready();
    for (int p = 0; p < PORTS; p++)
      port_mode[p] = MODE_DIRECTED;
    spacing_checked = 0;

    for (int answer = ANSWER_RANDOM; answer <= ANSWER_NEW; answer++) begin
      bank_answer = answer;
      window_before = window_reads();
      for (int gap = 0; gap <= 6; gap++)
        for (int variant = 0; variant < 4; variant++) begin
          int bank;
          logic [15:0] word;
          int key;
          int count;
          bank = int'(test_random.below(BANKS));
          word = 16'(test_random.next()) & 16'h7FFF;
          key = word_key(bank, word);

          // Requests are queued between a rising and a falling edge, so each is accepted
          // exactly its delay after the store. Odd variants add an access to another
          // word of the bank two cycles after the store.
          @(posedge clk);
          #(0.05);
          send_directed(0, offset_of(bank, word), OP_STORE, test_random.operand(), 64'd0, 0);
          if (variant % 2 == 1 && gap >= 2)
            send_directed(0, offset_of(bank, word | 16'h8000), OP_ADD, test_random.operand(), 64'd0, 2);
          send_directed(0, offset_of(bank, word), OP_LOAD, 64'd0, 64'd0, gap + 1);
          wait_router_idle(200);

          if (!histories.exists(key)) begin
            fail($sformatf("no operation recorded for bank %0d word %h", bank, word));
            continue;
          end
          count = histories[key].ops[0].size();
          if (count < 2 || histories[key].ops[0][count - 2].opcode != OP_STORE
              || histories[key].ops[0][count - 1].opcode != OP_LOAD)
            fail($sformatf("store and load of %s not found in the history", histories[key].name()));
          else if (histories[key].ops[0][count - 1].accepted - histories[key].ops[0][count - 2].accepted
                   != longint'(gap + 1))
            fail($sformatf("load accepted %0d cycles after the store, intended %0d",
                           histories[key].ops[0][count - 1].accepted - histories[key].ops[0][count - 2].accepted,
                           gap + 1));
          else
            spacing_checked++;
        end
      $display("answer mode %0d: %0d loads read inside the store's write window", answer,
               window_reads() - window_before);
      if (window_reads() == window_before)
        fail($sformatf("no load read its word inside the store's write window with answer mode %0d", answer));
    end
    bank_answer = ANSWER_RANDOM;
    $display("store and load pairs at their intended spacing %0d", spacing_checked);
    stop_traffic();
  endtask

  // directed cases, one item per line of tests/cases/NAME.hex:
  // kind[191:184] delay[183:168] port[167:160] opcode[159:152] offset[151:128] a[127:64] b[63:0]
  // kind 1 request, 2 reply ready (a[0]), 3 wait for idle, 4 pwr_sleep_req (a[0]), 0 end
  logic [191:0] case_items [0:1023];

  task automatic test_case();
    string path;
    power_on();
    program_table();
    wait_table_ready();
    all_ready();
    for (int i = 0; i < 1024; i++)
      case_items[i] = '0;
    path = {"tests/cases/", case_name, ".hex"};
    $readmemh(path, case_items);
    if (case_items[0][191:184] == 8'd0)
      fail($sformatf("case %s has no items", path));
    for (int p = 0; p < PORTS; p++)
      port_mode[p] = MODE_DIRECTED;
    for (int i = 0; i < 1024 && case_items[i][191:184] != 8'd0; i++) begin
      logic [191:0] item;
      int p;
      item = case_items[i];
      p = int'(item[167:160]) % PORTS;
      wait_cycles(int'(item[183:168]));
      case (item[191:184])
        8'd1: send_directed(p, case_offset(item[149:128]), item[155:152], item[127:64], item[63:0], 0);
        8'd2: rsp_hold_low[p] = !item[64];
        8'd3: wait_router_idle(4000);
        8'd4: pwr_sleep_req = item[64];
        default: fail($sformatf("case item %0d has unknown kind %0d", i, item[191:184]));
      endcase
    end
    pwr_sleep_req = 1'b0;
    all_ready();
    wait_cycles(60);
    stop_traffic();
  endtask

  function automatic int window_reads();
    return g_bank[0].u_bank.window_reads + g_bank[1].u_bank.window_reads + g_bank[2].u_bank.window_reads
           + g_bank[3].u_bank.window_reads + g_bank[4].u_bank.window_reads + g_bank[5].u_bank.window_reads
           + g_bank[6].u_bank.window_reads + g_bank[7].u_bank.window_reads;
  endfunction

  // run summary
  task automatic finish_run();
    wait_cycles(20);
    for (int p = 0; p < PORTS; p++) begin
      if (in_flight[p].size() != 0)
        fail($sformatf("port %0d ends with %0d replies missing", p, in_flight[p].size()));
      if (drive_valid[p])
        fail($sformatf("port %0d ends with a request never accepted", p));
    end
    if (translations.size() != 0)
      fail($sformatf("%0d translations never left", translations.size()));
    check_histories();
    if (checked_words == 0 && test_name != "regport")
      fail("no operation reached the word checker");
    $display("requests %0d/%0d/%0d/%0d, error replies %0d, dropped %0d, words checked %0d",
             accepted_total[0], accepted_total[1], accepted_total[2], accepted_total[3],
             error_replies, dropped_requests, checked_words);
    $display("translations %0d, routed %0d, faulted %0d, register accesses %0d, most outstanding %0d/%0d/%0d/%0d",
             translations_accepted, translations_routed, translations_faulted, reg_accesses,
             max_outstanding[0], max_outstanding[1], max_outstanding[2], max_outstanding[3]);
    $display("first-cycle accesses after reset or wake-up %0d, bank reads inside a write window %0d",
             first_ready_accesses, window_reads());
    if (test_name == "same_address" && window_reads() == 0)
      fail("no bank read fell inside a write window, so forwarding went unchecked");
    $display("FIGURE cycles %0d", cycle);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %0d errors", errors);
    $finish;
  endtask

  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("case=%s", case_name));
    if (case_name != "")
      test_name = "case";
    for (int p = 0; p < PORTS; p++) begin
      port_random[p] = new(seed, 32'(p + 1));
      port_mode[p] = MODE_IDLE;
      port_rate[p] = 100;
      rsp_ready_percent[p] = 100;
      rsp_hold_low[p] = 1'b0;
      drive_valid[p] = 1'b0;
      accepted_now[p] = 1'b0;
      reply_hold[p] = 1'b0;
      watch_first_ready[p] = 1'b0;
      next_tag[p] = 11'(p * 500);
      accepted_total[p] = 0;
      replied_total[p] = 0;
      max_outstanding[p] = 0;
      limit_accepts[p] = 0;
      spread_bank[p] = p;
    end
    for (int k = 0; k < BANKS; k++) begin
      bank_accepted[k] = 0;
      bank_reads[k] = 0;
    end
    ls_random = new(seed, 32'h100);
    ready_random = new(seed, 32'h200);
    test_random = new(seed, 32'h300);
    for (int s = 0; s < 256; s++)
      table_model[s] = '0;
    for (int i = 0; i < 4; i++) begin
      stage_model[i] = '0;
      stage_known[i] = 1'b0;
      status_outstanding[i] = 0;
    end
    status_seen_ack[0] = 1'b0;
    status_seen_ack[1] = 1'b0;

    case (test_name)
      "workload": begin
        run_limit = 20000;
        test_workload();
      end
      "same_address": begin
        run_limit = 8000;
        test_same_address();
        test_record_field();
        test_unit_stride();
      end
      "latency": begin
        run_limit = 20000;
        test_latency();
      end
      "contention": begin
        run_limit = 20000;
        test_contention(3 + int'(seed % 4));
      end
      "resets": begin
        run_limit = 30000;
        test_resets();
      end
      "sleep": begin
        run_limit = 30000;
        test_sleep();
      end
      "regport": begin
        run_limit = 60000;
        test_regport();
      end
      "translation": begin
        run_limit = 20000;
        test_translation();
      end
      "ordering": begin
        run_limit = 30000;
        test_ordering();
      end
      "forwarding": begin
        run_limit = 20000;
        test_forwarding();
      end
      "case": begin
        run_limit = 60000;
        test_case();
      end
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    finish_run();
  end

endmodule
