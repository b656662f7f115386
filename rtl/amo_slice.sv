module amo_slice #(
  parameter int REPLY_DEPTH = 16
) (
  input  logic         clk,
  input  logic         rst_n,

  // request from dispatch
  input  logic         req_valid,
  input  logic [1:0]   req_port,
  input  logic [4:0]   req_seq,
  input  logic [15:0]  req_word,
  input  logic [2:0]   req_byte,
  input  logic [3:0]   req_opcode,
  input  logic [10:0]  req_tag,
  input  logic [63:0]  req_operand_a,
  input  logic [63:0]  req_operand_b,
  output logic         req_credit,

  // head of the reply buffer
  output logic         rsp_valid,
  output logic [1:0]   rsp_port,
  output logic [4:0]   rsp_seq,
  output logic [10:0]  rsp_tag,
  output logic [63:0]  rsp_data,
  output logic [1:0]   rsp_status,
  input  logic         rsp_pop,

  // local-store bank
  output logic         bk_rd_en,
  output logic [15:0]  bk_rd_addr,
  input  logic [63:0]  bk_rd_data,
  output logic         bk_wr_en,
  output logic [15:0]  bk_wr_addr,
  output logic [63:0]  bk_wr_data,

  // test
  input  logic         scan_en,
  input  logic [1:0]   scan_in,
  output logic [1:0]   scan_out
);

endmodule
