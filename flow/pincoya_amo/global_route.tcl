# Global route straight after placement, without a clock tree, since only the
# spine's wiring is judged here.

source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_place.odb 3_place.sdc
source $::env(FASTROUTE_TCL)

set reports $::env(REPORTS_DIR)
set guides $::env(RESULTS_DIR)/groute.guide
global_route -congestion_report_file $reports/groute_congestion.rpt -allow_congestion -verbose \
  -guide_file $guides

estimate_parasitics -global_routing
set summary [open $reports/groute_summary.txt w]
puts $summary [format "wns %.1f ps" [sta::worst_slack -max]]
puts $summary [format "tns %.1f ps" [sta::total_negative_slack -max]]
close $summary

# map of M4 and M6 use
# Each bin is 10 um wide and 5 um tall. Its figure is the wire length that the
# guides put on M4 and M6 in the bin, over the length that the tracks there can
# take after the routing adjustment, in tenths: 9 means 90% or more, and X a
# bin over its capacity. Macro areas and power straps are not taken off the
# capacity, so only the spine and strips read true.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
lassign [ord::get_die_area] die_left die_bottom die_right die_top
set bin_width 10.0
set bin_height 5.0
set columns [expr {int(ceil($die_right / $bin_width))}]
set rows [expr {int(ceil($die_top / $bin_height))}]
set adjustment 0.25
set tracks_per_micron [expr {1 / 0.048 + 1 / 0.064}]
set capacity [expr {$bin_width * $bin_height * $tracks_per_micron * (1 - $adjustment)}]

set use [dict create]
set spine_bottom $::env(SPINE_BOTTOM)
set spine_top $::env(SPINE_TOP)
set stream [open $guides]
while {[gets $stream line] >= 0} {
  if {[llength $line] != 5} continue
  lassign $line x1 y1 x2 y2 layer
  if {$layer ne "M4" && $layer ne "M6"} continue
  set left [expr {$x1 / double($dbu)}]
  set right [expr {$x2 / double($dbu)}]
  set row [expr {int(($y1 + $y2) / 2.0 / $dbu / $bin_height)}]
  for {set column [expr {int($left / $bin_width)}]} {$column * $bin_width < $right} {incr column} {
    set overlap [expr {min($right, ($column + 1) * $bin_width) - max($left, $column * $bin_width)}]
    set key "$row $column"
    set before [expr {[dict exists $use $key] ? [dict get $use $key] : 0.0}]
    dict set use $key [expr {$before + $overlap}]
  }
}
close $stream

# Picture colours run from dark blue (empty) through green and yellow to
# orange at 90%, and red marks a bin over its capacity.
proc bin_colour {share} {
  if {$share >= 1.0} {
    return "255 0 0"
  }
  set stops {{0.0 20 20 90} {0.3 30 140 200} {0.5 40 180 60} {0.7 230 220 40} {0.9 250 140 20} {1.0 250 140 20}}
  for {set index 1} {$index < [llength $stops]} {incr index} {
    lassign [lindex $stops [expr {$index - 1}]] low red_low green_low blue_low
    lassign [lindex $stops $index] high red_high green_high blue_high
    if {$share <= $high} {
      set part [expr {($share - $low) / ($high - $low)}]
      return [lmap a [list $red_low $green_low $blue_low] b [list $red_high $green_high $blue_high] {
        expr {int($a + ($b - $a) * $part)}
      }]
    }
  }
}

set map [open $reports/groute_spine.txt w]
puts $map "M4 and M6 use in tenths of capacity, 10 x 5 um bins, north at the top; S marks spine rows"
set spine_worst 0.0
set pixels {}
for {set row [expr {$rows - 1}]} {$row >= 0} {incr row -1} {
  set middle [expr {($row + 0.5) * $bin_height}]
  set in_spine [expr {$middle > $spine_bottom && $middle < $spine_top}]
  set text ""
  for {set column 0} {$column < $columns} {incr column} {
    set share [expr {[dict exists $use "$row $column"] ? [dict get $use "$row $column"] / $capacity : 0.0}]
    if {$in_spine} {
      set spine_worst [expr {max($spine_worst, $share)}]
      lappend pixels [bin_colour $share]
    }
    append text [expr {$share >= 1.0 ? "X" : int($share * 10)}]
  }
  puts $map [format "%s %6.1f %s" [expr {$in_spine ? "S" : " "}] [expr {$row * $bin_height}] $text]
}
puts $map [format "worst spine bin %.0f%%" [expr {100 * $spine_worst}]]
close $map

# the spine rows as a plain colour image, one pixel a bin
set picture [open $reports/groute_spine.ppm w]
puts $picture "P3\n$columns [expr {[llength $pixels] / $columns}]\n255"
puts $picture [join $pixels "\n"]
close $picture
