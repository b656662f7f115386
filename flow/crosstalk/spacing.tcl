# Wider spacing, by non-default rules, for the nets that crosstalk hurts most.
# The glitch screen's nets (resets, scan enables and clock gate enables, each
# with the buffers and inverters of its tree, and the clock trunks) take
# CROSSTALK_GLITCH_SPACING times the spacing, the clock leaves and the long
# nets of late paths twice. A neighbour at twice the distance couples about
# half as much.
set block [ord::get_db_block]
set spacing_layers $::env(CROSSTALK_SPACING_LAYERS)
set glitch_factor $::env(CROSSTALK_GLITCH_SPACING)
if {[$block findNonDefaultRule crosstalk_spacing] eq "NULL"} {
  create_ndr -name crosstalk_spacing -spacing "$spacing_layers *2" -width "$spacing_layers *1"
}
if {[$block findNonDefaultRule crosstalk_glitch] eq "NULL"} {
  create_ndr -name crosstalk_glitch -spacing "$spacing_layers *$glitch_factor" -width "$spacing_layers *1"
}

proc repeater {inst} {
  regexp {^(BUF|INV|HB|CKINV)} [[$inst getMaster] getName]
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

# each net, then every net behind its buffers and inverters
# The flow sources this file inside a procedure, so the table is global.
proc mark_tree {net} {
  global screened
  set queue [list $net]
  while {[llength $queue]} {
    set queue [lassign $queue current]
    if {$current eq "NULL" || [info exists screened([$current getName])]} {
      continue
    }
    if {[$current getSigType] in {POWER GROUND CLOCK}} {
      continue
    }
    set screened([$current getName]) [list $current crosstalk_glitch]
    foreach iterm [$current getITerms] {
      if {![$iterm isInputSignal] || ![repeater [$iterm getInst]]} {
        continue
      }
      foreach output [[$iterm getInst] getITerms] {
        if {[$output isOutputSignal]} {
          lappend queue [$output getNet]
        }
      }
    }
  }
}

# back through buffers and inverters to the net that feeds them
proc tree_root {net} {
  for {set step 0} {$step < 64} {incr step} {
    set driver [driver_of $net]
    if {$driver eq "" || ![repeater $driver]} {
      return $net
    }
    set input ""
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal]} {
        set input [$iterm getNet]
      }
    }
    if {$input eq "" || $input eq "NULL"} {
      return $net
    }
    set net $input
  }
  return $net
}

array unset ::screened
array set ::screened {}
set reset_names {(^|[^a-z])r?(rst|reset)(_n|_sync)?([^a-z_]|$)}

# reset and scan enable ports
foreach bterm [$block getBTerms] {
  if {[$bterm getIoType] ne "INPUT"} {
    continue
  }
  set name [$bterm getName]
  if {[regexp $reset_names $name] || [regexp {(^|_)scan_?(en|enable)$} $name]} {
    mark_tree [$bterm getNet]
  }
}

# reset registers, asynchronous pins and clock gate enables
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match ICG* $master]} {
    foreach pin {ENA SE} {
      set iterm [$inst findITerm $pin]
      if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
        mark_tree [$iterm getNet]
      }
    }
    continue
  }
  if {![regexp {^(SDF|DFF|ASYNC_DFF)} $master]} {
    continue
  }
  if {[regexp $reset_names [$inst getName]]} {
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
        mark_tree [$iterm getNet]
      }
    }
  }
  foreach pin {RESETN SETN} {
    set iterm [$inst findITerm $pin]
    if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
      mark_tree [tree_root [$iterm getNet]]
    }
  }
}

# Before detailed routing the repairs have added nets of their own, the clock
# tree stands, and the timing shows the late paths. A net longer than
# CROSSTALK_LATE_LENGTH on a path within CROSSTALK_LATE_SLACK of the clock can
# lose that much to its neighbours at the bound.
proc globally_routed {block} {
  foreach net [$block getNets] {
    if {[llength [$net getGuides]]} {
      return 1
    }
  }
  return 0
}

if {[globally_routed $block]} {
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK" || [$net isSpecial]} {
      continue
    }
    set rule crosstalk_spacing
    if {[$net getNonDefaultRule] ne "NULL"} {
      set rule crosstalk_glitch
    }
    set ::screened([$net getName]) [list $net $rule]
  }

  set_propagated_clock [all_clocks]
  estimate_parasitics -placement
  set late_length [ord::microns_to_dbu $::env(CROSSTALK_LATE_LENGTH)]
  set late 0
  foreach path [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 \
      -slack_max $::env(CROSSTALK_LATE_SLACK)] {
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      if {![$pin is_driver]} {
        continue
      }
      if {[$pin is_top_level_port]} {
        set net [$block findNet [get_full_name $pin]]
      } else {
        set net [$block findNet [get_full_name [$pin net]]]
      }
      if {$net eq "NULL" || [info exists ::screened([$net getName])]} {
        continue
      }
      set box [$net getTermBBox]
      if {[$box dx] + [$box dy] >= $late_length} {
        set ::screened([$net getName]) [list $net crosstalk_spacing]
        incr late
      }
    }
  }
  utl::info FLW 991 "crosstalk spacing: $late nets over $::env(CROSSTALK_LATE_LENGTH) um on paths within $::env(CROSSTALK_LATE_SLACK) of setup"
}

array set assigned {crosstalk_spacing 0 crosstalk_glitch 0}
foreach name [lsort [array names ::screened]] {
  lassign $::screened($name) net rule
  set present [$net getNonDefaultRule]
  if {$present ne "NULL" && [$present getName] eq $rule} {
    continue
  }
  assign_ndr -ndr $rule -net $name
  incr assigned($rule)
}
utl::info FLW 990 "crosstalk spacing: [array size ::screened] nets, newly $assigned(crosstalk_glitch) at ${glitch_factor}x and $assigned(crosstalk_spacing) at 2x on $spacing_layers"
