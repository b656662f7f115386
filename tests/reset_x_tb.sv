module reset_x_tb;
  timeunit 1ns;
  timeprecision 1ps;

  localparam real PERIOD_NS = 0.941;
  localparam real RCLK_PERIOD_NS = 5.0;
  localparam int RESET_CYCLES = 24;
  localparam int RUN_CYCLES = 400;
  localparam logic [11:0] ADDR_STATUS = 12'h014;

  logic clk = 1'b0;
  logic rclk = 1'b0;
  logic rst_n = 1'b0;
  logic rrst_n = 1'b0;

  // every input but the clocks, resets and mode pins starts unknown
  logic [3:0] req_valid = 'x;
  logic [3:0] rsp_ready = 'x;
  logic out_ready = 'x;
  logic ls_req_valid = 'x;
  logic ls_rsp_ready = 'x;
  logic reg_req = 'x;
  logic reg_write = 'x;
  logic [11:0] reg_addr = 'x;
  logic pwr_sleep_req = 1'b0;

  wire [3:0] req_ready;
  wire [3:0] rsp_valid;
  wire out_valid;
  wire ls_req_ready;
  wire ls_rsp_valid;
  wire [7:0] bk_rd_en;
  wire [7:0] bk_wr_en;
  wire reg_ack;
  wire [31:0] reg_rdata;
  wire pwr_sleep_ack;

`define ROUTER_PORT(p) \
    .rtr``p``_req_valid(req_valid[p]), \
    .rtr``p``_req_ready(req_ready[p]), \
    .rtr``p``_req_offset('x), \
    .rtr``p``_req_opcode('x), \
    .rtr``p``_req_tag('x), \
    .rtr``p``_req_operand_a('x), \
    .rtr``p``_req_operand_b('x), \
    .rtr``p``_rsp_valid(rsp_valid[p]), \
    .rtr``p``_rsp_ready(rsp_ready[p]), \
    .rtr``p``_rsp_tag(), \
    .rtr``p``_rsp_data(), \
    .rtr``p``_rsp_status(),

`define BANK_PORT(k) \
    .bk``k``_rd_en(bk_rd_en[k]), \
    .bk``k``_rd_addr(), \
    .bk``k``_rd_data('x), \
    .bk``k``_wr_en(bk_wr_en[k]), \
    .bk``k``_wr_addr(), \
    .bk``k``_wr_data(),

  pincoya_amo dut (
    .clk(clk),
    .rst_n(rst_n),
    .rclk(rclk),
    .rrst_n(rrst_n),
    `ROUTER_PORT(0)
    `ROUTER_PORT(1)
    `ROUTER_PORT(2)
    `ROUTER_PORT(3)
    .rtr_out_valid(out_valid),
    .rtr_out_ready(out_ready),
    .rtr_out_tile(),
    .rtr_out_addr(),
    .rtr_out_opcode(),
    .rtr_out_tag(),
    .rtr_out_operand_a(),
    .rtr_out_operand_b(),
    .ls_req_valid(ls_req_valid),
    .ls_req_ready(ls_req_ready),
    .ls_req_segment('x),
    .ls_req_offset('x),
    .ls_req_opcode('x),
    .ls_req_tag('x),
    .ls_req_operand_a('x),
    .ls_req_operand_b('x),
    .ls_rsp_valid(ls_rsp_valid),
    .ls_rsp_ready(ls_rsp_ready),
    .ls_rsp_tag(),
    .ls_rsp_fault(),
    `BANK_PORT(0)
    `BANK_PORT(1)
    `BANK_PORT(2)
    `BANK_PORT(3)
    `BANK_PORT(4)
    `BANK_PORT(5)
    `BANK_PORT(6)
    `BANK_PORT(7)
    .reg_req(reg_req),
    .reg_ack(reg_ack),
    .reg_write(reg_write),
    .reg_addr(reg_addr),
    .reg_wdata('x),
    .reg_rdata(reg_rdata),
    .pwr_sleep_req(pwr_sleep_req),
    .pwr_sleep_ack(pwr_sleep_ack),
    .scan_en(1'b0),
    .test_mode(1'b0),
    .scan_in('x),
    .scan_out()
  );

  // clocks
  initial begin
    forever begin
      #(PERIOD_NS / 2) clk = 1'b1;
      #(PERIOD_NS / 2) clk = 1'b0;
    end
  end

  initial begin
    #1.37;
    forever begin
      #(RCLK_PERIOD_NS / 2) rclk = 1'b1;
      #(RCLK_PERIOD_NS / 2) rclk = 1'b0;
    end
  end

  // control outputs by domain
  function automatic logic [27:0] clk_controls();
    return {req_ready, rsp_valid, out_valid, ls_req_ready, ls_rsp_valid, bk_rd_en, bk_wr_en, pwr_sleep_ack};
  endfunction

  // Resets act at the third edge of their clock after the pin falls. The
  // watch starts one edge later.
  bit clk_watch = 1'b0;
  bit rclk_watch = 1'b0;
  int clk_edges_low = 0;
  int rclk_edges_low = 0;
  int clk_checks = 0;
  int clk_unknown = 0;
  int rclk_checks = 0;
  int rclk_unknown = 0;
  string phase = "power-on";

  always @(posedge clk) begin
    clk_edges_low = rst_n ? 0 : clk_edges_low + 1;
    if (clk_edges_low == 4)
      clk_watch = 1'b1;
  end

  always @(posedge rclk) begin
    rclk_edges_low = rrst_n ? 0 : rclk_edges_low + 1;
    if (rclk_edges_low == 4)
      rclk_watch = 1'b1;
  end

  always @(negedge clk) begin
    if (clk_watch) begin
      clk_checks++;
      if ($isunknown(clk_controls())) begin
        clk_unknown++;
        if (clk_unknown <= 10)
          $display("error at %0.3f ns (%s): clk-domain control outputs %b", $realtime, phase, clk_controls());
      end
    end
  end

  always @(negedge rclk) begin
    if (rclk_watch) begin
      rclk_checks++;
      if ($isunknown(reg_ack)) begin
        rclk_unknown++;
        if (rclk_unknown <= 10)
          $display("error at %0.3f ns (%s): reg_ack %b", $realtime, phase, reg_ack);
      end
    end
  end

  task automatic read_status(output logic [31:0] value);
    int edges;
    @(negedge rclk);
    reg_req = 1'b1;
    reg_write = 1'b0;
    reg_addr = ADDR_STATUS;
    edges = 0;
    do begin
      @(negedge rclk);
      edges++;
    end while (reg_ack !== 1'b1 && edges < 400);
    value = reg_ack === 1'b1 ? reg_rdata : 'x;
    reg_req = 1'b0;
    edges = 0;
    do begin
      @(negedge rclk);
      edges++;
    end while (reg_ack !== 1'b0 && edges < 400);
  endtask

  task automatic result(string name, bit ok, string detail);
    if (ok)
      $display("pass %s", name);
    else
      $display("FAIL %s: %s", name, detail);
  endtask

  // the inputs go idle halfway through reset, before it ends
  task automatic reset_both(input bit sleep);
    rst_n = 1'b0;
    rrst_n = 1'b0;
    repeat (RESET_CYCLES / 2) @(negedge clk);
    req_valid = '0;
    rsp_ready = '1;
    out_ready = 1'b1;
    ls_req_valid = 1'b0;
    ls_rsp_ready = 1'b1;
    reg_req = 1'b0;
    pwr_sleep_req = sleep;
    repeat (RESET_CYCLES / 2) @(negedge clk);
    repeat (3) @(negedge rclk);
    rrst_n = 1'b1;
    #(0.21);
    rst_n = 1'b1;
    repeat (RUN_CYCLES) @(negedge clk);
  endtask

  initial begin
    logic [31:0] status;

    // from the unknown start, awake
    reset_both(1'b0);
    read_status(status);
    result("STATUS known after the power-on reset", !$isunknown(status), $sformatf("STATUS %b", status));
    result("awake after the power-on reset", status[2:1] === 2'b00 && pwr_sleep_ack === 1'b0 && req_ready === '1,
           $sformatf("STATUS %h, pwr_sleep_ack %b, router ready %b", status, pwr_sleep_ack, req_ready));

    // again with sleep requested, which stays asleep
    phase = "reset asleep";
    reset_both(1'b1);
    read_status(status);
    result("STATUS known after a reset with sleep requested", !$isunknown(status), $sformatf("STATUS %b", status));
    result("asleep after a reset with sleep requested", status[2:1] === 2'b11 && pwr_sleep_ack === 1'b1 && req_ready === '0,
           $sformatf("STATUS %h, pwr_sleep_ack %b, router ready %b", status, pwr_sleep_ack, req_ready));

    result("clk-domain control outputs known once reset has acted", clk_checks > 0 && clk_unknown == 0,
           $sformatf("%0d of %0d cycles with an unknown output", clk_unknown, clk_checks));
    result("reg_ack known once rrst_n has acted", rclk_checks > 0 && rclk_unknown == 0,
           $sformatf("%0d of %0d cycles unknown", rclk_unknown, rclk_checks));
    $finish;
  end

endmodule
