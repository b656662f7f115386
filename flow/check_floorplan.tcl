# Every miss is printed, and the script then exits 1.

set platform $env(PLATFORM_DIR)/lef
set failures 0

proc fail {text} {
  global failures
  puts "FAIL: $text"
  incr failures
}

proc area_um2 {box dbu} {
  expr {double([$box dx]) * [$box dy] / $dbu / $dbu}
}

proc load_def {file} {
  global platform
  set db [odb::dbDatabase_create]
  odb::read_lef $db $platform/asap7_tech_1x_201209.lef
  foreach vt {R L SL} {
    odb::read_lef $db $platform/asap7sc7p5t_28_${vt}_1x_220121a.lef
  }
  odb::read_def [$db getTech] $file
  [$db getChip] getBlock
}

# flow settings
set config [open $env(FLOW_CONFIG)]
set settings [read $config]
close $config
if {![regexp -line {^export MAX_ROUTING_LAYER = M(\d)} $settings -> top_layer] || $top_layer > 6} {
  fail "the flow's top routing layer is not M6 or lower"
}

# utilization at the floorplan, scan flops and taps counted
set block [load_def $env(FLOORPLAN_DEF)]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}
set utilization [expr {100.0 * $cell_area / [area_um2 $core $dbu]}]
puts [format "floorplan: core %.2f x %.2f um, utilization %.1f%%" \
  [expr {double([$core dx]) / $dbu}] [expr {double([$core dy]) / $dbu}] $utilization]
if {abs($utilization - 58.0) > 2.0} {
  fail [format "utilization %.1f%% at the floorplan, outside 58 +- 2" $utilization]
}
set aspect [expr {double([$core dy]) / [$core dx]}]
if {abs($aspect / (52.0 / 70.0) - 1.0) > 0.05} {
  fail [format "core aspect %.3f, against 0.743 in the plan" $aspect]
}

# the placed slice
set block [load_def $env(PLACED_DEF)]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]

# keep-outs: every cell inside the core, no macro and no blockage
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  if {![$inst isPlaced]} {
    fail "[$inst getName] is not placed"
  } elseif {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    fail "[$inst getName] lies outside the core"
  }
  if {[[$inst getMaster] isBlock]} {
    fail "[$inst getName] is a macro"
  }
}
if {[llength [$block getBlockages]] > 0} {
  fail "the slice has placement blockages"
}

# pin sides: south faces the spine, north the bank
set middle [expr {([$die xMin] + [$die xMax]) / 2}]
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  set pins [$bterm getBPins]
  if {[llength $pins] == 0} {
    if {[$bterm getSigType] ni {POWER GROUND}} {
      fail "$name has no pin"
    }
    continue
  }
  foreach pin $pins {
    foreach box [$pin getBoxes] {
      set layer [[$box getTechLayer] getName]
      if {[$bterm getSigType] in {POWER GROUND}} {
        if {$layer ne "M6"} {
          fail "supply pin of $name on $layer, not M6"
        }
        continue
      }
      if {![regexp {^M(\d)$} $layer -> level] || $level > 6} {
        fail "$name is on $layer"
      }
      set side [expr {[$box yMin] <= [$die yMin] ? "south" : [$box yMax] >= [$die yMax] ? "north" : "east or west"}]
      set want [expr {[string match bk_* $name] ? "north" : "south"}]
      if {$side ne $want} {
        fail "$name is on the $side edge, not the $want"
      }
      if {$name eq "clk" && abs(([$box xMin] + [$box xMax]) / 2 - $middle) > 2 * $dbu} {
        fail "clk is not at the middle of the spine edge"
      }
    }
  }
}
foreach supply {VDD_SW VSS} {
  if {[$block findBTerm $supply] eq "NULL"} {
    fail "no $supply pin"
  }
}

# routing layers of the supply grid
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      set layer [$box getTechLayer]
      if {$layer ne "NULL" && [regexp {^M(\d)$} [$layer getName] -> level] && $level > 6} {
        fail "[$net getName] has a wire on [$layer getName]"
        break
      }
    }
  }
}

# scan chains: scan_in[i] to scan_out[i] through SI and QN, with the buffers
# and inverters that the resizer puts on the way
proc next_scan_input {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set master [[$iterm getInst] getMaster]
    if {[string match SDFH* [$master getName]] && [[$iterm getMTerm] getName] eq "SI"} {
      lappend found $iterm
    } elseif {[regexp {^(BUF|HB|INV)} [$master getName]]} {
      set output [[$iterm getInst] findITerm Y]
      if {[$output getNet] ne "NULL"} {
        lappend found {*}[next_scan_input [$output getNet]]
      }
    }
  }
  return $found
}

proc reaches_port {net port} {
  if {$port in [lmap bterm [$net getBTerms] {$bterm getName}]} {
    return 1
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [regexp {^(BUF|HB|INV)} [[[$iterm getInst] getMaster] getName]]} {
      set output [[$iterm getInst] findITerm Y]
      if {[$output getNet] ne "NULL" && [reaches_port [$output getNet] $port]} {
        return 1
      }
    }
  }
  return 0
}

set scan_flops 0
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    incr scan_flops
  }
}
set chained 0
set chains 0
foreach bterm [$block getBTerms] {
  if {![regexp {^scan_in\[(\d+)\]$} [$bterm getName] -> chain]} continue
  set net [$bterm getNet]
  set length 0
  set seen [dict create]
  while {$net ne "NULL"} {
    set inputs [next_scan_input $net]
    if {[llength $inputs] == 0} break
    if {[llength $inputs] > 1} {
      fail "chain $chain forks at net [$net getName]"
      break
    }
    set flop [[lindex $inputs 0] getInst]
    if {[dict exists $seen [$flop getName]]} {
      fail "chain $chain loops at [$flop getName]"
      break
    }
    dict set seen [$flop getName] 1
    incr length
    set net [[$flop findITerm QN] getNet]
  }
  if {$net eq "NULL" || ![reaches_port $net "scan_out\[$chain\]"]} {
    fail "chain $chain does not end at scan_out\[$chain\]"
  }
  puts "chain $chain: $length flip-flops"
  incr chained $length
  incr chains
}
if {$chains != 2} {
  fail "$chains scan chains, not 2"
}
if {$chained != $scan_flops} {
  fail "$chained of $scan_flops scan flip-flops are on a chain"
}

if {$failures > 0} {
  puts "check_floorplan: $failures failures"
  exit 1
}
puts "check_floorplan: passed"
