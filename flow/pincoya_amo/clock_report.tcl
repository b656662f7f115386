# Rising clock arrival, corner by corner: at the top's registers, SRAM and
# slice clock pins, and at every register with the slices' internal tree
# added at their pins from their timing views. Arrivals carry the 5% derates,
# so their spread is wider than the skew between any two registers. The same
# figures without the derates follow, and the constraints are then read again.

proc arrival_range {text} {
  if {![regexp -line {^\s*([0-9.]+)\s+([0-9.]+) latency$} $text -> early late]} {
    return {}
  }
  list $early $late
}

proc write_clock_report {stage} {
  set out [open $::env(REPORTS_DIR)/${stage}_clock.txt w]
  set details [open $::env(REPORTS_DIR)/${stage}_clock_latency.txt w]
  write_clock_arrivals $out $details derated
  unset_timing_derate
  write_clock_arrivals $out $details nominal
  set ::clock_tree_built 1
  read_sdc $::env(TOP_TIMING_SDC)
  set_propagated_clock [all_clocks]
  close $details
  close $out
}

proc write_clock_arrivals {out details kind} {
  foreach scene [lmap item [sta::scenes] {$item name}] {
    foreach clock {clk rclk} {
      foreach {label option} {"at the pins" {} "at every register" -include_internal_latency} {
        if {$clock eq "rclk" && $option ne ""} continue
        with_output_to_variable text {
          report_clock_latency -clock $clock -scenes $scene -digits 1 {*}$option
        }
        puts $details "$kind $scene $clock $label\n$text"
        set range [arrival_range $text]
        if {$range eq {}} {
          puts $out "$kind $scene $clock $label: no arrival"
          continue
        }
        lassign $range early late
        puts $out [format "%s %s %s %s: arrival %.1f to %.1f ps, spread %.1f ps" $kind $scene $clock $label \
          $early $late [expr {$late - $early}]]
      }
    }
  }
}
