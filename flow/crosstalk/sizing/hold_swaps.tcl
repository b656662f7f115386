# Hold cures for the hold side of the crosstalk bound. At FF on the bound's
# extraction with the coupling grounded, and with the sizes of the late paths
# and the glitch nets already applied (SIZE_START, SIZE_GLITCH), every path
# below SIZE_HOLD_MARGIN ps gets one cure on the top-level buffer nearest its
# start that has a single load (hold_cure below), so that only this path
# slows. A cure is kept where its endpoint gains slack. Cells inside the slices
# are left alone, since their layout is frozen. The swaps go to swaps.txt as
# instance, master at the start, new master, and the endpoint and slack before
# the cure, and the delay cells to delays.txt as the buffer that they feed,
# their master and the same cause; those of an earlier mode (the folder
# SIZE_HOLD_START) are included. Setup is not judged here: the cures are timed
# at SS with the coupling doubled afterwards.
source [file join [file dirname [info script]] .. .. targets load_flat.tcl]
source [file join [file dirname [info script]] tables.tcl]

set margin $::env(SIZE_HOLD_MARGIN)

set width [read_widths $::env(SIZE_ROOM)]

proc lib_cell {master} {
  lindex [get_lib_cells */$master] 0
}

# sizes of the late paths (instance, start, new, why) and of the glitch nets
# (net, driver pin, start, bumps, chosen)
set sized 0
if {[info exists ::env(SIZE_START)] && $::env(SIZE_START) ne ""} {
  incr sized [llength [apply_sizes $::env(SIZE_START)]]
}
if {[info exists ::env(SIZE_GLITCH)] && $::env(SIZE_GLITCH) ne ""} {
  set table [open $::env(SIZE_GLITCH)]
  foreach line [lrange [split [read $table] "\n"] 1 end] {
    set fields [split $line "\t"]
    if {[llength $fields] < 4} continue
    set driver [file dirname [lindex $fields 1]]
    set master [lindex $fields end]
    if {$master ne "-" && $master ne [lindex $fields 2]} {
      replace_cell [get_cells $driver] [lib_cell $master]
      incr sized
    }
  }
  close $table
}

# A buffer with one load gets a cure: BUFx2 becomes HB2xp67 of its threshold
# voltage, which has its width, and a larger buffer keeps its master and gets
# an RVT HB1xp67 ahead of its input. A larger buffer drives a long wire, and
# the hold buffer of its width took over 200 ps more at SS there.
proc hold_cure {master} {
  global width
  if {[regexp {^BUFx2_ASAP7_75t_([A-Z]+)$} $master -> vt]} {
    set twin HB2xp67_ASAP7_75t_$vt
    if {[dict exists $width $twin] && [dict get $width $twin] == [dict get $width $master]} {
      return [list swap $twin]
    }
    return ""
  }
  if {[regexp {^BUFx[0-9]+f?_ASAP7_75t_[A-Z]+$} $master]} {
    return [list insert HB1xp67_ASAP7_75t_R]
  }
  return ""
}

# the delay cell ahead of a buffer's input, and its removal
proc insert_delay {buffer master} {
  set pin [get_pins $buffer/A]
  set net [get_nets -of_objects $pin]
  make_instance crosstalk_hold_$buffer [lib_cell $master]
  set new_net [make_net crosstalk_hold_${buffer}_net]
  disconnect_pin $net $pin
  connect_pin $net [get_pins crosstalk_hold_$buffer/A]
  connect_pin $new_net [get_pins crosstalk_hold_$buffer/Y]
  connect_pin $new_net $pin
}

proc remove_delay {buffer} {
  set pin [get_pins $buffer/A]
  set net [get_nets -of_objects [get_pins crosstalk_hold_$buffer/A]]
  set new_net [get_nets -of_objects $pin]
  disconnect_pin $new_net $pin
  disconnect_pin $new_net [get_pins crosstalk_hold_$buffer/Y]
  disconnect_pin $net [get_pins crosstalk_hold_$buffer/A]
  delete_instance [get_cells crosstalk_hold_$buffer]
  delete_net $new_net
  connect_pin $net $pin
}

proc single_load {pin} {
  set loads 0
  foreach other [get_pins -quiet -of_objects [get_nets -of_objects $pin]] {
    if {[get_property $other direction] eq "input"} {
      incr loads
    }
  }
  expr {$loads == 1}
}

proc hold_slack {endpoint} {
  get_property [lindex [find_timing_paths -to $endpoint -path_delay min] 0] slack
}

# swaps and delay cells already chosen, from an earlier mode
set chosen [dict create]
set inserted [dict create]
if {[info exists ::env(SIZE_HOLD_START)] && $::env(SIZE_HOLD_START) ne ""} {
  foreach row [apply_sizes $::env(SIZE_HOLD_START)/swaps.txt] {
    lassign $row name old twin why
    dict set chosen $name [list $old $twin $why]
  }
  set table [open $::env(SIZE_HOLD_START)/delays.txt]
  foreach line [split [read $table] "\n"] {
    if {[string trim $line] eq ""} continue
    lassign [split $line "\t"] name master why
    insert_delay $name $master
    dict set inserted $name [list $master $why]
  }
  close $table
}

set log [open $::env(TIMING_OUT)/hold_swaps.log w]
puts $log "$sized cells sized, [dict size $chosen] swapped and [dict size $inserted] delay cells inserted first"
set refused {}
for {set round 0} {$round < 5} {incr round} {
  set paths [find_timing_paths -path_delay min -group_path_count 2000 -endpoint_path_count 1 -slack_max $margin]
  if {![llength $paths]} {
    break
  }
  set swapped 0
  foreach path $paths {
    set slack [get_property $path slack]
    set endpoint [get_property $path endpoint]
    set pick ""
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      if {[get_property $pin direction] ne "output" || ![llength [get_cells -quiet -of_objects $pin]]} continue
      set cell [get_cells -of_objects $pin]
      set name [get_full_name $cell]
      if {[string match "u_slice*" $name] || $name in $refused || [dict exists $chosen $name]
          || [dict exists $inserted $name]} continue
      set cure [hold_cure [get_property $cell ref_name]]
      if {$cure eq "" || ![llength [get_lib_cells -quiet */[lindex $cure 1]]] || ![single_load $pin]} continue
      set pick $cell
      break
    }
    if {$pick eq ""} {
      puts $log [format "no cure left on the path to %s at %.1f ps" [get_full_name $endpoint] $slack]
      continue
    }
    set name [get_full_name $pick]
    set old [get_property $pick ref_name]
    lassign $cure kind master
    if {$kind eq "swap"} {
      replace_cell $pick [lib_cell $master]
    } else {
      insert_delay $name $master
    }
    set new_slack [hold_slack $endpoint]
    if {$new_slack <= $slack + 0.5} {
      if {$kind eq "swap"} {
        replace_cell $pick [lib_cell $old]
      } else {
        remove_delay $name
      }
      lappend refused $name
      puts $log [format "refused %s %s %s (%.1f -> %.1f ps)" $kind $name $master $slack $new_slack]
      continue
    }
    puts $log [format "kept %s %s %s %s (%.1f -> %.1f ps) %s" $kind $name $old $master $slack $new_slack \
      [get_full_name $endpoint]]
    set why [format "hold path to %s, %.1f ps before this cure" [get_full_name $endpoint] $slack]
    if {$kind eq "swap"} {
      dict set chosen $name [list $old $master $why]
    } else {
      dict set inserted $name [list $master $why]
    }
    incr swapped
  }
  if {!$swapped} {
    break
  }
}
set worst [lindex [find_timing_paths -path_delay min -group_path_count 1 -endpoint_path_count 1] 0]
puts $log [format "%d swaps, %d delay cells, worst hold %.1f ps at %s" [dict size $chosen] [dict size $inserted] \
  [get_property $worst slack] [get_full_name [get_property $worst endpoint]]]
close $log

set out [open $::env(TIMING_OUT)/swaps.txt w]
dict for {name entry} $chosen {
  puts $out [join [list $name {*}$entry] \t]
}
close $out
set out [open $::env(TIMING_OUT)/delays.txt w]
dict for {name entry} $inserted {
  puts $out [join [list $name {*}$entry] \t]
}
close $out
