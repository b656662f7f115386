source [file dirname [info script]]/ports.tcl

set top $::env(HANDOFF_TOP)
read_liberty $::env(HANDOFF_LIB)
set cells [get_lib_cells -quiet */*]
if {[llength $cells] != 1 || [get_name [lindex $cells 0]] ne $top} {
  error "liberty: $::env(HANDOFF_LIB) holds [lmap cell $cells {get_name $cell}], not $top alone"
}

set bits {}
set buses {}
foreach pin [get_lib_pins */$top/*] {
  if {[$pin is_bus]} {
    dict set buses [get_name $pin] [llength [get_lib_pins */$top/[get_name $pin]\[*\]]]
  } else {
    dict set bits [get_name $pin] [string toupper [get_property $pin direction]]
  }
}

set rtl [rtl_ports $::env(HANDOFF_RTL_PORTS) $top]
fail_on_differences "liberty: $::env(HANDOFF_LIB)" [concat \
  [port_differences "model" [dict get $rtl bits] $bits] \
  [port_differences "model's buses" [dict get $rtl buses] $buses]]

puts "liberty: $::env(HANDOFF_LIB) has [dict size $bits] pins and [dict size $buses] buses as in the RTL"
