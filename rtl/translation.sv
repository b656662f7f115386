module translation
  import amo_pkg::*;
(
  input  logic          clk,
  input  logic          rst_n,
  input  logic          scan_en,

  // load-store requests and faults
  input  logic          ls_req_valid,
  output logic          ls_req_ready,
  input  logic [7:0]    ls_req_segment,
  input  logic [55:0]   ls_req_offset,
  input  logic [3:0]    ls_req_opcode,
  input  logic [10:0]   ls_req_tag,
  input  logic [63:0]   ls_req_operand_a,
  input  logic [63:0]   ls_req_operand_b,
  output logic          ls_rsp_valid,
  input  logic          ls_rsp_ready,
  output logic [10:0]   ls_rsp_tag,
  output logic [1:0]    ls_rsp_fault,

  // translated requests to the router
  output logic          rtr_out_valid,
  input  logic          rtr_out_ready,
  output logic [6:0]    rtr_out_tile,
  output logic [55:0]   rtr_out_addr,
  output logic [3:0]    rtr_out_opcode,
  output logic [10:0]   rtr_out_tag,
  output logic [63:0]   rtr_out_operand_a,
  output logic [63:0]   rtr_out_operand_b,

  // table commands
  input  logic          tbl_cmd_valid,
  input  logic          tbl_cmd_write,
  input  logic [7:0]    tbl_cmd_index,
  input  logic [127:0]  tbl_cmd_wdata,
  output logic          tbl_cmd_done,
  output logic [127:0]  tbl_cmd_rdata,
  output logic          table_ready
);

  localparam logic [3:0] CREDITS = 4'd8;

  logic          accept;

  logic          valid0;
  logic [7:0]    segment0;
  logic [55:0]   offset0;
  logic [3:0]    opcode0;
  logic [10:0]   tag0;
  logic [63:0]   operand_a0;
  logic [63:0]   operand_b0;
  logic          stage0_clk;

  logic          valid1;
  logic [55:0]   offset1;
  logic [3:0]    opcode1;
  logic [10:0]   tag1;
  logic [63:0]   operand_a1;
  logic [63:0]   operand_b1;
  logic          stage1_clk;

  logic          valid2;
  logic [55:0]   offset2;
  logic [3:0]    opcode2;
  logic [10:0]   tag2;
  logic [63:0]   operand_a2;
  logic [63:0]   operand_b2;
  logic [55:0]   base2;
  logic [55:0]   limit2;
  logic [6:0]    tile2;
  logic          entry_valid2;
  logic [6:0]    permissions2;
  logic          stage2_clk;

  logic          permitted;
  logic          within_limit;
  logic [1:0]    fault;

  logic          pass3;
  logic          fail3;
  logic [1:0]    fault3;
  logic [55:0]   addr3;
  logic [6:0]    tile3;
  logic [3:0]    opcode3;
  logic [10:0]   tag3;
  logic [63:0]   operand_a3;
  logic [63:0]   operand_b3;
  logic          stage3_clk;

  logic          valid4;
  logic [205:0]  transport4;
  logic          transport_clk;

  logic          fifo_popped;
  logic          fault_popped;
  logic          fifo_release;
  logic          fault_release;
  logic [3:0]    fifo_credits;
  logic [3:0]    fault_credits;
  logic [3:0]    fifo_credits_returned;
  logic [3:0]    fault_credits_returned;
  logic          credits_for_next;

  logic [7:0]    sweep_index;
  logic          sweep_active;
  logic          sweep_last;
  logic          command_start;
  logic          command_claim;
  logic          command_access;

  logic          ram_enable;
  logic          ram_write;
  logic [7:0]    ram_address;
  logic [127:0]  ram_write_data;
  logic [127:0]  ram_read_data;

  // edge 0: request registered at the port
  assign accept = ls_req_valid & ls_req_ready;

  clock_gate u_stage0_clock_gate (
    .clk(clk),
    .enable(accept),
    .test_enable(scan_en),
    .gated_clk(stage0_clk)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid0 <= 1'b0;
    end else begin
      valid0 <= accept;
    end
  end

  always_ff @(posedge stage0_clk) begin
    segment0 <= ls_req_segment;
    offset0 <= ls_req_offset;
    opcode0 <= ls_req_opcode;
    tag0 <= ls_req_tag;
    operand_a0 <= ls_req_operand_a;
    operand_b0 <= ls_req_operand_b;
  end

  // edge 1: table read
  clock_gate u_stage1_clock_gate (
    .clk(clk),
    .enable(valid0),
    .test_enable(scan_en),
    .gated_clk(stage1_clk)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid1 <= 1'b0;
    end else begin
      valid1 <= valid0;
    end
  end

  always_ff @(posedge stage1_clk) begin
    offset1 <= offset0;
    opcode1 <= opcode0;
    tag1 <= tag0;
    operand_a1 <= operand_a0;
    operand_b1 <= operand_b0;
  end

  // edge 2: entry registered
  // The read data is valid only in the cycle after an enabled read, so the entry
  // register is clocked only when valid1 marks that cycle.
  clock_gate u_stage2_clock_gate (
    .clk(clk),
    .enable(valid1),
    .test_enable(scan_en),
    .gated_clk(stage2_clk)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid2 <= 1'b0;
    end else begin
      valid2 <= valid1;
    end
  end

  always_ff @(posedge stage2_clk) begin
    offset2 <= offset1;
    opcode2 <= opcode1;
    tag2 <= tag1;
    operand_a2 <= operand_a1;
    operand_b2 <= operand_b1;
    base2 <= ram_read_data[ENTRY_BASE_LSB +: 56];
    limit2 <= ram_read_data[ENTRY_LIMIT_LSB +: 56];
    tile2 <= ram_read_data[ENTRY_TILE_LSB +: 7];
    entry_valid2 <= ram_read_data[ENTRY_VALID];
    permissions2 <= ram_read_data[ENTRY_PERM_MINMAX:ENTRY_PERM_LOAD];
  end

  // edge 3: checks and base add
  always_comb begin
    case (opcode2)
      OP_LOAD: permitted = permissions2[ENTRY_PERM_LOAD - ENTRY_PERM_LOAD];
      OP_STORE: permitted = permissions2[ENTRY_PERM_STORE - ENTRY_PERM_LOAD];
      OP_ADD: permitted = permissions2[ENTRY_PERM_ADD - ENTRY_PERM_LOAD];
      OP_SWAP: permitted = permissions2[ENTRY_PERM_SWAP - ENTRY_PERM_LOAD];
      OP_CAS: permitted = permissions2[ENTRY_PERM_CAS - ENTRY_PERM_LOAD];
      OP_AND, OP_OR, OP_XOR: permitted = permissions2[ENTRY_PERM_LOGIC - ENTRY_PERM_LOAD];
      OP_SMIN, OP_SMAX, OP_UMIN, OP_UMAX: permitted = permissions2[ENTRY_PERM_MINMAX - ENTRY_PERM_LOAD];
      default: permitted = 1'b0;
    endcase
  end

  assign within_limit = offset2 < limit2;

  always_comb begin
    if (!entry_valid2) begin
      fault = FAULT_INVALID;
    end else if (!permitted) begin
      fault = FAULT_PERMISSION;
    end else if (!within_limit) begin
      fault = FAULT_BOUNDS;
    end else begin
      fault = 2'd0;
    end
  end

  clock_gate u_stage3_clock_gate (
    .clk(clk),
    .enable(valid2),
    .test_enable(scan_en),
    .gated_clk(stage3_clk)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pass3 <= 1'b0;
      fail3 <= 1'b0;
    end else begin
      pass3 <= valid2 & (fault == 2'd0);
      fail3 <= valid2 & (fault != 2'd0);
    end
  end

  always_ff @(posedge stage3_clk) begin
    fault3 <= fault;
    addr3 <= base2 + offset2;
    tile3 <= tile2;
    opcode3 <= opcode2;
    tag3 <= tag2;
    operand_a3 <= operand_a2;
    operand_b3 <= operand_b2;
  end

  // edge 4: across the spine to the west, or into the fault buffer
  clock_gate u_transport_clock_gate (
    .clk(clk),
    .enable(pass3),
    .test_enable(scan_en),
    .gated_clk(transport_clk)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid4 <= 1'b0;
    end else begin
      valid4 <= pass3;
    end
  end

  always_ff @(posedge transport_clk) begin
    transport4 <= {tile3, addr3, opcode3, tag3, operand_a3, operand_b3};
  end

  fault_buffer u_fault_buffer (
    .clk(clk),
    .rst_n(rst_n),
    .push(fail3),
    .push_tag(tag3),
    .push_fault(fault3),
    .out_valid(ls_rsp_valid),
    .out_ready(ls_rsp_ready),
    .out_tag(ls_rsp_tag),
    .out_fault(ls_rsp_fault),
    .popped(fault_popped)
  );

  // edge 5: west output FIFO
  xlate_fifo u_output_fifo (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .push(valid4),
    .push_data(transport4),
    .out_valid(rtr_out_valid),
    .out_ready(rtr_out_ready),
    .out_data({rtr_out_tile, rtr_out_addr, rtr_out_opcode, rtr_out_tag, rtr_out_operand_a, rtr_out_operand_b}),
    .popped(fifo_popped)
  );

  // credits
  // An accepted request holds an entry of both buffers until the check at edge 3
  // returns one. Pops are registered before they count, the FIFO's at the west
  // edge, because neither ready input can reach ls_req_ready within a cycle.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fifo_release <= 1'b0;
      fault_release <= 1'b0;
    end else begin
      fifo_release <= fifo_popped;
      fault_release <= fault_popped;
    end
  end

  assign fifo_credits_returned = fifo_credits + {3'd0, fail3} + {3'd0, fifo_release};
  assign fault_credits_returned = fault_credits + {3'd0, pass3} + {3'd0, fault_release};

  always_comb begin
    if (accept) begin
      credits_for_next = fifo_credits_returned >= 4'd2 && fault_credits_returned >= 4'd2;
    end else begin
      credits_for_next = fifo_credits_returned != 4'd0 && fault_credits_returned != 4'd0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fifo_credits <= CREDITS;
      fault_credits <= CREDITS;
      ls_req_ready <= 1'b0;
    end else begin
      fifo_credits <= fifo_credits_returned - {3'd0, accept};
      fault_credits <= fault_credits_returned - {3'd0, accept};
      ls_req_ready <= credits_for_next & (table_ready | sweep_last) & ~command_start;
    end
  end

  // invalidation sweep after reset
  assign sweep_active = ~table_ready;
  assign sweep_last = sweep_active & (sweep_index == 8'hFF);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sweep_index <= '0;
      table_ready <= 1'b0;
    end else if (sweep_active) begin
      sweep_index <= sweep_index + 8'd1;
      table_ready <= sweep_last;
    end
  end

  // table commands
  // ls_req_ready is dropped for the claim cycle, so stage 0 is empty and the
  // table is free at the edge that ends the access cycle.
  assign command_start = tbl_cmd_valid & table_ready & ~command_claim & ~command_access & ~tbl_cmd_done;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      command_claim <= 1'b0;
      command_access <= 1'b0;
      tbl_cmd_done <= 1'b0;
    end else begin
      command_claim <= command_start;
      command_access <= command_claim;
      tbl_cmd_done <= command_access;
    end
  end

  assign tbl_cmd_rdata = ram_read_data;

  // segment table
  assign ram_enable = sweep_active | command_access | valid0;
  assign ram_write = sweep_active | (command_access & tbl_cmd_write);

  always_comb begin
    if (sweep_active) begin
      ram_address = sweep_index;
    end else if (command_access) begin
      ram_address = tbl_cmd_index;
    end else begin
      ram_address = segment0;
    end
  end

  // the sweep writes zeros
  assign ram_write_data = tbl_cmd_wdata & {128{table_ready}};

  segment_ram u_segment_ram (
    .clk(clk),
    .enable(ram_enable),
    .write(ram_write),
    .address(ram_address),
    .write_data(ram_write_data),
    .read_data(ram_read_data)
  );

endmodule
