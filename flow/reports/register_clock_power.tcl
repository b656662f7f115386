# Internal power of each register's clock pin on the sign-off workload: the
# sign-off run's layout, parasitics and activity at TT, with the registers'
# data pins held still.
set run $::env(SIGNOFF_RUN)

foreach lib $::env(POWER_LIBS) {
  read_liberty $lib
}
read_db $run/layout/final.odb
sta::set_path_divider [lindex [exec grep -m1 DIVIDER $run/parasitics/TT.spef] 1]
read_spef $run/parasitics/TT.spef
sta::set_path_divider /
set_cmd_units -time ns -capacitance pF -resistance kOhm
source $run/power/ports.sdc
# the activity file keeps its values in a namespace of its own
namespace eval ::so {}
source $run/activity/activity.tcl

set registers {}
foreach inst [sta::network_leaf_instances] {
  if {[regexp {^(SDF|DFF|ASYNC_DFF)} [get_property $inst ref_name]]} {
    lappend registers $inst
  }
}
if {![llength $registers]} {
  error "no register in $run/layout/final.odb"
}
foreach inst $registers {
  foreach pin [get_pins -of_objects $inst] {
    if {[get_property $pin lib_pin_name] ni {CLK}} {
      sta::set_power_pin_activity $pin 0 0
    }
  }
}

set stream [open $::env(POWER_OUT) w]
foreach inst $registers {
  lassign [sta::instance_power $inst [sta::cmd_scene]] internal switching leakage total
  puts $stream "[string map {\\ {}} [get_full_name $inst]]\t$internal"
}
close $stream
puts "[llength $registers] registers"
