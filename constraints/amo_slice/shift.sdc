set scan_shift 1
source constraints/amo_slice/slice.sdc

# scan chains, from and to the block's test ports
set scan_outside [at_mean_arrival clk]
set_input_delay {*}$scan_outside -max 3500 [get_ports scan_in*]
set_input_delay {*}$scan_outside -min 0 [get_ports scan_in*]
set_output_delay {*}$scan_outside -max 3500 [get_ports scan_out*]
set_output_delay {*}$scan_outside -min 0 [get_ports scan_out*]

# Shift mode selects every scan input and opens every clock gate.
set_case_analysis 1 [get_ports scan_en]
