# Layout constraints: the functional mode with scan_en and test_mode left free.
# The repairs then see the scan_en tree and the shift paths, which case
# analysis would hide from them, and sign-off's own modes hold both by case
# analysis.
set scan_shift 0
source constraints/pincoya_amo/clocks.sdc

array set budget [array get grade_budget]
array set budget {register 2500 test 100}
source constraints/pincoya_amo/interface.sdc

# Layout only: no driver is left with an edge slower than 100 ps, which a
# switching neighbour would push much further at the crosstalk bound.
set_max_transition 100 [current_design]
