# Two chains, stitched by location after a first placement. The flops are cut
# at the median x into a west and an east half, and each half is walked in
# bands of eight rows from the spine edge outwards, alternating direction.

source [file join [file dirname [info script]] .. scan chains.tcl]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

global_placement -density $::env(PLACE_DENSITY) -pad_left 0 -pad_right 0

set flops {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    lappend flops [list [lindex [scan_centre $inst] 0] $inst]
  }
}
if {[llength $flops] < 2} {
  utl::error FLW 910 "only [llength $flops] scan flip-flops"
}

set by_x [lmap entry [lsort -integer -index 0 $flops] {lindex $entry 1}]
set half [expr {[llength $by_x] / 2}]
set band [expr {8 * 0.270 * $dbu}]
scan_stitch [scan_order [lrange $by_x 0 [expr {$half - 1}]] $band x] 0
scan_stitch [scan_order [lrange $by_x $half end] $band x] 1

source [file join [file dirname [info script]] scan_enable_tree.tcl]
