source [file dirname [info script]]/ports.tcl

set top $::env(HANDOFF_TOP)
foreach lef $::env(HANDOFF_LEFS) {
  read_lef $lef
}
read_def $::env(HANDOFF_DEF)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]

set master [[ord::get_db] findMaster $top]
if {$master eq "NULL"} {
  error "lef: no macro $top"
}
if {[$master getType] ne "BLOCK" || [$master getWidth] != [$die dx] || [$master getHeight] != [$die dy]} {
  error "lef: $top is [$master getType] of [$master getWidth] x [$master getHeight], not a block the size of the die"
}

# shapes of each pin, {layer xMin yMin xMax yMax}
proc pin_shapes {mterm} {
  set shapes {}
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      lappend shapes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  lsort $shapes
}

# signal pins against the RTL
set found {}
foreach mterm [$master getMTerms] {
  if {[$mterm getSigType] ni {POWER GROUND}} {
    dict set found [$mterm getName] [$mterm getIoType]
  }
}
set rtl [rtl_ports $::env(HANDOFF_RTL_PORTS) $top]
fail_on_differences "lef: $top" [port_differences "abstract" [dict get $rtl bits] $found]

# signal pins against the final database: same layer and shape, on an edge
set differences {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set mterm [$master findMTerm [$bterm getName]]
  if {$mterm eq "NULL"} {
    lappend differences "[$bterm getName] missing"
    continue
  }
  set expected {}
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      lappend expected [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  set shapes [pin_shapes $mterm]
  if {$shapes ne [lsort $expected]} {
    lappend differences "[$bterm getName] has $shapes, the database $expected"
    continue
  }
  foreach shape $shapes {
    lassign $shape layer left bottom right top_edge
    if {$left > [$die xMin] && $bottom > [$die yMin] && $right < [$die xMax] && $top_edge < [$die yMax]} {
      lappend differences "[$bterm getName] on $layer lies off the die edges"
    }
  }
}
if {[llength $differences]} {
  error "lef: [llength $differences] pins differ from the database: [join [lrange $differences 0 9] {; }]"
}

# obstructions over the whole die
set obstructed {}
foreach box [$master getObstructions] {
  if {[$box xMin] <= 0 && [$box yMin] <= 0 && [$box xMax] >= [$die dx] && [$box yMax] >= [$die dy]} {
    lappend obstructed [[$box getTechLayer] getName]
  }
}
foreach layer $::env(HANDOFF_OBSTRUCTED) {
  if {$layer ni $obstructed} {
    error "lef: $layer is not obstructed over the whole of $top"
  }
}

# supply pins
set supplies {}
foreach mterm [$master getMTerms] {
  if {[$mterm getSigType] in {POWER GROUND}} {
    dict set supplies [$mterm getName] [pin_shapes $mterm]
  }
}
if {[lsort [dict keys $supplies]] ne [lsort $::env(HANDOFF_SUPPLIES)]} {
  error "lef: supply pins [dict keys $supplies], expected $::env(HANDOFF_SUPPLIES)"
}
dict for {net shapes} $supplies {
  foreach shape $shapes {
    if {[lindex $shape 0] ne $::env(HANDOFF_SUPPLY_LAYER)} {
      error "lef: supply pin $net has a shape on [lindex $shape 0], not $::env(HANDOFF_SUPPLY_LAYER)"
    }
  }
}

# supply pins against the bump map: a pin under every bump, and no pin elsewhere
if {[info exists ::env(HANDOFF_BUMPS)]} {
  set pads {}
  set source [open $::env(HANDOFF_BUMPS)]
  gets $source
  while {[gets $source line] >= 0} {
    lassign [split $line ,] name net x y bump_layer width height
    set pad [lmap value [list [expr {$x - $width / 2}] [expr {$y - $height / 2}] [expr {$x + $width / 2}] [expr {$y + $height / 2}]] {
      expr {round($value * $dbu)}
    }]
    set landed 0
    foreach shape [dict get $supplies $net] {
      lassign $shape layer left bottom right top_edge
      if {$layer eq $bump_layer && $left >= [lindex $pad 0] && $bottom >= [lindex $pad 1] && $right <= [lindex $pad 2] && $top_edge <= [lindex $pad 3]} {
        incr landed
      }
    }
    if {!$landed} {
      error "lef: no $net pin under bump $name"
    }
    dict lappend pads $net $pad
  }
  close $source
  dict for {net shapes} $supplies {
    foreach shape $shapes {
      lassign $shape layer left bottom right top_edge
      set under 0
      foreach pad [dict get $pads $net] {
        if {$left >= [lindex $pad 0] && $bottom >= [lindex $pad 1] && $right <= [lindex $pad 2] && $top_edge <= [lindex $pad 3]} {
          set under 1
        }
      }
      if {!$under} {
        error "lef: $net pin at [lrange $shape 1 end] lies under no bump of $net"
      }
    }
  }
}

utl::info FLW 951 "lef: $top has [dict size $found] signal pins as in the RTL and the final database, [dict size $supplies] supply pins and [llength $obstructed] layers obstructed"
