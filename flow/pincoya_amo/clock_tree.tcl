# settings that name the layout tool's own commands, from the tool layer; the
# database keeps them for the later stages
if {[info exists ::env(TOP_TOOL_SETTINGS)]} {
  source $::env(TOP_TOOL_SETTINGS)
}

# The tree runs on M5 and M6 once routed, so its wires are estimated with M5's
# resistance (19 ohm/um) in place of the platform's 51 ohm/um.
set_wire_rc -clock -layer M5

# buffers
set_cts_config -buf_list {BUFx12f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx6f_ASAP7_75t_L} \
  -root_buf BUFx16f_ASAP7_75t_L

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set row_height [expr {round(0.270 * $dbu)}]

# slice clock gates at the slice clock pins
# Each slice's gate stands in the spine right at the middle of the slice's
# spine edge, so the gated net is a stub and the trunk taps the gate.
set gates {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "amo_slice"} continue
  set pin [$inst findITerm clk]
  set gate ""
  foreach iterm [[$pin getNet] getITerms] {
    if {[$iterm isOutputSignal]} {
      set gate [$iterm getInst]
    }
  }
  if {$gate eq "" || ![string match ICG* [[$gate getMaster] getName]]} {
    utl::error FLW 930 "the clock of [$inst getName] comes from no clock gate"
  }
  set box [$pin getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2 - [[$gate getMaster] getWidth] / 2}]
  if {[$inst getOrient] eq "MX"} {
    set y [expr {[$box yMax] + $row_height}]
  } else {
    set y [expr {[$box yMin] - 2 * $row_height}]
  }
  $gate setLocation $x $y
  $gate setPlacementStatus PLACED
  lappend gates $gate
}
detailed_placement
foreach gate $gates {
  $gate setPlacementStatus FIRM
}
utl::info FLW 931 "[llength $gates] slice clock gates placed at the slice clock pins"

# The tree builder would put the SRAM on the slices' macro tree, early against
# the registers that it talks to. Its clock pin is taken off here and joins
# the register tree after the build.
set ::sram_clock_pins {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "fakeram_256x128"} continue
  set pin [$inst findITerm clk]
  lappend ::sram_clock_pins [list $pin [[$pin getNet] getName]]
  $pin disconnect
}
