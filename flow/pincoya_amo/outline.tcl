# The outline follows the slice and SRAM abstracts. Its figures go to
# outline.mk, which the later stages read as variables.

set db [ord::get_db]
set tech [$db getTech]

proc microns {value} {
  return [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

set slice [$db findMaster amo_slice]
set sram [$db findMaster fakeram_256x128]
set slice_width [microns [$slice getWidth]]
set slice_height [microns [$slice getHeight]]
set sram_width [microns [$sram getWidth]]
set sram_height [microns [$sram getHeight]]

set row 0.270
set site 0.054
set margin 1.080
proc snap {value pitch} {
  return [expr {$pitch * ceil($value / $pitch - 1e-6)}]
}

# spine height from its east-west wiring on M4 and M6
# The reviewed 70 um stays the least, because it also allows for the grid's
# via stacks and pin access, which the router's adjustment leaves out.
set long_nets 1250
set adjustment 0.25
set occupancy 0.7
set tracks 0.0
foreach name {M4 M6} {
  set tracks [expr {$tracks + 1.0 / [microns [[$tech findLayer $name] getPitchY]]}]
}
set usable [expr {$tracks * (1 - $adjustment)}]
set spine_least [expr {max(70.0, ceil($long_nets / ($usable * $occupancy)))}]

# strips and channels
set edge_strip 4.0
set west_strip 35.0
set channel 8.0
set sram_gap 2.0
set east_least [expr {$channel + $sram_width + $sram_gap}]
set width_least [expr {$west_strip + 4 * $slice_width + 3 * $channel + $east_least}]

# The outline is 2:1. Its height follows from the spine, so a width that the
# columns need beyond twice that height raises the spine.
set spine [expr {max($spine_least, $width_least / 2 - 2 * ($edge_strip + $slice_height))}]
set south_y [expr {$margin + [snap [expr {$edge_strip - $margin}] $row]}]
set spine_bottom [expr {$south_y + [snap $slice_height $row]}]
set spine_top [expr {$spine_bottom + [snap $spine $row]}]
set north_y $spine_top
set die_height [expr {$north_y + [snap $slice_height $row] + $south_y}]
set die_width [snap [expr {2 * $die_height}] $site]

# slice columns from the west strip, SRAM at the east end of the spine
set columns {}
for {set column 0} {$column < 4} {incr column} {
  lappend columns [snap [expr {$west_strip + $column * ($slice_width + $channel)}] $site]
}
set slices_east [expr {[lindex $columns end] + $slice_width}]
set sram_x [snap [expr {$die_width - $margin - $sram_gap - $sram_width}] $site]
set sram_y [snap [expr {($spine_bottom + $spine_top - $sram_height) / 2}] $row]
set east_column [expr {$die_width - $slices_east}]

puts [format "outline: die %.3f x %.3f um, spine %.3f um (tracks %.1f per um, least %.1f)" \
  $die_width $die_height [expr {$spine_top - $spine_bottom}] $usable $spine_least]
puts [format "outline: slice %.3f x %.3f um, channels %.1f um, west strip %.3f um, east column %.3f um" \
  $slice_width $slice_height $channel [lindex $columns 0] $east_column]

set out [open $::env(WORK_HOME)/outline.mk w]
puts $out [format "export DIE_AREA = 0 0 %.3f %.3f" $die_width $die_height]
puts $out [format "export CORE_AREA = %.3f %.3f %.3f %.3f" $margin $margin \
  [expr {$die_width - $margin}] [expr {$die_height - $margin}]]
puts $out [format "export SPINE_BOTTOM = %.3f" $spine_bottom]
puts $out [format "export SPINE_TOP = %.3f" $spine_top]
puts $out [format "export SOUTH_ROW_Y = %.3f" $south_y]
puts $out [format "export NORTH_ROW_Y = %.3f" $north_y]
puts $out "export SLICE_COLUMNS = [lmap x $columns {format %.3f $x}]"
puts $out [format "export SRAM_ORIGIN = %.3f %.3f" $sram_x $sram_y]
close $out
