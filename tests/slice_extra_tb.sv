module slice_extra_tb;
  timeunit 1ns;
  timeprecision 1ps;

  import amo_ref_pkg::*;

  // slice sizes, as the dispatcher and the interface specification give them
  localparam int REPLY_ENTRIES = 24;
  localparam int QUEUE_CREDITS = 4;
  localparam int RESET_EDGES = SLICE_RESET_CYCLES + 2;
  localparam longint RUN_LIMIT = 20000;
  localparam int MAX_ERRORS = 20;

  int unsigned seed = 1;
  real period_ns = 0.941;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  // request from dispatch
  logic req_valid = 1'b0;
  logic [1:0] req_port = '0;
  logic [4:0] req_seq = '0;
  logic [15:0] req_word = '0;
  logic [2:0] req_byte = '0;
  logic [3:0] req_opcode = '0;
  logic [10:0] req_tag = '0;
  logic [63:0] req_operand_a = '0;
  logic [63:0] req_operand_b = '0;
  wire req_credit;

  // reply head
  wire rsp_valid;
  wire [1:0] rsp_port;
  wire [4:0] rsp_seq;
  wire [10:0] rsp_tag;
  wire [63:0] rsp_data;
  wire [1:0] rsp_status;
  logic rsp_pop = 1'b0;

  // bank
  wire bk_rd_en;
  wire [15:0] bk_rd_addr;
  logic [63:0] bk_rd_data = '0;
  wire bk_wr_en;
  wire [15:0] bk_wr_addr;
  wire [63:0] bk_wr_data;

  // test
  logic scan_en = 1'b0;
  logic [1:0] scan_in = '0;
  wire [1:0] scan_out;

  amo_slice dut (
    .clk(clk),
    .rst_n(rst_n),
    .req_valid(req_valid),
    .req_port(req_port),
    .req_seq(req_seq),
    .req_word(req_word),
    .req_byte(req_byte),
    .req_opcode(req_opcode),
    .req_tag(req_tag),
    .req_operand_a(req_operand_a),
    .req_operand_b(req_operand_b),
    .req_credit(req_credit),
    .rsp_valid(rsp_valid),
    .rsp_port(rsp_port),
    .rsp_seq(rsp_seq),
    .rsp_tag(rsp_tag),
    .rsp_data(rsp_data),
    .rsp_status(rsp_status),
    .rsp_pop(rsp_pop),
    .bk_rd_en(bk_rd_en),
    .bk_rd_addr(bk_rd_addr),
    .bk_rd_data(bk_rd_data),
    .bk_wr_en(bk_wr_en),
    .bk_wr_addr(bk_wr_addr),
    .bk_wr_data(bk_wr_data),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // clock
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
    logic [1:0] port;
    logic [4:0] seq;
    logic [10:0] tag;
    logic [15:0] word;
    logic [2:0] byte_offset;
    logic [3:0] opcode;
    logic [63:0] operand_a;
    logic [63:0] operand_b;
    logic [1:0] status;
    logic [63:0] old;
  } request_t;

  // requests by place: still in the bench, in the slice's queue, holding a reply entry
  request_t waiting [$];
  request_t queued [$];
  request_t reserved [$];

  // reference and bank contents
  logic [63:0] model_word [int];
  logic [63:0] bank_word [int];
  logic [15:0] expected_read [$];
  logic [15:0] expected_write_word [$];
  logic [63:0] expected_write_value [$];

  random_stream random = null;
  int requests_made = 0;
  int replies_taken = 0;
  int writes_seen = 0;
  logic [4:0] port_seq [4] = '{default: '0};
  logic [10:0] next_tag = '0;
  logic [15:0] next_word = 16'h0100;

  function automatic void preset(logic [15:0] word, logic [63:0] value);
    model_word[int'(word)] = value;
    bank_word[int'(word)] = value;
  endfunction

  // The slice executes in arrival order, so the reference runs as requests are made.
  function automatic void make_request(logic [3:0] opcode, logic [15:0] word, logic [2:0] byte_offset,
                                       logic [63:0] operand_a, logic [63:0] operand_b);
    request_t request;
    logic [63:0] result;

    request.port = 2'(requests_made);
    request.seq = port_seq[request.port]++;
    request.tag = next_tag++;
    request.word = word;
    request.byte_offset = byte_offset;
    request.opcode = opcode;
    request.operand_a = operand_a;
    request.operand_b = operand_b;
    request.status = reply_status(offset_of(0, word) | 22'(byte_offset), opcode);
    request.old = '0;
    if (request.status == STATUS_DONE) begin
      if (!model_word.exists(int'(word)))
        preset(word, initial_word(word_key(0, word)));
      request.old = model_word[int'(word)];
      expected_read.push_back(word);
      if (execute(opcode, request.old, operand_a, operand_b, result)) begin
        model_word[int'(word)] = result;
        expected_write_word.push_back(word);
        expected_write_value.push_back(result);
      end
    end
    waiting.push_back(request);
    requests_made++;
  endfunction

  // reply side hold, released once the reply entries in use reach a level
  bit holding = 1'b0;
  int release_level = 0;
  int release_delay = 0;

  // bank model: writes become visible to reads sampled two edges later
  longint write_edge [$];
  logic [15:0] write_word [$];
  logic [63:0] write_data [$];
  longint due_edge [$];
  logic [63:0] due_data [$];

  function automatic void bank_write(longint sampled, logic [15:0] word, logic [63:0] data);
    write_edge.push_back(sampled);
    write_word.push_back(word);
    write_data.push_back(data);
  endfunction

  // A read inside a write's window returns the old value or one of the newer ones.
  function automatic void bank_read(longint sampled, logic [15:0] word);
    logic [63:0] value;
    int versions;
    int take;

    while (write_edge.size() > 0 && write_edge[0] <= sampled - 2) begin
      bank_word[int'(write_word[0])] = write_data[0];
      void'(write_edge.pop_front());
      void'(write_word.pop_front());
      void'(write_data.pop_front());
    end
    value = bank_word.exists(int'(word)) ? bank_word[int'(word)] : initial_word(word_key(0, word));
    versions = 0;
    foreach (write_word[i])
      if (write_word[i] == word)
        versions++;
    take = int'(random.below(32'(versions + 1)));
    foreach (write_word[i])
      if (write_word[i] == word && take > 0) begin
        value = write_data[i];
        take--;
      end
    due_edge.push_back(sampled + 2);
    due_data.push_back(value);
  endfunction

  function automatic void check_reply(request_t request);
    if (rsp_port !== request.port || rsp_seq !== request.seq || rsp_tag !== request.tag)
      fail($sformatf("reply port %0d seq %0d tag %h, expected port %0d seq %0d tag %h", rsp_port, rsp_seq,
                     rsp_tag, request.port, request.seq, request.tag));
    else if (rsp_status !== request.status)
      fail($sformatf("tag %h reply status %0d, expected %0d", request.tag, rsp_status, request.status));
    else if (rsp_data !== request.old)
      fail($sformatf("tag %h %s of word %h (a=%h) returned %h, expected %h", request.tag,
                     opcode_name(request.opcode), request.word, request.operand_a, rsp_data, request.old));
  endfunction

  // Every port is driven and sampled away from the rising edge. The outputs all
  // leave registers, so what is seen here is what the next edge samples.
  int reset_edges = 0;
  bit checking = 1'b0;
  bit issued = 1'b0;
  int credits = QUEUE_CREDITS;

  always @(posedge clk)
    cycle++;

  always @(negedge clk) begin
    if (random == null)
      random = new(seed, 32'h5EED);

    if (cycle > RUN_LIMIT) begin
      fail($sformatf("watchdog: still running after %0d cycles", RUN_LIMIT));
      $finish;
    end

    // reset
    if (!checking) begin
      if (reset_edges >= 3 && {req_credit, rsp_valid, bk_rd_en, bk_wr_en} !== 4'b0000)
        fail("credit, reply or bank enable high during reset");
      if (reset_edges == RESET_EDGES) begin
        rst_n = 1'b1;
        checking = 1'b1;
      end
      reset_edges++;
    end else begin
      // a credit follows every issue by one edge
      if (req_credit !== issued)
        fail($sformatf("req_credit %b, expected %b", req_credit, issued));
      if (req_credit === 1'b1)
        credits++;

      // bank writes, then reads of the same edge
      if (bk_wr_en === 1'b1) begin
        writes_seen++;
        if (expected_write_word.size() == 0)
          fail($sformatf("bank write of word %h with none expected", bk_wr_addr));
        else begin
          if (bk_wr_addr !== expected_write_word[0] || bk_wr_data !== expected_write_value[0])
            fail($sformatf("bank write of %h to word %h, expected %h to word %h", bk_wr_data, bk_wr_addr,
                           expected_write_value[0], expected_write_word[0]));
          void'(expected_write_word.pop_front());
          void'(expected_write_value.pop_front());
        end
        bank_write(cycle + 1, bk_wr_addr, bk_wr_data);
      end else if (bk_wr_en !== 1'b0)
        fail("bk_wr_en unknown");
      if (bk_rd_en === 1'b1) begin
        if (expected_read.size() == 0)
          fail($sformatf("bank read of word %h with none expected", bk_rd_addr));
        else begin
          if (bk_rd_addr !== expected_read[0])
            fail($sformatf("bank read of word %h, expected %h", bk_rd_addr, expected_read[0]));
          void'(expected_read.pop_front());
        end
        bank_read(cycle + 1, bk_rd_addr);
      end else if (bk_rd_en !== 1'b0)
        fail("bk_rd_en unknown");

      // reply head, the oldest reserved entry
      if (rsp_valid === 1'b1) begin
        if (reserved.size() == 0)
          fail("rsp_valid with no reply entry in use");
        else
          check_reply(reserved[0]);
      end else if (rsp_valid !== 1'b0)
        fail("rsp_valid unknown");

      // The head issues in this cycle unless every reply entry is in use.
      issued = queued.size() > 0 && reserved.size() < REPLY_ENTRIES;
      if (issued)
        reserved.push_back(queued.pop_front());

      // pop at the next edge
      if (holding && reserved.size() >= release_level) begin
        if (release_delay == 0)
          holding = 1'b0;
        else
          release_delay--;
      end
      rsp_pop = rsp_valid === 1'b1 && reserved.size() > 0 && !holding;
      if (rsp_pop) begin
        void'(reserved.pop_front());
        replies_taken++;
      end

      // push at the next edge, within the queue credits
      req_valid = 1'b0;
      if (credits > 0 && waiting.size() > 0) begin
        request_t request;
        request = waiting.pop_front();
        req_valid = 1'b1;
        req_port = request.port;
        req_seq = request.seq;
        req_word = request.word;
        req_byte = request.byte_offset;
        req_opcode = request.opcode;
        req_tag = request.tag;
        req_operand_a = request.operand_a;
        req_operand_b = request.operand_b;
        queued.push_back(request);
        credits--;
      end
    end

    // read data holds only at its due edge
    if (due_edge.size() > 0 && due_edge[0] == cycle + 1) begin
      bk_rd_data = due_data[0];
      void'(due_edge.pop_front());
      void'(due_data.pop_front());
    end else begin
      bk_rd_data = random.next();
    end
  end

  task automatic wait_idle(input int limit);
    int waited;
    waited = 0;
    while (waiting.size() > 0 || queued.size() > 0 || reserved.size() > 0 || expected_write_word.size() > 0) begin
      @(posedge clk);
      waited++;
      if (waited > limit) begin
        fail($sformatf("not idle after %0d cycles: %0d waiting, %0d queued, %0d reply entries, %0d writes due",
                       limit, waiting.size(), queued.size(), reserved.size(), expected_write_word.size()));
        return;
      end
    end
    repeat (4) @(posedge clk);
  endtask

  // min and max of two words equal above one bit
  task automatic compare_sweep();
    logic [3:0] opcodes [4] = '{OP_SMIN, OP_SMAX, OP_UMIN, OP_UMAX};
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
          upper = random.next() & above;
          // the lower bits first point against the deciding bit, then at random
          if (variant < 2) begin
            with_bit = upper | one;
            without_bit = upper | below;
          end else begin
            with_bit = upper | one | (random.next() & below);
            without_bit = upper | (random.next() & below);
          end
          preset(next_word, variant[0] ? with_bit : without_bit);
          make_request(opcodes[o], next_word, 3'd0, variant[0] ? without_bit : with_bit, random.next());
          next_word++;
        end
    end
    wait_idle(4000);
  endtask

  // Back-to-back requests to four words while the reply side holds, so the
  // buffer fills, and then pops from a chosen fill level on.
  task automatic fill_round(input int level, input int delay, input int count);
    logic [15:0] base;
    base = next_word;
    next_word += 16'd4;
    for (int i = 0; i < 4; i++)
      preset(base + 16'(i), random.next());
    release_level = level;
    release_delay = delay;
    holding = 1'b1;
    for (int i = 0; i < count; i++) begin
      logic [15:0] word;
      logic [3:0] opcode;
      logic [63:0] operand_a;
      word = base + 16'(random.below(4));
      opcode = 4'(random.below(12));
      operand_a = random.operand();
      if (opcode == OP_CAS && random.chance(50))
        operand_a = model_word[int'(word)];
      case (random.below(16))
        0: make_request(opcode, word, 3'(1 + random.below(7)), operand_a, random.next());
        1: make_request(4'(12 + random.below(4)), word, 3'd0, operand_a, random.next());
        default: make_request(opcode, word, 3'd0, operand_a, random.next());
      endcase
    end
    wait_idle(2000);
    if (holding)
      fail($sformatf("the reply entries in use never reached %0d", level));
    holding = 1'b0;
  endtask

  initial begin
    int fill_rounds;
    wait (checking);

    compare_sweep();

    fill_rounds = 0;
    for (int delay = 0; delay < 4; delay++) begin
      fill_round(REPLY_ENTRIES, delay, REPLY_ENTRIES + 8);
      fill_rounds++;
    end
    fill_round(REPLY_ENTRIES - 1, 0, REPLY_ENTRIES + 8);
    fill_round(REPLY_ENTRIES - 2, 1, REPLY_ENTRIES + 2);
    fill_rounds += 2;

    if (expected_read.size() != 0)
      fail($sformatf("%0d bank reads never came", expected_read.size()));
    if (replies_taken != requests_made)
      fail($sformatf("%0d replies taken for %0d requests", replies_taken, requests_made));
    $display("slice_extra_tb: %0d requests, %0d bank writes checked, %0d fill rounds, %0d cycles",
             requests_made, writes_seen, fill_rounds, cycle);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %0d errors", errors);
    $finish;
  end

endmodule
