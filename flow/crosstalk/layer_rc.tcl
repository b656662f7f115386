# The platform's wire values, then the crosstalk bound's loads at each corner.
# Most of a routed signal wire's capacitance is to its neighbours, so the
# repairs time setup with that part grown as the bound grows it, and hold with
# it gone, instead of leaving both to a later cure.
source $::env(PLATFORM_DIR)/setRC.tcl

set slow_scale $::env(CROSSTALK_SLOW_SCALE)
set fast_scale $::env(CROSSTALK_FAST_SCALE)
set rc_file [open $::env(PLATFORM_DIR)/setRC.tcl]
set rc_lines [split [read $rc_file] "\n"]
close $rc_file

# signal layers
set scaled 0
foreach line $rc_lines {
  if {[regexp {^set_layer_rc -layer (M[2-9]) -resistance (\S+) -capacitance (\S+)} $line -> layer resistance capacitance]} {
    set_layer_rc -corner slow -layer $layer -resistance $resistance -capacitance [expr {$capacitance * $slow_scale}]
    set_layer_rc -corner fast -layer $layer -resistance $resistance -capacitance [expr {$capacitance * $fast_scale}]
    incr scaled
  }
  if {[regexp {^set_wire_rc -signal -resistance (\S+) -capacitance (\S+)} $line -> resistance capacitance]} {
    set_wire_rc -signal -corner slow -resistance $resistance -capacitance [expr {$capacitance * $slow_scale}]
    set_wire_rc -signal -corner fast -resistance $resistance -capacitance [expr {$capacitance * $fast_scale}]
    incr scaled
  }
}
if {$scaled < 6} {
  error "crosstalk wire values: only $scaled signal layers found in the platform's RC file"
}
