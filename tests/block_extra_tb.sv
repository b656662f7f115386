module block_extra_tb;
  timeunit 1ns;
  timeprecision 1ps;

  import amo_ref_pkg::*;

  localparam real RCLK_PERIOD_NS = 5.0;
  localparam int RESET_CYCLES = 12;
  localparam int READY_WAIT = 100;
  localparam int STALL_CYCLES = 8;
  localparam longint RUN_LIMIT = 80000;
  localparam int MAX_ERRORS = 20;

  int unsigned seed = 1;
  real period_ns = 0.941;

  `include "pincoya_signals.svh"

`define BLOCK_ROUTER_PORT(p) \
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

`define BLOCK_BANK_PORT(k) \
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
    `BLOCK_ROUTER_PORT(0)
    `BLOCK_ROUTER_PORT(1)
    `BLOCK_ROUTER_PORT(2)
    `BLOCK_ROUTER_PORT(3)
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
    `BLOCK_BANK_PORT(0)
    `BLOCK_BANK_PORT(1)
    `BLOCK_BANK_PORT(2)
    `BLOCK_BANK_PORT(3)
    `BLOCK_BANK_PORT(4)
    `BLOCK_BANK_PORT(5)
    `BLOCK_BANK_PORT(6)
    `BLOCK_BANK_PORT(7)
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

`undef BLOCK_ROUTER_PORT
`undef BLOCK_BANK_PORT

  // clocks
  initial begin
    real high;
    void'($value$plusargs("period_ns=%f", period_ns));
    void'($value$plusargs("seed=%d", seed));
    high = $floor(period_ns * 500.0) / 1000.0;
    forever begin
      #(period_ns - high) clk = 1'b1;
      #(high) clk = 1'b0;
    end
  end

  initial begin
    #1.37;
    forever begin
      #(RCLK_PERIOD_NS / 2) rclk = 1'b1;
      #(RCLK_PERIOD_NS / 2) rclk = 1'b0;
    end
  end

  // the register port stays idle, its reset released after its own cycles
  initial begin
    repeat (RESET_CYCLES) @(negedge rclk);
    rrst_n = 1'b1;
  end

  int errors = 0;
  longint cycle = 0;

  function automatic void fail(string message);
    errors++;
    $display("BENCH FAIL at cycle %0d: %s", cycle, message);
    if (errors >= MAX_ERRORS) begin
      $display("BENCH FAIL: %0d errors, stopping", errors);
      $finish;
    end
  endfunction

  typedef struct {
    logic [10:0] tag;
    logic [21:0] offset;
    logic [3:0] opcode;
    logic [63:0] operand_a;
    logic [63:0] operand_b;
    logic [1:0] status;
    logic [63:0] old;
    int key;
    longint accepted;
    bit isolated;
  } request_t;

  request_t waiting [PORTS][$];
  request_t outstanding [PORTS][$];
  request_t driven [PORTS];

  // reference and bank contents, by word_key
  logic [63:0] model_word [int];
  logic [63:0] bank_word [int];
  int reads_due [int];
  logic [63:0] writes_due [int][$];

  random_stream random = null;
  logic [10:0] next_tag [PORTS] = '{default: '0};
  int requests_made = 0;
  int replies_taken = 0;
  int writes_seen = 0;
  int isolated_seen = 0;
  int max_isolated_latency = 0;

  function automatic void preset(int key, logic [63:0] value);
    model_word[key] = value;
    bank_word[key] = value;
  endfunction

  // Each word is used by one port only, so the port's order is the word's order
  // and the reference runs as requests are made.
  function automatic void make_request(int p, int bank, logic [15:0] word, logic [2:0] byte_offset,
                                       logic [3:0] opcode, logic [63:0] operand_a, logic [63:0] operand_b);
    request_t request;
    logic [63:0] result;

    request.offset = offset_of(bank, word) | 22'(byte_offset);
    if (bank_of(request.offset) != bank)
      fail($sformatf("offset %h of bank %0d word %h maps to bank %0d", request.offset, bank, word,
                     bank_of(request.offset)));
    request.tag = next_tag[p]++;
    request.opcode = opcode;
    request.operand_a = operand_a;
    request.operand_b = operand_b;
    request.status = reply_status(request.offset, opcode);
    request.key = word_key(bank, word);
    request.old = '0;
    request.accepted = 0;
    request.isolated = 1'b0;
    if (request.status == STATUS_DONE) begin
      if (!model_word.exists(request.key))
        preset(request.key, initial_word(request.key));
      request.old = model_word[request.key];
      if (reads_due.exists(request.key))
        reads_due[request.key]++;
      else
        reads_due[request.key] = 1;
      if (execute(opcode, request.old, operand_a, operand_b, result)) begin
        model_word[request.key] = result;
        writes_due[request.key].push_back(result);
      end
    end
    waiting[p].push_back(request);
    requests_made++;
  endfunction

  function automatic int total_outstanding();
    int total;
    total = 0;
    for (int p = 0; p < PORTS; p++)
      total += outstanding[p].size();
    return total;
  endfunction

  // bank models: writes become visible to reads sampled two edges later
  logic [BANKS-1:0][63:0] read_data = '0;
  assign bk_rd_data = read_data;

  longint write_edge [BANKS][$];
  int write_key [BANKS][$];
  logic [63:0] write_data [BANKS][$];
  longint due_edge [BANKS][$];
  logic [63:0] due_data [BANKS][$];

  // A read inside a write's window returns the old value or one of the newer ones.
  function automatic void bank_read(int k, longint sampled, int key);
    logic [63:0] value;
    int versions;
    int take;

    while (write_edge[k].size() > 0 && write_edge[k][0] <= sampled - 2) begin
      bank_word[write_key[k][0]] = write_data[k][0];
      void'(write_edge[k].pop_front());
      void'(write_key[k].pop_front());
      void'(write_data[k].pop_front());
    end
    value = bank_word.exists(key) ? bank_word[key] : initial_word(key);
    versions = 0;
    foreach (write_key[k][i])
      if (write_key[k][i] == key)
        versions++;
    take = int'(random.below(32'(versions + 1)));
    foreach (write_key[k][i])
      if (write_key[k][i] == key && take > 0) begin
        value = write_data[k][i];
        take--;
      end
    due_edge[k].push_back(sampled + 2);
    due_data[k].push_back(value);
  endfunction

  function automatic void check_reply(int p, request_t request);
    if (rsp_tag[p] !== request.tag)
      fail($sformatf("port %0d reply tag %h, expected %h", p, rsp_tag[p], request.tag));
    else if (rsp_status[p] !== request.status)
      fail($sformatf("port %0d tag %h reply status %0d, expected %0d", p, request.tag, rsp_status[p],
                     request.status));
    else if (rsp_data[p] !== request.old)
      fail($sformatf("port %0d tag %h %s at offset %h (a=%h) returned %h, expected %h", p, request.tag,
                     opcode_name(request.opcode), request.offset, request.operand_a, rsp_data[p], request.old));
  endfunction

  // reply side holds, one per port
  bit hold_reply [PORTS] = '{default: 1'b0};
  bit timing_isolated = 1'b0;

  // Every port is driven and sampled away from the rising edge. The block's
  // outputs all leave registers, so what is seen here is what the next edge samples.
  int reset_edges = 0;
  bit checking = 1'b0;
  logic [PORTS-1:0] ready_seen = '0;

  always @(posedge clk)
    cycle++;

  always @(negedge clk) begin
    if (random == null)
      random = new(seed, 32'hB10C);

    if (cycle > RUN_LIMIT) begin
      fail($sformatf("watchdog: still running after %0d cycles", RUN_LIMIT));
      $finish;
    end

    // reset
    if (!checking) begin
      if (reset_edges == RESET_CYCLES) begin
        rst_n = 1'b1;
        checking = 1'b1;
      end
      reset_edges++;
    end else begin
      if ($isunknown({req_ready, rsp_valid, bk_rd_en, bk_wr_en}))
        fail("a ready, valid or bank enable is unknown");

      // bank writes, then reads of the same edge
      for (int k = 0; k < BANKS; k++) begin
        if (bk_wr_en[k]) begin
          int key;
          key = word_key(k, bk_wr_addr[k]);
          writes_seen++;
          if (!writes_due.exists(key) || writes_due[key].size() == 0)
            fail($sformatf("bank %0d write of %h to word %h with none expected", k, bk_wr_data[k], bk_wr_addr[k]));
          else begin
            if (bk_wr_data[k] !== writes_due[key][0])
              fail($sformatf("bank %0d write of %h to word %h, expected %h", k, bk_wr_data[k], bk_wr_addr[k],
                             writes_due[key][0]));
            void'(writes_due[key].pop_front());
          end
          write_edge[k].push_back(cycle + 1);
          write_key[k].push_back(key);
          write_data[k].push_back(bk_wr_data[k]);
        end
        if (bk_rd_en[k]) begin
          int key;
          key = word_key(k, bk_rd_addr[k]);
          if (!reads_due.exists(key) || reads_due[key] == 0)
            fail($sformatf("bank %0d read of word %h with no operation due", k, bk_rd_addr[k]));
          else
            reads_due[key]--;
          bank_read(k, cycle + 1, key);
        end
      end

      for (int p = 0; p < PORTS; p++) begin
        // replies leave in acceptance order and hold until they transfer
        if (rsp_valid[p]) begin
          if (outstanding[p].size() == 0)
            fail($sformatf("rtr%0d_rsp_valid with no request outstanding", p));
          else begin
            check_reply(p, outstanding[p][0]);
            if (outstanding[p][0].isolated) begin
              int latency;
              latency = int'(cycle - outstanding[p][0].accepted);
              outstanding[p][0].isolated = 1'b0;
              isolated_seen++;
              if (latency > max_isolated_latency)
                max_isolated_latency = latency;
              if (latency > LATENCY_LIMIT)
                fail($sformatf("port %0d uncontended latency %0d cycles, limit %0d", p, latency, LATENCY_LIMIT));
            end
          end
        end
        rsp_ready[p] = !hold_reply[p];
        if (rsp_valid[p] && rsp_ready[p] && outstanding[p].size() > 0) begin
          void'(outstanding[p].pop_front());
          replies_taken++;
        end

        // a request driven at the last falling edge transferred if ready was high then
        if (req_valid[p] && ready_seen[p]) begin
          driven[p].accepted = cycle;
          driven[p].isolated = timing_isolated && total_outstanding() == 0;
          outstanding[p].push_back(driven[p]);
          req_valid[p] = 1'b0;
        end
        ready_seen[p] = req_ready[p];
        if (!req_valid[p] && waiting[p].size() > 0) begin
          driven[p] = waiting[p].pop_front();
          req_valid[p] = 1'b1;
          req_offset[p] = driven[p].offset;
          req_opcode[p] = driven[p].opcode;
          req_tag[p] = driven[p].tag;
          req_operand_a[p] = driven[p].operand_a;
          req_operand_b[p] = driven[p].operand_b;
        end
      end
    end

    // read data holds only at its due edge
    for (int k = 0; k < BANKS; k++) begin
      if (due_edge[k].size() > 0 && due_edge[k][0] == cycle + 1) begin
        read_data[k] = due_data[k][0];
        void'(due_edge[k].pop_front());
        void'(due_data[k].pop_front());
      end else begin
        read_data[k] = random.next();
      end
    end
  end

  function automatic bit idle();
    for (int p = 0; p < PORTS; p++)
      if (waiting[p].size() > 0 || outstanding[p].size() > 0 || req_valid[p])
        return 1'b0;
    foreach (writes_due[key])
      if (writes_due[key].size() > 0)
        return 1'b0;
    return 1'b1;
  endfunction

  task automatic wait_idle(input int limit);
    int waited;
    waited = 0;
    while (!idle()) begin
      @(posedge clk);
      waited++;
      if (waited > limit) begin
        fail($sformatf("not idle after %0d cycles, %0d requests outstanding", limit, total_outstanding()));
        return;
      end
    end
    repeat (4) @(posedge clk);
  endtask

  // one load per port with the block otherwise idle
  task automatic isolated_loads();
    timing_isolated = 1'b1;
    for (int p = 0; p < PORTS; p++) begin
      make_request(p, 2 * p, 16'h0010, 3'd0, OP_LOAD, '0, '0);
      wait_idle(200);
    end
    timing_isolated = 1'b0;
  endtask

  // min and max of two words equal above one bit, spread over ports and banks
  task automatic compare_sweep();
    logic [3:0] opcodes [4] = '{OP_SMIN, OP_SMAX, OP_UMIN, OP_UMAX};
    int n;
    n = 0;
    for (int position = 0; position < 64; position++) begin
      logic [63:0] one;
      logic [63:0] below;
      logic [63:0] above;
      one = 64'd1 << position;
      below = one - 64'd1;
      above = ~(below | one);
      for (int o = 0; o < 4; o++)
        for (int variant = 0; variant < 4; variant++) begin
          logic [63:0] upper;
          logic [63:0] with_bit;
          logic [63:0] without_bit;
          int p;
          int bank;
          logic [15:0] word;
          upper = random.next() & above;
          // the lower bits first point against the deciding bit, then at random
          if (variant < 2) begin
            with_bit = upper | one;
            without_bit = upper | below;
          end else begin
            with_bit = upper | one | (random.next() & below);
            without_bit = upper | (random.next() & below);
          end
          p = n % PORTS;
          bank = (n / PORTS) % BANKS;
          word = 16'h0100 + 16'(n);
          preset(word_key(bank, word), variant[0] ? with_bit : without_bit);
          make_request(p, bank, word, 3'd0, opcodes[o], variant[0] ? without_bit : with_bit, random.next());
          n++;
        end
    end
    wait_idle(4000);
  endtask

  // One port's replies are held until its slice has filled and the port has
  // stopped accepting, then released a chosen number of cycles later. A second
  // port shares the slice with its reply side always ready.
  task automatic fill_round(input int round, input int delay);
    int p;
    int other;
    int bank;
    int low_cycles;
    int waited;
    logic [15:0] base;

    p = round % PORTS;
    other = (p + 2) % PORTS;
    bank = (3 * round + 1) % BANKS;
    base = 16'h4000 + 16'(8 * round);
    for (int i = 0; i < 8; i++)
      preset(word_key(bank, base + 16'(i)), random.next());
    hold_reply[p] = 1'b1;
    for (int i = 0; i < MAX_OUTSTANDING + 8; i++) begin
      logic [15:0] word;
      logic [3:0] opcode;
      logic [63:0] operand_a;
      word = base + 16'(random.below(4));
      opcode = 4'(random.below(12));
      operand_a = random.operand();
      if (opcode == OP_CAS && random.chance(50))
        operand_a = model_word[word_key(bank, word)];
      case (random.below(16))
        0: make_request(p, bank, word, 3'(1 + random.below(7)), opcode, operand_a, random.next());
        1: make_request(p, bank, word, 3'd0, 4'(12 + random.below(4)), operand_a, random.next());
        default: make_request(p, bank, word, 3'd0, opcode, operand_a, random.next());
      endcase
    end
    for (int i = 0; i < 8; i++)
      make_request(other, bank, base + 16'(4 + random.below(4)), 3'd0, 4'(random.below(12)), random.operand(),
                   random.next());

    // Release once the port has refused a request for STALL_CYCLES in a row, which
    // only a full slice or the outstanding limit explains, and then the chosen cycles.
    low_cycles = 0;
    waited = 0;
    while (low_cycles < STALL_CYCLES + delay) begin
      @(posedge clk);
      waited++;
      if (req_valid[p] && !req_ready[p])
        low_cycles++;
      else
        low_cycles = 0;
      if (waited > 1000) begin
        fail($sformatf("port %0d never stopped accepting", p));
        break;
      end
    end
    hold_reply[p] = 1'b0;
    wait_idle(2000);
  endtask

  // register master, four-phase from the rclk side
  localparam int REGISTER_WAIT_EDGES = 200;

  realtime ack_rose_at = 0.0;
  realtime rclk_fell_at = -1.0;

  always @(posedge reg_ack)
    ack_rose_at = $realtime;

  // Called at a falling rclk edge and returns at one, where the next access may
  // start.
  task automatic register_handshake(input bit write, input logic [11:0] address, input logic [31:0] data,
                                    output logic [31:0] read_data);
    reg_write = write;
    reg_addr = address;
    reg_wdata = data;
    reg_req = 1'b1;
    for (int edges = 0; reg_ack !== 1'b1; edges++) begin
      if (edges == REGISTER_WAIT_EDGES) begin
        fail($sformatf("no reg_ack for access to %h", address));
        break;
      end
      @(negedge rclk);
    end
    read_data = reg_rdata;

    reg_req = 1'b0;
    for (int edges = 0; reg_ack !== 1'b0; edges++) begin
      if (edges == REGISTER_WAIT_EDGES) begin
        fail($sformatf("reg_ack stayed high after access to %h", address));
        break;
      end
      @(negedge rclk);
    end
    rclk_fell_at = $realtime;
  endtask

  task automatic register_write(input logic [11:0] address, input logic [31:0] data);
    logic [31:0] ignored;
    if ($realtime != rclk_fell_at)
      @(negedge rclk);
    register_handshake(1'b1, address, data, ignored);
  endtask

  task automatic register_read(input logic [11:0] address, output logic [31:0] data);
    if ($realtime != rclk_fell_at)
      @(negedge rclk);
    register_handshake(1'b0, address, '0, data);
  endtask

  task automatic stage_entry(input logic [127:0] entry);
    for (int k = 0; k < 4; k++)
      register_write(ADDR_STAGE0 + 12'(4 * k), entry[32 * k +: 32]);
  endtask

  task automatic read_entry(input logic [7:0] index, output logic [127:0] entry);
    logic [31:0] word;
    register_write(ADDR_COMMAND, 32'(index));
    for (int k = 0; k < 4; k++) begin
      register_read(ADDR_STAGE0 + 12'(4 * k), word);
      entry[32 * k +: 32] = word;
    end
  endtask

  function automatic logic [127:0] full_entry(input logic [6:0] tile, input logic [55:0] base);
    segment_entry_t entry;
    entry.spare = 1'b0;
    entry.permissions = '1;
    entry.valid = 1'b1;
    entry.tile = tile;
    entry.limit = '1;
    entry.base = base;
    return entry;
  endfunction

  task automatic timed_table_write(input logic [7:0] index, output realtime requested_at,
                                   output realtime acknowledged_at);
    logic [31:0] ignored;
    if ($realtime != rclk_fell_at)
      @(negedge rclk);
    requested_at = $realtime;
    register_handshake(1'b1, ADDR_COMMAND, 32'h100 | 32'(index), ignored);
    acknowledged_at = ack_rose_at;
  endtask

  // table write acknowledged across an rst_n pulse
  localparam logic [7:0] PULSE_ENTRY = 8'd30;
  localparam int PULSE_SWEEP_LIMIT = SWEEP_CYCLES + 40;
  localparam int PULSE_POLL_LIMIT = 40;
  localparam int PULSE_STEPS = 16;
  localparam int PULSE_MIN_IN_WINDOW = 30;

  realtime command_latency = 0.0;
  int pulse_trials = 0;
  int pulse_in_window = 0;
  int pulse_zero_seen = 0;
  int pulse_entry_seen = 0;

  task automatic pulse_trial(input int hold, input real ack_after);
    logic [127:0] entry;
    logic [127:0] later_entry;
    logic [127:0] expected;
    logic [127:0] found;
    logic [31:0] status;
    realtime requested_at;
    realtime acknowledged_at;
    realtime released_at;
    realtime ready_at;
    real ack_cycles;
    bit before_sweep;
    string timing;
    string note;

    entry = full_entry(7'd1, 56'h00_0A11_0000_0000 + 56'(pulse_trials));
    later_entry = full_entry(7'd99, 56'h00_0B22_0000_0000 + 56'(pulse_trials));
    stage_entry(entry);

    fork
      begin
        timed_table_write(PULSE_ENTRY, requested_at, acknowledged_at);
        stage_entry(later_entry);
        status = '0;
        for (int polls = 0; !status[STATUS_TABLE_READY]; polls++) begin
          if (polls == PULSE_POLL_LIMIT) begin
            fail($sformatf("table not ready after %0d STATUS reads", PULSE_POLL_LIMIT));
            break;
          end
          register_read(ADDR_STATUS, status);
        end
      end

      // pin timed from the request so that an undisturbed reg_ack would come
      // ack_after cycles after rst_n rises
      begin
        wait (reg_req === 1'b1);
        #(command_latency - (ack_after + real'(hold)) * period_ns) rst_n = 1'b0;
        #(real'(hold) * period_ns) rst_n = 1'b1;
        released_at = $realtime;
        if (ls_req_ready !== 1'b0)
          fail("ls_req_ready not low when rst_n rose");
        for (int waited = 0; ls_req_ready !== 1'b1; waited++) begin
          if (waited == PULSE_SWEEP_LIMIT) begin
            fail($sformatf("ls_req_ready still low %0d cycles after rst_n rose", PULSE_SWEEP_LIMIT));
            break;
          end
          @(negedge clk);
        end
        ready_at = $realtime;
      end
    join

    read_entry(PULSE_ENTRY, found);

    ack_cycles = (acknowledged_at - released_at) / period_ns;
    before_sweep = acknowledged_at < ready_at;
    expected = before_sweep ? '0 : entry;
    pulse_trials++;
    // window of 0.5 to 4 cycles, with 0.01 cycle for the pin times' rounding to 1 ps
    if (ack_cycles > 0.49 && ack_cycles < 4.01)
      pulse_in_window++;
    if (found === '0)
      pulse_zero_seen++;
    else if (found === entry)
      pulse_entry_seen++;
    if (found !== expected) begin
      timing = $sformatf("rst_n held %0d cycles, reg_ack %.2f cycles after it rose, %s the sweep ended", hold,
                         ack_cycles, before_sweep ? "before" : "after");
      note = found === later_entry ? " (staging words written after reg_ack)" : "";
      fail($sformatf("%s: entry %0d is %h%s, expected %h", timing, PULSE_ENTRY, found, note, expected));
    end
  endtask

  // The undisturbed write gives the request to acknowledge time. Each trial then
  // places the rise of rst_n a quarter cycle further ahead of that acknowledge.
  task automatic reset_pulse_sweep();
    logic [127:0] entry;
    logic [127:0] found;
    realtime requested_at;
    realtime acknowledged_at;

    entry = full_entry(7'd1, 56'h00_0A11_FFFF_0000);
    stage_entry(entry);
    timed_table_write(PULSE_ENTRY, requested_at, acknowledged_at);
    command_latency = acknowledged_at - requested_at;
    read_entry(PULSE_ENTRY, found);
    if (found !== entry)
      fail($sformatf("entry %0d is %h after a plain write of %h", PULSE_ENTRY, found, entry));

    // the earliest trial lowers rst_n 22 cycles before that acknowledge
    if (command_latency < 22.0 * period_ns) begin
      fail($sformatf("COMMAND write acknowledged %.2f cycles after reg_req, too soon to place the pulses",
                     command_latency / period_ns));
      return;
    end

    for (int hold = 8; hold <= 12; hold++) begin
      for (int step = 1; step <= PULSE_STEPS; step++)
        pulse_trial(hold, 0.25 * real'(step));

      // earlier pulses, which can reach the command before its table access
      pulse_trial(hold, 7.0);
      pulse_trial(hold, 10.0);
    end

    $display("reset pulses: %0d trials, %0d with reg_ack in the window, entry read 0 in %0d and as written in %0d",
             pulse_trials, pulse_in_window, pulse_zero_seen, pulse_entry_seen);
    if (pulse_in_window < PULSE_MIN_IN_WINDOW)
      fail($sformatf("only %0d trials had reg_ack 0.5 to 4 cycles after rst_n rose, at least %0d needed",
                     pulse_in_window, PULSE_MIN_IN_WINDOW));
  endtask

  initial begin
    int rounds;
    wait (checking);

    // ready rises once the slices have left reset
    for (int waited = 0; req_ready != '1; waited++) begin
      @(posedge clk);
      if (waited > READY_WAIT) begin
        fail($sformatf("router readies %b after %0d cycles", req_ready, READY_WAIT));
        break;
      end
    end

    isolated_loads();
    compare_sweep();
    rounds = 0;
    for (int delay = 0; delay < 8; delay++) begin
      fill_round(rounds, delay);
      rounds++;
    end

    foreach (reads_due[key])
      if (reads_due[key] != 0)
        fail($sformatf("%0d bank reads of key %h never came", reads_due[key], key));
    if (isolated_seen != PORTS)
      fail($sformatf("%0d isolated replies timed, expected %0d", isolated_seen, PORTS));
    if (replies_taken != requests_made)
      fail($sformatf("%0d replies taken for %0d requests", replies_taken, requests_made));

    reset_pulse_sweep();

    $display("block_extra_tb: %0d requests, %0d bank writes checked, %0d fill rounds, latency %0d, %0d cycles",
             requests_made, writes_seen, rounds, max_isolated_latency, cycle);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %0d errors", errors);
    $finish;
  end

endmodule
