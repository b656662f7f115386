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
  // verilator lint_off UNUSEDSIGNAL
  // chains 16 to 18 are the top's own, stitched after the floorplan
  input  logic [18:0]  scan_in,
  // verilator lint_on UNUSEDSIGNAL
  output logic [18:0]  scan_out
);

  import amo_pkg::*;

  localparam int SLICE_OUTPUT_BITS = 186;

  // resets
  logic clk_rst_n;
  logic rclk_rst_n;

  reset_sync u_clk_reset_sync (
    .clk(clk),
    .reset_in_n(rst_n),
    .test_mode(test_mode),
    .reset_out_n(clk_rst_n)
  );

  reset_sync u_rclk_reset_sync (
    .clk(rclk),
    .reset_in_n(rrst_n),
    .test_mode(test_mode),
    .reset_out_n(rclk_rst_n)
  );

  // power control
  logic       accept_enable;
  logic [7:0] clamp;
  logic [7:0] clamp_pass;
  logic       slice_clock_enable;
  logic       slice_rst_n;
  logic       idle;
  logic [7:0] outstanding_total;

  power_ctrl u_power_ctrl (
    .clk(clk),
    .rst_n(clk_rst_n),
    .pwr_sleep_req(pwr_sleep_req),
    .pwr_sleep_ack(pwr_sleep_ack),
    .idle(idle),
    .accept_enable(accept_enable),
    .clamp(clamp),
    .slice_clock_enable(slice_clock_enable),
    .slice_rst_n(slice_rst_n)
  );

  // scan shifts through open clamps
  assign clamp_pass = ~(clamp & {8{~test_mode}});

  // router request ports
  logic [3:0][7:0]  head_select;
  logic [3:0][15:0] head_word;
  logic [3:0][2:0]  head_byte;
  logic [3:0][3:0]  head_opcode;
  logic [3:0][10:0] head_tag;
  logic [3:0][63:0] head_operand_a;
  logic [3:0][63:0] head_operand_b;
  logic [3:0]       head_pop;
  logic [3:0][5:0]  outstanding;
  logic [3:0]       reply_done;

  rtr_ingress u_ingress0 (
    .clk(clk),
    .rst_n(clk_rst_n),
    .scan_en(scan_en),
    .req_valid(rtr0_req_valid),
    .req_ready(rtr0_req_ready),
    .req_offset(rtr0_req_offset),
    .req_opcode(rtr0_req_opcode),
    .req_tag(rtr0_req_tag),
    .req_operand_a(rtr0_req_operand_a),
    .req_operand_b(rtr0_req_operand_b),
    .head_select(head_select[0]),
    .head_word(head_word[0]),
    .head_byte(head_byte[0]),
    .head_opcode(head_opcode[0]),
    .head_tag(head_tag[0]),
    .head_operand_a(head_operand_a[0]),
    .head_operand_b(head_operand_b[0]),
    .head_pop(head_pop[0]),
    .accept_enable(accept_enable),
    .reply_done(reply_done[0]),
    .outstanding(outstanding[0])
  );

  rtr_ingress u_ingress1 (
    .clk(clk),
    .rst_n(clk_rst_n),
    .scan_en(scan_en),
    .req_valid(rtr1_req_valid),
    .req_ready(rtr1_req_ready),
    .req_offset(rtr1_req_offset),
    .req_opcode(rtr1_req_opcode),
    .req_tag(rtr1_req_tag),
    .req_operand_a(rtr1_req_operand_a),
    .req_operand_b(rtr1_req_operand_b),
    .head_select(head_select[1]),
    .head_word(head_word[1]),
    .head_byte(head_byte[1]),
    .head_opcode(head_opcode[1]),
    .head_tag(head_tag[1]),
    .head_operand_a(head_operand_a[1]),
    .head_operand_b(head_operand_b[1]),
    .head_pop(head_pop[1]),
    .accept_enable(accept_enable),
    .reply_done(reply_done[1]),
    .outstanding(outstanding[1])
  );

  rtr_ingress u_ingress2 (
    .clk(clk),
    .rst_n(clk_rst_n),
    .scan_en(scan_en),
    .req_valid(rtr2_req_valid),
    .req_ready(rtr2_req_ready),
    .req_offset(rtr2_req_offset),
    .req_opcode(rtr2_req_opcode),
    .req_tag(rtr2_req_tag),
    .req_operand_a(rtr2_req_operand_a),
    .req_operand_b(rtr2_req_operand_b),
    .head_select(head_select[2]),
    .head_word(head_word[2]),
    .head_byte(head_byte[2]),
    .head_opcode(head_opcode[2]),
    .head_tag(head_tag[2]),
    .head_operand_a(head_operand_a[2]),
    .head_operand_b(head_operand_b[2]),
    .head_pop(head_pop[2]),
    .accept_enable(accept_enable),
    .reply_done(reply_done[2]),
    .outstanding(outstanding[2])
  );

  rtr_ingress u_ingress3 (
    .clk(clk),
    .rst_n(clk_rst_n),
    .scan_en(scan_en),
    .req_valid(rtr3_req_valid),
    .req_ready(rtr3_req_ready),
    .req_offset(rtr3_req_offset),
    .req_opcode(rtr3_req_opcode),
    .req_tag(rtr3_req_tag),
    .req_operand_a(rtr3_req_operand_a),
    .req_operand_b(rtr3_req_operand_b),
    .head_select(head_select[3]),
    .head_word(head_word[3]),
    .head_byte(head_byte[3]),
    .head_opcode(head_opcode[3]),
    .head_tag(head_tag[3]),
    .head_operand_a(head_operand_a[3]),
    .head_operand_b(head_operand_b[3]),
    .head_pop(head_pop[3]),
    .accept_enable(accept_enable),
    .reply_done(reply_done[3]),
    .outstanding(outstanding[3])
  );

  assign outstanding_total = {2'd0, outstanding[0]} + {2'd0, outstanding[1]} + {2'd0, outstanding[2]} + {2'd0, outstanding[3]};
  assign idle = outstanding_total == 8'd0;

  // dispatch
  logic [3:0][4:0]  port_seq;
  logic [7:0][3:0]  grant;
  logic [7:0]       slice_credit;

  dispatch u_dispatch (
    .clk(clk),
    .rst_n(clk_rst_n),
    .slice_rst_n(slice_rst_n),
    .head_select(head_select),
    .head_pop(head_pop),
    .port_seq(port_seq),
    .grant(grant),
    .credit_return(slice_credit)
  );

  // slices
  logic [7:0]       slice_clk;
  logic [7:0]       slice_req_valid;
  logic [7:0][1:0]  slice_req_port;
  logic [7:0][4:0]  slice_req_seq;
  logic [7:0][15:0] slice_req_word;
  logic [7:0][2:0]  slice_req_byte;
  logic [7:0][3:0]  slice_req_opcode;
  logic [7:0][10:0] slice_req_tag;
  logic [7:0][63:0] slice_req_operand_a;
  logic [7:0][63:0] slice_req_operand_b;

  // slice outputs before their clamps
  logic [7:0]       raw_credit;
  logic [7:0]       raw_rsp_valid;
  logic [7:0][1:0]  raw_rsp_port;
  logic [7:0][4:0]  raw_rsp_seq;
  logic [7:0][10:0] raw_rsp_tag;
  logic [7:0][63:0] raw_rsp_data;
  logic [7:0][1:0]  raw_rsp_status;
  logic [7:0]       raw_rd_en;
  logic [7:0][15:0] raw_rd_addr;
  logic [7:0]       raw_wr_en;
  logic [7:0][15:0] raw_wr_addr;
  logic [7:0][63:0] raw_wr_data;
  logic [7:0][1:0]  raw_scan_out;

  // reply buffer heads after the clamps
  logic [7:0]       slice_rsp_valid;
  logic [7:0][1:0]  slice_rsp_port;
  logic [7:0][4:0]  slice_rsp_seq;
  logic [7:0][10:0] slice_rsp_tag;
  logic [7:0][63:0] slice_rsp_data;
  logic [7:0][1:0]  slice_rsp_status;
  logic [7:0]       slice_rsp_pop;

  // reply merge
  logic [7:0][3:0]  delivery;
  logic [3:0]       delivered;
  logic [3:0]       port_stop;
  logic [7:0][3:0]  merge_valid;
  logic [7:0][10:0] merge_tag;
  logic [7:0][63:0] merge_data;
  logic [7:0][1:0]  merge_status;

  // slice 0
  clock_gate u_slice_clock_gate0 (
    .clk(clk),
    .enable(slice_clock_enable),
    .test_enable(scan_en),
    .gated_clk(slice_clk[0])
  );

  dispatch_register u_dispatch_register0 (
    .clk(clk),
    .rst_n(clk_rst_n),
    .scan_en(scan_en),
    .grant(grant[0]),
    .port_seq(port_seq),
    .port_word(head_word),
    .port_byte(head_byte),
    .port_opcode(head_opcode),
    .port_tag(head_tag),
    .port_operand_a(head_operand_a),
    .port_operand_b(head_operand_b),
    .req_valid(slice_req_valid[0]),
    .req_port(slice_req_port[0]),
    .req_seq(slice_req_seq[0]),
    .req_word(slice_req_word[0]),
    .req_byte(slice_req_byte[0]),
    .req_opcode(slice_req_opcode[0]),
    .req_tag(slice_req_tag[0]),
    .req_operand_a(slice_req_operand_a[0]),
    .req_operand_b(slice_req_operand_b[0])
  );

  amo_slice u_slice0 (
    .clk(slice_clk[0]),
    .rst_n(slice_rst_n),
    .req_valid(slice_req_valid[0]),
    .req_port(slice_req_port[0]),
    .req_seq(slice_req_seq[0]),
    .req_word(slice_req_word[0]),
    .req_byte(slice_req_byte[0]),
    .req_opcode(slice_req_opcode[0]),
    .req_tag(slice_req_tag[0]),
    .req_operand_a(slice_req_operand_a[0]),
    .req_operand_b(slice_req_operand_b[0]),
    .req_credit(raw_credit[0]),
    .rsp_valid(raw_rsp_valid[0]),
    .rsp_port(raw_rsp_port[0]),
    .rsp_seq(raw_rsp_seq[0]),
    .rsp_tag(raw_rsp_tag[0]),
    .rsp_data(raw_rsp_data[0]),
    .rsp_status(raw_rsp_status[0]),
    .rsp_pop(slice_rsp_pop[0]),
    .bk_rd_en(raw_rd_en[0]),
    .bk_rd_addr(raw_rd_addr[0]),
    .bk_rd_data(bk0_rd_data),
    .bk_wr_en(raw_wr_en[0]),
    .bk_wr_addr(raw_wr_addr[0]),
    .bk_wr_data(raw_wr_data[0]),
    .scan_en(scan_en),
    .scan_in(scan_in[1:0]),
    .scan_out(raw_scan_out[0])
  );

  iso_clamp #(.WIDTH(SLICE_OUTPUT_BITS)) u_clamp0 (
    .data_in({raw_credit[0], raw_rsp_valid[0], raw_rsp_port[0], raw_rsp_seq[0], raw_rsp_tag[0], raw_rsp_data[0], raw_rsp_status[0], raw_rd_en[0], raw_rd_addr[0], raw_wr_en[0], raw_wr_addr[0], raw_wr_data[0], raw_scan_out[0]}),
    .pass(clamp_pass[0]),
    .data_out({slice_credit[0], slice_rsp_valid[0], slice_rsp_port[0], slice_rsp_seq[0], slice_rsp_tag[0], slice_rsp_data[0], slice_rsp_status[0], bk0_rd_en, bk0_rd_addr, bk0_wr_en, bk0_wr_addr, bk0_wr_data, scan_out[1:0]})
  );

  reply_merge u_reply_merge0 (
    .clk(clk),
    .rst_n(clk_rst_n),
    .scan_en(scan_en),
    .rsp_valid(slice_rsp_valid[0]),
    .rsp_port(slice_rsp_port[0]),
    .rsp_seq(slice_rsp_seq[0]),
    .rsp_tag(slice_rsp_tag[0]),
    .rsp_data(slice_rsp_data[0]),
    .rsp_status(slice_rsp_status[0]),
    .rsp_pop(slice_rsp_pop[0]),
    .delivery(delivery[0]),
    .delivered(delivered),
    .stop_in(port_stop),
    .reply_valid(merge_valid[0]),
    .reply_tag(merge_tag[0]),
    .reply_data(merge_data[0]),
    .reply_status(merge_status[0])
  );

  // slice 1
  clock_gate u_slice_clock_gate1 (
    .clk(clk),
    .enable(slice_clock_enable),
    .test_enable(scan_en),
    .gated_clk(slice_clk[1])
  );

  dispatch_register u_dispatch_register1 (
    .clk(clk),
    .rst_n(clk_rst_n),
    .scan_en(scan_en),
    .grant(grant[1]),
    .port_seq(port_seq),
    .port_word(head_word),
    .port_byte(head_byte),
    .port_opcode(head_opcode),
    .port_tag(head_tag),
    .port_operand_a(head_operand_a),
    .port_operand_b(head_operand_b),
    .req_valid(slice_req_valid[1]),
    .req_port(slice_req_port[1]),
    .req_seq(slice_req_seq[1]),
    .req_word(slice_req_word[1]),
    .req_byte(slice_req_byte[1]),
    .req_opcode(slice_req_opcode[1]),
    .req_tag(slice_req_tag[1]),
    .req_operand_a(slice_req_operand_a[1]),
    .req_operand_b(slice_req_operand_b[1])
  );

  amo_slice u_slice1 (
    .clk(slice_clk[1]),
    .rst_n(slice_rst_n),
    .req_valid(slice_req_valid[1]),
    .req_port(slice_req_port[1]),
    .req_seq(slice_req_seq[1]),
    .req_word(slice_req_word[1]),
    .req_byte(slice_req_byte[1]),
    .req_opcode(slice_req_opcode[1]),
    .req_tag(slice_req_tag[1]),
    .req_operand_a(slice_req_operand_a[1]),
    .req_operand_b(slice_req_operand_b[1]),
    .req_credit(raw_credit[1]),
    .rsp_valid(raw_rsp_valid[1]),
    .rsp_port(raw_rsp_port[1]),
    .rsp_seq(raw_rsp_seq[1]),
    .rsp_tag(raw_rsp_tag[1]),
    .rsp_data(raw_rsp_data[1]),
    .rsp_status(raw_rsp_status[1]),
    .rsp_pop(slice_rsp_pop[1]),
    .bk_rd_en(raw_rd_en[1]),
    .bk_rd_addr(raw_rd_addr[1]),
    .bk_rd_data(bk1_rd_data),
    .bk_wr_en(raw_wr_en[1]),
    .bk_wr_addr(raw_wr_addr[1]),
    .bk_wr_data(raw_wr_data[1]),
    .scan_en(scan_en),
    .scan_in(scan_in[3:2]),
    .scan_out(raw_scan_out[1])
  );

  iso_clamp #(.WIDTH(SLICE_OUTPUT_BITS)) u_clamp1 (
    .data_in({raw_credit[1], raw_rsp_valid[1], raw_rsp_port[1], raw_rsp_seq[1], raw_rsp_tag[1], raw_rsp_data[1], raw_rsp_status[1], raw_rd_en[1], raw_rd_addr[1], raw_wr_en[1], raw_wr_addr[1], raw_wr_data[1], raw_scan_out[1]}),
    .pass(clamp_pass[1]),
    .data_out({slice_credit[1], slice_rsp_valid[1], slice_rsp_port[1], slice_rsp_seq[1], slice_rsp_tag[1], slice_rsp_data[1], slice_rsp_status[1], bk1_rd_en, bk1_rd_addr, bk1_wr_en, bk1_wr_addr, bk1_wr_data, scan_out[3:2]})
  );

  reply_merge u_reply_merge1 (
    .clk(clk),
    .rst_n(clk_rst_n),
    .scan_en(scan_en),
    .rsp_valid(slice_rsp_valid[1]),
    .rsp_port(slice_rsp_port[1]),
    .rsp_seq(slice_rsp_seq[1]),
    .rsp_tag(slice_rsp_tag[1]),
    .rsp_data(slice_rsp_data[1]),
    .rsp_status(slice_rsp_status[1]),
    .rsp_pop(slice_rsp_pop[1]),
    .delivery(delivery[1]),
    .delivered(delivered),
    .stop_in(port_stop),
    .reply_valid(merge_valid[1]),
    .reply_tag(merge_tag[1]),
    .reply_data(merge_data[1]),
    .reply_status(merge_status[1])
  );

  // slice 2
  clock_gate u_slice_clock_gate2 (
    .clk(clk),
    .enable(slice_clock_enable),
    .test_enable(scan_en),
    .gated_clk(slice_clk[2])
  );

  dispatch_register u_dispatch_register2 (
    .clk(clk),
    .rst_n(clk_rst_n),
    .scan_en(scan_en),
    .grant(grant[2]),
    .port_seq(port_seq),
    .port_word(head_word),
    .port_byte(head_byte),
    .port_opcode(head_opcode),
    .port_tag(head_tag),
    .port_operand_a(head_operand_a),
    .port_operand_b(head_operand_b),
    .req_valid(slice_req_valid[2]),
    .req_port(slice_req_port[2]),
    .req_seq(slice_req_seq[2]),
    .req_word(slice_req_word[2]),
    .req_byte(slice_req_byte[2]),
    .req_opcode(slice_req_opcode[2]),
    .req_tag(slice_req_tag[2]),
    .req_operand_a(slice_req_operand_a[2]),
    .req_operand_b(slice_req_operand_b[2])
  );

  amo_slice u_slice2 (
    .clk(slice_clk[2]),
    .rst_n(slice_rst_n),
    .req_valid(slice_req_valid[2]),
    .req_port(slice_req_port[2]),
    .req_seq(slice_req_seq[2]),
    .req_word(slice_req_word[2]),
    .req_byte(slice_req_byte[2]),
    .req_opcode(slice_req_opcode[2]),
    .req_tag(slice_req_tag[2]),
    .req_operand_a(slice_req_operand_a[2]),
    .req_operand_b(slice_req_operand_b[2]),
    .req_credit(raw_credit[2]),
    .rsp_valid(raw_rsp_valid[2]),
    .rsp_port(raw_rsp_port[2]),
    .rsp_seq(raw_rsp_seq[2]),
    .rsp_tag(raw_rsp_tag[2]),
    .rsp_data(raw_rsp_data[2]),
    .rsp_status(raw_rsp_status[2]),
    .rsp_pop(slice_rsp_pop[2]),
    .bk_rd_en(raw_rd_en[2]),
    .bk_rd_addr(raw_rd_addr[2]),
    .bk_rd_data(bk2_rd_data),
    .bk_wr_en(raw_wr_en[2]),
    .bk_wr_addr(raw_wr_addr[2]),
    .bk_wr_data(raw_wr_data[2]),
    .scan_en(scan_en),
    .scan_in(scan_in[5:4]),
    .scan_out(raw_scan_out[2])
  );

  iso_clamp #(.WIDTH(SLICE_OUTPUT_BITS)) u_clamp2 (
    .data_in({raw_credit[2], raw_rsp_valid[2], raw_rsp_port[2], raw_rsp_seq[2], raw_rsp_tag[2], raw_rsp_data[2], raw_rsp_status[2], raw_rd_en[2], raw_rd_addr[2], raw_wr_en[2], raw_wr_addr[2], raw_wr_data[2], raw_scan_out[2]}),
    .pass(clamp_pass[2]),
    .data_out({slice_credit[2], slice_rsp_valid[2], slice_rsp_port[2], slice_rsp_seq[2], slice_rsp_tag[2], slice_rsp_data[2], slice_rsp_status[2], bk2_rd_en, bk2_rd_addr, bk2_wr_en, bk2_wr_addr, bk2_wr_data, scan_out[5:4]})
  );

  reply_merge u_reply_merge2 (
    .clk(clk),
    .rst_n(clk_rst_n),
    .scan_en(scan_en),
    .rsp_valid(slice_rsp_valid[2]),
    .rsp_port(slice_rsp_port[2]),
    .rsp_seq(slice_rsp_seq[2]),
    .rsp_tag(slice_rsp_tag[2]),
    .rsp_data(slice_rsp_data[2]),
    .rsp_status(slice_rsp_status[2]),
    .rsp_pop(slice_rsp_pop[2]),
    .delivery(delivery[2]),
    .delivered(delivered),
    .stop_in(port_stop),
    .reply_valid(merge_valid[2]),
    .reply_tag(merge_tag[2]),
    .reply_data(merge_data[2]),
    .reply_status(merge_status[2])
  );

  // slice 3
  clock_gate u_slice_clock_gate3 (
    .clk(clk),
    .enable(slice_clock_enable),
    .test_enable(scan_en),
    .gated_clk(slice_clk[3])
  );

  dispatch_register u_dispatch_register3 (
    .clk(clk),
    .rst_n(clk_rst_n),
    .scan_en(scan_en),
    .grant(grant[3]),
    .port_seq(port_seq),
    .port_word(head_word),
    .port_byte(head_byte),
    .port_opcode(head_opcode),
    .port_tag(head_tag),
    .port_operand_a(head_operand_a),
    .port_operand_b(head_operand_b),
    .req_valid(slice_req_valid[3]),
    .req_port(slice_req_port[3]),
    .req_seq(slice_req_seq[3]),
    .req_word(slice_req_word[3]),
    .req_byte(slice_req_byte[3]),
    .req_opcode(slice_req_opcode[3]),
    .req_tag(slice_req_tag[3]),
    .req_operand_a(slice_req_operand_a[3]),
    .req_operand_b(slice_req_operand_b[3])
  );

  amo_slice u_slice3 (
    .clk(slice_clk[3]),
    .rst_n(slice_rst_n),
    .req_valid(slice_req_valid[3]),
    .req_port(slice_req_port[3]),
    .req_seq(slice_req_seq[3]),
    .req_word(slice_req_word[3]),
    .req_byte(slice_req_byte[3]),
    .req_opcode(slice_req_opcode[3]),
    .req_tag(slice_req_tag[3]),
    .req_operand_a(slice_req_operand_a[3]),
    .req_operand_b(slice_req_operand_b[3]),
    .req_credit(raw_credit[3]),
    .rsp_valid(raw_rsp_valid[3]),
    .rsp_port(raw_rsp_port[3]),
    .rsp_seq(raw_rsp_seq[3]),
    .rsp_tag(raw_rsp_tag[3]),
    .rsp_data(raw_rsp_data[3]),
    .rsp_status(raw_rsp_status[3]),
    .rsp_pop(slice_rsp_pop[3]),
    .bk_rd_en(raw_rd_en[3]),
    .bk_rd_addr(raw_rd_addr[3]),
    .bk_rd_data(bk3_rd_data),
    .bk_wr_en(raw_wr_en[3]),
    .bk_wr_addr(raw_wr_addr[3]),
    .bk_wr_data(raw_wr_data[3]),
    .scan_en(scan_en),
    .scan_in(scan_in[7:6]),
    .scan_out(raw_scan_out[3])
  );

  iso_clamp #(.WIDTH(SLICE_OUTPUT_BITS)) u_clamp3 (
    .data_in({raw_credit[3], raw_rsp_valid[3], raw_rsp_port[3], raw_rsp_seq[3], raw_rsp_tag[3], raw_rsp_data[3], raw_rsp_status[3], raw_rd_en[3], raw_rd_addr[3], raw_wr_en[3], raw_wr_addr[3], raw_wr_data[3], raw_scan_out[3]}),
    .pass(clamp_pass[3]),
    .data_out({slice_credit[3], slice_rsp_valid[3], slice_rsp_port[3], slice_rsp_seq[3], slice_rsp_tag[3], slice_rsp_data[3], slice_rsp_status[3], bk3_rd_en, bk3_rd_addr, bk3_wr_en, bk3_wr_addr, bk3_wr_data, scan_out[7:6]})
  );

  reply_merge u_reply_merge3 (
    .clk(clk),
    .rst_n(clk_rst_n),
    .scan_en(scan_en),
    .rsp_valid(slice_rsp_valid[3]),
    .rsp_port(slice_rsp_port[3]),
    .rsp_seq(slice_rsp_seq[3]),
    .rsp_tag(slice_rsp_tag[3]),
    .rsp_data(slice_rsp_data[3]),
    .rsp_status(slice_rsp_status[3]),
    .rsp_pop(slice_rsp_pop[3]),
    .delivery(delivery[3]),
    .delivered(delivered),
    .stop_in(port_stop),
    .reply_valid(merge_valid[3]),
    .reply_tag(merge_tag[3]),
    .reply_data(merge_data[3]),
    .reply_status(merge_status[3])
  );

  // slice 4
  clock_gate u_slice_clock_gate4 (
    .clk(clk),
    .enable(slice_clock_enable),
    .test_enable(scan_en),
    .gated_clk(slice_clk[4])
  );

  dispatch_register u_dispatch_register4 (
    .clk(clk),
    .rst_n(clk_rst_n),
    .scan_en(scan_en),
    .grant(grant[4]),
    .port_seq(port_seq),
    .port_word(head_word),
    .port_byte(head_byte),
    .port_opcode(head_opcode),
    .port_tag(head_tag),
    .port_operand_a(head_operand_a),
    .port_operand_b(head_operand_b),
    .req_valid(slice_req_valid[4]),
    .req_port(slice_req_port[4]),
    .req_seq(slice_req_seq[4]),
    .req_word(slice_req_word[4]),
    .req_byte(slice_req_byte[4]),
    .req_opcode(slice_req_opcode[4]),
    .req_tag(slice_req_tag[4]),
    .req_operand_a(slice_req_operand_a[4]),
    .req_operand_b(slice_req_operand_b[4])
  );

  amo_slice u_slice4 (
    .clk(slice_clk[4]),
    .rst_n(slice_rst_n),
    .req_valid(slice_req_valid[4]),
    .req_port(slice_req_port[4]),
    .req_seq(slice_req_seq[4]),
    .req_word(slice_req_word[4]),
    .req_byte(slice_req_byte[4]),
    .req_opcode(slice_req_opcode[4]),
    .req_tag(slice_req_tag[4]),
    .req_operand_a(slice_req_operand_a[4]),
    .req_operand_b(slice_req_operand_b[4]),
    .req_credit(raw_credit[4]),
    .rsp_valid(raw_rsp_valid[4]),
    .rsp_port(raw_rsp_port[4]),
    .rsp_seq(raw_rsp_seq[4]),
    .rsp_tag(raw_rsp_tag[4]),
    .rsp_data(raw_rsp_data[4]),
    .rsp_status(raw_rsp_status[4]),
    .rsp_pop(slice_rsp_pop[4]),
    .bk_rd_en(raw_rd_en[4]),
    .bk_rd_addr(raw_rd_addr[4]),
    .bk_rd_data(bk4_rd_data),
    .bk_wr_en(raw_wr_en[4]),
    .bk_wr_addr(raw_wr_addr[4]),
    .bk_wr_data(raw_wr_data[4]),
    .scan_en(scan_en),
    .scan_in(scan_in[9:8]),
    .scan_out(raw_scan_out[4])
  );

  iso_clamp #(.WIDTH(SLICE_OUTPUT_BITS)) u_clamp4 (
    .data_in({raw_credit[4], raw_rsp_valid[4], raw_rsp_port[4], raw_rsp_seq[4], raw_rsp_tag[4], raw_rsp_data[4], raw_rsp_status[4], raw_rd_en[4], raw_rd_addr[4], raw_wr_en[4], raw_wr_addr[4], raw_wr_data[4], raw_scan_out[4]}),
    .pass(clamp_pass[4]),
    .data_out({slice_credit[4], slice_rsp_valid[4], slice_rsp_port[4], slice_rsp_seq[4], slice_rsp_tag[4], slice_rsp_data[4], slice_rsp_status[4], bk4_rd_en, bk4_rd_addr, bk4_wr_en, bk4_wr_addr, bk4_wr_data, scan_out[9:8]})
  );

  reply_merge u_reply_merge4 (
    .clk(clk),
    .rst_n(clk_rst_n),
    .scan_en(scan_en),
    .rsp_valid(slice_rsp_valid[4]),
    .rsp_port(slice_rsp_port[4]),
    .rsp_seq(slice_rsp_seq[4]),
    .rsp_tag(slice_rsp_tag[4]),
    .rsp_data(slice_rsp_data[4]),
    .rsp_status(slice_rsp_status[4]),
    .rsp_pop(slice_rsp_pop[4]),
    .delivery(delivery[4]),
    .delivered(delivered),
    .stop_in(port_stop),
    .reply_valid(merge_valid[4]),
    .reply_tag(merge_tag[4]),
    .reply_data(merge_data[4]),
    .reply_status(merge_status[4])
  );

  // slice 5
  clock_gate u_slice_clock_gate5 (
    .clk(clk),
    .enable(slice_clock_enable),
    .test_enable(scan_en),
    .gated_clk(slice_clk[5])
  );

  dispatch_register u_dispatch_register5 (
    .clk(clk),
    .rst_n(clk_rst_n),
    .scan_en(scan_en),
    .grant(grant[5]),
    .port_seq(port_seq),
    .port_word(head_word),
    .port_byte(head_byte),
    .port_opcode(head_opcode),
    .port_tag(head_tag),
    .port_operand_a(head_operand_a),
    .port_operand_b(head_operand_b),
    .req_valid(slice_req_valid[5]),
    .req_port(slice_req_port[5]),
    .req_seq(slice_req_seq[5]),
    .req_word(slice_req_word[5]),
    .req_byte(slice_req_byte[5]),
    .req_opcode(slice_req_opcode[5]),
    .req_tag(slice_req_tag[5]),
    .req_operand_a(slice_req_operand_a[5]),
    .req_operand_b(slice_req_operand_b[5])
  );

  amo_slice u_slice5 (
    .clk(slice_clk[5]),
    .rst_n(slice_rst_n),
    .req_valid(slice_req_valid[5]),
    .req_port(slice_req_port[5]),
    .req_seq(slice_req_seq[5]),
    .req_word(slice_req_word[5]),
    .req_byte(slice_req_byte[5]),
    .req_opcode(slice_req_opcode[5]),
    .req_tag(slice_req_tag[5]),
    .req_operand_a(slice_req_operand_a[5]),
    .req_operand_b(slice_req_operand_b[5]),
    .req_credit(raw_credit[5]),
    .rsp_valid(raw_rsp_valid[5]),
    .rsp_port(raw_rsp_port[5]),
    .rsp_seq(raw_rsp_seq[5]),
    .rsp_tag(raw_rsp_tag[5]),
    .rsp_data(raw_rsp_data[5]),
    .rsp_status(raw_rsp_status[5]),
    .rsp_pop(slice_rsp_pop[5]),
    .bk_rd_en(raw_rd_en[5]),
    .bk_rd_addr(raw_rd_addr[5]),
    .bk_rd_data(bk5_rd_data),
    .bk_wr_en(raw_wr_en[5]),
    .bk_wr_addr(raw_wr_addr[5]),
    .bk_wr_data(raw_wr_data[5]),
    .scan_en(scan_en),
    .scan_in(scan_in[11:10]),
    .scan_out(raw_scan_out[5])
  );

  iso_clamp #(.WIDTH(SLICE_OUTPUT_BITS)) u_clamp5 (
    .data_in({raw_credit[5], raw_rsp_valid[5], raw_rsp_port[5], raw_rsp_seq[5], raw_rsp_tag[5], raw_rsp_data[5], raw_rsp_status[5], raw_rd_en[5], raw_rd_addr[5], raw_wr_en[5], raw_wr_addr[5], raw_wr_data[5], raw_scan_out[5]}),
    .pass(clamp_pass[5]),
    .data_out({slice_credit[5], slice_rsp_valid[5], slice_rsp_port[5], slice_rsp_seq[5], slice_rsp_tag[5], slice_rsp_data[5], slice_rsp_status[5], bk5_rd_en, bk5_rd_addr, bk5_wr_en, bk5_wr_addr, bk5_wr_data, scan_out[11:10]})
  );

  reply_merge u_reply_merge5 (
    .clk(clk),
    .rst_n(clk_rst_n),
    .scan_en(scan_en),
    .rsp_valid(slice_rsp_valid[5]),
    .rsp_port(slice_rsp_port[5]),
    .rsp_seq(slice_rsp_seq[5]),
    .rsp_tag(slice_rsp_tag[5]),
    .rsp_data(slice_rsp_data[5]),
    .rsp_status(slice_rsp_status[5]),
    .rsp_pop(slice_rsp_pop[5]),
    .delivery(delivery[5]),
    .delivered(delivered),
    .stop_in(port_stop),
    .reply_valid(merge_valid[5]),
    .reply_tag(merge_tag[5]),
    .reply_data(merge_data[5]),
    .reply_status(merge_status[5])
  );

  // slice 6
  clock_gate u_slice_clock_gate6 (
    .clk(clk),
    .enable(slice_clock_enable),
    .test_enable(scan_en),
    .gated_clk(slice_clk[6])
  );

  dispatch_register u_dispatch_register6 (
    .clk(clk),
    .rst_n(clk_rst_n),
    .scan_en(scan_en),
    .grant(grant[6]),
    .port_seq(port_seq),
    .port_word(head_word),
    .port_byte(head_byte),
    .port_opcode(head_opcode),
    .port_tag(head_tag),
    .port_operand_a(head_operand_a),
    .port_operand_b(head_operand_b),
    .req_valid(slice_req_valid[6]),
    .req_port(slice_req_port[6]),
    .req_seq(slice_req_seq[6]),
    .req_word(slice_req_word[6]),
    .req_byte(slice_req_byte[6]),
    .req_opcode(slice_req_opcode[6]),
    .req_tag(slice_req_tag[6]),
    .req_operand_a(slice_req_operand_a[6]),
    .req_operand_b(slice_req_operand_b[6])
  );

  amo_slice u_slice6 (
    .clk(slice_clk[6]),
    .rst_n(slice_rst_n),
    .req_valid(slice_req_valid[6]),
    .req_port(slice_req_port[6]),
    .req_seq(slice_req_seq[6]),
    .req_word(slice_req_word[6]),
    .req_byte(slice_req_byte[6]),
    .req_opcode(slice_req_opcode[6]),
    .req_tag(slice_req_tag[6]),
    .req_operand_a(slice_req_operand_a[6]),
    .req_operand_b(slice_req_operand_b[6]),
    .req_credit(raw_credit[6]),
    .rsp_valid(raw_rsp_valid[6]),
    .rsp_port(raw_rsp_port[6]),
    .rsp_seq(raw_rsp_seq[6]),
    .rsp_tag(raw_rsp_tag[6]),
    .rsp_data(raw_rsp_data[6]),
    .rsp_status(raw_rsp_status[6]),
    .rsp_pop(slice_rsp_pop[6]),
    .bk_rd_en(raw_rd_en[6]),
    .bk_rd_addr(raw_rd_addr[6]),
    .bk_rd_data(bk6_rd_data),
    .bk_wr_en(raw_wr_en[6]),
    .bk_wr_addr(raw_wr_addr[6]),
    .bk_wr_data(raw_wr_data[6]),
    .scan_en(scan_en),
    .scan_in(scan_in[13:12]),
    .scan_out(raw_scan_out[6])
  );

  iso_clamp #(.WIDTH(SLICE_OUTPUT_BITS)) u_clamp6 (
    .data_in({raw_credit[6], raw_rsp_valid[6], raw_rsp_port[6], raw_rsp_seq[6], raw_rsp_tag[6], raw_rsp_data[6], raw_rsp_status[6], raw_rd_en[6], raw_rd_addr[6], raw_wr_en[6], raw_wr_addr[6], raw_wr_data[6], raw_scan_out[6]}),
    .pass(clamp_pass[6]),
    .data_out({slice_credit[6], slice_rsp_valid[6], slice_rsp_port[6], slice_rsp_seq[6], slice_rsp_tag[6], slice_rsp_data[6], slice_rsp_status[6], bk6_rd_en, bk6_rd_addr, bk6_wr_en, bk6_wr_addr, bk6_wr_data, scan_out[13:12]})
  );

  reply_merge u_reply_merge6 (
    .clk(clk),
    .rst_n(clk_rst_n),
    .scan_en(scan_en),
    .rsp_valid(slice_rsp_valid[6]),
    .rsp_port(slice_rsp_port[6]),
    .rsp_seq(slice_rsp_seq[6]),
    .rsp_tag(slice_rsp_tag[6]),
    .rsp_data(slice_rsp_data[6]),
    .rsp_status(slice_rsp_status[6]),
    .rsp_pop(slice_rsp_pop[6]),
    .delivery(delivery[6]),
    .delivered(delivered),
    .stop_in(port_stop),
    .reply_valid(merge_valid[6]),
    .reply_tag(merge_tag[6]),
    .reply_data(merge_data[6]),
    .reply_status(merge_status[6])
  );

  // slice 7
  clock_gate u_slice_clock_gate7 (
    .clk(clk),
    .enable(slice_clock_enable),
    .test_enable(scan_en),
    .gated_clk(slice_clk[7])
  );

  dispatch_register u_dispatch_register7 (
    .clk(clk),
    .rst_n(clk_rst_n),
    .scan_en(scan_en),
    .grant(grant[7]),
    .port_seq(port_seq),
    .port_word(head_word),
    .port_byte(head_byte),
    .port_opcode(head_opcode),
    .port_tag(head_tag),
    .port_operand_a(head_operand_a),
    .port_operand_b(head_operand_b),
    .req_valid(slice_req_valid[7]),
    .req_port(slice_req_port[7]),
    .req_seq(slice_req_seq[7]),
    .req_word(slice_req_word[7]),
    .req_byte(slice_req_byte[7]),
    .req_opcode(slice_req_opcode[7]),
    .req_tag(slice_req_tag[7]),
    .req_operand_a(slice_req_operand_a[7]),
    .req_operand_b(slice_req_operand_b[7])
  );

  amo_slice u_slice7 (
    .clk(slice_clk[7]),
    .rst_n(slice_rst_n),
    .req_valid(slice_req_valid[7]),
    .req_port(slice_req_port[7]),
    .req_seq(slice_req_seq[7]),
    .req_word(slice_req_word[7]),
    .req_byte(slice_req_byte[7]),
    .req_opcode(slice_req_opcode[7]),
    .req_tag(slice_req_tag[7]),
    .req_operand_a(slice_req_operand_a[7]),
    .req_operand_b(slice_req_operand_b[7]),
    .req_credit(raw_credit[7]),
    .rsp_valid(raw_rsp_valid[7]),
    .rsp_port(raw_rsp_port[7]),
    .rsp_seq(raw_rsp_seq[7]),
    .rsp_tag(raw_rsp_tag[7]),
    .rsp_data(raw_rsp_data[7]),
    .rsp_status(raw_rsp_status[7]),
    .rsp_pop(slice_rsp_pop[7]),
    .bk_rd_en(raw_rd_en[7]),
    .bk_rd_addr(raw_rd_addr[7]),
    .bk_rd_data(bk7_rd_data),
    .bk_wr_en(raw_wr_en[7]),
    .bk_wr_addr(raw_wr_addr[7]),
    .bk_wr_data(raw_wr_data[7]),
    .scan_en(scan_en),
    .scan_in(scan_in[15:14]),
    .scan_out(raw_scan_out[7])
  );

  iso_clamp #(.WIDTH(SLICE_OUTPUT_BITS)) u_clamp7 (
    .data_in({raw_credit[7], raw_rsp_valid[7], raw_rsp_port[7], raw_rsp_seq[7], raw_rsp_tag[7], raw_rsp_data[7], raw_rsp_status[7], raw_rd_en[7], raw_rd_addr[7], raw_wr_en[7], raw_wr_addr[7], raw_wr_data[7], raw_scan_out[7]}),
    .pass(clamp_pass[7]),
    .data_out({slice_credit[7], slice_rsp_valid[7], slice_rsp_port[7], slice_rsp_seq[7], slice_rsp_tag[7], slice_rsp_data[7], slice_rsp_status[7], bk7_rd_en, bk7_rd_addr, bk7_wr_en, bk7_wr_addr, bk7_wr_data, scan_out[15:14]})
  );

  reply_merge u_reply_merge7 (
    .clk(clk),
    .rst_n(clk_rst_n),
    .scan_en(scan_en),
    .rsp_valid(slice_rsp_valid[7]),
    .rsp_port(slice_rsp_port[7]),
    .rsp_seq(slice_rsp_seq[7]),
    .rsp_tag(slice_rsp_tag[7]),
    .rsp_data(slice_rsp_data[7]),
    .rsp_status(slice_rsp_status[7]),
    .rsp_pop(slice_rsp_pop[7]),
    .delivery(delivery[7]),
    .delivered(delivered),
    .stop_in(port_stop),
    .reply_valid(merge_valid[7]),
    .reply_tag(merge_tag[7]),
    .reply_data(merge_data[7]),
    .reply_status(merge_status[7])
  );

  // delivery pulses along the spine
  assign delivered = delivery[0] | delivery[1] | delivery[2] | delivery[3] | delivery[4] | delivery[5] | delivery[6] | delivery[7];

  // westbound reply buses and output stages
  logic [3:0]       spine_valid;
  logic [3:0][10:0] spine_tag;
  logic [3:0][63:0] spine_data;
  logic [3:0][1:0]  spine_status;

  reply_combine u_reply_combine0 (
    .clk(clk),
    .rst_n(clk_rst_n),
    .scan_en(scan_en),
    .slice_valid({merge_valid[7][0], merge_valid[6][0], merge_valid[5][0], merge_valid[4][0], merge_valid[3][0], merge_valid[2][0], merge_valid[1][0], merge_valid[0][0]}),
    .slice_tag(merge_tag),
    .slice_data(merge_data),
    .slice_status(merge_status),
    .reply_valid(spine_valid[0]),
    .reply_tag(spine_tag[0]),
    .reply_data(spine_data[0]),
    .reply_status(spine_status[0])
  );

  rtr_egress u_egress0 (
    .clk(clk),
    .rst_n(clk_rst_n),
    .scan_en(scan_en),
    .in_valid(spine_valid[0]),
    .in_tag(spine_tag[0]),
    .in_data(spine_data[0]),
    .in_status(spine_status[0]),
    .rsp_valid(rtr0_rsp_valid),
    .rsp_ready(rtr0_rsp_ready),
    .rsp_tag(rtr0_rsp_tag),
    .rsp_data(rtr0_rsp_data),
    .rsp_status(rtr0_rsp_status),
    .stop(port_stop[0]),
    .reply_done(reply_done[0])
  );

  reply_combine u_reply_combine1 (
    .clk(clk),
    .rst_n(clk_rst_n),
    .scan_en(scan_en),
    .slice_valid({merge_valid[7][1], merge_valid[6][1], merge_valid[5][1], merge_valid[4][1], merge_valid[3][1], merge_valid[2][1], merge_valid[1][1], merge_valid[0][1]}),
    .slice_tag(merge_tag),
    .slice_data(merge_data),
    .slice_status(merge_status),
    .reply_valid(spine_valid[1]),
    .reply_tag(spine_tag[1]),
    .reply_data(spine_data[1]),
    .reply_status(spine_status[1])
  );

  rtr_egress u_egress1 (
    .clk(clk),
    .rst_n(clk_rst_n),
    .scan_en(scan_en),
    .in_valid(spine_valid[1]),
    .in_tag(spine_tag[1]),
    .in_data(spine_data[1]),
    .in_status(spine_status[1]),
    .rsp_valid(rtr1_rsp_valid),
    .rsp_ready(rtr1_rsp_ready),
    .rsp_tag(rtr1_rsp_tag),
    .rsp_data(rtr1_rsp_data),
    .rsp_status(rtr1_rsp_status),
    .stop(port_stop[1]),
    .reply_done(reply_done[1])
  );

  reply_combine u_reply_combine2 (
    .clk(clk),
    .rst_n(clk_rst_n),
    .scan_en(scan_en),
    .slice_valid({merge_valid[7][2], merge_valid[6][2], merge_valid[5][2], merge_valid[4][2], merge_valid[3][2], merge_valid[2][2], merge_valid[1][2], merge_valid[0][2]}),
    .slice_tag(merge_tag),
    .slice_data(merge_data),
    .slice_status(merge_status),
    .reply_valid(spine_valid[2]),
    .reply_tag(spine_tag[2]),
    .reply_data(spine_data[2]),
    .reply_status(spine_status[2])
  );

  rtr_egress u_egress2 (
    .clk(clk),
    .rst_n(clk_rst_n),
    .scan_en(scan_en),
    .in_valid(spine_valid[2]),
    .in_tag(spine_tag[2]),
    .in_data(spine_data[2]),
    .in_status(spine_status[2]),
    .rsp_valid(rtr2_rsp_valid),
    .rsp_ready(rtr2_rsp_ready),
    .rsp_tag(rtr2_rsp_tag),
    .rsp_data(rtr2_rsp_data),
    .rsp_status(rtr2_rsp_status),
    .stop(port_stop[2]),
    .reply_done(reply_done[2])
  );

  reply_combine u_reply_combine3 (
    .clk(clk),
    .rst_n(clk_rst_n),
    .scan_en(scan_en),
    .slice_valid({merge_valid[7][3], merge_valid[6][3], merge_valid[5][3], merge_valid[4][3], merge_valid[3][3], merge_valid[2][3], merge_valid[1][3], merge_valid[0][3]}),
    .slice_tag(merge_tag),
    .slice_data(merge_data),
    .slice_status(merge_status),
    .reply_valid(spine_valid[3]),
    .reply_tag(spine_tag[3]),
    .reply_data(spine_data[3]),
    .reply_status(spine_status[3])
  );

  rtr_egress u_egress3 (
    .clk(clk),
    .rst_n(clk_rst_n),
    .scan_en(scan_en),
    .in_valid(spine_valid[3]),
    .in_tag(spine_tag[3]),
    .in_data(spine_data[3]),
    .in_status(spine_status[3]),
    .rsp_valid(rtr3_rsp_valid),
    .rsp_ready(rtr3_rsp_ready),
    .rsp_tag(rtr3_rsp_tag),
    .rsp_data(rtr3_rsp_data),
    .rsp_status(rtr3_rsp_status),
    .stop(port_stop[3]),
    .reply_done(reply_done[3])
  );

  // translation and table commands
  logic         tbl_cmd_valid;
  logic         tbl_cmd_write;
  logic [7:0]   tbl_cmd_index;
  logic [127:0] tbl_cmd_wdata;
  logic         tbl_cmd_done;
  logic [127:0] tbl_cmd_rdata;
  logic         table_ready;

  translation u_translation (
    .clk(clk),
    .rst_n(clk_rst_n),
    .scan_en(scan_en),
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
    .rtr_out_valid(rtr_out_valid),
    .rtr_out_ready(rtr_out_ready),
    .rtr_out_tile(rtr_out_tile),
    .rtr_out_addr(rtr_out_addr),
    .rtr_out_opcode(rtr_out_opcode),
    .rtr_out_tag(rtr_out_tag),
    .rtr_out_operand_a(rtr_out_operand_a),
    .rtr_out_operand_b(rtr_out_operand_b),
    .tbl_cmd_valid(tbl_cmd_valid),
    .tbl_cmd_write(tbl_cmd_write),
    .tbl_cmd_index(tbl_cmd_index),
    .tbl_cmd_wdata(tbl_cmd_wdata),
    .tbl_cmd_done(tbl_cmd_done),
    .tbl_cmd_rdata(tbl_cmd_rdata),
    .table_ready(table_ready)
  );

  // register port
  reg_port u_reg_port (
    .rclk(rclk),
    .rrst_n(rclk_rst_n),
    .clk(clk),
    .rst_n(clk_rst_n),
    .reg_req(reg_req),
    .reg_ack(reg_ack),
    .reg_write(reg_write),
    .reg_addr(reg_addr),
    .reg_wdata(reg_wdata),
    .reg_rdata(reg_rdata),
    .tbl_cmd_valid(tbl_cmd_valid),
    .tbl_cmd_write(tbl_cmd_write),
    .tbl_cmd_index(tbl_cmd_index),
    .tbl_cmd_wdata(tbl_cmd_wdata),
    .tbl_cmd_done(tbl_cmd_done),
    .tbl_cmd_rdata(tbl_cmd_rdata),
    .table_ready(table_ready),
    .status_asleep(pwr_sleep_ack),
    .status_clamped(clamp[0]),
    .status_outstanding(outstanding_total)
  );

  assign scan_out[SCAN_CHAINS-1:2*SLICES] = '0;

endmodule
