read_db $::env(HANDOFF_ODB)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set m9 [$tech findLayer M9]

# M9 straps of the grid
set straps {}
foreach net {VDD VDD_SW VSS} {
  foreach swire [[$block findNet $net] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [$box getTechLayer] ne $m9} continue
      dict lappend straps $net [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
}

# supply pins: each strap of the bump's net, clipped to the bump's pad
set pins {}
set source [open $::env(HANDOFF_BUMPS)]
gets $source
while {[gets $source line] >= 0} {
  lassign [split $line ,] name net x y layer width height
  if {$layer ne "M9"} {
    error "abstract: bump $name is on $layer, not M9"
  }
  set pad [lmap value [list [expr {$x - $width / 2}] [expr {$y - $height / 2}] [expr {$x + $width / 2}] [expr {$y + $height / 2}]] {
    expr {round($value * $dbu)}
  }]
  set found 0
  foreach strap [dict get $straps $net] {
    set left [expr {max([lindex $strap 0], [lindex $pad 0])}]
    set bottom [expr {max([lindex $strap 1], [lindex $pad 1])}]
    set right [expr {min([lindex $strap 2], [lindex $pad 2])}]
    set top [expr {min([lindex $strap 3], [lindex $pad 3])}]
    if {$left >= $right || $bottom >= $top} continue
    if {$left != [lindex $strap 0] || $right != [lindex $strap 2]} {
      error "abstract: bump $name covers only part of the width of an M9 strap of $net"
    }
    dict lappend pins $net [list $left $bottom $right $top]
    incr found
  }
  if {!$found} {
    error "abstract: no M9 strap of $net under bump $name"
  }
}
close $source

# The supply nets have no ports in the database, and the abstract writer would
# make pins of all their wiring. Here, in memory only, the wiring goes and each
# net gets a port with the pins under the bumps.
foreach net {VDD VDD_SW VSS} {
  set supply [$block findNet $net]
  foreach swire [$supply getSWires] {
    odb::dbSWire_destroy $swire
  }
  set bterm [odb::dbBTerm_create $supply $net]
  $bterm setSigType [$supply getSigType]
  $bterm setIoType INOUT
  set bpin [odb::dbBPin_create $bterm]
  foreach pin [dict get $pins $net] {
    odb::dbBox_create $bpin $m9 {*}$pin
  }
  $bpin setPlacementStatus FIRM
}

set lef $::env(HANDOFF_OUT)/pincoya_amo.lef
write_abstract_lef -bloat_occupied_layers $lef

# M8 and M9 obstructions
# With the grid taken away the writer obstructs M1 to M7 only. M8 carries the
# grid's bands across the whole die, and on M9 every strap is obstructed apart
# from the stretches under the bumps that are the supply pins.
set obstructions [list "    LAYER M8 ;" [format "     RECT  0 0 %s %s ;" \
  [expr {[[$block getDieArea] xMax] / double($dbu)}] [expr {[[$block getDieArea] yMax] / double($dbu)}]] "    LAYER M9 ;"]
dict for {net boxes} $straps {
  foreach strap $boxes {
    lassign $strap left bottom right top
    set cuts [lsort -integer -index 1 [lmap pin [dict get $pins $net] {
      if {[lindex $pin 0] != $left || [lindex $pin 1] >= $top || [lindex $pin 3] <= $bottom} continue
      set pin
    }]]
    foreach pin [concat $cuts [list [list $left $top $right $top]]] {
      if {[lindex $pin 1] > $bottom} {
        lappend obstructions [format "     RECT  %s %s %s %s ;" {*}[lmap edge [list $left $bottom $right [lindex $pin 1]] {
          expr {$edge / double($dbu)}
        }]]
      }
      set bottom [expr {max($bottom, [lindex $pin 3])}]
    }
  }
}
set file [open $lef]
set text [read $file]
close $file
set end [string last "\n  END\nEND pincoya_amo" $text]
if {$end < 0} {
  error "abstract: no obstruction block at the end of $lef"
}
set file [open $lef w]
puts -nonewline $file [string range $text 0 $end]
puts $file [join $obstructions "\n"]
puts -nonewline $file [string range $text [expr {$end + 1}] end]
close $file

# netlist with supplies, for the integrator's LVS
set open_supplies 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      incr open_supplies
    }
  }
}
if {$open_supplies} {
  error "abstract: $open_supplies supply pins of instances are not connected"
}
write_verilog -include_pwr_gnd $::env(HANDOFF_OUT)/pincoya_amo_pg.v
