# Room of each logic cell of a routed top to grow to the right: the distance
# from its right edge to the next cell in its row that is not fill, or to the
# core's edge. Written with the width of every master, for size_paths.tcl and
# glitch_sizes.py.
read_db $::env(ROOM_DB)
set block [ord::get_db_block]
set core_right [[$block getCoreArea] xMax]
array set rows {}
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  lappend rows([$box yMin]) [list [$box xMin] [$box xMax] $inst [expr {[[$inst getMaster] getType] eq "CORE_SPACER"}]]
}
set out [open $::env(ROOM_OUT)/room.txt w]
foreach y [lsort -integer [array names rows]] {
  set cells [lsort -integer -index 0 $rows($y)]
  set next $core_right
  for {set index [expr {[llength $cells] - 1}]} {$index >= 0} {incr index -1} {
    lassign [lindex $cells $index] left right inst spacer
    if {$spacer} continue
    set master [[$inst getMaster] getName]
    if {[regexp {^(INV|BUF|HB|AND|OR|AO|OA|NAND|NOR|XOR|XNOR)} $master]} {
      puts $out "[$inst getName] $master [expr {$next - $right}]"
    }
    set next $left
  }
}
close $out
set out [open $::env(ROOM_OUT)/widths.txt w]
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    puts $out "[$master getName] [$master getWidth]"
  }
}
close $out
