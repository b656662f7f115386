# speed grade
# SPEED_GRADE selects the clk period and the budgets of the ports whose share
# follows the period or the block's own budgets. Without it the file gives
# 1200mhz, the grade that the layouts are built at.
set speed_grade [expr {[info exists ::env(SPEED_GRADE)] ? $::env(SPEED_GRADE) : "1200mhz"}]
switch -- $speed_grade {
  1200mhz {
    set grade_period 833
    array set grade_budget {reply_outputs 600 bank_outputs 393 bank_inputs 353}
  }
  base {
    set grade_period 941
    array set grade_budget {reply_outputs 710 bank_outputs 430 bank_inputs 390}
  }
  default {
    error "SPEED_GRADE is $speed_grade, which is neither 1200mhz nor base"
  }
}

# clock
# Scan shift runs the clock at 100 MHz at either grade.
if {$scan_shift} {
  create_clock -name clk -period 10000 [get_ports clk]
} else {
  create_clock -name clk -period $grade_period [get_ports clk]
}
set_clock_uncertainty -setup 28 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

source /opt/signoff/sdc.tcl

# derates and ports
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The timing views leave the drivers out, because write_timing_model would
# count the driver into every arc of the view.
if {![info exists ::slice_views]} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 5 [all_outputs]

set outside [at_mean_arrival clk]

# request from dispatch, launched in the west strip
# The dispatch registers and the crossbar's multiplexers deliver a request no
# earlier than 50 ps after the slice's mean clock at FF, so the hold budget
# takes half of that and the slice pads no request input.
set request_inputs [get_ports {req_valid req_port* req_seq* req_word* req_byte* req_opcode* req_tag* req_operand_a* req_operand_b*}]
set_input_delay {*}$outside -max 400 $request_inputs
set_input_delay {*}$outside -min 25 $request_inputs
set_output_delay {*}$outside -max 460 [get_ports req_credit]
set_output_delay {*}$outside -min 0 [get_ports req_credit]

# reply head and merge loop
set reply_outputs [get_ports {rsp_valid rsp_port* rsp_seq* rsp_tag* rsp_data* rsp_status*}]
set_output_delay {*}$outside -max $grade_budget(reply_outputs) $reply_outputs
set_output_delay {*}$outside -min 0 $reply_outputs
set_input_delay {*}$outside -max 560 [get_ports rsp_pop]
set_input_delay {*}$outside -min 0 [get_ports rsp_pop]

# bank
set bank_outputs [get_ports {bk_rd_en bk_rd_addr* bk_wr_en bk_wr_addr* bk_wr_data*}]
set_output_delay {*}$outside -max $grade_budget(bank_outputs) $bank_outputs
set_output_delay {*}$outside -min 0 $bank_outputs
set_input_delay {*}$outside -max $grade_budget(bank_inputs) [get_ports bk_rd_data*]
set_input_delay {*}$outside -min 0 [get_ports bk_rd_data*]

# reset and scan enable from the spine
set spine_inputs [get_ports {rst_n scan_en}]
set_input_delay {*}$outside -max 400 $spine_inputs
set_input_delay {*}$outside -min 0 $spine_inputs
