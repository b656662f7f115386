source [file join [file dirname [info script]] .. targets flat_timing.tcl]

# worst endpoints of each side
set endpoints [open $out/endpoints.tsv w]
foreach side {max min} {
  set ends {}
  foreach end [find_timing_paths -path_delay $side -group_path_count 20 -endpoint_path_count 1 -sort_by_slack] {
    lappend ends [list [get_property $end slack] [get_full_name [get_property $end endpoint]] \
      [get_full_name [get_property $end startpoint]] [$end path_group_name]]
  }
  foreach end [lrange [lsort -real -index 0 $ends] 0 9] {
    lassign $end slack endpoint startpoint group
    puts $endpoints [join [list $side [format %.1f $slack] $endpoint $startpoint $group] \t]
  }
}
close $endpoints

set copies [open $out/copies.txt w]
puts $copies [join $slices \n]
close $copies

# A net that crosses a slice's boundary is one piece at the top and one inside
# the copy, each with a section of its own level's SPEF.
proc net_pieces {net} {
  set found [list $net]
  set names [list [get_full_name $net]]
  for {set index 0} {$index < [llength $found]} {incr index} {
    set current [lindex $found $index]
    set next {}
    foreach pin [get_pins -quiet -of_objects $current] {
      if {[$pin is_hierarchical]} {
        lappend next [[$pin term] net]
      }
    }
    set terms [$current term_iterator]
    while {[$terms has_next]} {
      lappend next [[[$terms next] pin] net]
    }
    $terms finish
    foreach other $next {
      if {$other in {NULL {}}} {
        continue
      }
      set name [get_full_name $other]
      if {$name ni $names} {
        lappend found $other
        lappend names $name
      }
    }
  }
  return $names
}

proc leaf_pins {net} {
  set found {}
  set pins [$net connected_pin_iterator]
  while {[$pins has_next]} {
    lappend found [$pins next]
  }
  $pins finish
  return $found
}

# edges of every net: sharpest and slowest transition over its pins, on each side
proc edge {values pick} {
  set values [lmap value $values {if {$value > 0} {set value} else continue}]
  if {![llength $values]} {
    return -
  }
  format %.2f [tcl::mathfunc::$pick {*}$values]
}

if {[info exists ::env(CROSSTALK_EDGES)]} {
  # Every mode holds scan_en and test_mode by case analysis, which leaves their
  # trees without edges. The ports are released once the timing is written, so
  # that each net has the edge it switches with.
  unset_case_analysis [all_inputs]

  set edges [open $out/edges.tsv w]
  foreach net [get_nets -hierarchical *] {
    if {[info exists edge_done([get_full_name $net])]} {
      continue
    }
    set late {}
    set early {}
    set quiet 0
    foreach pin [leaf_pins $net] {
      set slews [list [get_property $pin slew_max_rise] [get_property $pin slew_max_fall] \
        [get_property $pin slew_min_rise] [get_property $pin slew_min_fall]]
      lappend late {*}[lrange $slews 0 1]
      lappend early {*}[lrange $slews 2 3]
      if {[$pin is_driver] && ![$pin is_top_level_port] && [tcl::mathfunc::max {*}$slews] == 0} {
        set quiet 1
      }
    }
    # no edge on a constant net
    if {$quiet} {
      set figures {- - - -}
    } else {
      set figures [list [edge $late min] [edge $late max] [edge $early min] [edge $early max]]
    }
    foreach piece [net_pieces $net] {
      set edge_done($piece) 1
      puts $edges [join [list $piece {*}$figures] \t]
    }
  }
  close $edges
}

# nets of the glitch screen
proc mark {net class} {
  global victim_of victim_classes victim_pieces victim_net
  set name [get_full_name $net]
  if {![info exists victim_of($name)]} {
    set pieces [net_pieces $net]
    set key [lindex [lsort $pieces] 0]
    foreach piece $pieces {
      set victim_of($piece) $key
    }
    set victim_pieces($key) $pieces
    set victim_net($key) $net
    set victim_classes($key) {}
  }
  set key $victim_of($name)
  if {$class in $victim_classes($key)} {
    return 0
  }
  lappend victim_classes($key) $class
  return 1
}

proc buffer_tree {net class} {
  global repeaters
  set queue [list $net]
  while {[llength $queue]} {
    set queue [lassign $queue current]
    if {![mark $current $class]} {
      continue
    }
    foreach pin [leaf_pins $current] {
      if {[get_property $pin direction] ne "input" || [$pin is_top_level_port]} {
        continue
      }
      set cell [$pin instance]
      if {![info exists repeaters([get_property $cell ref_name])]} {
        continue
      }
      foreach output [get_pins -of_objects $cell -filter "direction == output"] {
        set next [$output net]
        if {$next ni {NULL {}}} {
          lappend queue $next
        }
      }
    }
  }
}

# back through buffers and inverters to the net that feeds them
proc tree_root {net} {
  global repeaters
  while {1} {
    set driver {}
    foreach pin [leaf_pins $net] {
      if {[$pin is_driver] && ![$pin is_top_level_port]} {
        set driver $pin
      }
    }
    if {$driver eq {} || ![info exists repeaters([get_property [$driver instance] ref_name])]} {
      return $net
    }
    set inputs [get_pins -of_objects [$driver instance] -filter "direction == input"]
    set net [[lindex $inputs 0] net]
  }
}

if {[info exists ::env(CROSSTALK_VICTIMS)]} {
  set gates {}
  foreach cell [get_lib_cells */*] {
    if {[get_property $cell is_buffer] || [get_property $cell is_inverter]} {
      set repeaters([get_name $cell]) 1
    }
    if {[get_property $cell is_clock_gate]} {
      lappend gates [get_name $cell]
    }
  }
  set reset_names {(^|[^a-z])r?(rst|reset)(_n|_sync)?([^a-z_]|$)}

  # clock network
  foreach pin [get_pins -hierarchical *] {
    if {[llength [get_property $pin clocks]] && [$pin net] ni {NULL {}}} {
      mark [$pin net] clock
    }
  }

  # reset ports, synchronizer and reset registers, asynchronous pins
  foreach port [get_ports *] {
    if {[get_property $port direction] eq "input" && [regexp $reset_names [get_name $port]]} {
      buffer_tree [get_nets -of_objects $port] reset
    }
  }
  foreach cell [all_registers -cells] {
    if {![regexp $reset_names [get_full_name $cell]]} {
      continue
    }
    foreach pin [get_pins -of_objects $cell] {
      set net [$pin net]
      if {$net in {NULL {}}} {
        continue
      }
      if {[get_property $pin direction] eq "output"} {
        buffer_tree $net reset
      } elseif {[get_property $pin lib_pin_name] eq "D"} {
        mark $net reset
      }
    }
  }
  foreach pin [all_registers -async_pins] {
    buffer_tree [tree_root [$pin net]] reset
  }

  # scan enable
  foreach port [get_ports *] {
    if {[regexp {(^|_)scan_?(en|enable)$} [get_name $port]]} {
      buffer_tree [get_nets -of_objects $port] scan_enable
    }
  }

  # clock gate enables
  foreach cell [get_cells -hierarchical *] {
    if {[get_property $cell ref_name] ni $gates} {
      continue
    }
    foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
      if {![get_property [$pin liberty_port] is_clock] && [$pin net] ni {NULL {}}} {
        mark [$pin net] clock_gate_enable
      }
    }
  }

  set victims [open $out/victims.tsv w]
  foreach key [lsort [array names victim_net]] {
    set driver -
    set cell port
    set resistance -
    set load 0.0
    set loads 0
    foreach pin [leaf_pins $victim_net($key)] {
      if {[$pin is_driver]} {
        set driver [get_full_name $pin]
        if {![$pin is_top_level_port]} {
          set port [$pin liberty_port]
          set cell [get_property [$pin instance] ref_name]
          set resistance [format %.4f [expr {max([get_property $port drive_resistance_max_rise], \
            [get_property $port drive_resistance_max_fall])}]]
        }
      } elseif {![$pin is_top_level_port] && [$pin liberty_port] ne "NULL"} {
        set load [expr {$load + [get_property [$pin liberty_port] capacitance]}]
        incr loads
      }
    }
    puts $victims [join [list $key [join $victim_classes($key) ,] [join $victim_pieces($key) ,] \
      $driver $cell $resistance [format %.4f $load] $loads] \t]
  }
  close $victims
}
