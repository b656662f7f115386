module pincoya_amo (
  // clocks and resets
  input  logic         clk,
  input  logic         rst_n,
  input  logic         rclk,
  input  logic         rrst_n,

  // router port 0 requests
  input  logic         rtr0_req_valid,
  output logic         rtr0_req_ready,
  input  logic [21:0]  rtr0_req_offset,
  input  logic [3:0]   rtr0_req_opcode,
  input  logic [10:0]  rtr0_req_tag,
  input  logic [63:0]  rtr0_req_operand_a,
  input  logic [63:0]  rtr0_req_operand_b,

  // router port 0 replies
  output logic         rtr0_rsp_valid,
  input  logic         rtr0_rsp_ready,
  output logic [10:0]  rtr0_rsp_tag,
  output logic [63:0]  rtr0_rsp_data,
  output logic [1:0]   rtr0_rsp_status,

  // router port 1 requests
  input  logic         rtr1_req_valid,
  output logic         rtr1_req_ready,
  input  logic [21:0]  rtr1_req_offset,
  input  logic [3:0]   rtr1_req_opcode,
  input  logic [10:0]  rtr1_req_tag,
  input  logic [63:0]  rtr1_req_operand_a,
  input  logic [63:0]  rtr1_req_operand_b,

  // router port 1 replies
  output logic         rtr1_rsp_valid,
  input  logic         rtr1_rsp_ready,
  output logic [10:0]  rtr1_rsp_tag,
  output logic [63:0]  rtr1_rsp_data,
  output logic [1:0]   rtr1_rsp_status,

  // router port 2 requests
  input  logic         rtr2_req_valid,
  output logic         rtr2_req_ready,
  input  logic [21:0]  rtr2_req_offset,
  input  logic [3:0]   rtr2_req_opcode,
  input  logic [10:0]  rtr2_req_tag,
  input  logic [63:0]  rtr2_req_operand_a,
  input  logic [63:0]  rtr2_req_operand_b,

  // router port 2 replies
  output logic         rtr2_rsp_valid,
  input  logic         rtr2_rsp_ready,
  output logic [10:0]  rtr2_rsp_tag,
  output logic [63:0]  rtr2_rsp_data,
  output logic [1:0]   rtr2_rsp_status,

  // router port 3 requests
  input  logic         rtr3_req_valid,
  output logic         rtr3_req_ready,
  input  logic [21:0]  rtr3_req_offset,
  input  logic [3:0]   rtr3_req_opcode,
  input  logic [10:0]  rtr3_req_tag,
  input  logic [63:0]  rtr3_req_operand_a,
  input  logic [63:0]  rtr3_req_operand_b,

  // router port 3 replies
  output logic         rtr3_rsp_valid,
  input  logic         rtr3_rsp_ready,
  output logic [10:0]  rtr3_rsp_tag,
  output logic [63:0]  rtr3_rsp_data,
  output logic [1:0]   rtr3_rsp_status,

  // translated requests to the router
  output logic         rtr_out_valid,
  input  logic         rtr_out_ready,
  output logic [6:0]   rtr_out_tile,
  output logic [55:0]  rtr_out_addr,
  output logic [3:0]   rtr_out_opcode,
  output logic [10:0]  rtr_out_tag,
  output logic [63:0]  rtr_out_operand_a,
  output logic [63:0]  rtr_out_operand_b,

  // load-store requests and faults
  input  logic         ls_req_valid,
  output logic         ls_req_ready,
  input  logic [7:0]   ls_req_segment,
  input  logic [55:0]  ls_req_offset,
  input  logic [3:0]   ls_req_opcode,
  input  logic [10:0]  ls_req_tag,
  input  logic [63:0]  ls_req_operand_a,
  input  logic [63:0]  ls_req_operand_b,
  output logic         ls_rsp_valid,
  input  logic         ls_rsp_ready,
  output logic [10:0]  ls_rsp_tag,
  output logic [1:0]   ls_rsp_fault,

  // bank 0
  output logic         bk0_rd_en,
  output logic [15:0]  bk0_rd_addr,
  input  logic [63:0]  bk0_rd_data,
  output logic         bk0_wr_en,
  output logic [15:0]  bk0_wr_addr,
  output logic [63:0]  bk0_wr_data,

  // bank 1
  output logic         bk1_rd_en,
  output logic [15:0]  bk1_rd_addr,
  input  logic [63:0]  bk1_rd_data,
  output logic         bk1_wr_en,
  output logic [15:0]  bk1_wr_addr,
  output logic [63:0]  bk1_wr_data,

  // bank 2
  output logic         bk2_rd_en,
  output logic [15:0]  bk2_rd_addr,
  input  logic [63:0]  bk2_rd_data,
  output logic         bk2_wr_en,
  output logic [15:0]  bk2_wr_addr,
  output logic [63:0]  bk2_wr_data,

  // bank 3
  output logic         bk3_rd_en,
  output logic [15:0]  bk3_rd_addr,
  input  logic [63:0]  bk3_rd_data,
  output logic         bk3_wr_en,
  output logic [15:0]  bk3_wr_addr,
  output logic [63:0]  bk3_wr_data,

  // bank 4
  output logic         bk4_rd_en,
  output logic [15:0]  bk4_rd_addr,
  input  logic [63:0]  bk4_rd_data,
  output logic         bk4_wr_en,
  output logic [15:0]  bk4_wr_addr,
  output logic [63:0]  bk4_wr_data,

  // bank 5
  output logic         bk5_rd_en,
  output logic [15:0]  bk5_rd_addr,
  input  logic [63:0]  bk5_rd_data,
  output logic         bk5_wr_en,
  output logic [15:0]  bk5_wr_addr,
  output logic [63:0]  bk5_wr_data,

  // bank 6
  output logic         bk6_rd_en,
  output logic [15:0]  bk6_rd_addr,
  input  logic [63:0]  bk6_rd_data,
  output logic         bk6_wr_en,
  output logic [15:0]  bk6_wr_addr,
  output logic [63:0]  bk6_wr_data,

  // bank 7
  output logic         bk7_rd_en,
  output logic [15:0]  bk7_rd_addr,
  input  logic [63:0]  bk7_rd_data,
  output logic         bk7_wr_en,
  output logic [15:0]  bk7_wr_addr,
  output logic [63:0]  bk7_wr_data,

  // register port
  input  logic         reg_req,
  output logic         reg_ack,
  input  logic         reg_write,
  input  logic [11:0]  reg_addr,
  input  logic [31:0]  reg_wdata,
  output logic [31:0]  reg_rdata,

  // power control
  input  logic         pwr_sleep_req,
  output logic         pwr_sleep_ack,

  // test
  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [18:0]  scan_in,
  output logic [18:0]  scan_out
);

endmodule
