set block [ord::get_db_block]
set results $::env(RESULTS_DIR)
set reports $::env(REPORTS_DIR)
set dbu [$block getDbUnitsPerMicron]

# placed views
write_def $results/3_place.def
write_verilog -remove_cells {TAPCELL*} $results/3_place.v

# slack at the slow corner, with the SDC's derates and uncertainty
estimate_parasitics -placement

set counts [dict create R 0 L 0 SL 0]
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [string match TAPCELL* [$master getName]]} continue
  set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[regexp {_ASAP7_75t_(R|L|SL)$} [$master getName] -> vt]} {
    dict incr counts $vt
  }
}
set cells [tcl::mathop::+ {*}[dict values $counts]]

set summary [open $reports/place_summary.txt w]
puts $summary [format "wns %.1f ps" [sta::worst_slack -max]]
puts $summary [format "tns %.1f ps" [sta::total_negative_slack -max]]
puts $summary [format "cells %d" $cells]
puts $summary [format "cell_area %.1f um2" $cell_area]
foreach vt {R L SL} {
  puts $summary [format "cells_%s %d (%.1f%%)" $vt [dict get $counts $vt] \
    [expr {100.0 * [dict get $counts $vt] / max(1, $cells)}]]
}
close $summary

report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 \
  -fields {fanout capacitance slew} -digits 1 > $reports/place_paths.txt
report_checks -path_delay max -group_path_count 40 -format end -digits 1 > $reports/place_endpoints.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/place_electrical.txt
