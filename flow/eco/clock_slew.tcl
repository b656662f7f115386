# The SRAM's clock pin (25 fF) joins the leaf of the nearest ungated register
# after the tree is built, so that leaf's buffer was sized for its registers
# alone. The buffer goes one size up in the tree's own list, where it stands,
# and the fill that the larger cell covers is taken out and the rest of its
# span filled again.
set block [ord::get_db_block]
set sink [$block findInst {u_translation.sweep_index[3]$_DFFE_PP_}]
if {$sink eq "NULL"} {
  utl::error FLW 960 "no register u_translation.sweep_index\[3\]"
}
set leaf_net [[$sink findITerm CLK] getNet]
set leaf_buffer ""
foreach iterm [$leaf_net getITerms] {
  if {[$iterm isOutputSignal]} {
    set leaf_buffer [$iterm getInst]
  }
}
if {$leaf_buffer eq "" || [[$leaf_buffer getMaster] getName] ne "BUFx6f_ASAP7_75t_L"} {
  utl::error FLW 961 "[$leaf_net getName] is not driven by a BUFx6f_ASAP7_75t_L leaf buffer"
}
set input_net [[$leaf_buffer findITerm A] getNet]
set old_master [$leaf_buffer getMaster]
set new_master [[ord::get_db] findMaster BUFx8_ASAP7_75t_L]

# fill under the larger cell
lassign [$leaf_buffer getLocation] x y
set new_right [expr {$x + [$new_master getWidth]}]
set covered {}
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  if {$inst eq $leaf_buffer || [$box yMin] != $y || [$box xMax] <= $x || [$box xMin] >= $new_right} continue
  if {[[$inst getMaster] getType] ne "CORE_SPACER"} {
    utl::error FLW 962 "[$inst getName] stands where [$leaf_buffer getName] would grow"
  }
  lappend covered $inst
}
set fill_left $new_right
set fill_right $new_right
set fill_orient R0
set fill_status PLACED
set fill_vt L
foreach inst $covered {
  set box [$inst getBBox]
  set fill_right [expr {max($fill_right, [$box xMax])}]
  set fill_orient [$inst getOrient]
  set fill_status [$inst getPlacementStatus]
  regexp {_ASAP7_75t_([A-Z]+)$} [[$inst getMaster] getName] -> fill_vt
  utl::info FLW 963 "fill [$inst getName] ([[$inst getMaster] getName]) at [$box xMin] [$box yMin] taken out"
  odb::dbInst_destroy $inst
}

# resize
$leaf_buffer swapMaster $new_master
utl::info FLW 964 "[$leaf_buffer getName] at $x $y: [$old_master getName] -> [$new_master getName],\
  driving [$leaf_net getName] ([expr {[llength [$leaf_net getITerms]] - 1}] clock pins)"

# fill the rest of the span, widest cells first
set index 0
foreach base {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
  set master [[ord::get_db] findMaster ${base}_ASAP7_75t_$fill_vt]
  while {$fill_left + [$master getWidth] <= $fill_right} {
    set name FILLER_clock_slew_$index
    set filler [odb::dbInst_create $block $master $name]
    $filler setOrient $fill_orient
    $filler setLocation $fill_left $y
    $filler setPlacementStatus $fill_status
    utl::info FLW 965 "fill $name ([$master getName]) placed at $fill_left $y"
    set fill_left [expr {$fill_left + [$master getWidth]}]
    incr index
  }
}
if {$fill_left != $fill_right} {
  utl::warn FLW 966 "[expr {$fill_right - $fill_left}] database units left unfilled right of [$leaf_buffer getName]"
}

# nets whose pins moved
if {[info exists ::changed_nets]} {
  lappend ::changed_nets $leaf_net $input_net
}
utl::info FLW 967 "to reroute: [$input_net getName] [$leaf_net getName]"
