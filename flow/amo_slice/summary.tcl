# figures of a stage, corner by corner

proc worst_of {report} {
  set worst {}
  foreach {match slack} [regexp -all -inline -line {(-?[0-9.]+) \((?:MET|VIOLATED)\)$} $report] {
    if {$worst eq {} || $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

proc write_stage_summary {stage} {
  set out [open $::env(REPORTS_DIR)/${stage}_summary.txt w]
  puts $out [format "wns %.1f ps" [sta::worst_slack -max]]
  puts $out [format "tns %.1f ps" [sta::total_negative_slack -max]]
  puts $out [format "hold %.1f ps" [sta::worst_slack -min]]

  foreach scene [lmap item [sta::scenes] {$item name}] {
    with_output_to_variable setup {report_checks -path_delay max -scenes $scene -format end -group_path_count 1}
    with_output_to_variable hold {report_checks -path_delay min -scenes $scene -format end -group_path_count 1}
    puts $out "$scene: setup [worst_of $setup] ps, hold [worst_of $hold] ps"

    with_output_to_variable latency {report_clock_latency -scenes $scene -digits 1}
    if {[regexp -line {^\s*([0-9.]+)\s+([0-9.]+) latency$} $latency -> early late]} {
      puts $out [format "%s: clock arrival %.1f to %.1f ps, spread %.1f ps" $scene $early $late [expr {$late - $early}]]
    }
    with_output_to_variable skew {report_clock_skew -scenes $scene -digits 1}
    if {[regexp -line {^\s*(-?[0-9.]+) setup skew$} $skew -> value]} {
      puts $out "$scene: skew $value ps"
    }
  }

  with_output_to_variable area {report_design_area}
  puts $out [string trim $area]
  close $out
}
