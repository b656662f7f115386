# Crosstalk stage on the routed top (design plan, Release 2.0, crosstalk
# stage). The cells that crosstalk_cells.tsv names get a new master where they
# stand: drivers on the late paths of the bound one size up, the glitch nets'
# drivers up to the size that brings the bump under the limit, and buffers
# ahead of the slices' bank read data swapped for the hold buffer of the same
# width. A cell that grows takes fill on its right only (flow/eco/resize.tcl).
# The buffers that crosstalk_delays.tsv names get a delay cell ahead of their
# input, in the nearest run of fill that is wide enough. No other cell moves,
# and only the nets on the changed cells' pins are routed again.

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_route.odb 5_route.sdc
source [file join $::env(TOP_FLOW_DIR) .. eco resize.tcl]

set block [ord::get_db_block]
set out $::env(CROSSTALK_STAGE_OUT)
set changes [open $out/changes.txt w]

proc stage_table {path columns} {
  set rows {}
  set table [open $path]
  set number 0
  foreach line [split [read $table] "\n"] {
    incr number
    if {[string trim $line] eq "" || [string index $line 0] eq "#"} continue
    set fields [split $line "\t"]
    if {[llength $fields] != $columns} {
      utl::error FLW 943 "$path:$number: $columns fields expected, [llength $fields] found"
    }
    lappend rows $fields
  }
  close $table
  if {![llength $rows]} {
    utl::error FLW 944 "$path names nothing"
  }
  return $rows
}
set rows [stage_table $::env(CROSSTALK_STAGE_CELLS) 4]
set delay_rows [stage_table $::env(CROSSTALK_STAGE_DELAYS) 3]

# Global routing is started before the edit, so that only the nets whose pins
# change get new guides.
source $::env(FASTROUTE_TCL)
global_route -start_incremental

set changed_nets {}
foreach row $rows {
  lassign $row name old_name new_name cause
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    utl::error FLW 945 "no cell $name"
  }
  if {[[$inst getMaster] getName] ne $old_name} {
    utl::error FLW 946 "$name is [[$inst getMaster] getName], not $old_name"
  }
  # The port buffers are dont_touch, which keeps them through the repairs; a
  # new master of the same function keeps the flag.
  set touch [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  foreach net [eco_resize_in_place $inst $new_name] {
    lappend changed_nets $net
  }
  $inst setDoNotTouch $touch
  puts $changes "$name $old_name -> $new_name ($cause)"
}

# Fill of the core, row by row: each row's spacer cells by their left edge.
# A run is a stretch of abutting spacers; a delay cell takes the nearest run
# to its buffer that is at least as wide, at the run's left end.
proc spacer_rows {} {
  set rows [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getType] ne "CORE_SPACER"} continue
    set box [$inst getBBox]
    dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] $inst]
  }
  dict map {y spacers} $rows {lsort -integer -index 0 $spacers}
}

proc nearest_run {rows x y width} {
  set best ""
  set best_distance 0
  dict for {row_y spacers} $rows {
    set run {}
    foreach spacer [concat $spacers [list {-1 -1 {}}]] {
      lassign $spacer left right inst
      if {[llength $run] && $left != [lindex $run end 1]} {
        set run_left [lindex $run 0 0]
        if {[lindex $run end 1] - $run_left >= $width} {
          set distance [expr {abs($run_left - $x) + abs($row_y - $y)}]
          if {$best eq "" || $distance < $best_distance} {
            set best [list $row_y $run]
            set best_distance $distance
          }
        }
        set run {}
      }
      if {$inst ne ""} {
        lappend run $spacer
      }
    }
  }
  return $best
}

set delay_nets {}
set spacers [spacer_rows]
foreach row $delay_rows {
  lassign $row name master_name cause
  set buffer [$block findInst $name]
  if {$buffer eq "NULL"} {
    utl::error FLW 945 "no cell $name"
  }
  set master [[ord::get_db] findMaster $master_name]
  if {$master eq "NULL"} {
    utl::error FLW 949 "no cell $master_name"
  }
  set input [$buffer findITerm A]
  set net [$input getNet]
  lassign [$buffer getLocation] x y
  set found [nearest_run $spacers $x $y [$master getWidth]]
  if {$found eq ""} {
    utl::error FLW 968 "no run of fill wide enough for the delay cell of $name"
  }
  lassign $found row_y run
  set left [lindex $run 0 0]
  set right [lindex $run end 1]
  set orient [[lindex $run 0 2] getOrient]
  set status [[lindex $run 0 2] getPlacementStatus]
  regexp {_ASAP7_75t_([A-Z]+)$} [[[lindex $run 0 2] getMaster] getName] -> fill_vt
  foreach spacer $run {
    odb::dbInst_destroy [lindex $spacer 2]
  }
  set kept {}
  foreach spacer [dict get $spacers $row_y] {
    if {[lindex $spacer 0] < $left || [lindex $spacer 0] >= $right} {
      lappend kept $spacer
    }
  }
  dict set spacers $row_y $kept

  # the delay cell, between the buffer's input net and the buffer
  set delay [odb::dbInst_create $block $master crosstalk_hold_$name]
  $delay setOrient $orient
  $delay setLocation $left $row_y
  $delay setPlacementStatus $status
  set delay_net [odb::dbNet_create $block crosstalk_hold_${name}_net]
  set touch [$buffer isDoNotTouch]
  $buffer setDoNotTouch 0
  $input disconnect
  [$delay findITerm A] connect $net
  [$delay findITerm Y] connect $delay_net
  $input connect $delay_net
  $buffer setDoNotTouch $touch
  lappend changed_nets $net $delay_net

  # the rest of the run filled again, widest cells first
  set fill_left [expr {$left + [$master getWidth]}]
  set index 0
  foreach base {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
    set fill_master [[ord::get_db] findMaster ${base}_ASAP7_75t_$fill_vt]
    while {$fill_left + [$fill_master getWidth] <= $right} {
      set filler [odb::dbInst_create $block $fill_master FILLER_crosstalk_hold_${name}_$index]
      $filler setOrient $orient
      $filler setLocation $fill_left $row_y
      $filler setPlacementStatus $status
      set fill_left [expr {$fill_left + [$fill_master getWidth]}]
      incr index
    }
  }
  if {$fill_left != $right} {
    utl::error FLW 969 "[expr {$right - $fill_left}] database units left unfilled right of the delay cell of $name"
  }
  puts $changes "crosstalk_hold_$name $master_name at $left $row_y ahead of $name ([[$buffer getMaster] getName]) ($cause)"
}
global_connect

set names [lsort -unique [lmap net $changed_nets {$net getName}]]
foreach name $names {
  set net [$block findNet $name]
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental
puts $changes "rerouted [llength $names] nets: $names"
close $changes
utl::info FLW 947 "crosstalk stage: [llength $rows] cells changed, [llength $delay_rows] delay cells added, [llength $names] nets routed again"

check_placement
detailed_route -output_drc $out/route_drc.rpt -bottom_routing_layer $::env(MIN_ROUTING_LAYER) \
  -top_routing_layer $::env(MAX_ROUTING_LAYER) -verbose 1
check_antennas -report_file $out/antennas.txt
if {![design_is_routed]} {
  utl::error FLW 948 "crosstalk stage: unrouted nets"
}
orfs_write_db $::env(RESULTS_DIR)/5_route_crosstalk.odb
