# Every bump must cover an M9 strap of its net, since sign-off feeds the grid
# at these points. A bump is taken as a 16 um pad, which meets each strap under
# it along the pad's height, so a strap is fed at five points 3 um apart under
# the pad and not at its centre alone. A point moves along the strap to the
# part under the pad where pdngen has trimmed the strap's end. The points are
# written out as sign-off's power sources.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

set straps {}
foreach net {VDD VDD_SW VSS} {
  foreach swire [[$block findNet $net] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne "M9"} continue
      dict lappend straps $net [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
}

set sources {}
set source [open $::env(TOP_FLOW_DIR)/bumps.csv]
foreach line [split [read $source] "\n"] {
  if {$line eq "" || [string match #* $line] || [string match bump,* $line]} continue
  lassign [split $line ,] name net x y
  if {$net eq "VSS"} {
    set points [list [list VSS [expr {$x - 4}]] [list VSS $x] [list VSS [expr {$x + 4}]]]
  } elseif {$net eq "VDD"} {
    set points [list [list VDD $x]]
  } else {
    set points [list [list VDD_SW [expr {$x - 4}]] [list VDD_SW [expr {$x + 4}]]]
  }
  foreach point $points {
    lassign $point point_net point_x
    set found {}
    foreach box [dict get $straps $point_net] {
      lassign [lmap edge $box {expr {$edge / double($dbu)}}] left bottom right top
      if {$point_x < $left || $point_x > $right} continue
      foreach offset {-6.0 -3.0 0.0 3.0 6.0} {
        set point_y [expr {min(max($y + $offset, $bottom), $top)}]
        if {abs($point_y - $y) <= 8.0 && $point_y ni $found} {
          lappend found $point_y
        }
      }
      if {$found ne {}} break
    }
    if {$found eq {}} {
      error "bumps: no M9 strap of $point_net under bump $name at $point_x $y"
    }
    foreach point_y $found {
      dict lappend sources $point_net [format {["M9", %.1f, %.3f]} $point_x $point_y]
    }
  }
}
close $source

set out [open $::env(REPORTS_DIR)/power_sources.toml w]
dict for {net points} $sources {
  puts $out "sources.$net = \[[join $points {, }]\]"
}
close $out

# every strap of the grid script in place, along most of the core
# The grid builder may shift a strap by less than its width, or cut it where it
# passes another net's via, so the pieces near each strap are summed.
lassign [ord::get_core_area] core_left core_bottom core_right core_top
set missing {}
foreach strap $::grid_straps {
  lassign $strap layer net centre width
  set covered 0.0
  foreach swire [[$block findNet $net] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne $layer} continue
      lassign [lmap edge [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {expr {$edge / double($dbu)}}] left bottom right top
      if {$layer eq "M8"} {
        set across [expr {($bottom + $top) / 2}]
        set length [expr {($right - $left) / ($core_right - $core_left)}]
      } else {
        set across [expr {($left + $right) / 2}]
        set length [expr {($top - $bottom) / ($core_top - $core_bottom)}]
      }
      if {abs($across - $centre) < $width} {
        set covered [expr {$covered + $length}]
      }
    }
  }
  if {$covered < 0.5} {
    lappend missing [format "%s %s at %.3f" $layer $net $centre]
  }
}
if {$missing ne {}} {
  error "power grid: [llength $missing] of [llength $::grid_straps] straps missing or cut short: [join [lrange $missing 0 9] {, }]"
}
utl::info FLW 905 "power grid: all [llength $::grid_straps] straps of M8 and M9 in place"

# every supply net in one piece
foreach net {VDD VDD_SW VSS} {
  check_power_grid -net $net -floorplanning -dont_require_terminals
}

write_def $::env(RESULTS_DIR)/2_floorplan.def
