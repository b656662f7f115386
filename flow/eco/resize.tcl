# Resizing a cell of the start where it stands. The cell keeps its origin and
# orientation and grows to the right, into fill only: the fill under its new
# width is taken out, and the rest of that fill's span is filled again, widest
# cells first, in the threshold voltage of the fill that was there. A cell that
# would cover anything but fill is an error, so that the table that names it is
# mended instead of the placement. The nets on every pin of the cell are
# returned, since its pins move with the new master.
proc eco_resize_in_place {inst new_master_name} {
  set block [ord::get_db_block]
  set new_master [[ord::get_db] findMaster $new_master_name]
  if {$new_master eq "NULL"} {
    utl::error FLW 970 "no cell $new_master_name"
  }
  set old_master [$inst getMaster]
  lassign [$inst getLocation] x y
  set new_right [expr {$x + [$new_master getWidth]}]
  set covered {}
  foreach other [$block getInsts] {
    set box [$other getBBox]
    if {$other eq $inst || [$box yMin] != $y || [$box xMax] <= $x || [$box xMin] >= $new_right} continue
    if {[[$other getMaster] getType] ne "CORE_SPACER"} {
      utl::error FLW 971 "[$other getName] stands where [$inst getName] would grow to $new_master_name"
    }
    lappend covered $other
  }
  set fill_left $new_right
  set fill_right $new_right
  set fill_orient R0
  set fill_status PLACED
  set fill_vt L
  foreach other $covered {
    set box [$other getBBox]
    set fill_right [expr {max($fill_right, [$box xMax])}]
    set fill_orient [$other getOrient]
    set fill_status [$other getPlacementStatus]
    regexp {_ASAP7_75t_([A-Z]+)$} [[$other getMaster] getName] -> fill_vt
    utl::info FLW 972 "fill [$other getName] ([[$other getMaster] getName]) at [$box xMin] [$box yMin] taken out"
    odb::dbInst_destroy $other
  }

  # The swap keeps the cell's origin, so a mirrored cell would grow to the left:
  # its box is put back at the start's lower left corner.
  $inst swapMaster $new_master
  $inst setLocation $x $y
  utl::info FLW 973 "[$inst getName] at $x $y: [$old_master getName] -> $new_master_name"

  set index 0
  set prefix "FILLER_resize_[regsub -all {[^A-Za-z0-9_]} [$inst getName] _]"
  foreach base {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
    set master [[ord::get_db] findMaster ${base}_ASAP7_75t_$fill_vt]
    while {$fill_left + [$master getWidth] <= $fill_right} {
      set name ${prefix}_$index
      set filler [odb::dbInst_create $block $master $name]
      $filler setOrient $fill_orient
      $filler setLocation $fill_left $y
      $filler setPlacementStatus $fill_status
      utl::info FLW 974 "fill $name ([$master getName]) placed at $fill_left $y"
      set fill_left [expr {$fill_left + [$master getWidth]}]
      incr index
    }
  }
  if {$fill_left != $fill_right} {
    utl::warn FLW 975 "[expr {$fill_right - $fill_left}] database units left unfilled right of [$inst getName]"
  }

  set nets {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
      lappend nets $net
    }
  }
  return $nets
}
