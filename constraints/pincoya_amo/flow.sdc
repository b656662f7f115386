# Layout constraints: the functional mode with scan_en and test_mode left free.
# The repairs then see the scan_en tree and the shift paths, which case
# analysis would hide from them, and sign-off's own modes hold both by case
# analysis.
set clk_period 941
set rclk_period 5000
source constraints/pincoya_amo/clocks.sdc

array set budget {router 376 load_store 470 bank 330 register 2500 test 100}
source constraints/pincoya_amo/interface.sdc
