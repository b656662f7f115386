# Hold cells for the hold side of the crosstalk bound. At FF on the bound's
# extraction with the coupling grounded, and with the sizes of the late paths
# and the glitch nets already applied (SIZE_START, SIZE_GLITCH), every path
# below SIZE_HOLD_MARGIN ps gets one top-level buffer swapped for the hold
# buffer of the same width and threshold voltage (BUFx2 to HB2xp67, BUFx3 to
# HB3xp67, BUFx4 to HB4xp67 where the widths agree), so that no cell moves.
# Only a buffer with a single load is taken, nearest the path's start, so that
# the swap slows this path alone. A swap is kept where its endpoint gains
# slack. Cells inside the slices are left alone, since their layout is frozen.
# The swaps go to swaps.txt as instance, master at the start, new master, and
# the endpoint and slack before the swap, those of an earlier mode
# (SIZE_HOLD_START) included. Setup is not judged here: the swaps
# are timed at SS with the coupling doubled afterwards.
source [file join [file dirname [info script]] .. .. targets load_flat.tcl]
source [file join [file dirname [info script]] tables.tcl]

set margin $::env(SIZE_HOLD_MARGIN)

array set width [read_widths $::env(SIZE_ROOM)]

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

proc hold_twin {master} {
  global width
  if {![regexp {^BUFx([234])_ASAP7_75t_([A-Z]+)$} $master -> size vt]} {
    return ""
  }
  set twin HB${size}xp67_ASAP7_75t_$vt
  if {![info exists width($twin)] || ![info exists width($master)] || $width($twin) != $width($master)} {
    return ""
  }
  return $twin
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

# swaps already chosen, from an earlier mode
set chosen [dict create]
if {[info exists ::env(SIZE_HOLD_START)] && $::env(SIZE_HOLD_START) ne ""} {
  foreach row [apply_sizes $::env(SIZE_HOLD_START)] {
    lassign $row name old twin why
    dict set chosen $name [list $old $twin $why]
  }
}

set log [open $::env(TIMING_OUT)/hold_swaps.log w]
puts $log "$sized cells sized and [dict size $chosen] swapped first"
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
      if {[string match "u_slice*" $name] || $name in $refused || [dict exists $chosen $name]} continue
      set twin [hold_twin [get_property $cell ref_name]]
      if {$twin eq "" || ![llength [get_lib_cells -quiet */$twin]] || ![single_load $pin]} continue
      set pick $cell
      break
    }
    if {$pick eq ""} {
      puts $log [format "no swap left on the path to %s at %.1f ps" [get_full_name $endpoint] $slack]
      continue
    }
    set name [get_full_name $pick]
    set old [get_property $pick ref_name]
    replace_cell $pick [lib_cell $twin]
    set new_slack [hold_slack $endpoint]
    if {$new_slack <= $slack + 0.5} {
      replace_cell $pick [lib_cell $old]
      lappend refused $name
      puts $log [format "refused %s %s -> %s (%.1f -> %.1f ps)" $name $old $twin $slack $new_slack]
      continue
    }
    puts $log [format "kept %s %s -> %s (%.1f -> %.1f ps) %s" $name $old $twin $slack $new_slack \
      [get_full_name $endpoint]]
    dict set chosen $name [list $old $twin [format "hold path to %s, %.1f ps before this swap" \
      [get_full_name $endpoint] $slack]]
    incr swapped
  }
  if {!$swapped} {
    break
  }
}
set worst [lindex [find_timing_paths -path_delay min -group_path_count 1 -endpoint_path_count 1] 0]
puts $log [format "%d swaps, worst hold %.1f ps at %s" [dict size $chosen] [get_property $worst slack] \
  [get_full_name [get_property $worst endpoint]]]
close $log

set out [open $::env(TIMING_OUT)/swaps.txt w]
dict for {name entry} $chosen {
  puts $out [join [list $name {*}$entry] \t]
}
close $out
