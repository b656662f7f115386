set corner $::env(TIMING_CORNER)
set out $::env(TIMING_OUT)
set insertion_limit $::env(CLOCK_INSERTION_LIMIT)
set skew_limit $::env(CLOCK_SKEW_LIMIT)
file mkdir $out

source [file join [file dirname [info script]] load_flat.tcl]

# The tree is judged at its nominal arrivals. The 5% derates are a margin of
# the timing checks, and with them the spread would count 10% of the
# insertion delay as skew.
unset_timing_derate

set results [open $out/results.tsv w]
set details [open $out/arrivals.rpt w]

# Every edge-triggered sink of the clock counts, the SRAM's clock pin too.
# Clock gates are no sinks, since the registers behind them are.
proc sinks {clock} {
  set found {}
  foreach pin [all_registers -clock $clock -clock_pins -edge_triggered] {
    set outputs [get_pins -of_objects [get_cells -of_objects $pin] -filter "direction == output"]
    if {[llength [lsearch -all -inline [lmap output $outputs {sta::is_clock $output}] 1]]} continue
    lappend found $pin
  }
  return $found
}

proc group {name} {
  if {[regexp {^(u_slice[0-7])/} $name -> slice]} {
    return $slice
  }
  if {[string match *u_segment_ram* $name]} {
    return sram
  }
  return top
}

foreach clock {clk rclk} {
  set pins [sinks $clock]
  if {![llength $pins]} {
    puts $results [join [list FAIL "$corner $clock" "no register on the clock"] \t]
    continue
  }
  set arrivals {}
  foreach pin $pins {
    set early [get_property $pin arrival_min_rise]
    set late [get_property $pin arrival_max_rise]
    lappend arrivals [list [expr {($early + $late) / 2}] [get_full_name $pin]]
  }
  set arrivals [lsort -real -index 0 $arrivals]
  lassign [lindex $arrivals 0] first first_pin
  lassign [lindex $arrivals end] last last_pin
  set skew [expr {$last - $first}]

  # spread within each group, for the report
  set groups {}
  foreach item $arrivals {
    dict lappend groups [group [lindex $item 1]] [lindex $item 0]
  }
  puts $details "$corner $clock: [llength $pins] sinks, earliest $first_pin, latest $last_pin"
  dict for {name times} $groups {
    puts $details [format "  %-8s %6d sinks  %6.1f to %6.1f ps" $name [llength $times] \
      [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times]]
  }

  set verdict [expr {$last <= $insertion_limit ? "PASS" : "FAIL"}]
  puts $results [join [list $verdict "$corner $clock insertion delay" \
    [format "%.1f ps at %s, limit %s" $last $last_pin $insertion_limit]] \t]
  set verdict [expr {$skew <= $skew_limit ? "PASS" : "FAIL"}]
  puts $results [join [list $verdict "$corner $clock skew" \
    [format "%.1f ps over %d sinks (%.1f to %.1f), limit %s" $skew [llength $pins] $first $last $skew_limit]] \t]
}

close $details
close $results
