  // clocks and resets
  logic clk = 1'b0;
  logic rclk = 1'b0;
  logic rst_n = 1'b0;
  logic rrst_n = 1'b0;

  // router ports
  logic [PORTS-1:0] req_valid = '0;
  wire [PORTS-1:0] req_ready;
  logic [PORTS-1:0][21:0] req_offset = '0;
  logic [PORTS-1:0][3:0] req_opcode = '0;
  logic [PORTS-1:0][10:0] req_tag = '0;
  logic [PORTS-1:0][63:0] req_operand_a = '0;
  logic [PORTS-1:0][63:0] req_operand_b = '0;
  wire [PORTS-1:0] rsp_valid;
  logic [PORTS-1:0] rsp_ready = '0;
  wire [PORTS-1:0][10:0] rsp_tag;
  wire [PORTS-1:0][63:0] rsp_data;
  wire [PORTS-1:0][1:0] rsp_status;

  // translated requests
  wire out_valid;
  logic out_ready = 1'b0;
  wire [6:0] out_tile;
  wire [55:0] out_addr;
  wire [3:0] out_opcode;
  wire [10:0] out_tag;
  wire [63:0] out_operand_a;
  wire [63:0] out_operand_b;

  // load-store port
  logic ls_req_valid = 1'b0;
  wire ls_req_ready;
  logic [7:0] ls_req_segment = '0;
  logic [55:0] ls_req_offset = '0;
  logic [3:0] ls_req_opcode = '0;
  logic [10:0] ls_req_tag = '0;
  logic [63:0] ls_req_operand_a = '0;
  logic [63:0] ls_req_operand_b = '0;
  wire ls_rsp_valid;
  logic ls_rsp_ready = 1'b0;
  wire [10:0] ls_rsp_tag;
  wire [1:0] ls_rsp_fault;

  // banks
  wire [BANKS-1:0] bk_rd_en;
  wire [BANKS-1:0][15:0] bk_rd_addr;
  wire [BANKS-1:0][63:0] bk_rd_data;
  wire [BANKS-1:0] bk_wr_en;
  wire [BANKS-1:0][15:0] bk_wr_addr;
  wire [BANKS-1:0][63:0] bk_wr_data;

  // register port
  logic reg_req = 1'b0;
  wire reg_ack;
  logic reg_write = 1'b0;
  logic [11:0] reg_addr = '0;
  logic [31:0] reg_wdata = '0;
  wire [31:0] reg_rdata;

  // power and test
  logic pwr_sleep_req = 1'b0;
  wire pwr_sleep_ack;
  logic scan_en = 1'b0;
  logic test_mode = 1'b0;
  logic [18:0] scan_in = '0;
  wire [18:0] scan_out;
