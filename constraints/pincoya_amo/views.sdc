set scan_shift 0
source constraints/pincoya_amo/clocks.sdc

# Functional mode: the scan muxes and the clock gates' test enables stay on
# their functional inputs.
set_case_analysis 0 [get_ports scan_en]
# Functional mode: the reset synchronizers are in use and the clamps follow
# their register.
set_case_analysis 0 [get_ports test_mode]

# The timing views leave the port drivers out, because write_timing_model
# would count the driver into every arc of the view. The interface file sets
# them itself, so it is read here with its set_driving_cell lines taken out.
array set budget [array get grade_budget]
array set budget {register 2500 test 100}
set interface [open constraints/pincoya_amo/interface.sdc]
set interface_lines [split [read $interface] "\n"]
close $interface
eval [join [lsearch -all -inline -not -regexp $interface_lines {^\s*set_driving_cell\s}] "\n"]
