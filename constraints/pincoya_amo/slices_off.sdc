set scan_shift 0
source constraints/pincoya_amo/clocks.sdc

# Functional mode: the scan muxes and the clock gates' test enables stay on
# their functional inputs.
set_case_analysis 0 [get_ports scan_en]
# Functional mode: the reset synchronizers are in use and the clamps follow
# their register.
set_case_analysis 0 [get_ports test_mode]

# clamp registers of the power controller, one copy a slice
set inverted_outputs {}
set true_outputs {}
foreach register [all_registers -cells] {
  if {![regexp {^u_power_ctrl[./]clamp(\\?\[[0-9]+\\?\])?(\$|$)} [get_full_name $register]]} continue
  foreach pin [get_pins -of_objects $register -filter "direction == output"] {
    if {[get_property $pin lib_pin_name] eq "QN"} {
      lappend inverted_outputs $pin
    } else {
      lappend true_outputs $pin
    }
  }
}
if {![llength $inverted_outputs] && ![llength $true_outputs]} {
  error "slices_off: no clamp register found in u_power_ctrl"
}

# Slices off: the clamp registers hold 1, so every slice output is clamped to 0
# and no path from a slice is timed. A flip-flop that drives the inverted value
# (QN) holds 0 at its pin.
if {[llength $inverted_outputs]} {
  # slices off: clamp registers with inverted outputs hold 0 at the pin
  set_case_analysis 0 $inverted_outputs
}
if {[llength $true_outputs]} {
  # slices off: clamp registers with true outputs hold 1 at the pin
  set_case_analysis 1 $true_outputs
}

# The tester drives and watches the scan ports only in shift. Here they get
# 100 ps at either grade, for the chip's wiring to its test ports.
array set budget [array get grade_budget]
array set budget {register 2500 test 100}
source constraints/pincoya_amo/interface.sdc
