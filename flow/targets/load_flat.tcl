# libraries, both netlists, flat link
foreach lib $::env(TIMING_LIBS) {
  read_liberty $lib
}
read_verilog $::env(SLICE_NETLIST)
read_verilog $::env(TOP_NETLIST)
link_design pincoya_amo

set slices [lsort [lmap cell [get_cells -filter "ref_name == amo_slice" *] {get_full_name $cell}]]
if {[llength $slices] != 8} {
  error "[llength $slices] instances of amo_slice, not 8"
}

# parasitics of the top and of every slice copy
proc read_parasitics {} {
  global slices
  read_spef $::env(TOP_SPEF)
  foreach slice $slices {
    read_spef -path $slice $::env(SLICE_SPEF)
  }
}
read_parasitics

# The SDC sets the port loads after its clocks, and a load set after the
# parasitics is timed wrongly until they are read again.
set ::clock_tree_built 1
read_sdc $::env(TIMING_SDC)
set_propagated_clock [all_clocks]
read_parasitics
