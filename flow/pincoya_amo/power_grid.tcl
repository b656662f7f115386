# supplies
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
add_global_connection -net VDD_SW -inst_pattern {.*} -pin_pattern {^VDD_SW$} -power
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS -secondary_power VDD_SW

lassign [ord::get_core_area] core_left core_bottom core_right core_top
lassign [ord::get_die_area] die_left die_bottom die_right die_top
set slice_height [expr {$::env(SPINE_BOTTOM) - $::env(SOUTH_ROW_Y)}]

# bump map
set columns {}
set source [open $::env(TOP_FLOW_DIR)/bumps.csv]
foreach line [split [read $source] "\n"] {
  if {$line eq "" || [string match #* $line] || [string match bump,* $line]} continue
  lassign [split $line ,] name net x y
  if {$x <= $die_left || $x >= $die_right || $y <= $die_bottom || $y >= $die_top} {
    error "power grid: bump $name at $x $y lies outside the die; derive the bump map for this outline"
  }
  if {$net eq "VDD" && ($y < $::env(SPINE_BOTTOM) || $y > $::env(SPINE_TOP))} {
    error "power grid: VDD bump $name at $x $y is not over the spine"
  }
  dict set columns $x [expr {$net eq "VSS" ? "ground" : "power"}]
}
close $source

# rails on M1 and M2, thin straps on M5 under the top's logic
# The VDD and VSS straps on M5 stand half a pitch apart, not side by side.
# Each takes an M4 pad at every rail it meets, and a pair inside one routing
# cell took up to a third of its M4 tracks, which overflowed the spine there.
define_pdn_grid -name top -voltage_domains CORE
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.12 -pitch 5.4 -offset 0.3 -nets VDD
add_pdn_stripe -grid top -layer M5 -width 0.12 -pitch 5.4 -offset 3.0 -nets VSS

# Every strap is listed, so that the floorplan step can find the ones that the
# grid builder leaves out.
set ::grid_straps {}

# M8 bands across the die, offsets to the straps' centre lines
# Over the slice rows M8 carries VDD_SW and VSS for the slices and VDD, which
# crosses the slices to the channels. Over the spine and in the edge strips it
# carries VDD and VSS only. VDD_SW comes nearest the die edges, so that the M9
# straps under the outer bump rows reach them. All of VDD spreads sideways on
# the middle bands from the five bumps of the spine row, so their straps are
# 1.8 um wide, just under the width from which the rules ask two cuts for each
# connection. Wider straps, or slice-row bands closer than 4 um, lost whole
# straps of their second and third nets in the grid builder.
# The spine's step of 3.9 um leaves about 1 um between its outer straps and the
# slices, whose spine-side pins the router reaches there. With 0.1 um the outer
# stacks shorted the router's wires to those pins. Each M5 strap under an M8
# strap of its net takes a via stack that blocks M6 tracks, so the spine gets
# no more pairs.
set north_top [expr {$::env(NORTH_ROW_Y) + $slice_height}]
set bands [list \
  [list $core_bottom $::env(SOUTH_ROW_Y) 0.7 1.3 {VDD VSS} low] \
  [list $::env(SOUTH_ROW_Y) $::env(SPINE_BOTTOM) 1.8 4.0 {VDD_SW VSS VDD} middle] \
  [list $::env(SPINE_BOTTOM) $::env(SPINE_TOP) 1.8 3.9 {VDD VSS} middle] \
  [list $::env(NORTH_ROW_Y) $north_top 1.8 4.0 {VDD VSS VDD_SW} middle] \
  [list $north_top $core_top 0.7 1.3 {VDD VSS} high]]
foreach band $bands {
  lassign $band bottom top width step nets align
  set pitch [expr {$step * [llength $nets]}]
  set count [expr {max(1, int(($top - $bottom - $width + $step) / $pitch))}]
  set used [expr {($count - 1) * $pitch + ([llength $nets] - 1) * $step + $width}]
  switch $align {
    low { set first [expr {$bottom + $width / 2}] }
    high { set first [expr {$top - $used + $width / 2 - $width}] }
    middle { set first [expr {$bottom + ($top - $bottom - $used + $width) / 2}] }
  }
  foreach net $nets {
    add_pdn_stripe -grid top -layer M8 -width $width -spacing [expr {$step - $width}] -pitch $pitch \
      -offset [expr {$first - $core_bottom}] -number_of_straps $count -nets $net
    for {set k 0} {$k < $count} {incr k} {
      lappend ::grid_straps [list M8 $net [expr {$first + $k * $pitch}] $width]
    }
    set first [expr {$first + $step}]
  }
}

# M9 straps under the bumps
# A bump covers three straps 4 um apart. Under a power bump the middle strap is
# VDD and the outer two are VDD_SW, so that every row's bump lands on its own net.
dict for {x kind} $columns {
  foreach shift {-4.0 0.0 4.0} {
    if {$kind eq "ground"} {
      set net VSS
    } else {
      set net [expr {$shift == 0.0 ? "VDD" : "VDD_SW"}]
    }
    add_pdn_stripe -grid top -layer M9 -width 1.6 -pitch 40.0 \
      -offset [expr {$x + $shift - $core_left}] -number_of_straps 1 -nets $net
    lappend ::grid_straps [list M9 $net [expr {$x + $shift}] 1.6]
  }
}

# M9 straps between the bump columns
# M9 is the thinnest top metal, and a single VDD strap under each spine bump
# left most of the drop on VDD between the bump and the spine's north and
# south ends. The gaps between the bump columns, and beside the outer ones,
# take VDD and VSS straps in turn, starting with the net of the nearer bump
# column, at least 4.3 um apart. They pick up their current from the bumps
# through the M8 bands.
set gap_pitch 4.3
set bump_reach 4.8
set edges [list [list $core_left {}]]
foreach x [lsort -real [dict keys $columns]] {
  lappend edges [list $x [dict get $columns $x]]
}
lappend edges [list $core_right {}]
for {set i 0} {$i < [llength $edges] - 1} {incr i} {
  lassign [lindex $edges $i] left left_kind
  lassign [lindex $edges [expr {$i + 1}]] right right_kind
  set start [expr {$left_kind eq "" ? $left : $left + $bump_reach}]
  set end [expr {$right_kind eq "" ? $right : $right - $bump_reach}]
  set count [expr {int(($end - $start) / $gap_pitch) - 1}]
  if {$count < 1} continue
  set step [expr {($end - $start) / ($count + 1)}]
  set kind [expr {$left_kind ne "" ? $left_kind : ($right_kind eq "power" ? (($count % 2) ? "power" : "ground") : (($count % 2) ? "ground" : "power"))}]
  for {set j 1} {$j <= $count} {incr j} {
    set net [expr {$kind eq "power" ? "VDD" : "VSS"}]
    add_pdn_stripe -grid top -layer M9 -width 1.6 -pitch 40.0 \
      -offset [expr {$start + $j * $step - $core_left}] -number_of_straps 1 -nets $net
    lappend ::grid_straps [list M9 $net [expr {$start + $j * $step}] 1.6]
    set kind [expr {$kind eq "power" ? "ground" : "power"}]
  }
}

# The M5 to M8 stack crosses V6, whose default cut arrays break the spacing
# rule, and M8 to M9 needs a wider cut pitch for the same reason.
# The stack from M5 to M8 keeps two rows of cuts. Filled to the width of the
# M8 strap, its M6 and M7 pads took 25 M6 tracks at every M5 strap under every
# M8 strap, and the spine overflowed on M6 at those crossings.
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M8} -cut_pitch 0.08 -max_rows 2
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

# slices: M7 straps on their M6 supply pins, up to the M8 bands
define_pdn_grid -name slices -macro -cells amo_slice -voltage_domains CORE -halo 0
add_pdn_stripe -grid slices -layer M7 -width 0.544 -spacing 1.616 -pitch 8.64 -offset 1.0 -nets {VDD_SW VSS}
add_pdn_connect -grid slices -layers {M6 M7} -cut_pitch 0.08
add_pdn_connect -grid slices -layers {M7 M8}

# SRAM: dense M5 straps on its M4 supply pins, stacked up to the M8 bands
# With only the core grid's M5 straps across it, the SRAM's current came up
# three thin straps, next to the hold buffers on its input pins, and made the
# worst drop of VDD there. Over the SRAM no signal needs M5 to M7, so its own
# straps stand 0.54 um apart, starting 1.35 um in from its west edge, where the
# signal pins are reached from M5. They are as wide as the core's M5 straps,
# since a 0.216 um strap gave stacks whose M7 pads were a multiple of M7's
# minimum width, which the rules bar. Four rows of cuts keep the stacks' M6
# pads under the 0.64 um that the rules allow across M6.
define_pdn_grid -name sram -macro -cells fakeram_256x128 -voltage_domains CORE -halo 0
add_pdn_stripe -grid sram -layer M5 -width 0.12 -spacing 0.42 -pitch 1.08 -offset 1.35 -nets {VDD VSS}
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M8} -cut_pitch 0.08 -max_rows 4
