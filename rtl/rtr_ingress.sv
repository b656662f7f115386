module rtr_ingress (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  // router request port
  input  logic         req_valid,
  output logic         req_ready,
  input  logic [21:0]  req_offset,
  input  logic [3:0]   req_opcode,
  input  logic [10:0]  req_tag,
  input  logic [63:0]  req_operand_a,
  input  logic [63:0]  req_operand_b,

  // head request toward dispatch, with the slice it selects
  output logic [7:0]   head_select,
  output logic [15:0]  head_word,
  output logic [2:0]   head_byte,
  output logic [3:0]   head_opcode,
  output logic [10:0]  head_tag,
  output logic [63:0]  head_operand_a,
  output logic [63:0]  head_operand_b,
  input  logic         head_pop,

  // acceptance and outstanding count
  input  logic         accept_enable,
  input  logic         reply_done,
  output logic [5:0]   outstanding
);

  typedef struct packed {
    logic [15:0] word;
    logic [2:0]  byte_offset;
    logic [3:0]  opcode;
    logic [10:0] tag;
    logic [63:0] operand_a;
  } request_t;

  request_t         request_in;
  request_t         head_data;
  request_t         spare_data;
  logic [2:0]       spare_bank;
  logic [2:0]       request_bank;
  logic [2:0]       next_bank;
  logic             head_valid;
  logic             spare_valid;
  logic             accept;
  logic             head_load;
  logic             spare_load;
  logic             head_valid_next;
  logic             spare_valid_next;
  logic [5:0]       outstanding_next;
  logic             below_limit;
  logic             ready_next;
  logic             head_clk;
  logic             spare_clk;
  logic             request_swaps;
  logic             head_swap_load;
  logic             spare_swap_load;
  logic             head_swap_clk;
  logic             spare_swap_clk;
  logic [63:0]      spare_operand_b;

  assign request_in = {req_offset[21:6], req_offset[2:0], req_opcode, req_tag, req_operand_a};
  assign accept = req_valid & req_ready;

  // head and spare entry control
  // The spare entry fills only while the head waits, so ready is low whenever it is full.
  assign head_load = spare_valid ? head_pop : accept & (~head_valid | head_pop);
  assign spare_load = accept & head_valid & ~head_pop;
  assign head_valid_next = spare_valid | accept | (head_valid & ~head_pop);
  assign spare_valid_next = spare_valid ? ~head_pop : spare_load;

  // outstanding from acceptance to reply transfer
  assign outstanding_next = outstanding + {5'd0, accept} - {5'd0, reply_done};

  // limit of 32 without the adder, because rsp_ready arrives late in the cycle
  assign below_limit = (outstanding < 6'd31) | (outstanding == 6'd31 & ~accept);
  assign ready_next = accept_enable & ~spare_valid_next & (reply_done | below_limit);

  // The slice select is decoded before the head register, so arbitration starts from a
  // register.
  // Bank k serves the offsets whose bits 5:3 XOR 8:6 equal k, so one field of
  // consecutive 64-byte records rotates through the banks.
  assign request_bank = req_offset[5:3] ^ req_offset[8:6];
  assign next_bank = spare_valid ? spare_bank : request_bank;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_select <= '0;
      head_valid <= 1'b0;
      spare_valid <= 1'b0;
      outstanding <= 6'd0;
      req_ready <= 1'b0;
    end else begin
      if (head_load) begin
        head_select <= 8'd1 << next_bank;
      end else if (!head_valid_next) begin
        head_select <= '0;
      end
      head_valid <= head_valid_next;
      spare_valid <= spare_valid_next;
      outstanding <= outstanding_next;
      req_ready <= ready_next;
    end
  end

  // entry payloads
  clock_gate u_head_clock_gate (
    .clk(clk),
    .enable(head_load),
    .test_enable(scan_en),
    .gated_clk(head_clk)
  );

  clock_gate u_spare_clock_gate (
    .clk(clk),
    .enable(spare_load),
    .test_enable(scan_en),
    .gated_clk(spare_clk)
  );

  always_ff @(posedge head_clk) begin
    head_data <= spare_valid ? spare_data : request_in;
  end

  always_ff @(posedge spare_clk) begin
    spare_data <= request_in;
    spare_bank <= request_bank;
  end

  // Only a compare-swap reads its swap value, so each entry takes that value
  // in only with one, and the buses toward the slices hold still for the
  // other operations.
  assign request_swaps = req_opcode == amo_pkg::OP_CAS;
  assign head_swap_load = head_load & (spare_valid ? spare_data.opcode == amo_pkg::OP_CAS : request_swaps);
  assign spare_swap_load = spare_load & request_swaps;

  clock_gate u_head_swap_clock_gate (
    .clk(clk),
    .enable(head_swap_load),
    .test_enable(scan_en),
    .gated_clk(head_swap_clk)
  );

  clock_gate u_spare_swap_clock_gate (
    .clk(clk),
    .enable(spare_swap_load),
    .test_enable(scan_en),
    .gated_clk(spare_swap_clk)
  );

  always_ff @(posedge head_swap_clk) begin
    head_operand_b <= spare_valid ? spare_operand_b : req_operand_b;
  end

  always_ff @(posedge spare_swap_clk) begin
    spare_operand_b <= req_operand_b;
  end

  assign head_word = head_data.word;
  assign head_byte = head_data.byte_offset;
  assign head_opcode = head_data.opcode;
  assign head_tag = head_data.tag;
  assign head_operand_a = head_data.operand_a;

endmodule
