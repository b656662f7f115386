# Release 1.2 on the routed top of release 1.1: the bank interleave in the four
# router ingresses and the new block ID, as the smallest netlist edit, with
# every cell of the start held in place and only the changed nets rerouted.

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_route.odb 5_route.sdc
set_propagated_clock [all_clocks]

set block [ord::get_db_block]
set db [ord::get_db]
set eco_out $::env(ECO_OUT)
set changes [open $eco_out/changes.txt w]

proc eco_master {name} {
  set master [[ord::get_db] findMaster $name]
  if {$master eq "NULL"} { error "eco: no cell $name" }
  return $master
}

proc driver_iterm {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  return ""
}

proc load_iterms {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} { lappend loads $iterm }
  }
  return $loads
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} { return [$iterm getNet] }
  }
  error "eco: [$inst getName] has no output"
}

proc is_buffer {inst} {
  return [regexp {^(BUF|HB)} [[$inst getMaster] getName]]
}

# nets of the combinational cone in front of a net, up to registers and ports
proc cone_nets {net} {
  set seen [dict create]
  set todo [list $net]
  while {[llength $todo] > 0} {
    set current [lindex $todo end]
    set todo [lrange $todo 0 end-1]
    if {[dict exists $seen [$current getName]]} continue
    dict set seen [$current getName] $current
    set driver [driver_iterm $current]
    if {$driver eq ""} continue
    set inst [$driver getInst]
    if {[[$inst getMaster] isSequential]} continue
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} { lappend todo [$iterm getNet] }
    }
  }
  return $seen
}

# new cells and nets
set added_insts {}
set changed_nets {}

proc add_cell {master_name name} {
  global block added_insts changes
  set inst [odb::dbInst_create $block [eco_master $master_name] $name]
  lappend added_insts $inst
  puts $changes "added $name $master_name"
  return $inst
}

proc add_net {name} {
  global block changed_nets
  set net [odb::dbNet_create $block $name]
  lappend changed_nets $net
  return $net
}

proc connect {inst pin net} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} { error "eco: [$inst getName] has no pin $pin" }
  $iterm connect $net
}

# Global routing is started before the edit, so that only the nets whose pins
# change get new guides.
source $::env(FASTROUTE_TCL)
global_route -start_incremental

# bank interleave
# In each ingress, offset bits 5:3 feed the slice select's multiplexer and the
# spare entry's bank, through the hold buffers of the spare entry. Each bit
# gets an XOR with offset bit 8:6 ahead of both loads, where the port's input
# buffers end, and the hold buffers stay where they are.
# The select path keeps its setup margin only with an SLVT XOR. The kit's fast
# RVT library also lacks one of the XOR's arc groups, which the timer passes by.
set xor_cell XOR2x2_ASAP7_75t_SL
for {set port 0} {$port < 4} {incr port} {
  for {set bit 0} {$bit < 3} {incr bit} {
    set select_port [$block findBTerm "rtr${port}_req_offset\[[expr {$bit + 3}]\]"]
    set high_port [$block findBTerm "rtr${port}_req_offset\[[expr {$bit + 6}]\]"]

    # select bit: through the input buffers to the net where its loads split
    set select_net [$select_port getNet]
    while {1} {
      set loads [load_iterms $select_net]
      if {[llength $loads] != 1 || ![is_buffer [[lindex $loads 0] getInst]]} break
      set select_net [output_net [[lindex $loads 0] getInst]]
    }

    # the spare entry's bank register must lie behind one of the loads
    set spare_name "u_ingress${port}.spare_bank\\\[$bit\\\]"
    set reaches_spare 0
    foreach load [load_iterms $select_net] {
      set inst [$load getInst]
      while {[is_buffer $inst]} {
        set next [load_iterms [output_net $inst]]
        if {[llength $next] != 1} break
        set inst [[lindex $next 0] getInst]
      }
      if {[string first $spare_name [$inst getName]] == 0} { set reaches_spare 1 }
    }
    if {!$reaches_spare} { error "eco: [$select_net getName] does not reach $spare_name" }

    # High bit: after the port's own buffer. Where the port drives a hold
    # buffer of the request register instead (up to 120 ps at SS), the XOR gets
    # a port buffer of its own.
    set high_net [$high_port getNet]
    set high_loads [load_iterms $high_net]
    set first [[lindex $high_loads 0] getInst]
    if {[llength $high_loads] == 1 && [string match "BUF*" [[$first getMaster] getName]]} {
      set high_net [output_net $first]
    } else {
      set port_buffer [add_cell BUFx2_ASAP7_75t_R "eco_port_buffer_${port}_${bit}"]
      set port_net [add_net "eco_port_${port}_${bit}"]
      connect $port_buffer A $high_net
      connect $port_buffer Y $port_net
      lappend changed_nets $high_net
      set high_net $port_net
    }

    set xor [add_cell $xor_cell "eco_bank_xor_${port}_${bit}"]
    set bank_net [add_net "eco_bank_${port}_${bit}"]
    foreach load [load_iterms $select_net] {
      $load disconnect
      $load connect $bank_net
    }
    connect $xor A $select_net
    connect $xor B $high_net
    connect $xor Y $bank_net
    lappend changed_nets $select_net $high_net
    puts $changes "port $port bit $bit: [$select_net getName] xor [$high_net getName] -> [$bank_net getName]"
  }
}

# block ID
# The ID goes from 0x414D4F01 to 0x414D4F02. The read data register takes the
# ID when the access enable is up and the address decodes to the ID register,
# so that term is cleared from bit 0 and added to bit 1.
set rdata_flops {}
for {set bit 0} {$bit < 32} {incr bit} {
  set flop ""
  foreach inst [$block getInsts] {
    if {[string first "u_reg_port.reg_rdata\\\[$bit\\\]" [$inst getName]] == 0} { set flop $inst }
  }
  if {$flop eq ""} { error "eco: no read data register for bit $bit" }
  lappend rdata_flops $flop
}

# the hold term: the net that feeds the data cells of the most bits
set feeds [dict create]
foreach flop $rdata_flops {
  set data_net [[$flop findITerm D] getNet]
  set data_cell [[driver_iterm $data_net] getInst]
  foreach iterm [$data_cell getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} { dict incr feeds [[$iterm getNet] getName] }
  }
}
set ranked [lsort -stride 2 -index 1 -integer -decreasing $feeds]
if {[lindex $ranked 1] < 16} { error "eco: no hold term of the read data register: [lrange $ranked 0 9]" }
set hold_net [$block findNet [lindex $ranked 0]]

# the ID term: in the cone of every bit from 9 up that is 1 in the old ID,
# and of no bit that is 0, driven by an AND
set old_id 0x414D4F01
set id_candidates ""
for {set bit 0} {$bit < 32} {incr bit} {
  set cone [cone_nets [[[lindex $rdata_flops $bit] findITerm D] getNet]]
  set one [expr {($old_id >> $bit) & 1}]
  if {$one && $bit >= 9} {
    if {$id_candidates eq ""} {
      set id_candidates $cone
    } else {
      set id_candidates [dict filter $id_candidates script {name net} { dict exists $cone $name }]
    }
  } elseif {!$one} {
    set id_candidates [dict filter $id_candidates script {name net} { expr {![dict exists $cone $name]} }]
  }
}
set id_net ""
dict for {name net} $id_candidates {
  set driver [driver_iterm $net]
  if {$driver ne "" && [string match "AND2*" [[[$driver getInst] getMaster] getName]]} {
    if {$id_net ne ""} { error "eco: two ID terms, [$id_net getName] and $name" }
    set id_net $net
  }
}
if {$id_net eq ""} { error "eco: no ID term of the read data register" }

# its complement, from the inverter that already reads it
set id_inverse_net ""
foreach load [load_iterms $id_net] {
  if {[string match "INV*" [[[$load getInst] getMaster] getName]]} { set id_inverse_net [output_net [$load getInst]] }
}
if {$id_inverse_net eq ""} { error "eco: no inverter on [$id_net getName]" }
puts $changes "ID term [$id_net getName], its complement [$id_inverse_net getName], hold term [$hold_net getName]"

# take = ID read while enabled
set take [add_cell NOR2x1_ASAP7_75t_R eco_id_take]
set take_net [add_net eco_id_take_out]
connect $take A $hold_net
connect $take B $id_inverse_net
connect $take Y $take_net

foreach {bit cell} {0 OA21x2_ASAP7_75t_R 1 OR2x2_ASAP7_75t_R} {
  set flop [lindex $rdata_flops $bit]
  set data_pin [$flop findITerm D]
  set old_net [$data_pin getNet]
  set gate [add_cell $cell "eco_id_bit${bit}"]
  set new_net [add_net "eco_id_data_${bit}"]
  $data_pin disconnect
  $data_pin connect $new_net
  if {$bit == 0} {
    connect $gate A1 $hold_net
    connect $gate A2 $id_inverse_net
    connect $gate B $old_net
  } else {
    connect $gate A $old_net
    connect $gate B $take_net
  }
  connect $gate Y $new_net
  lappend changed_nets $old_net $hold_net $id_inverse_net
  puts $changes "bit $bit: [$old_net getName] -> $cell -> [$new_net getName]"
}

# placement
# Every cell of the start is locked while the new cells are legalized next to
# their pins. The fillers are taken out first and put back at the end, so that
# they change only where a new cell now stands.
set fillers_before [dict create]
foreach inst [$block getInsts] {
  if {[string match "FILLER*" [$inst getName]]} {
    dict set fillers_before [$inst getName] "[[$inst getMaster] getName] [$inst getLocation]"
  }
}
remove_fillers

# clock slew at TT on the SRAM's leaf
source [file join [file dirname [info script]] clock_slew.tcl]

# cures of the crosstalk bound
source [file join [file dirname [info script]] crosstalk.tcl]

set start_status [dict create]
foreach inst [$block getInsts] {
  if {[lsearch -exact $added_insts $inst] >= 0} continue
  dict set start_status [$inst getName] [$inst getPlacementStatus]
  $inst setPlacementStatus LOCKED
}

proc place_new {insts} {
  global added_insts changes
  foreach inst $insts {
    set x 0
    set y 0
    set count 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
      foreach other [$net getITerms] {
        if {[$other getInst] eq $inst || [lsearch -exact $added_insts [$other getInst]] >= 0} continue
        lassign [[$other getInst] getLocation] other_x other_y
        set x [expr {$x + $other_x}]
        set y [expr {$y + $other_y}]
        incr count
      }
    }
    if {$count == 0} { error "eco: [$inst getName] has no placed neighbour" }
    $inst setLocation [expr {int($x / $count)}] [expr {int($y / $count)}]
    $inst setPlacementStatus PLACED
  }
  detailed_placement
  foreach inst $insts {
    puts $changes "placed [$inst getName] at [$inst getLocation]"
  }
}

proc reroute {nets} {
  global changes
  set names [lsort -unique [lmap net $nets { $net getName }]]
  foreach net $nets {
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
  }
  global_route -end_incremental
  estimate_parasitics -global_routing
  puts $changes "rerouted [llength $names] nets: $names"
}

place_new $added_insts
reroute $changed_nets

# hold on the spare entries' banks
# The select bits now arrive from the XOR, whose offset bit 8:6 comes straight
# from the port, so a spare bank register short of the margin at FF gets one
# delay cell ahead of its hold buffers. Its setup slack is about 200 ps.
set hold_margin 10.0
set hold_cells {}
set hold_nets {}
global_route -start_incremental
for {set port 0} {$port < 4} {incr port} {
  for {set bit 0} {$bit < 3} {incr bit} {
    set flop ""
    foreach inst [$block getInsts] {
      if {[string first "u_ingress${port}.spare_bank\\\[$bit\\\]" [$inst getName]] == 0} { set flop $inst }
    }
    set slack [get_property [get_pins "[$flop getName]/D"] slack_min]
    puts $changes [format "hold at %s/D: %.1f ps" [$flop getName] $slack]
    if {$slack >= $hold_margin} continue

    # the XOR's load toward this register
    set bank_net [$block findNet "eco_bank_${port}_${bit}"]
    set branch ""
    foreach load [load_iterms $bank_net] {
      set inst [$load getInst]
      while {[is_buffer $inst]} {
        set next [load_iterms [output_net $inst]]
        if {[llength $next] != 1} break
        set inst [[lindex $next 0] getInst]
      }
      if {$inst eq $flop} { set branch $load }
    }
    if {$branch eq ""} { error "eco: no branch of eco_bank_${port}_${bit} to [$flop getName]" }

    set delay [add_cell HB1xp67_ASAP7_75t_R "eco_hold_${port}_${bit}"]
    set delay_net [add_net "eco_hold_out_${port}_${bit}"]
    $branch disconnect
    $branch connect $delay_net
    connect $delay A $bank_net
    connect $delay Y $delay_net
    lappend hold_cells $delay
    lappend hold_nets $bank_net $delay_net
  }
}
if {[llength $hold_cells] > 0} {
  place_new $hold_cells
  reroute $hold_nets
} else {
  global_route -end_incremental
}

# paths through the new cells
set new_outputs [get_pins -of_objects [get_cells {eco_*}] -filter "direction == output"]
foreach corner [sta::corners] {
  foreach delay {max min} {
    report_checks -through $new_outputs -path_delay $delay -corner [$corner name] -format end \
      -group_path_count 100 > $eco_out/paths_[$corner name]_${delay}.txt
  }
}

# fillers back, and the start's placement status
dict for {name status} $start_status {
  [$block findInst $name] setPlacementStatus $status
}
filler_placement $::env(FILL_CELLS)
check_placement
global_connect

set fillers_after [dict create]
foreach inst [$block getInsts] {
  if {[string match "FILLER*" [$inst getName]]} {
    dict set fillers_after [$inst getName] "[[$inst getMaster] getName] [$inst getLocation]"
  }
}
set fillers_removed 0
dict for {name place} $fillers_before {
  if {![dict exists $fillers_after $name] || [dict get $fillers_after $name] ne $place} {
    puts $changes "filler removed $name $place"
    incr fillers_removed
  }
}
dict for {name place} $fillers_after {
  if {![dict exists $fillers_before $name] || [dict get $fillers_before $name] ne $place} {
    puts $changes "filler added $name $place"
  }
}
puts "eco: [llength $added_insts] cells added, $fillers_removed fillers replaced"

detailed_route -output_drc $eco_out/route_drc.rpt -bottom_routing_layer $::env(MIN_ROUTING_LAYER) \
  -top_routing_layer $::env(MAX_ROUTING_LAYER) -verbose 1
check_antennas -report_file $eco_out/antennas.txt
if {![design_is_routed]} { error "eco: unrouted nets" }

close $changes
orfs_write_db $::env(RESULTS_DIR)/5_eco.odb
