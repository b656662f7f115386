package amo_pkg;

  // request opcodes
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

  // reply status
  localparam logic [1:0] STATUS_OK = 2'd0;
  localparam logic [1:0] STATUS_MISALIGNED = 2'd1;
  localparam logic [1:0] STATUS_BAD_OPCODE = 2'd2;

  // translation faults on ls_rsp
  localparam logic [1:0] FAULT_INVALID = 2'd1;
  localparam logic [1:0] FAULT_PERMISSION = 2'd2;
  localparam logic [1:0] FAULT_BOUNDS = 2'd3;

  // segment-table entry fields
  localparam int ENTRY_BASE_LSB = 0;
  localparam int ENTRY_LIMIT_LSB = 56;
  localparam int ENTRY_TILE_LSB = 112;
  localparam int ENTRY_VALID = 119;
  localparam int ENTRY_PERM_LOAD = 120;
  localparam int ENTRY_PERM_STORE = 121;
  localparam int ENTRY_PERM_ADD = 122;
  localparam int ENTRY_PERM_SWAP = 123;
  localparam int ENTRY_PERM_CAS = 124;
  localparam int ENTRY_PERM_LOGIC = 125;
  localparam int ENTRY_PERM_MINMAX = 126;

  // register port addresses (byte addresses of 32-bit registers)
  localparam logic [11:0] REG_STAGE0 = 12'h000;
  localparam logic [11:0] REG_STAGE1 = 12'h004;
  localparam logic [11:0] REG_STAGE2 = 12'h008;
  localparam logic [11:0] REG_STAGE3 = 12'h00C;
  localparam logic [11:0] REG_COMMAND = 12'h010;
  localparam logic [11:0] REG_STATUS = 12'h014;
  localparam logic [11:0] REG_ID = 12'h018;
  localparam logic [31:0] BLOCK_ID = 32'h414D_4F02;

  localparam int PORTS = 4;
  localparam int SLICES = 8;
  localparam int SEQ_BITS = 5;
  localparam int SCAN_CHAINS = 19;

endpackage
