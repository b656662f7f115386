source /opt/signoff/sdc.tcl

# drive and load
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

set outside [at_mean_arrival clk]
set register_outside [at_mean_arrival rclk]

# router requests, replies and translated requests (west)
set router_inputs [get_ports {rtr*_req_valid rtr*_req_offset* rtr*_req_opcode* rtr*_req_tag* rtr*_req_operand_* rtr*_rsp_ready rtr_out_ready}]
set router_outputs [get_ports {rtr*_req_ready rtr*_rsp_valid rtr*_rsp_tag* rtr*_rsp_data* rtr*_rsp_status* rtr_out_valid rtr_out_tile* rtr_out_addr* rtr_out_opcode* rtr_out_tag* rtr_out_operand_*}]
set_input_delay {*}$outside -max $budget(router) $router_inputs
set_input_delay {*}$outside -min 0 $router_inputs
set_output_delay {*}$outside -max $budget(router) $router_outputs
set_output_delay {*}$outside -min 0 $router_outputs

# load-store requests and faults (east)
set load_store_inputs [get_ports {ls_req_valid ls_req_segment* ls_req_offset* ls_req_opcode* ls_req_tag* ls_req_operand_* ls_rsp_ready}]
set load_store_outputs [get_ports {ls_req_ready ls_rsp_valid ls_rsp_tag* ls_rsp_fault*}]
set_input_delay {*}$outside -max $budget(load_store) $load_store_inputs
set_input_delay {*}$outside -min 0 $load_store_inputs
set_output_delay {*}$outside -max $budget(load_store) $load_store_outputs
set_output_delay {*}$outside -min 0 $load_store_outputs

# banks (north and south)
set bank_inputs [get_ports bk*_rd_data*]
set bank_outputs [get_ports {bk*_rd_en bk*_rd_addr* bk*_wr_en bk*_wr_addr* bk*_wr_data*}]
set_input_delay {*}$outside -max $budget(bank) $bank_inputs
set_input_delay {*}$outside -min 0 $bank_inputs
set_output_delay {*}$outside -max $budget(bank) $bank_outputs
set_output_delay {*}$outside -min 0 $bank_outputs

# register port on rclk (east)
set register_inputs [get_ports {reg_req reg_write reg_addr* reg_wdata*}]
set register_outputs [get_ports {reg_ack reg_rdata*}]
set_input_delay {*}$register_outside -max $budget(register) $register_inputs
set_input_delay {*}$register_outside -min 0 $register_inputs
set_output_delay {*}$register_outside -max $budget(register) $register_outputs
set_output_delay {*}$register_outside -min 0 $register_outputs

# sleep acknowledge, driven from a clk register (east)
set_output_delay {*}$outside -max $budget(load_store) [get_ports pwr_sleep_ack]
set_output_delay {*}$outside -min 0 [get_ports pwr_sleep_ack]

# scan chains: 0 to 17 on clk, 18 on rclk (east)
set clk_scan_inputs [get_ports {scan_in[*]} -filter "name != scan_in\[18\]"]
set clk_scan_outputs [get_ports {scan_out[*]} -filter "name != scan_out\[18\]"]
set_input_delay {*}$outside -max $budget(test) $clk_scan_inputs
set_input_delay {*}$outside -min 0 $clk_scan_inputs
set_output_delay {*}$outside -max $budget(test) $clk_scan_outputs
set_output_delay {*}$outside -min 0 $clk_scan_outputs
set_input_delay {*}$register_outside -max $budget(test) [get_ports {scan_in[18]}]
set_input_delay {*}$register_outside -min 0 [get_ports {scan_in[18]}]
set_output_delay {*}$register_outside -max $budget(test) [get_ports {scan_out[18]}]
set_output_delay {*}$register_outside -min 0 [get_ports {scan_out[18]}]

# asynchronous inputs
# pwr_sleep_req, rst_n and rrst_n have no clock outside the block. Each enters
# through a two-flop synchronizer (the resets at their clear pins). The input
# delay only gives the path a start, and the bound below replaces its check.
set_input_delay {*}$outside 0 [get_ports {pwr_sleep_req rst_n}]
set_input_delay {*}$register_outside 0 [get_ports rrst_n]
set asynchronous_inputs [get_ports {pwr_sleep_req rst_n rrst_n}]
# wire to the first synchronizer stage bounded to one clk period
set_max_delay -ignore_clock_latency $crossing_bound -from $asynchronous_inputs
# the synchronizers take the place of a hold or removal check
set_false_path -hold -from $asynchronous_inputs
