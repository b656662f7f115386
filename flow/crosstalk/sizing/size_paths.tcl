# Sizes on the late paths of the crosstalk bound. On the bound's scaled
# extraction, the worst path below SIZE_TARGET ps gets its driver with the
# slowest output edge one size up in its own kind and threshold voltage (a
# hold buffer becomes a buffer), where the cell's room (room.txt) allows; a
# size is kept only where the endpoint gains slack. The sizes go to sizes.txt
# as instance, master at the start, new master, and the endpoint and slack
# before each size. Cells inside the slices are left alone, since their layout
# is frozen. Hold is not judged here: the sizes are timed at FF with the
# coupling grounded afterwards.
source [file join [file dirname [info script]] .. .. targets load_flat.tcl]
source [file join [file dirname [info script]] tables.tcl]

set target $::env(SIZE_TARGET)
set kinds {
  INV {x1 x2 x3 x4 x5 x6 x8 x11 x13}
  BUF {x2 x3 x4 x5 x6f x8 x10 x12f x16f}
}

array set room {}
array set start {}
set table [open $::env(SIZE_ROOM)/room.txt]
foreach line [split [read $table] "\n"] {
  if {[llength $line] == 3} {
    lassign $line name master free
    set room($name) $free
    set start($name) $master
  }
}
close $table
array set width [read_widths $::env(SIZE_ROOM)]

proc next_size {master} {
  global kinds
  if {![regexp {^(INV|BUF|HB)([0-9a-z]+)_ASAP7_75t_([A-Z]+)$} $master -> kind size vt]} {
    return ""
  }
  if {$kind eq "HB"} {
    return BUFx2_ASAP7_75t_$vt
  }
  set sizes [dict get $kinds $kind]
  set index [lsearch -exact $sizes $size]
  if {$index < 0 || $index + 1 >= [llength $sizes]} {
    return ""
  }
  return ${kind}[lindex $sizes [expr {$index + 1}]]_ASAP7_75t_$vt
}

proc fits {name master} {
  global room width start
  if {![info exists room($name)]} {
    return 0
  }
  return [expr {$width($master) - $width($start($name)) <= $room($name)}]
}

proc path_slack {endpoint} {
  get_property [lindex [find_timing_paths -to $endpoint -path_delay max] 0] slack
}

# sizes already chosen, from an earlier mode
set chosen [dict create]
if {[info exists ::env(SIZE_START)] && $::env(SIZE_START) ne ""} {
  foreach row [apply_sizes $::env(SIZE_START)] {
    lassign $row name - master why
    dict set chosen $name [list $master $why]
  }
}

set log [open $::env(TIMING_OUT)/size_paths.log w]
set refused {}
for {set round 0} {$round < 200} {incr round} {
  set path [lindex [find_timing_paths -path_delay max -group_path_count 1 -endpoint_path_count 1 \
    -slack_max $target] 0]
  if {$path eq ""} {
    break
  }
  set slack [get_property $path slack]
  set endpoint [get_property $path endpoint]
  set best ""
  set best_slew 0
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    if {[get_property $pin direction] ne "output" || ![llength [get_cells -quiet -of_objects $pin]]} continue
    set cell [get_cells -of_objects $pin]
    set name [get_full_name $cell]
    if {[string match "u_slice*" $name] || $name in $refused} continue
    set next [next_size [get_property $cell ref_name]]
    if {$next eq "" || ![llength [get_lib_cells -quiet */$next]] || ![fits $name $next]} continue
    set slew [get_property $pin slew_max]
    if {$slew > $best_slew} {
      set best $cell
      set best_slew $slew
      set best_next $next
    }
  }
  if {$best eq ""} {
    puts $log [format "no size left on the path to %s at %.1f ps" [get_full_name $endpoint] $slack]
    break
  }
  set name [get_full_name $best]
  set old [get_property $best ref_name]
  replace_cell $best [lindex [get_lib_cells */$best_next] 0]
  set new_slack [path_slack $endpoint]
  if {$new_slack <= $slack + 0.5} {
    replace_cell $best [lindex [get_lib_cells */$old] 0]
    lappend refused $name
    puts $log [format "refused %s %s -> %s (%.1f -> %.1f ps)" $name $old $best_next $slack $new_slack]
    continue
  }
  puts $log [format "kept %s %s -> %s (%.1f -> %.1f ps) %s" $name $old $best_next $slack $new_slack \
    [get_full_name $endpoint]]
  if {![dict exists $chosen $name]} {
    dict set chosen $name [list $best_next [format "path to %s, %.1f ps before this size" \
      [get_full_name $endpoint] $slack]]
  } else {
    dict set chosen $name [list $best_next [lindex [dict get $chosen $name] 1]]
  }
}
close $log

set out [open $::env(TIMING_OUT)/sizes.txt w]
dict for {name entry} $chosen {
  puts $out [join [list $name $start($name) {*}$entry] \t]
}
close $out
report_wns
