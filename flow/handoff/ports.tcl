package require json

# {bits {NAME[INDEX] direction ...} buses {NAME width ...}} of a module's ports
# in the JSON netlist that synthesis writes from the RTL
proc rtl_ports {file module} {
  set handle [open $file]
  set netlist [json::json2dict [read $handle]]
  close $handle
  if {![dict exists $netlist modules $module ports]} {
    error "ports: $file holds no module $module"
  }
  set bits {}
  set buses {}
  dict for {name port} [dict get $netlist modules $module ports] {
    set direction [string toupper [dict get $port direction]]
    set width [llength [dict get $port bits]]
    if {$width == 1 && ![dict exists $port offset]} {
      dict set bits $name $direction
      continue
    }
    set offset [expr {[dict exists $port offset] ? [dict get $port offset] : 0}]
    for {set index $offset} {$index < $offset + $width} {incr index} {
      dict set bits "$name\[$index\]" $direction
    }
    dict set buses $name $width
  }
  if {![dict size $bits]} {
    error "ports: module $module in $file has no ports"
  }
  dict create bits $bits buses $buses
}

# differences between two {name direction} or {name width} lists
proc port_differences {what expected found} {
  set differences {}
  dict for {name value} $expected {
    if {![dict exists $found $name]} {
      lappend differences "$name missing from the $what"
    } elseif {[dict get $found $name] ne $value} {
      lappend differences "$name is [dict get $found $name] in the $what, $value in the RTL"
    }
  }
  dict for {name value} $found {
    if {![dict exists $expected $name]} {
      lappend differences "$name in the $what is no port of the RTL"
    }
  }
  return $differences
}

proc fail_on_differences {what differences} {
  if {[llength $differences]} {
    error "$what: [llength $differences] differences from the RTL: [join [lrange $differences 0 9] {; }]"
  }
}
