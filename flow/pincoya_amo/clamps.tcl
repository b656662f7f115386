# Every slice output goes straight to its clamp, with no cell of the top
# between them, since such a cell on VDD would see a floating input while the
# slices are off. Each clamp is placed just outside the slice at the pin that
# it clamps and held there, and the wire from the pin and the clamp itself
# are left alone by the repairs.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set row_height [expr {round(0.270 * $dbu)}]

set clamps {}
foreach slice [$block getInsts] {
  if {[[$slice getMaster] getName] ne "amo_slice"} continue
  set outline [$slice getBBox]
  foreach pin [$slice getITerms] {
    if {![$pin isOutputSignal]} continue
    set net [$pin getNet]
    if {$net eq "NULL"} continue
    set loads [lsearch -all -inline -not -exact [$net getITerms] $pin]
    if {[llength $loads] != 1 || [llength [$net getBTerms]] != 0} {
      utl::error FLW 940 "[$slice getName]/[[$pin getMTerm] getName] does not go to one clamp alone"
    }
    set clamp [[lindex $loads 0] getInst]
    if {![string match AND2* [[$clamp getMaster] getName]]} {
      utl::error FLW 941 "[$slice getName]/[[$pin getMTerm] getName] reaches [$clamp getName], which is no clamp"
    }
    set box [$pin getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2 - [[$clamp getMaster] getWidth] / 2}]
    if {[$box yMin] - [$outline yMin] < [$outline yMax] - [$box yMax]} {
      set y [expr {[$outline yMin] - 2 * $row_height}]
    } else {
      set y [expr {[$outline yMax] + $row_height}]
    }
    $clamp setLocation $x $y
    $clamp setPlacementStatus PLACED
    $clamp setDoNotTouch 1
    $net setDoNotTouch 1
    lappend clamps $clamp
  }
}
detailed_placement
foreach clamp $clamps {
  $clamp setPlacementStatus FIRM
}
utl::info FLW 942 "[llength $clamps] clamps placed at their slice pins"
