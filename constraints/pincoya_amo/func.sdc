set scan_shift 0
source constraints/pincoya_amo/clocks.sdc

# Functional mode: the scan muxes and the clock gates' test enables stay on
# their functional inputs.
set_case_analysis 0 [get_ports scan_en]
# Functional mode: the reset synchronizers are in use and the clamps follow
# their register.
set_case_analysis 0 [get_ports test_mode]

# The tester drives and watches the scan ports only in shift. Here they get
# 100 ps at either grade, for the chip's wiring to its test ports.
array set budget [array get grade_budget]
array set budget {register 2500 test 100}
source constraints/pincoya_amo/interface.sdc
