# Earliest data at each slice input against that slice's mean register clock
# arrival, in the flat view at one corner: what the top delivers against the
# slice's hold budgets.

source [file join [file dirname [info script]] .. targets load_flat.tcl]
set_operating_conditions -analysis_type on_chip_variation

set stream [open $::env(REPORT_OUT) w]
puts $stream [join {slice pin driver earliest_ps mean_clock_ps margin_ps} \t]
set unclocked 0
foreach slice $slices {
  # mean clock arrival at the slice's registers
  set total 0.0
  set count 0
  foreach pin [get_pins $slice/*/CLK] {
    set arrival [get_property $pin arrival_min_rise]
    if {$arrival eq "" || $arrival eq "INF" || $arrival eq "-INF"} continue
    set total [expr {$total + $arrival}]
    incr count
  }
  if {!$count} {
    error "no clocked register in $slice"
  }
  set mean [expr {$total / $count}]

  foreach pin [get_pins $slice/*] {
    if {[get_property $pin direction] ne "input" || [get_property $pin lib_pin_name] eq "clk"} continue
    set drivers [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
    if {![llength $drivers]} continue
    set driver [lindex $drivers 0]
    set early {}
    foreach edge {rise fall} {
      set arrival [get_property $driver arrival_min_$edge]
      if {$arrival eq "" || $arrival eq "INF"} continue
      if {$early eq {} || $arrival < $early} {
        set early $arrival
      }
    }
    if {$early eq {}} {
      incr unclocked
      continue
    }
    puts $stream [join [list $slice [get_full_name $pin] [get_full_name $driver] [format %.1f $early] \
      [format %.1f $mean] [format %.1f [expr {$early - $mean}]]] \t]
  }
}
close $stream
puts "$unclocked slice inputs without a timed arrival"
