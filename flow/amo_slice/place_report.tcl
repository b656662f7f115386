# Placed views and figures for the slice: DEF for sign-off, the netlist for the
# equivalence check, and slack, cell count and threshold mix.

set block [ord::get_db_block]
set results $::env(RESULTS_DIR)
set reports $::env(REPORTS_DIR)

write_def $results/3_place.def
write_verilog -remove_cells {TAPCELL*} $results/3_place.v

# cells by threshold voltage, taps left out
set counts [dict create R 0 L 0 SL 0]
set area [dict create R 0.0 L 0.0 SL 0.0]
set dbu [$block getDbUnitsPerMicron]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[string match TAPCELL* [$master getName]]} continue
  if {![regexp {_ASAP7_75t_(R|L|SL)$} [$master getName] -> vt]} continue
  dict incr counts $vt
  dict set area $vt [expr {[dict get $area $vt] + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}
set cells [tcl::mathop::+ {*}[dict values $counts]]

set summary [open $reports/place_summary.txt w]
puts $summary [format "wns %.1f ps" [sta::worst_slack -max]]
puts $summary [format "tns %.1f ps" [sta::total_negative_slack -max]]
puts $summary [format "cells %d" $cells]
foreach vt {R L SL} {
  puts $summary [format "cells_%s %d (%.1f%%), %.1f um2" $vt [dict get $counts $vt] \
    [expr {100.0 * [dict get $counts $vt] / $cells}] [dict get $area $vt]]
}
puts $summary [format "slvt %.1f%%" [expr {100.0 * [dict get $counts SL] / $cells}]]
close $summary

report_checks -path_delay max -group_path_count 3 -endpoint_path_count 1 -fields {fanout capacitance slew} \
  -digits 1 > $reports/place_paths.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/place_electrical.txt
