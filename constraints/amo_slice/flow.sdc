set scan_shift 0
source constraints/amo_slice/slice.sdc

# scan chains, timed at the functional clock
set scan_outside [at_mean_arrival clk]
set_input_delay {*}$scan_outside -max 400 [get_ports scan_in*]
set_input_delay {*}$scan_outside -min 0 [get_ports scan_in*]
set_output_delay {*}$scan_outside -max 460 [get_ports scan_out*]
set_output_delay {*}$scan_outside -min 0 [get_ports scan_out*]

# Layout only: no driver is left with an edge slower than 100 ps, which a
# switching neighbour would push much further at the crosstalk bound. The
# timing views leave it out, or it would stand as a limit on the slice's pins.
if {![info exists ::slice_views]} {
  set_max_transition 100 [current_design]
}
