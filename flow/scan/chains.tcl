# Scan chains stitched by location. SDFH has only QN, so every stage inverts.

proc scan_driver {net} {
  if {$net eq "NULL"} {
    return ""
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      return $bterm
    }
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

# The single data input of a buffer, an inverter or a clock gate, or "" for any
# other cell.
proc scan_through_input {inst} {
  set master [[$inst getMaster] getName]
  if {[string match ICG* $master]} {
    return [$inst findITerm CLK]
  }
  if {![regexp {^(BUF|INV|HB)} $master]} {
    return ""
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      return $iterm
    }
  }
  return ""
}

# What drives a pin once buffers, inverters and clock gates are stepped over:
# a port (dbBTerm), a cell output (dbITerm) or "".
proc scan_source {iterm} {
  set net [$iterm getNet]
  for {set step 0} {$step < 32} {incr step} {
    set driver [scan_driver $net]
    if {$driver eq "" || [string match *dbBTerm* $driver]} {
      return $driver
    }
    set input [scan_through_input [$driver getInst]]
    if {$input eq ""} {
      return $driver
    }
    set net [$input getNet]
  }
  return ""
}

# Name of the clock port behind a flip-flop, or "".
proc scan_clock_port {inst} {
  set source [scan_source [$inst findITerm CLK]]
  if {$source ne "" && [string match *dbBTerm* $source]} {
    return [$source getName]
  }
  return ""
}

# A synchronizer's first stage takes its data straight from one of the given
# asynchronous input ports or from a flip-flop of another clock.
proc scan_first_stage {inst clock asynchronous_inputs} {
  set source [scan_source [$inst findITerm D]]
  if {$source eq ""} {
    return 0
  }
  if {[string match *dbBTerm* $source]} {
    return [expr {[$source getName] in $asynchronous_inputs}]
  }
  set driver [$source getInst]
  if {![string match *DFF* [[$driver getMaster] getName]] && ![string match SDF* [[$driver getMaster] getName]]} {
    return 0
  }
  expr {[scan_clock_port $driver] ne $clock}
}

proc scan_centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Order by bands of rows (across x) or of columns (across y), alternating
# direction from band to band.
proc scan_order {insts band across} {
  set keyed {}
  foreach inst $insts {
    lassign [scan_centre $inst] x y
    if {$across eq "x"} {
      set along $x
      set index [expr {int($y / $band)}]
    } else {
      set along $y
      set index [expr {int($x / $band)}]
    }
    lappend keyed [list $index [expr {$index % 2 ? -$along : $along}] $inst]
  }
  lmap entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {lindex $entry 2}
}

proc scan_output_net {iterm name} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] $name]
    $iterm connect $net
  }
  return $net
}

# Stitch the flops in the given order from scan_in[chain] to scan_out[chain].
# The RTL ties a spare scan output low, directly or through a port buffer: the
# buffer is kept and takes the chain, and a tie cell left without loads goes.
proc scan_stitch {insts chain} {
  set block [ord::get_db_block]
  set scan_in [$block findBTerm "scan_in\[$chain\]"]
  set source [$scan_in getNet]
  if {$source eq "NULL"} {
    set source [odb::dbNet_create $block "scan_in\[$chain\]"]
    $scan_in connect $source
  }

  foreach inst $insts {
    set scan_input [$inst findITerm SI]
    $scan_input disconnect
    $scan_input connect $source
    set source [scan_output_net [$inst findITerm QN] "[$inst getName]_scan_qn"]
  }

  set scan_out [$block findBTerm "scan_out\[$chain\]"]
  set port_net [$scan_out getNet]
  set driver [scan_driver $port_net]
  set tied ""
  if {$driver ne "" && [regexp {^BUF} [[[$driver getInst] getMaster] getName]]} {
    set input [scan_through_input [$driver getInst]]
    set tied [$input getNet]
    $input disconnect
    $input connect $source
  } else {
    if {$port_net ne "NULL"} {
      $scan_out disconnect
      set tied $port_net
    }
    $scan_out connect $source
  }
  if {$tied ne "" && $tied ne "NULL" && [llength [$tied getBTerms]] == 0} {
    set iterms [$tied getITerms]
    if {[llength $iterms] == 1 && [string match TIE* [[[[lindex $iterms 0] getInst] getMaster] getName]]} {
      odb::dbInst_destroy [[lindex $iterms 0] getInst]
      odb::dbNet_destroy $tied
    } elseif {[llength $iterms] == 0} {
      odb::dbNet_destroy $tied
    }
  }
  utl::info FLW 911 "scan chain $chain: [llength $insts] flip-flops"
}
