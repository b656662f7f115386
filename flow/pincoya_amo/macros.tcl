set block [ord::get_db_block]

set slices {}
set srams {}
foreach inst [$block getInsts] {
  switch [[$inst getMaster] getName] {
    amo_slice { lappend slices [list [$inst getName] $inst] }
    fakeram_256x128 { lappend srams $inst }
  }
}
if {[llength $slices] != 8 || [llength $srams] != 1} {
  error "macros: expected 8 slices and 1 SRAM, found [llength $slices] and [llength $srams]"
}

# Slices 0 to 3 form the north row and 4 to 7 the south row, each in column
# order from the west. The south row is mirrored (MX), so every slice has its
# request and reply pins on the spine and its bank pins on its die edge.
# Every macro is left for place_macro to snap, which puts its pins on the
# routing tracks of their layers. At the exact site and row origins the slices'
# M5 pins and the SRAM's M4 pins fell between two tracks, and the router found
# no way into them.
foreach pair [lsort -dictionary -index 0 $slices] {
  lassign $pair name inst
  if {![regexp {(\d+)$} $name -> index]} {
    error "macros: slice $name has no index"
  }
  set x [lindex $::env(SLICE_COLUMNS) [expr {$index % 4}]]
  if {$index < 4} {
    place_macro -macro_name $name -location [list $x $::env(NORTH_ROW_Y)] -orientation R0
  } else {
    place_macro -macro_name $name -location [list $x $::env(SOUTH_ROW_Y)] -orientation MX
  }
  $inst setPlacementStatus FIRM
}

# SRAM unrotated at the east end of the spine, its pin edge (west) facing the
# translation logic
set sram [lindex $srams 0]
place_macro -macro_name [$sram getName] -location $::env(SRAM_ORIGIN) -orientation R0
$sram setPlacementStatus FIRM
