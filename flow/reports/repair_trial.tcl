# The repair buffers of a level's database after its clock tree taken out
# where their setup slack passes a threshold, and the nets buffered again.

source $::env(SCRIPTS_DIR)/load.tcl
load_design 4_cts.odb 4_cts.sdc

set ::clock_tree_built 1
read_sdc $::env(TRIAL_SDC)
set_propagated_clock [all_clocks]
set_wire_rc -clock -layer M5
set_dont_use $::env(DONT_USE_CELLS)
estimate_parasitics -placement
set out $::env(TRIAL_OUT)
file mkdir $out
set stream [open $out/summary.txt w]

proc tally {stream label} {
  set block [ord::get_db_block]
  set counts [dict create]
  set area 0.0
  set dbu [$block getDbUnitsPerMicron]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [string match TAPCELL* [$master getName]]} continue
    set kind other
    regexp {^(rebuffer|load_slew|wire|max_length|split|input|output|hold)[0-9]+$} [$inst getName] -> kind
    dict incr counts $kind
    set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  }
  puts $stream [format "%s: setup %.1f ps, hold %.1f ps, cell area %.1f um2, %s" $label \
    [sta::worst_slack -max] [sta::worst_slack -min] $area $counts]
}

tally $stream before
set names {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![regexp {^(rebuffer|load_slew|max_length|wire|split)[0-9]+$} [$inst getName]]} continue
  set slack [get_property [get_pins [$inst getName]/Y] slack_max]
  if {$slack ne "INF" && $slack > $::env(TRIAL_THRESHOLD)} {
    lappend names [$inst getName]
  }
}
puts $stream "[llength $names] repair buffers over $::env(TRIAL_THRESHOLD) ps taken out"
if {[llength $names]} {
  remove_buffers {*}$names
}
estimate_parasitics -placement
repair_design -verbose
estimate_parasitics -placement
tally $stream "buffered for slew, load and length"
repair_timing -setup -verbose
tally $stream "repaired for setup"
close $stream
