set scan_shift 1
source constraints/pincoya_amo/clocks.sdc

# Scan shift: every scan flip-flop takes its scan input and every clock gate
# is open.
set_case_analysis 1 [get_ports scan_en]
# Scan shift: the reset synchronizers are bypassed and the clamps are open, so
# the slice chains shift through them.
set_case_analysis 1 [get_ports test_mode]

array set budget {router 3000 load_store 3000 bank 3000 register 3000 test 3000}
source constraints/pincoya_amo/interface.sdc
