# Hold repair tried again on a level's database after its clock tree, with the
# flow's hold buffers taken out, at a chosen margin and choice of cells.

source $::env(SCRIPTS_DIR)/load.tcl
load_design 4_cts.odb 4_cts.sdc

set ::clock_tree_built 1
read_sdc $::env(TRIAL_SDC)
set_propagated_clock [all_clocks]
set_wire_rc -clock -layer M5
set_dont_use $::env(DONT_USE_CELLS)
if {$::env(TRIAL_DELAY_CELLS)} {
  unset_dont_use {HB*xp67_*}
} else {
  set_dont_use {HB*xp67_*}
}
set out $::env(TRIAL_OUT)
file mkdir $out

# remove the flow's hold buffers
set block [ord::get_db_block]
set names {}
foreach inst [$block getInsts] {
  if {[regexp {^hold[0-9]+$} [$inst getName]]} {
    lappend names [$inst getName]
  }
}
if {![llength $names]} {
  utl::error FLW 940 "no hold buffer in the database"
}
remove_buffers {*}$names
estimate_parasitics -placement

proc worst_through {name} {
  set paths [find_timing_paths -path_delay min -through [get_pins $name/A] -group_path_count 1]
  if {![llength $paths]} {
    return {}
  }
  set path [lindex $paths 0]
  return [list [get_property $path slack] [get_full_name [get_property $path startpoint]] \
    [get_full_name [get_property $path endpoint]]]
}

# every endpoint under the margin, with its worst path
set ends [find_timing_paths -path_delay min -group_path_count 100000000 -endpoint_path_count 1 \
  -slack_max $::env(TRIAL_MARGIN)]
set stream [open $out/endpoints.tsv w]
puts $stream [join {slack start end} \t]
foreach end $ends {
  puts $stream [join [list [format %.2f [get_property $end slack]] \
    [get_full_name [get_property $end startpoint]] [get_full_name [get_property $end endpoint]]] \t]
}
close $stream

repair_timing -hold -hold_margin $::env(TRIAL_MARGIN) -verbose

# the new buffers, and the worst path through each
set area 0.0
set cells [dict create]
set dbu [$block getDbUnitsPerMicron]
set stream [open $out/buffers.tsv w]
puts $stream [join {buffer cell slack start end} \t]
foreach inst [$block getInsts] {
  if {![regexp {^hold[0-9]+$} [$inst getName]]} continue
  set master [$inst getMaster]
  dict incr cells [$master getName]
  set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  set worst [worst_through [$inst getName]]
  if {[llength $worst]} {
    lassign $worst slack start end
    puts $stream [join [list [$inst getName] [$master getName] [format %.2f $slack] $start $end] \t]
  }
}
close $stream

set stream [open $out/summary.txt w]
puts $stream "removed [llength $names]"
puts $stream "margin $::env(TRIAL_MARGIN) ps, delay cells $::env(TRIAL_DELAY_CELLS)"
puts $stream "added [dict size $cells] kinds, [tcl::mathop::+ {*}[dict values $cells]] buffers"
puts $stream [format "area %.1f um2" $area]
puts $stream [format "hold %.1f ps, setup %.1f ps" [sta::worst_slack -min] [sta::worst_slack -max]]
dict for {cell count} $cells {
  puts $stream "cell $cell $count"
}

# Each buffer is taken out, largest slack first, where the path through it
# keeps the margin without the buffer's own delay and a further 3 ps.
set candidates {}
foreach inst [get_cells hold*] {
  set worst [worst_through [get_full_name $inst]]
  if {[llength $worst]} {
    lappend candidates [list [get_full_name $inst] [lindex $worst 0]]
  }
}
set trimmed 0
foreach entry [lsort -real -decreasing -index 1 $candidates] {
  set name [lindex $entry 0]
  set worst [worst_through $name]
  if {![llength $worst]} continue
  set delay 0.0
  foreach edge {rise fall} {
    set delay [expr {max($delay, [get_property [get_pins $name/Y] arrival_min_$edge] \
      - [get_property [get_pins $name/A] arrival_min_$edge])}]
  }
  if {[lindex $worst 0] - $delay - 3.0 < $::env(TRIAL_MARGIN)} continue
  remove_buffers $name
  incr trimmed
}
puts $stream [format "trimmed %d, hold then %.1f ps" $trimmed [sta::worst_slack -min]]
close $stream
