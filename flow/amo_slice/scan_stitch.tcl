# Two chains, stitched by location after a first placement. The flops are cut
# at the median x into a west and an east half, and each half is walked in
# bands of rows from the spine edge outwards, alternating direction. SDFH has
# only QN, so every stage inverts.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

global_placement -density $::env(PLACE_DENSITY) -pad_left 0 -pad_right 0

set flops {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    set box [$inst getBBox]
    lappend flops [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] $inst]
  }
}
if {[llength $flops] < 2} {
  utl::error FLW 910 "only [llength $flops] scan flip-flops"
}

set by_x [lsort -integer -index 0 $flops]
set half [expr {[llength $by_x] / 2}]
set halves [list [lrange $by_x 0 [expr {$half - 1}]] [lrange $by_x $half end]]

# bands of eight rows
set band [expr {8 * 0.270 * $dbu}]

proc net_of {iterm name} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] $name]
    $iterm connect $net
  }
  return $net
}

for {set chain 0} {$chain < 2} {incr chain} {
  set ordered {}
  foreach flop [lindex $halves $chain] {
    lassign $flop x y inst
    set row [expr {int($y / $band)}]
    set key [expr {$row % 2 ? -$x : $x}]
    lappend ordered [list $row $key $inst]
  }
  set ordered [lsort -integer -index 0 [lsort -integer -index 1 $ordered]]

  # scan_in feeds the first flop
  set scan_in [$block findBTerm "scan_in\[$chain\]"]
  set source [$scan_in getNet]
  if {$source eq "NULL"} {
    set source [odb::dbNet_create $block "scan_in\[$chain\]"]
    $scan_in connect $source
  }

  foreach entry $ordered {
    set inst [lindex $entry 2]
    set scan_input [$inst findITerm SI]
    $scan_input disconnect
    $scan_input connect $source
    set source [net_of [$inst findITerm QN] "[$inst getName]_scan_qn"]
  }

  # scan_out leaves the last flop; a tie cell left without loads goes
  set scan_out [$block findBTerm "scan_out\[$chain\]"]
  set tied [$scan_out getNet]
  if {$tied ne "NULL"} {
    $scan_out disconnect
    set iterms [$tied getITerms]
    if {[llength [$tied getBTerms]] == 0 && [llength $iterms] == 1} {
      set driver [[lindex $iterms 0] getInst]
      if {[string match TIE* [[$driver getMaster] getName]]} {
        odb::dbInst_destroy $driver
        odb::dbNet_destroy $tied
      }
    }
  }
  $scan_out connect $source
  utl::info FLW 911 "scan chain $chain: [llength $ordered] flip-flops"
}

source [file join [file dirname [info script]] scan_enable_tree.tcl]
