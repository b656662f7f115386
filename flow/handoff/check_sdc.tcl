foreach lib $::env(HANDOFF_LIBS) {
  read_liberty $lib
}
set top $::env(HANDOFF_TOP)
set out $::env(HANDOFF_OUT)
file mkdir $out

# One link a file, since a new link starts with no constraints. The globals
# that a file sets are dropped after it, so that no later file is read with
# them.
proc constraints_as_read {files grade written} {
  global top
  read_verilog $::env(HANDOFF_NETLIST)
  link_design $top
  set ::env(SPEED_GRADE) $grade
  set before [info globals]
  foreach file $files {
    read_sdc $file
  }
  foreach name [info globals] {
    if {$name ni $before} {
      unset ::$name
    }
  }
  set period [get_property [get_clocks clk] period]
  write_sdc -no_timestamp $written
  set handle [open $written]
  set text [read $handle]
  close $handle
  list $period $text
}

set handle [open $::env(HANDOFF_SDC_LIST)]
set modes [lsearch -all -inline -not [split [read $handle] "\n"] {}]
close $handle
if {![llength $modes]} {
  error "sdc: $::env(HANDOFF_SDC_LIST) lists no mode"
}

# Warnings from here on mean that a file was not read as meant.
puts "sdc: reading [llength $modes] mode files and their sources"
foreach entry $modes {
  lassign [split $entry \t] grade mode written sources
  set name [file rootname [file tail $written]]

  # The written file is read with SPEED_GRADE naming no grade, so that any
  # selection left in it stops the read.
  set source_text [lindex [constraints_as_read $sources $grade $out/$name.source.sdc] 1]
  lassign [constraints_as_read [list $written] none $out/$name.written.sdc] period text
  if {$text ne $source_text} {
    error "sdc: $written does not read as $sources at SPEED_GRADE $grade (compare $out/$name.source.sdc and $out/$name.written.sdc)"
  }
  puts "sdc: [file tail $written] reads as $mode at SPEED_GRADE $grade, clk [format %.0f $period] ps"
}
