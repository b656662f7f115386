set level $::env(REPORT_LEVEL)
set corner $::env(REPORT_CORNER)
set out $::env(REPORT_OUT)
file mkdir $out

# libraries, layout and parasitics
if {$level eq "flat"} {
  source [file join [file dirname [info script]] .. targets load_flat.tcl]
  set parasitics [list $::env(TOP_SPEF) $::env(SLICE_SPEF)]
} else {
  foreach lib $::env(TIMING_LIBS) {
    read_liberty $lib
  }
  foreach lef $::env(LAYOUT_LEFS) {
    read_lef $lef
  }
  read_def $::env(LAYOUT_DEF)
  read_spef $::env(LAYOUT_SPEF)

  # Port loads set by the SDC after the parasitics are only timed right once
  # the parasitics are read again.
  set ::clock_tree_built 1
  read_sdc $::env(TIMING_SDC)
  set_propagated_clock [all_clocks]
  read_spef $::env(LAYOUT_SPEF)
  set parasitics [list $::env(LAYOUT_SPEF)]
}

# checks as sign-off runs them
set_operating_conditions -analysis_type on_chip_variation
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1

set side [dict get {slow max fast min} $corner]
set design [current_design]

proc clock_name {clock} {
  if {$clock eq "" || $clock eq "NULL"} {
    return -
  }
  get_name $clock
}

proc pin_or_port {name} {
  set pattern [string map {[ \\[ ] \\]} $name]
  set found [get_pins -quiet $pattern]
  if {![llength $found]} {
    set found [get_ports -quiet $pattern]
  }
  if {[llength $found] != 1} {
    error "no single pin or port named $name"
  }
  return $found
}

if {![info exists ::env(REPORT_SELECTED)]} {
  # worst path to every endpoint
  set ends [find_timing_paths -path_delay $side -group_path_count 100000000 -endpoint_path_count 1]
  if {![llength $ends]} {
    error "no timed endpoint at $corner"
  }
  set stream [open $out/endpoints.tsv w]
  puts $stream "# design $design, corner $corner, $side paths, parasitics [join $parasitics { }]"
  puts $stream [join {slack start end launch_clock capture_clock} \t]
  foreach end $ends {
    puts $stream [join [list [format %.2f [get_property $end slack]] \
      [get_full_name [get_property $end startpoint]] [get_full_name [get_property $end endpoint]] \
      [clock_name [get_property $end startpoint_clock]] [clock_name [get_property $end endpoint_clock]]] \t]
  }
  close $stream
  puts "[llength $ends] endpoints, worst slack [format %.2f [worst_slack -$side]] ps"
  exit
}

# the selected paths in full
set selected [open $::env(REPORT_SELECTED)]
set stream [open $out/paths.json w]
set count 0
while {[gets $selected line] >= 0} {
  if {$line eq "" || [string index $line 0] eq "#"} continue
  lassign [split $line \t] start end
  with_output_to_variable text {
    report_checks -path_delay $side -from [pin_or_port $start] -to [pin_or_port $end] \
      -format json -fields {input_pin fanout} -digits 4
  }
  if {![string match *startpoint* $text]} {
    error "no path from $start to $end"
  }
  puts $stream "#path\t$start\t$end"
  puts $stream $text
  incr count
}
close $selected
close $stream
puts "$count paths reported"
