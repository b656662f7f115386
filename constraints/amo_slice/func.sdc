set scan_shift 0
source constraints/amo_slice/slice.sdc

# scan chains, reached only in shift
set scan_outside [at_mean_arrival clk]
set_input_delay {*}$scan_outside -max 400 [get_ports scan_in*]
set_input_delay {*}$scan_outside -min 0 [get_ports scan_in*]
set_output_delay {*}$scan_outside -max 460 [get_ports scan_out*]
set_output_delay {*}$scan_outside -min 0 [get_ports scan_out*]

# Functional mode holds the scan muxes and the clock gates' test enables on
# their functional inputs.
set_case_analysis 0 [get_ports scan_en]
