# A bump is taken as a 16 um pad on M9, as in the floorplan's bump check, and
# it must cover an M9 strap of its own net in the final database.
set pad 16.0

read_db $::env(HANDOFF_ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
lassign [lmap edge [[$block getDieArea] ll] {expr {$edge / double($dbu)}}] die_left die_bottom
lassign [lmap edge [[$block getDieArea] ur] {expr {$edge / double($dbu)}}] die_right die_top

# M9 straps of the grid
set straps {}
foreach net {VDD VDD_SW VSS} {
  foreach swire [[$block findNet $net] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne "M9"} continue
      dict lappend straps $net [lmap edge [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {expr {$edge / double($dbu)}}]
    }
  }
}

# committed bump list, checked against the straps
set bumps {}
set source [open $::env(HANDOFF_BUMP_LIST)]
foreach line [split [read $source] "\n"] {
  if {$line eq "" || [string match #* $line] || [string match bump,* $line]} continue
  if {[llength [split $line ,]] != 4} {
    error "bumps: cannot read line '$line'"
  }
  lassign [split $line ,] name net x y
  if {![dict exists $straps $net]} {
    error "bumps: bump $name is on $net, which has no M9 strap"
  }
  set half [expr {$pad / 2}]
  if {$x - $half < $die_left || $x + $half > $die_right || $y - $half < $die_bottom || $y + $half > $die_top} {
    error "bumps: the pad of bump $name at $x $y reaches outside the die"
  }
  set covered 0
  foreach strap [dict get $straps $net] {
    lassign $strap left bottom right top
    if {$left < $x + $half && $right > $x - $half && $bottom < $y + $half && $top > $y - $half} {
      incr covered
    }
  }
  if {!$covered} {
    error "bumps: no M9 strap of $net under bump $name at $x $y"
  }
  lappend bumps [list $name $net $x $y]
}
close $source

set counts {}
foreach bump $bumps {
  dict incr counts [lindex $bump 1]
}
utl::info FLW 950 "bumps: [llength $bumps] bumps, each on an M9 strap of its net ([join [lmap {net count} $counts {list $net $count}] {, }])"

set out [open $::env(HANDOFF_OUT) w]
puts $out "bump,net,x_um,y_um,layer,width_um,height_um"
foreach bump $bumps {
  lassign $bump name net x y
  puts $out [format "%s,%s,%.3f,%.3f,M9,%.3f,%.3f" $name $net $x $y $pad $pad]
}
close $out
