module power_cut_tb;
  timeunit 1ns;
  timeprecision 1ps;

  import amo_ref_pkg::*;

  localparam real PERIOD_NS = 0.941;
  localparam real RCLK_PERIOD_NS = 5.0;
  localparam int RUN_LIMIT = 40000;
  localparam int MAX_MESSAGES = 10;

  // router traffic mix
  localparam int WORDS_PER_PORT = 6;
  localparam int ERROR_PERCENT = 3;

  // translation segments, 50 is never written and stays invalid
  localparam int SEGMENTS = 6;
  localparam int SEGMENT_LIST [SEGMENTS] = '{1, 2, 7, 9, 200, 50};
  localparam int SPARE_SEGMENT = 77;

  `include "pincoya_signals.svh"

`define ROUTER_PORT(p) \
    .rtr``p``_req_valid(req_valid[p]), \
    .rtr``p``_req_ready(req_ready[p]), \
    .rtr``p``_req_offset(req_offset[p]), \
    .rtr``p``_req_opcode(req_opcode[p]), \
    .rtr``p``_req_tag(req_tag[p]), \
    .rtr``p``_req_operand_a(req_operand_a[p]), \
    .rtr``p``_req_operand_b(req_operand_b[p]), \
    .rtr``p``_rsp_valid(rsp_valid[p]), \
    .rtr``p``_rsp_ready(rsp_ready[p]), \
    .rtr``p``_rsp_tag(rsp_tag[p]), \
    .rtr``p``_rsp_data(rsp_data[p]), \
    .rtr``p``_rsp_status(rsp_status[p]),

`define BANK_PORT(k) \
    .bk``k``_rd_en(bk_rd_en[k]), \
    .bk``k``_rd_addr(bk_rd_addr[k]), \
    .bk``k``_rd_data(bk_rd_data[k]), \
    .bk``k``_wr_en(bk_wr_en[k]), \
    .bk``k``_wr_addr(bk_wr_addr[k]), \
    .bk``k``_wr_data(bk_wr_data[k]),

  pincoya_amo dut (
    .clk(clk),
    .rst_n(rst_n),
    .rclk(rclk),
    .rrst_n(rrst_n),
    `ROUTER_PORT(0)
    `ROUTER_PORT(1)
    `ROUTER_PORT(2)
    `ROUTER_PORT(3)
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
    `BANK_PORT(0)
    `BANK_PORT(1)
    `BANK_PORT(2)
    `BANK_PORT(3)
    `BANK_PORT(4)
    `BANK_PORT(5)
    `BANK_PORT(6)
    `BANK_PORT(7)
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

  int unsigned seed = 1;

  for (genvar k = 0; k < BANKS; k++) begin : g_bank
    bank_model u_bank (
      .clk(clk),
      .bank(k),
      .seed(seed),
      .enable(1'b1),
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
    forever begin
      #(PERIOD_NS / 2) clk = 1'b1;
      #(PERIOD_NS / 2) clk = 1'b0;
    end
  end

  initial begin
    #1.37;
    forever begin
      #(RCLK_PERIOD_NS / 2) rclk = 1'b1;
      #(RCLK_PERIOD_NS / 2) rclk = 1'b0;
    end
  end

  // named checks
  string check_names [$];
  int check_failures [string];
  int check_counts [string];

  function automatic void check(string name, bit ok, string message = "");
    if (!check_failures.exists(name)) begin
      check_names.push_back(name);
      check_failures[name] = 0;
      check_counts[name] = 0;
    end
    check_counts[name]++;
    if (!ok) begin
      check_failures[name]++;
      if (check_failures[name] <= MAX_MESSAGES)
        $display("error at %0.3f ns: %s: %s", $realtime, name, message);
    end
  endfunction

  // the slices' supply, as the bound cut modules see it
  logic slices_cut = 1'b0;
  int slices_seen_cut = 0;
  int slices_counted = 0;

  function automatic void note_cut(bit outputs_unknown);
    check("slice outputs unknown while cut", outputs_unknown, "a forced slice output is known");
    slices_seen_cut++;
  endfunction

  function automatic void note_state(int kept, int forced, int checked, int registers, string slice);
    check("slice state unknown when the supply returns", kept == 0,
          $sformatf("%s: %0d storage elements kept their value", slice, kept));
    check("slice storage elements match synthesis", forced == registers && checked == registers,
          $sformatf("%s: %0d registers in synthesis, but %0d storage elements forced and %0d checked", slice,
                    registers, forced, checked));
    $display("power cut: %s forced %0d and checked %0d storage elements, %0d registers in synthesis", slice,
             forced, checked, registers);
    slices_counted++;
  endfunction

  // phases
  bit reset_done = 1'b0;
  bit traffic_on = 1'b0;
  bit translations_on = 1'b0;
  longint cycle = 0;
  longint cut_translations = 0;
  longint cut_cycles = 0;

  // reference state
  random_stream port_random [PORTS];
  random_stream ls_random;
  random_stream ready_random;
  logic [63:0] model_word [int];
  logic [127:0] table_model [256];

  typedef struct {
    logic [10:0] tag;
    logic [63:0] data;
    logic [1:0] status;
  } reply_t;

  typedef struct {
    logic [10:0] tag;
    logic [6:0] tile;
    logic [55:0] addr;
    logic [3:0] opcode;
    logic [63:0] operand_a;
    logic [63:0] operand_b;
    logic [1:0] fault;
  } translation_t;

  reply_t expected_replies [PORTS][$];
  translation_t expected_routed [$];
  translation_t expected_faults [$];
  longint replies_checked = 0;
  longint translations_checked = 0;
  logic [10:0] next_tag [PORTS];
  logic [10:0] next_ls_tag = '0;
  bit request_moves [PORTS];
  bit translation_moves = 1'b0;

  // control outputs, known once reset has acted
  function automatic logic [31:0] control_outputs();
    return {req_ready, rsp_valid, out_valid, ls_req_ready, ls_rsp_valid, bk_rd_en, bk_wr_en, pwr_sleep_ack};
  endfunction

  function automatic bit all_outputs_known(output string which);
    which = "";
    if ($isunknown(req_ready)) which = {which, " rtr_req_ready"};
    if ($isunknown(rsp_valid)) which = {which, " rtr_rsp_valid"};
    if ($isunknown(rsp_tag)) which = {which, " rtr_rsp_tag"};
    if ($isunknown(rsp_data)) which = {which, " rtr_rsp_data"};
    if ($isunknown(rsp_status)) which = {which, " rtr_rsp_status"};
    if ($isunknown({out_valid, out_tile, out_addr, out_opcode, out_tag, out_operand_a, out_operand_b}))
      which = {which, " rtr_out"};
    if ($isunknown({ls_req_ready, ls_rsp_valid, ls_rsp_tag, ls_rsp_fault})) which = {which, " ls"};
    if ($isunknown({bk_rd_en, bk_rd_addr, bk_wr_en, bk_wr_addr, bk_wr_data})) which = {which, " bank"};
    if ($isunknown({reg_ack, reg_rdata})) which = {which, " reg"};
    if ($isunknown(pwr_sleep_ack)) which = {which, " pwr_sleep_ack"};
    if ($isunknown(scan_out)) which = {which, " scan_out"};
    return which == "";
  endfunction

  // router request of one port
  // Each port works on words of its own, so the reference is exact at
  // acceptance: one port's operations on a bank execute in its order.
  function automatic void next_request(int p);
    int bank;
    logic [15:0] word;
    logic [63:0] old;
    int key;
    random_stream random;
    random = port_random[p];
    bank = int'(random.below(BANKS));
    word = 16'(p + PORTS * int'(random.below(WORDS_PER_PORT)));
    key = word_key(bank, word);
    req_offset[p] = offset_of(bank, word);
    req_opcode[p] = 4'(random.below(12));
    req_operand_a[p] = random.operand();
    req_operand_b[p] = random.operand();
    if (random.chance(ERROR_PERCENT))
      req_offset[p][2:0] = 3'(1 + random.below(7));
    else if (random.chance(ERROR_PERCENT))
      req_opcode[p] = 4'(12 + random.below(4));
    old = model_word.exists(key) ? model_word[key] : initial_word(key);
    if (req_opcode[p] == OP_CAS && random.chance(50))
      req_operand_a[p] = old;
    req_tag[p] = next_tag[p];
    next_tag[p] = next_tag[p] + 11'd1;
  endfunction

  function automatic void accept_request(int p);
    int key;
    logic [63:0] old;
    logic [63:0] result;
    reply_t reply;
    key = word_key(bank_of(req_offset[p]), req_offset[p][21:6]);
    reply.tag = req_tag[p];
    reply.status = reply_status(req_offset[p], req_opcode[p]);
    reply.data = '0;
    if (reply.status == STATUS_DONE) begin
      old = model_word.exists(key) ? model_word[key] : initial_word(key);
      if (execute(req_opcode[p], old, req_operand_a[p], req_operand_b[p], result))
        model_word[key] = result;
      reply.data = old;
    end
    expected_replies[p].push_back(reply);
  endfunction

  function automatic void next_translation();
    int segment;
    segment = SEGMENT_LIST[ls_random.below(SEGMENTS)];
    ls_req_segment = 8'(segment);
    ls_req_offset = ls_random.chance(80) ? 56'(ls_random.below(32'h1_2000)) : 56'(ls_random.next());
    ls_req_opcode = 4'(ls_random.below(16));
    ls_req_tag = next_ls_tag;
    ls_req_operand_a = ls_random.next();
    ls_req_operand_b = ls_random.next();
    next_ls_tag = next_ls_tag + 11'd1;
  endfunction

  function automatic void accept_translation();
    translation_t t;
    t.tag = ls_req_tag;
    t.opcode = ls_req_opcode;
    t.operand_a = ls_req_operand_a;
    t.operand_b = ls_req_operand_b;
    translate(table_model[ls_req_segment], ls_req_opcode, ls_req_offset, t.fault, t.tile, t.addr);
    if (t.fault == FAULT_NONE)
      expected_routed.push_back(t);
    else
      expected_faults.push_back(t);
  endfunction

  // drivers and monitors, on the falling edge
  // Outputs settle before the falling edge and inputs change only there, so a
  // transfer at the next rising edge is known here without a race against the
  // netlist's flip-flops.
  always @(negedge clk) begin
    string which;
    cycle++;
    if (cycle > RUN_LIMIT) begin
      check("run ends in time", 1'b0, $sformatf("stopped after %0d cycles", RUN_LIMIT));
      finish();
    end

    // unknown outputs
    if (reset_done)
      check("control outputs known after reset", !$isunknown(control_outputs()),
            $sformatf("control outputs %b", control_outputs()));
    if (slices_cut) begin
      cut_cycles++;
      check("every output known while the slices are cut", all_outputs_known(which), {"unknown:", which});
      check("bank outputs 0 while the slices are cut", {bk_rd_en, bk_rd_addr, bk_wr_en, bk_wr_addr, bk_wr_data} === '0,
            "a bank output is not 0");
    end

    // router replies
    for (int p = 0; p < PORTS; p++) begin
      rsp_ready[p] = reset_done && ready_random.chance(90);
      if (rsp_valid[p] === 1'b1 && rsp_ready[p]) begin
        reply_t reply;
        if (expected_replies[p].size() == 0) begin
          check("router replies match the reference", 1'b0, $sformatf("port %0d reply with nothing outstanding", p));
        end else begin
          reply = expected_replies[p].pop_front();
          replies_checked++;
          check("router replies match the reference",
                rsp_tag[p] === reply.tag && rsp_data[p] === reply.data && rsp_status[p] === reply.status,
                $sformatf("port %0d tag %h data %h status %0d, expected tag %h data %h status %0d", p, rsp_tag[p],
                          rsp_data[p], rsp_status[p], reply.tag, reply.data, reply.status));
        end
      end
    end

    // router requests, held until they transfer
    for (int p = 0; p < PORTS; p++) begin
      if (request_moves[p]) begin
        accept_request(p);
        req_valid[p] = 1'b0;
      end
      if (!req_valid[p] && traffic_on && port_random[p].chance(80)) begin
        next_request(p);
        req_valid[p] = 1'b1;
      end
      request_moves[p] = req_valid[p] && req_ready[p] === 1'b1;
    end

    // translated requests and faults
    out_ready = reset_done && ready_random.chance(85);
    if (out_valid === 1'b1 && out_ready) begin
      translation_t t;
      if (expected_routed.size() == 0) begin
        check("translations match the reference", 1'b0, "translated request with none expected");
      end else begin
        t = expected_routed.pop_front();
        translations_checked++;
        if (slices_cut)
          cut_translations++;
        check("translations match the reference",
              out_tag === t.tag && out_tile === t.tile && out_addr === t.addr && out_opcode === t.opcode
              && out_operand_a === t.operand_a && out_operand_b === t.operand_b,
              $sformatf("tag %h tile %h addr %h, expected tag %h tile %h addr %h", out_tag, out_tile, out_addr,
                        t.tag, t.tile, t.addr));
      end
    end
    ls_rsp_ready = reset_done && ready_random.chance(85);
    if (ls_rsp_valid === 1'b1 && ls_rsp_ready) begin
      translation_t t;
      if (expected_faults.size() == 0) begin
        check("translations match the reference", 1'b0, "fault with none expected");
      end else begin
        t = expected_faults.pop_front();
        translations_checked++;
        if (slices_cut)
          cut_translations++;
        check("translations match the reference", ls_rsp_tag === t.tag && ls_rsp_fault === t.fault,
              $sformatf("fault tag %h fault %0d, expected tag %h fault %0d", ls_rsp_tag, ls_rsp_fault, t.tag, t.fault));
      end
    end
    if (translation_moves) begin
      accept_translation();
      ls_req_valid = 1'b0;
    end
    if (!ls_req_valid && translations_on && ls_random.chance(70)) begin
      next_translation();
      ls_req_valid = 1'b1;
    end
    translation_moves = ls_req_valid && ls_req_ready === 1'b1;
  end

  // register port master, four-phase on rclk
  // reg_ack is sampled on the falling edge of rclk, clear of the edge that moves it.
  task automatic reg_access(input bit write, input logic [11:0] addr, input logic [31:0] wdata,
                            output logic [31:0] rdata);
    int edges;
    @(negedge rclk);
    reg_req = 1'b1;
    reg_write = write;
    reg_addr = addr;
    reg_wdata = wdata;
    edges = 0;
    do begin
      @(negedge rclk);
      edges++;
    end while (reg_ack !== 1'b1 && edges < 2000);
    check("register port answers", reg_ack === 1'b1, $sformatf("no reg_ack for %h", addr));
    rdata = reg_rdata;
    reg_req = 1'b0;
    edges = 0;
    do begin
      @(negedge rclk);
      edges++;
    end while (reg_ack !== 1'b0 && edges < 2000);
    check("register port answers", reg_ack === 1'b0, $sformatf("reg_ack stays high after %h", addr));
  endtask

  task automatic write_entry(input int segment, input logic [127:0] entry);
    logic [31:0] ignored;
    for (int i = 0; i < 4; i++)
      reg_access(1'b1, 12'(4 * i), entry[32 * i +: 32], ignored);
    reg_access(1'b1, ADDR_COMMAND, 32'h100 | 32'(segment), ignored);
    table_model[segment] = entry;
  endtask

  task automatic read_entry(input int segment, output logic [127:0] entry);
    logic [31:0] word;
    reg_access(1'b1, ADDR_COMMAND, 32'(segment), word);
    for (int i = 0; i < 4; i++) begin
      reg_access(1'b0, 12'(4 * i), '0, word);
      entry[32 * i +: 32] = word;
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

  task automatic wait_cycles(input int count);
    repeat (count) @(negedge clk);
  endtask

  function automatic int outstanding();
    int total;
    total = expected_routed.size() + expected_faults.size();
    for (int p = 0; p < PORTS; p++)
      total += expected_replies[p].size() + int'(req_valid[p]);
    return total + int'(ls_req_valid);
  endfunction

  // bank contents against the reference
  task automatic check_banks();
    foreach (model_word[key]) begin
      logic [63:0] stored;
      int bank;
      bank = key / 65536;
      case (bank)
        0: stored = g_bank[0].u_bank.stored(16'(key % 65536));
        1: stored = g_bank[1].u_bank.stored(16'(key % 65536));
        2: stored = g_bank[2].u_bank.stored(16'(key % 65536));
        3: stored = g_bank[3].u_bank.stored(16'(key % 65536));
        4: stored = g_bank[4].u_bank.stored(16'(key % 65536));
        5: stored = g_bank[5].u_bank.stored(16'(key % 65536));
        6: stored = g_bank[6].u_bank.stored(16'(key % 65536));
        default: stored = g_bank[7].u_bank.stored(16'(key % 65536));
      endcase
      check("bank contents match the reference", stored === model_word[key],
            $sformatf("bank %0d word %h holds %h, expected %h", bank, key % 65536, stored, model_word[key]));
    end
  endtask

  function automatic void finish();
    int failed;
    failed = 0;
    foreach (check_names[i]) begin
      string name;
      name = check_names[i];
      if (check_failures[name] == 0) begin
        $display("pass %s (%0d checks)", name, check_counts[name]);
      end else begin
        $display("FAIL %s: %0d of %0d checks", name, check_failures[name], check_counts[name]);
        failed++;
      end
    end
    $display("power cut: %0d replies and %0d translations checked, %0d during the cut of %0d cycles",
             replies_checked, translations_checked, cut_translations, cut_cycles);
    $finish;
  endfunction

  initial begin
    logic [31:0] status;
    logic [127:0] entry;
    int waited;
    string which;

    void'($value$plusargs("seed=%d", seed));
    for (int p = 0; p < PORTS; p++) begin
      port_random[p] = new(seed, 32'(p + 1));
      next_tag[p] = 11'(p * 400);
      request_moves[p] = 1'b0;
    end
    ls_random = new(seed, 32'h100);
    ready_random = new(seed, 32'h200);
    for (int s = 0; s < 256; s++)
      table_model[s] = '0;

    // power-on reset of both domains
    repeat (8) @(negedge clk);
    reset_done = 1'b1;
    repeat (12) @(negedge rclk);
    rrst_n = 1'b1;
    repeat (4) @(negedge clk);
    rst_n = 1'b1;

    // table after the sweep
    waited = 0;
    do begin
      reg_access(1'b0, ADDR_STATUS, '0, status);
      waited++;
    end while (status[STATUS_TABLE_READY] !== 1'b1 && waited < 100);
    check("table ready after the sweep", status[STATUS_TABLE_READY] === 1'b1, "table-ready bit stays clear");
    write_entry(1, make_entry(56'h12_3456_789A_BCDE, 56'h1_0000, 7'h11, 1'b1, 7'h7F, 1'b0));
    write_entry(2, make_entry(56'h40_0000, 56'h800, 7'h15, 1'b1, 7'h03, 1'b1));
    write_entry(7, make_entry(56'hFF_FFFF_FFFF_F000, 56'hFF_FFFF_FFFF_FFFF, 7'h7F, 1'b1, 7'h55, 1'b0));
    write_entry(9, make_entry(56'h9999, 56'h400, 7'h2A, 1'b0, 7'h7F, 1'b0));
    write_entry(200, make_entry(56'hC8_0000_0000, 56'h8000, 7'h01, 1'b1, 7'h3E, 1'b1));

    // workload on every port and translations
    traffic_on = 1'b1;
    translations_on = 1'b1;
    wait_cycles(800);

    // drain and sleep with requests still presented
    #(0.17);
    pwr_sleep_req = 1'b1;
    waited = 0;
    while (pwr_sleep_ack !== 1'b1 && waited < 3000) begin
      @(negedge clk);
      waited++;
    end
    check("sleep and wake handshake", pwr_sleep_ack === 1'b1, "pwr_sleep_ack did not rise");
    check("sleep and wake handshake", req_ready === '0, $sformatf("router ready %b while asleep", req_ready));
    for (int p = 0; p < PORTS; p++)
      check("remote traffic drained before the cut", expected_replies[p].size() == 0,
            $sformatf("port %0d has %0d replies outstanding at pwr_sleep_ack", p, expected_replies[p].size()));

    // supply off: translations and the register port go on
    slices_cut = 1'b1;
    wait_cycles(20);
    reg_access(1'b0, ADDR_STATUS, '0, status);
    check("status while the slices are cut", status[STATUS_ASLEEP] === 1'b1 && status[STATUS_CLAMPED] === 1'b1
          && status[15:8] === 8'd0 && status[STATUS_TABLE_READY] === 1'b1, $sformatf("STATUS %h", status));
    foreach (SEGMENT_LIST[i]) begin
      read_entry(SEGMENT_LIST[i], entry);
      check("segment table intact while the slices are cut", entry === table_model[SEGMENT_LIST[i]],
            $sformatf("entry %0d reads %h, expected %h", SEGMENT_LIST[i], entry, table_model[SEGMENT_LIST[i]]));
    end
    write_entry(SPARE_SEGMENT, make_entry(56'h77, 56'h777, 7'h07, 1'b1, 7'h7F, 1'b1));
    read_entry(SPARE_SEGMENT, entry);
    check("segment table intact while the slices are cut", entry === table_model[SPARE_SEGMENT],
          $sformatf("entry %0d reads %h after its write, expected %h", SPARE_SEGMENT, entry, table_model[SPARE_SEGMENT]));
    check("translations go on while the slices are cut", cut_translations > 20,
          $sformatf("%0d translations during the cut", cut_translations));

    check("every slice cut", slices_seen_cut == 8, $sformatf("%0d slices cut", slices_seen_cut));

    // supply back, then wake-up
    slices_cut = 1'b0;
    wait_cycles(10);
    check("slice storage elements match synthesis", slices_counted == 8,
          $sformatf("%0d slices counted", slices_counted));
    #(0.29);
    pwr_sleep_req = 1'b0;
    waited = 0;
    while ((pwr_sleep_ack !== 1'b0 || req_ready !== '1) && waited < 200) begin
      @(negedge clk);
      waited++;
    end
    check("sleep and wake handshake", pwr_sleep_ack === 1'b0 && req_ready === '1,
          $sformatf("pwr_sleep_ack %b, router ready %b after wake-up", pwr_sleep_ack, req_ready));

    // workload again, then drain
    wait_cycles(1500);
    traffic_on = 1'b0;
    translations_on = 1'b0;
    waited = 0;
    while (outstanding() > 0 && waited < 4000) begin
      @(negedge clk);
      waited++;
    end
    check("every request answered", outstanding() == 0, $sformatf("%0d still outstanding", outstanding()));
    wait_cycles(10);
    check_banks();
    reg_access(1'b0, ADDR_STATUS, '0, status);
    @(negedge clk);
    check("every output known at the end", all_outputs_known(which), {"unknown:", which});
    check("router replies match the reference", replies_checked > 0, "no reply checked");
    finish();
  end

endmodule
