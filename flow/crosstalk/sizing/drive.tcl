# Drive resistance of every logic cell's output at the corner of the libraries
# given, as the glitch screen takes it (the larger of rise and fall).
foreach lib $::env(TIMING_LIBS) {
  read_liberty $lib
}
set out [open $::env(DRIVE_OUT) w]
foreach cell [get_lib_cells */*] {
  set name [get_name $cell]
  if {![regexp {^(INV|BUF|HB|AND|OR|AO|OA|NAND|NOR|AOI|OAI|XOR|XNOR)} $name]} continue
  foreach port [get_lib_pins -of_objects $cell] {
    if {[get_property $port direction] ne "output"} continue
    puts $out "$name [format %.4f [expr {max([get_property $port drive_resistance_max_rise], \
      [get_property $port drive_resistance_max_fall])}]]"
  }
}
close $out
