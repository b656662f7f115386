package amo_ref_pkg;

  // opcodes
  localparam logic [3:0] OP_LOAD = 4'd0;
  localparam logic [3:0] OP_STORE = 4'd1;
  localparam logic [3:0] OP_ADD = 4'd2;
  localparam logic [3:0] OP_SWAP = 4'd3;
  localparam logic [3:0] OP_CAS = 4'd4;
  localparam logic [3:0] OP_AND = 4'd5;
  localparam logic [3:0] OP_OR = 4'd6;
  localparam logic [3:0] OP_XOR = 4'd7;
  localparam logic [3:0] OP_SMIN = 4'd8;
  localparam logic [3:0] OP_SMAX = 4'd9;
  localparam logic [3:0] OP_UMIN = 4'd10;
  localparam logic [3:0] OP_UMAX = 4'd11;

  // reply status and translation faults
  localparam logic [1:0] STATUS_DONE = 2'd0;
  localparam logic [1:0] STATUS_MISALIGNED = 2'd1;
  localparam logic [1:0] STATUS_UNSUPPORTED = 2'd2;
  localparam logic [1:0] FAULT_NONE = 2'd0;
  localparam logic [1:0] FAULT_INVALID = 2'd1;
  localparam logic [1:0] FAULT_PERMISSION = 2'd2;
  localparam logic [1:0] FAULT_BOUNDS = 2'd3;

  // register map
  localparam logic [11:0] ADDR_STAGE0 = 12'h000;
  localparam logic [11:0] ADDR_STAGE1 = 12'h004;
  localparam logic [11:0] ADDR_STAGE2 = 12'h008;
  localparam logic [11:0] ADDR_STAGE3 = 12'h00C;
  localparam logic [11:0] ADDR_COMMAND = 12'h010;
  localparam logic [11:0] ADDR_STATUS = 12'h014;
  localparam logic [11:0] ADDR_ID = 12'h018;
`ifdef BANK_MAP_RELEASE_1_1
  localparam logic [31:0] ID_VALUE = 32'h414D_4F01;
  localparam bit HASHED_BANKS = 1'b0;
`else
  localparam logic [31:0] ID_VALUE = 32'h414D_4F02;
  localparam bit HASHED_BANKS = 1'b1;
`endif
  localparam int COMMAND_WRITE = 8;
  localparam int STATUS_TABLE_READY = 0;
  localparam int STATUS_ASLEEP = 1;
  localparam int STATUS_CLAMPED = 2;

  // sizes and timing
  localparam int PORTS = 4;
  localparam int BANKS = 8;
  localparam int MAX_OUTSTANDING = 32;
  localparam int OUTPUT_FIFO_ENTRIES = 8;
  localparam int FAULT_BUFFER_ENTRIES = 8;
  localparam int SWEEP_CYCLES = 256;
  localparam int RESET_RELEASE_EDGES = 4;
  localparam int SLICE_RESET_CYCLES = 8;
  localparam int LATENCY_LIMIT = 13;
  localparam int ROUTE_LATENCY = 5;
  localparam int FAULT_LATENCY = 4;
  localparam int QUICK_ACK_EDGES = 2;

  typedef struct packed {
    logic spare;
    logic [6:0] permissions;
    logic valid;
    logic [6:0] tile;
    logic [55:0] limit;
    logic [55:0] base;
  } segment_entry_t;

  function automatic logic [1:0] reply_status(logic [21:0] offset, logic [3:0] opcode);
    if (offset[2:0] != 3'd0)
      return STATUS_MISALIGNED;
    if (opcode > OP_UMAX)
      return STATUS_UNSUPPORTED;
    return STATUS_DONE;
  endfunction

  // Bank k serves the offsets whose bits 5:3 XOR bits 8:6 equal k, and the bank word
  // is offset bits 21:6. Release 1.1 took bits 5:3 alone (BANK_MAP_RELEASE_1_1).
  function automatic logic [2:0] bank_hash(logic [15:0] word);
    return HASHED_BANKS ? word[2:0] : 3'd0;
  endfunction

  function automatic int bank_of(logic [21:0] offset);
    return int'(offset[5:3] ^ bank_hash(offset[21:6]));
  endfunction

  // The directed cases give offsets by release 1.1's map (bank = bits 5:3), so
  // each case keeps its bank and word.
  function automatic logic [21:0] case_offset(logic [21:0] offset);
    return {offset[21:6], offset[5:3] ^ bank_hash(offset[21:6]), offset[2:0]};
  endfunction

  function automatic int word_key(int bank, logic [15:0] word);
    return bank * 65536 + int'(word);
  endfunction

  function automatic logic [21:0] offset_of(int bank, logic [15:0] word);
    return {word, bank[2:0] ^ bank_hash(word), 3'b000};
  endfunction

  // new value of one operation, returns 1 when the bank is written
  function automatic bit execute(input logic [3:0] opcode, input logic [63:0] old,
                                 input logic [63:0] a, input logic [63:0] b,
                                 output logic [63:0] result);
    result = old;
    case (opcode)
      OP_LOAD: return 1'b0;
      OP_STORE: result = a;
      OP_ADD: result = old + a;
      OP_SWAP: result = a;
      OP_CAS: begin
        if (old != a)
          return 1'b0;
        result = b;
      end
      OP_AND: result = old & a;
      OP_OR: result = old | a;
      OP_XOR: result = old ^ a;
      OP_SMIN: result = ($signed(a) < $signed(old)) ? a : old;
      OP_SMAX: result = ($signed(a) > $signed(old)) ? a : old;
      OP_UMIN: result = (a < old) ? a : old;
      OP_UMAX: result = (a > old) ? a : old;
      default: return 1'b0;
    endcase
    return 1'b1;
  endfunction

  function automatic string opcode_name(logic [3:0] opcode);
    case (opcode)
      OP_LOAD: return "load";
      OP_STORE: return "store";
      OP_ADD: return "add";
      OP_SWAP: return "swap";
      OP_CAS: return "cas";
      OP_AND: return "and";
      OP_OR: return "or";
      OP_XOR: return "xor";
      OP_SMIN: return "smin";
      OP_SMAX: return "smax";
      OP_UMIN: return "umin";
      OP_UMAX: return "umax";
      default: return $sformatf("op%0d", opcode);
    endcase
  endfunction

  // permission bit of an opcode, -1 for the unused opcodes
  function automatic int permission_index(logic [3:0] opcode);
    case (opcode)
      OP_LOAD: return 0;
      OP_STORE: return 1;
      OP_ADD: return 2;
      OP_SWAP: return 3;
      OP_CAS: return 4;
      OP_AND, OP_OR, OP_XOR: return 5;
      OP_SMIN, OP_SMAX, OP_UMIN, OP_UMAX: return 6;
      default: return -1;
    endcase
  endfunction

  function automatic void translate(input logic [127:0] raw, input logic [3:0] opcode,
                                    input logic [55:0] offset, output logic [1:0] fault,
                                    output logic [6:0] tile, output logic [55:0] addr);
    segment_entry_t entry;
    int permission;
    entry = segment_entry_t'(raw);
    permission = permission_index(opcode);
    tile = entry.tile;
    addr = entry.base + offset;
    if (!entry.valid)
      fault = FAULT_INVALID;
    else if (permission < 0 || !entry.permissions[permission])
      fault = FAULT_PERMISSION;
    else if (!(offset < entry.limit))
      fault = FAULT_BOUNDS;
    else
      fault = FAULT_NONE;
  endfunction

  // bank contents before the first write
  function automatic logic [63:0] initial_word(int key);
    logic [63:0] x;
    x = 64'h9E37_79B9_7F4A_7C15 * (64'(key) + 64'd1);
    x = (x ^ (x >> 29)) * 64'hBF58_476D_1CE4_E5B9;
    return x ^ (x >> 32);
  endfunction

  class random_stream;
    logic [63:0] state;

    function new(int unsigned seed, int unsigned stream);
      state = 64'h2545_F491_4F6C_DD1D ^ {32'(seed), 32'(stream)} ^ (64'(stream) << 40);
      if (state == 64'd0)
        state = 64'd1;
      void'(next());
      void'(next());
    endfunction

    function logic [63:0] next();
      state = state ^ (state >> 12);
      state = state ^ (state << 25);
      state = state ^ (state >> 27);
      return state * 64'h2545_F491_4F6C_DD1D;
    endfunction

    function int unsigned below(int unsigned limit);
      logic [63:0] x;
      x = next();
      return int'(x[62:31] % 32'(limit));
    endfunction

    function bit chance(int percent);
      return below(100) < percent;
    endfunction

    // operands that often meet in sign, magnitude and equality
    function logic [63:0] operand();
      case (below(8))
        0: return 64'd0;
        1: return 64'(below(16));
        2: return ~64'(below(16));
        3: return {1'b1, 63'(next())};
        4: return {1'b0, 63'(next())};
        default: return next();
      endcase
    endfunction
  endclass

  typedef struct {
    int port;
    logic [3:0] opcode;
    logic [63:0] operand_a;
    logic [63:0] operand_b;
    bit replied;
    logic [63:0] returned;
    longint accepted;
    longint replied_at;
  } word_operation_t;

  // Operations on one word in one reset epoch, with the values written to the bank
  // in bank order. check() searches for a serial order that keeps each port's order
  // and real-time order and explains every returned value and bank write. Operations
  // without a reply were dropped by a reset and may or may not have executed.
  class word_history;
    int key;
    logic [63:0] start_value;
    word_operation_t ops[PORTS][$];
    logic [63:0] writes[$];
    int reads;
    int replied_count;
    int dropped_count;
    int step_limit;

    function new(int key, logic [63:0] start_value);
      this.key = key;
      this.start_value = start_value;
      reads = 0;
      replied_count = 0;
      dropped_count = 0;
      step_limit = 2000000;
    endfunction

    function string name();
      return $sformatf("bank %0d word 0x%04h", key / 65536, key % 65536);
    endfunction

    function bit check(output string message);
      int total;
      int depth;
      int best_depth;
      int steps;
      int index[PORTS];
      bit stopped[PORTS];
      int write_index;
      logic [63:0] value;
      int move_port[];
      bit move_stop[];
      int move_attempt[];
      logic [63:0] saved_value[];
      int saved_write[];
      int candidate_port[2 * PORTS];
      bit candidate_stop[2 * PORTS];
      int candidates;
      int placed;
      int attempt;
      bit moved;
      string best_state;

      message = "";
      total = 0;
      for (int p = 0; p < PORTS; p++)
        total += ops[p].size();
      move_port = new[total + 1];
      move_stop = new[total + 1];
      move_attempt = new[total + 1];
      saved_value = new[total + 1];
      saved_write = new[total + 1];
      for (int p = 0; p < PORTS; p++) begin
        index[p] = 0;
        stopped[p] = 1'b0;
      end
      write_index = 0;
      value = start_value;
      depth = 0;
      best_depth = -1;
      best_state = "";
      steps = 0;
      move_attempt[0] = 0;

      // reads count every executed operation
      if (reads < replied_count || reads > replied_count + dropped_count) begin
        message = $sformatf("%s: %0d bank reads for %0d operations with a reply and %0d dropped",
                            name(), reads, replied_count, dropped_count);
        return 1'b0;
      end

      forever begin
        bit finished;
        steps++;
        if (steps > step_limit) begin
          message = $sformatf("%s: serial-order search gave up after %0d steps", name(), step_limit);
          return 1'b0;
        end

        finished = (write_index == writes.size());
        for (int p = 0; p < PORTS; p++)
          if (!stopped[p] && index[p] < ops[p].size())
            finished = 1'b0;
        if (finished)
          return 1'b1;

        if (depth > best_depth) begin
          best_depth = depth;
          best_state = $sformatf("value %h, %0d of %0d writes placed", value, write_index,
                                 writes.size());
          for (int p = 0; p < PORTS; p++)
            if (!stopped[p] && index[p] < ops[p].size())
              best_state = {best_state, $sformatf(", port %0d next %s a=%h b=%h returned %s",
                p, opcode_name(ops[p][index[p]].opcode), ops[p][index[p]].operand_a,
                ops[p][index[p]].operand_b,
                ops[p][index[p]].replied ? $sformatf("%h", ops[p][index[p]].returned) : "none")};
        end

        // candidates, oldest acceptance first
        candidates = 0;
        for (int n = 0; n < PORTS; n++) begin
          int pick;
          longint oldest;
          pick = -1;
          oldest = 0;
          for (int p = 0; p < PORTS; p++) begin
            bit taken;
            taken = 1'b0;
            for (int c = 0; c < candidates; c++)
              if (candidate_port[c] == p)
                taken = 1'b1;
            if (!taken && !stopped[p] && index[p] < ops[p].size())
              if (pick < 0 || ops[p][index[p]].accepted < oldest) begin
                pick = p;
                oldest = ops[p][index[p]].accepted;
              end
          end
          if (pick >= 0) begin
            candidate_port[candidates] = pick;
            candidate_stop[candidates] = 1'b0;
            candidates++;
          end
        end
        placed = candidates;
        for (int c = 0; c < placed; c++)
          if (!ops[candidate_port[c]][index[candidate_port[c]]].replied) begin
            candidate_port[candidates] = candidate_port[c];
            candidate_stop[candidates] = 1'b1;
            candidates++;
          end

        moved = 1'b0;
        for (attempt = move_attempt[depth]; attempt < candidates && !moved; attempt++) begin
          int p;
          p = candidate_port[attempt];
          if (candidate_stop[attempt]) begin
            move_port[depth] = p;
            move_stop[depth] = 1'b1;
            saved_value[depth] = value;
            saved_write[depth] = write_index;
            stopped[p] = 1'b1;
            moved = 1'b1;
          end else begin
            word_operation_t op;
            bit allowed;
            logic [63:0] result;
            bit writes_bank;
            op = ops[p][index[p]];
            allowed = 1'b1;
            for (int q = 0; q < PORTS; q++)
              if (q != p && !stopped[q] && index[q] < ops[q].size())
                if (ops[q][index[q]].replied && ops[q][index[q]].replied_at < op.accepted)
                  allowed = 1'b0;
            if (allowed && op.replied && op.returned != value)
              allowed = 1'b0;
            if (allowed) begin
              writes_bank = execute(op.opcode, value, op.operand_a, op.operand_b, result);
              if (writes_bank && (write_index >= writes.size() || writes[write_index] != result))
                allowed = 1'b0;
            end
            if (allowed) begin
              move_port[depth] = p;
              move_stop[depth] = 1'b0;
              saved_value[depth] = value;
              saved_write[depth] = write_index;
              index[p]++;
              if (writes_bank) begin
                value = result;
                write_index++;
              end
              moved = 1'b1;
            end
          end
        end

        if (moved) begin
          move_attempt[depth] = attempt;
          depth++;
          move_attempt[depth] = 0;
        end else begin
          if (depth == 0) begin
            message = $sformatf("%s: no serial order of %0d operations and %0d writes explains the replies and bank writes (deepest: %0d placed, %s)",
                                name(), total, writes.size(), best_depth, best_state);
            return 1'b0;
          end
          depth--;
          if (move_stop[depth])
            stopped[move_port[depth]] = 1'b0;
          else
            index[move_port[depth]]--;
          value = saved_value[depth];
          write_index = saved_write[depth];
        end
      end
    endfunction
  endclass

endpackage
