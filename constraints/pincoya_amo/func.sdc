set clk_period 941
set rclk_period 5000
source constraints/pincoya_amo/clocks.sdc

# Functional mode: the scan muxes and the clock gates' test enables stay on
# their functional inputs.
set_case_analysis 0 [get_ports scan_en]
# Functional mode: the reset synchronizers are in use and the clamps follow
# their register.
set_case_analysis 0 [get_ports test_mode]

# The tester drives and watches the scan ports only in shift. Here they get a
# tenth of the period, for the chip's wiring to its test ports.
array set budget {router 376 load_store 470 bank 330 register 2500 test 100}
source constraints/pincoya_amo/interface.sdc
