source [file join [file dirname [info script]] scan chains.tcl]

# targets from the design plan
set channel_most 12.0        ;# Sizes, Channels: 8 um, 12 at most
set spine_least 70.0         ;# Sizes, Spine height: 1,250 / (26 x 0.7) = 69, rounded to 70 um
set corner_most 12.0         ;# clk and rst_n at the southwest corner, see the clk check
set side_layers {M4 M6}      ;# Pins: west and east edges
set bank_layers {M5 M7}      ;# Pins: north and south edges
set grid_layers {M8 M9}      ;# Routing and supplies: grid on M8 and M9
set supplies {VDD VDD_SW VSS}
set top_chains {16 clk 17 clk 18 rclk}   ;# Test: chains 16 and 17 on clk, 18 on rclk

set failures 0
set details {}

proc detail {text} {
  global details
  if {[llength $details] < 8} {
    lappend details $text
  } elseif {[llength $details] == 8} {
    lappend details "..."
  }
}

# One line a check; the details gathered since the last line follow it.
proc report {name ok text} {
  global failures details
  puts [format "%-28s %s %s" $name: $text [expr {$ok ? "PASS" : "FAIL"}]]
  if {!$ok} {
    incr failures
    foreach line $details {
      puts "    $line"
    }
  }
  set details {}
}

proc settings {file} {
  set values [dict create]
  set channel [open $file]
  foreach line [split [read $channel] \n] {
    if {[regexp {^\s*export\s+(\w+)\s*:?=\s*(.*?)\s*$} $line -> name value]} {
      dict set values $name $value
    }
  }
  close $channel
  return $values
}

proc um {value} {
  global dbu
  expr {double($value) / $dbu}
}

proc layer_level {name} {
  if {[regexp {^M(\d+)$} $name -> level]} {
    return $level
  }
  return 0
}

# layout and settings
set platform $env(PLATFORM_DIR)/lef
set db [odb::dbDatabase_create]
odb::read_lef $db $platform/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  odb::read_lef $db $platform/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
odb::read_lef $db $env(SLICE_LEF)
odb::read_lef $db $platform/fakeram_256x128.lef
odb::read_def [$db getTech] $env(TOP_DEF)
set block [[$db getChip] getBlock]
set tech [$db getTech]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
lassign [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] die_left die_bottom die_right die_top

set flow [settings $env(FLOW_CONFIG)]
set outline [settings $env(OUTLINE_MK)]

set slices [dict create]
set sram ""
foreach inst [$block getInsts] {
  switch [[$inst getMaster] getName] {
    amo_slice { dict set slices [$inst getName] $inst }
    fakeram_256x128 { set sram $inst }
  }
}
# The outline settings must belong to this layout: same die.
set want_die [lrange [dict get $outline DIE_AREA] 2 3]
set have_die [list [um [expr {$die_right - $die_left}]] [um [expr {$die_top - $die_bottom}]]]
set ok [expr {abs([lindex $have_die 0] - [lindex $want_die 0]) < 0.001 && abs([lindex $have_die 1] - [lindex $want_die 1]) < 0.001}]
if {[lsort [dict keys $slices]] ne [lmap k {0 1 2 3 4 5 6 7} {format u_slice%d $k}] || $sram eq ""} {
  detail "slices [lsort [dict keys $slices]] and [expr {$sram eq "" ? 0 : 1}] SRAM, not u_slice0 to u_slice7 and 1"
  set ok 0
}
report outline $ok [format "die %.3f x %.3f um, outline.mk %.3f x %.3f um, %d slices, %d SRAM" \
  {*}$have_die {*}$want_die [dict size $slices] [expr {$sram eq "" ? 0 : 1}]]
if {!$ok} {
  puts "check_floorplan_top: the outline settings do not match the layout; nothing else is checked"
  exit 1
}

# slices: order, orientation, column and row
# macros.tcl puts u_slice<k> at column k % 4 of SLICE_COLUMNS, slices 0 to 3 at
# NORTH_ROW_Y unmirrored and 4 to 7 at SOUTH_ROW_Y mirrored (MX). place_macro
# then moves each macro by less than one track of its pin layer (M5 for the
# slices, M4 for the SRAM) to put its pins on the tracks.
set m5_pitch [um [[$tech findLayer M5] getPitch]]
set m4_pitch [um [[$tech findLayer M4] getPitch]]
set worst 0.0
set ok 1
set orients {}
set columns [dict get $outline SLICE_COLUMNS]
for {set k 0} {$k < 8} {incr k} {
  set inst [dict get $slices u_slice$k]
  set box [$inst getBBox]
  set want_x [lindex $columns [expr {$k % 4}]]
  set want_y [dict get $outline [expr {$k < 4 ? "NORTH_ROW_Y" : "SOUTH_ROW_Y"}]]
  set want_orient [expr {$k < 4 ? "R0" : "MX"}]
  set offset [expr {max(abs([um [$box xMin]] - $want_x), abs([um [$box yMin]] - $want_y))}]
  set worst [expr {max($worst, $offset)}]
  lappend orients [$inst getOrient]
  if {[$inst getOrient] ne $want_orient} {
    detail "u_slice$k is [$inst getOrient], not $want_orient"
    set ok 0
  }
  if {$offset >= $m5_pitch} {
    detail [format "u_slice$k at (%.3f, %.3f), not (%.3f, %.3f)" [um [$box xMin]] [um [$box yMin]] $want_x $want_y]
    set ok 0
  }
  if {[$inst getPlacementStatus] ni {FIRM FIXED LOCKED}} {
    detail "u_slice$k is [$inst getPlacementStatus], not fixed"
    set ok 0
  }
}
report "slices" $ok [format "u_slice0-7 %s (want R0 north, MX south); worst offset %.3f um from outline.mk columns and rows (below %.3f)" \
  [join $orients " "] $worst $m5_pitch]

# west-to-east order within each row, the north row above the south row
set ok 1
foreach row {{0 1 2 3} {4 5 6 7}} {
  foreach west [lrange $row 0 end-1] east [lrange $row 1 end] {
    if {[dict exists $slices u_slice$west] && [dict exists $slices u_slice$east]
        && [[[dict get $slices u_slice$west] getBBox] xMax] > [[[dict get $slices u_slice$east] getBBox] xMin]} {
      detail "u_slice$west is not west of u_slice$east"
      set ok 0
    }
  }
}
foreach k {0 1 2 3} {
  set north [dict get $slices u_slice$k]
  set south [dict get $slices u_slice[expr {$k + 4}]]
  if {[[$north getBBox] yMin] < [[$south getBBox] yMax]
      || abs([[$north getBBox] xMin] - [[$south getBBox] xMin]) >= $m5_pitch * $dbu} {
    detail "u_slice[expr {$k + 4}] is not below u_slice$k in its column"
    set ok 0
  }
}
report "slice rows" $ok "u_slice0-3 west to east above u_slice4-7, each south slice under its north slice"

# SRAM: east column, unrotated, centred on the spine, pin edge (west) facing
# the translation logic in the spine
set sram_box [$sram getBBox]
lassign [dict get $outline SRAM_ORIGIN] want_x want_y
set offset [expr {max(abs([um [$sram_box xMin]] - $want_x), abs([um [$sram_box yMin]] - $want_y))}]
set spine_bottom [dict get $outline SPINE_BOTTOM]
set spine_top [dict get $outline SPINE_TOP]
set centre_off [expr {abs(([um [$sram_box yMin]] + [um [$sram_box yMax]]) / 2 - ($spine_bottom + $spine_top) / 2)}]
set slices_east 0
dict for {name inst} $slices {
  set slices_east [expr {max($slices_east, [[$inst getBBox] xMax])}]
}
set west_pins 0
set other_pins 0
foreach iterm [$sram getITerms] {
  if {[$iterm getSigType] in {POWER GROUND}} continue
  set pin [$iterm getBBox]
  if {[$pin xMin] - [$sram_box xMin] <= [[$tech findLayer M4] getPitch]} {
    incr west_pins
  } else {
    incr other_pins
  }
}
set ok 1
if {[$sram getOrient] ne "R0"} {
  detail "[$sram getName] is [$sram getOrient], not R0"
  set ok 0
}
if {$offset >= $m4_pitch} {
  detail [format "SRAM at (%.3f, %.3f), not (%.3f, %.3f) of outline.mk" [um [$sram_box xMin]] [um [$sram_box yMin]] $want_x $want_y]
  set ok 0
}
if {[$sram_box xMin] <= $slices_east} {
  detail "SRAM is not east of the slices"
  set ok 0
}
# outline.tcl puts the SRAM's origin on a row (0.270 um), and place_macro moves
# it by less than an M4 track
if {$centre_off > 0.270 + $m4_pitch} {
  detail [format "SRAM centre %.3f um off the spine's centre line" $centre_off]
  set ok 0
}
if {$other_pins > 0} {
  detail "$other_pins SRAM signal pins are not on its west edge"
  set ok 0
}
if {[$sram getPlacementStatus] ni {FIRM FIXED LOCKED}} {
  detail "[$sram getName] is [$sram getPlacementStatus], not fixed"
  set ok 0
}
report "SRAM" $ok [format "%s, offset %.3f um from outline.mk (below %.3f), %.3f um off the spine centre (at most one row and an M4 track), %d of %d pins on its west edge facing the spine" \
  [$sram getOrient] $offset $m4_pitch $centre_off $west_pins [expr {$west_pins + $other_pins}]]

# pins by interface
# Each pin's side is the die edge that its shape touches.
proc pin_side {box} {
  global die_left die_bottom die_right die_top
  if {[$box xMin] <= $die_left} { return west }
  if {[$box xMax] >= $die_right} { return east }
  if {[$box yMin] <= $die_bottom} { return south }
  if {[$box yMax] >= $die_top} { return north }
  return inside
}

# bterm name -> list of {side layer box}
set pins [dict create]
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set shapes {}
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      lappend shapes [list [pin_side $box] [[$box getTechLayer] getName] $box]
    }
  }
  dict set pins [$bterm getName] $shapes
}
set classified [dict create]

# check_pins TITLE PATTERN SIDE LAYERS [LOW HIGH]: every pin matching the
# pattern on SIDE on one of LAYERS, its shape between LOW and HIGH (um) along
# the edge if given
proc check_pins {title pattern side layers {low ""} {high ""} {comment ""}} {
  global pins classified
  set count 0
  set bad 0
  set min_along 1e9
  set max_along -1e9
  dict for {name shapes} $pins {
    if {![regexp $pattern $name]} continue
    dict set classified $name 1
    incr count
    if {[llength $shapes] == 0} {
      detail "$name has no pin"
      incr bad
      continue
    }
    foreach shape $shapes {
      lassign $shape have_side layer box
      set along [expr {$side in {west east} ? ([$box yMin] + [$box yMax]) / 2 : ([$box xMin] + [$box xMax]) / 2}]
      set along [um $along]
      set min_along [expr {min($min_along, $along)}]
      set max_along [expr {max($max_along, $along)}]
      if {$have_side ne $side || $layer ni $layers} {
        detail "$name on the $have_side edge on $layer"
        incr bad
      } elseif {$low ne "" && ($along < $low || $along > $high)} {
        detail [format "%s at %.3f um, outside %.3f to %.3f" $name $along $low $high]
        incr bad
      }
    }
  }
  if {$count == 0} {
    detail "no pin matches $pattern"
    incr bad
  }
  set span [expr {$low eq "" ? "" : [format ", allowed %.1f to %.1f" $low $high]}]
  report $title [expr {$bad == 0}] [format "%d pins on the %s edge on %s, from %.1f to %.1f um%s%s; %d misplaced" \
    $count $side [join $layers /] $min_along $max_along $span $comment $bad]
}

set sram_bottom [um [$sram_box yMin]]
set sram_top [um [$sram_box yMax]]
set die_height [um [expr {$die_top - $die_bottom}]]
check_pins "pins router" {^rtr} west $side_layers
check_pins "pins load-store" {^ls_} east $side_layers $sram_top $die_height " (north of the SRAM)"
check_pins "pins register/control" {^(reg_|pwr_|rclk$|rrst_n$|scan_en$|test_mode$|scan_in|scan_out)} east $side_layers \
  0 $sram_bottom " (south of the SRAM)"
for {set k 0} {$k < 8} {incr k} {
  set slice_box [[dict get $slices u_slice$k] getBBox]
  check_pins "pins bank $k" "^bk${k}_" [expr {$k < 4 ? "north" : "south"}] $bank_layers \
    [um [$slice_box xMin]] [um [$slice_box xMax]] " (span of u_slice$k)"
}

# clk and rst_n enter at the southwest corner (the design plan, sections Clocks and
# Pins: "clk and rst_n at the south end" of the west edge), where the clock trunk starts north through
# the west strip's 8 um wiring channel. The plan gives no distance: the check
# allows 12 um from the corner (x + y of the pin's centre), one channel at its
# widest in the plan. That keeps both pins in the corner, in the first 7% of
# the west edge and far below the router band on the spine (55 um up).
foreach name {clk rst_n} {
  set bad 0
  set distance 1e9
  set where {}
  foreach shape [dict get $pins $name] {
    lassign $shape side layer box
    set centre_x [um [expr {([$box xMin] + [$box xMax]) / 2 - $die_left}]]
    set centre_y [um [expr {([$box yMin] + [$box yMax]) / 2 - $die_bottom}]]
    set distance [expr {min($distance, $centre_x + $centre_y)}]
    lappend where "$side edge on $layer"
    if {$side ne "west" || $layer ni $side_layers} {
      detail "$name on the $side edge on $layer"
      incr bad
    }
  }
  dict set classified $name 1
  if {$distance > $corner_most} {
    detail [format "%s is %.1f um from the southwest corner" $name $distance]
    incr bad
  }
  report "pin $name" [expr {$bad == 0}] [format "%s, %.1f um from the southwest corner (west edge on %s, at most %.1f um)" \
    [join $where ", "] $distance [join $side_layers /] $corner_most]
}

set unclassified [lmap name [dict keys $pins] {expr {[dict exists $classified $name] ? [continue] : $name}}]
foreach name $unclassified {
  detail "$name has no edge in the plan"
}
report "pins unplanned" [expr {[llength $unclassified] == 0}] "[llength $unclassified] signal pins outside the plan's interfaces"

# channels between the slices of each row, and from the east slices to the
# SRAM (the east column is one channel, the SRAM and a gap to the core edge)
set ok 1
set widest 0.0
set narrowest 1e9
set listed {}
foreach row {{0 1 2 3} {4 5 6 7}} {
  set boxes [lmap k $row {[dict get $slices u_slice$k] getBBox}]
  lappend boxes $sram_box
  set names [concat [lmap k $row {format u_slice%d $k}] SRAM]
  for {set i 0} {$i < 4} {incr i} {
    set width [um [expr {[[lindex $boxes [expr {$i + 1}]] xMin] - [[lindex $boxes $i] xMax]}]]
    set widest [expr {max($widest, $width)}]
    set narrowest [expr {min($narrowest, $width)}]
    lappend listed [format %.2f $width]
    if {$width > $channel_most || $width <= 0} {
      detail [format "%s to %s: %.3f um" [lindex $names $i] [lindex $names [expr {$i + 1}]] $width]
      set ok 0
    }
  }
}
report "channels" $ok [format "widest %.3f um, narrowest %.3f um (at most %.1f; %s)" $widest $narrowest $channel_most [join $listed " "]]

# spine between the rows, and the edge strips outside them
set spine 1e9
set north_strip 1e9
set south_strip 1e9
for {set k 0} {$k < 4} {incr k} {
  set north [[dict get $slices u_slice$k] getBBox]
  set south [[dict get $slices u_slice[expr {$k + 4}]] getBBox]
  set spine [expr {min($spine, [um [expr {[$north yMin] - [$south yMax]}]])}]
  set north_strip [expr {min($north_strip, [um [expr {$die_top - [$north yMax]}]])}]
  set south_strip [expr {min($south_strip, [um [expr {[$south yMin] - $die_bottom}]])}]
}
report "spine" [expr {$spine >= $spine_least}] [format "%.3f um between the rows (at least %.1f)" $spine $spine_least]
set edge_least 4.0   ;# Sizes, Edge strips: 14 rows rounded up to 4 um
report "edge strips" [expr {min($north_strip, $south_strip) >= $edge_least}] \
  [format "north %.3f um, south %.3f um (at least %.1f)" $north_strip $south_strip $edge_least]

# keep-outs around the macros as the flow sets them: rows cut
# MACRO_ROWS_HALO_X and _Y around each macro, MACRO_PLACE_HALO if given, and
# any placement blockage; no standard cell inside them
set halo_x 0.0
set halo_y 0.0
foreach {name axis} {MACRO_ROWS_HALO_X x MACRO_ROWS_HALO_Y y} {
  if {[dict exists $flow $name]} {
    set halo_$axis [expr {max([set halo_$axis], [dict get $flow $name])}]
  }
}
if {[dict exists $flow MACRO_PLACE_HALO]} {
  lassign [dict get $flow MACRO_PLACE_HALO] place_x place_y
  set halo_x [expr {max($halo_x, $place_x)}]
  set halo_y [expr {max($halo_y, $place_y)}]
}
set macros [concat [dict values $slices] [list $sram]]
set keepouts [lmap inst $macros {
  set b [$inst getBBox]
  list [$inst getName] [expr {[$b xMin] - $halo_x * $dbu}] [expr {[$b yMin] - $halo_y * $dbu}] \
    [expr {[$b xMax] + $halo_x * $dbu}] [expr {[$b yMax] + $halo_y * $dbu}] [$b xMin] [$b yMin] [$b xMax] [$b yMax]
}]
foreach blockage [$block getBlockages] {
  set b [$blockage getBBox]
  lappend keepouts [list blockage [$b xMin] [$b yMin] [$b xMax] [$b yMax] [$b xMin] [$b yMin] [$b xMax] [$b yMax]]
}
# Each keep-out is filed under the 5 um bins that it or a 3 um margin around
# it touches, and each cell is compared only with the keep-outs filed under
# the bins that it touches; the nearest cell is reported within that margin.
set bin [expr {5 * $dbu}]
set margin [expr {3 * $dbu}]
set bins [dict create]
foreach keepout $keepouts {
  lassign $keepout name kx0 ky0 kx1 ky1
  for {set bx [expr {int(floor(($kx0 - $margin) / $bin))}]} {$bx <= int(floor(($kx1 + $margin) / $bin))} {incr bx} {
    for {set by [expr {int(floor(($ky0 - $margin) / $bin))}]} {$by <= int(floor(($ky1 + $margin) / $bin))} {incr by} {
      dict lappend bins $bx,$by $keepout
    }
  }
}
set inside 0
set nearest $margin
foreach inst [$block getInsts] {
  set b [$inst getBBox]
  lassign [list [$b xMin] [$b yMin] [$b xMax] [$b yMax]] x0 y0 x1 y1
  set near {}
  for {set bx [expr {int(floor($x0 / $bin))}]} {$bx <= int(floor($x1 / $bin))} {incr bx} {
    for {set by [expr {int(floor($y0 / $bin))}]} {$by <= int(floor($y1 / $bin))} {incr by} {
      if {[dict exists $bins $bx,$by]} {
        lappend near {*}[dict get $bins $bx,$by]
      }
    }
  }
  if {[llength $near] == 0 || [[$inst getMaster] isBlock]} continue
  foreach keepout [lsort -unique $near] {
    lassign $keepout name kx0 ky0 kx1 ky1 mx0 my0 mx1 my1
    if {$x0 < $kx1 && $x1 > $kx0 && $y0 < $ky1 && $y1 > $ky0} {
      incr inside
      detail [format "%s (%s) at (%.3f, %.3f) in the keep-out of %s" [$inst getName] [[$inst getMaster] getName] \
        [um $x0] [um $y0] $name]
    }
    set nearest [expr {min($nearest, max($mx0 - $x1, $x0 - $mx1, $my0 - $y1, $y0 - $my1))}]
  }
}
report "keep-outs" [expr {$inside == 0}] [format "halo %.2f x %.2f um (MACRO_ROWS_HALO_X/Y%s), %d placement blockages; %d cells inside, least clearance of a cell to a macro %.3f um" \
  $halo_x $halo_y [expr {[dict exists $flow MACRO_PLACE_HALO] ? ", MACRO_PLACE_HALO" : ""}] \
  [llength [$block getBlockages]] $inside [um $nearest]]

# signal layers: the flow routes signals on M2 to M7 and clocks from M4,
# as the plan has them; no signal pin or wire above the top routing layer and
# none on the grid's layers
set settings_ok 1
foreach {name want} {MIN_ROUTING_LAYER M2 MAX_ROUTING_LAYER M7 MIN_CLK_ROUTING_LAYER M4} {
  set have [expr {[dict exists $flow $name] ? [dict get $flow $name] : "unset"}]
  lappend layer_settings "$name $have"
  if {$have ne $want} {
    detail "$name is $have, not $want"
    set settings_ok 0
  }
}
report "routing layers" $settings_ok "[join $layer_settings {, }] (plan: signals on M2 to M7, clocks from M4)"

set max_layer [expr {[dict exists $flow MAX_ROUTING_LAYER] ? [dict get $flow MAX_ROUTING_LAYER] : "M7"}]
set top_level [layer_level $max_layer]
set grid_levels [lmap name $grid_layers {layer_level $name}]
proc signal_level_bad {level} {
  global top_level grid_levels
  expr {$level > $top_level || $level in $grid_levels}
}
set used [dict create]
set bad 0
set wired 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  foreach bpin [$bterm getBPins] {
    foreach pin_box [$bpin getBoxes] {
      set layer [[$pin_box getTechLayer] getName]
      if {[signal_level_bad [layer_level $layer]]} {
        detail "pin [$bterm getName] on $layer"
        incr bad
      }
    }
  }
}
# Wire shapes are counted by layer as the decoder steps through each net; a
# via counts on its top layer.
set decoder [odb::dbWireDecoder]
set path_ops [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION $odb::dbWireDecoder_SHORT $odb::dbWireDecoder_VWIRE]
set end_op $odb::dbWireDecoder_END_DECODE
set first_net [dict create]
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  foreach swire [$net getSWires] {
    foreach wire_box [$swire getWires] {
      set layer [$wire_box getTechLayer]
      if {$layer ne "NULL" && [signal_level_bad [layer_level [$layer getName]]]} {
        detail "special wire of [$net getName] on [$layer getName]"
        incr bad
      }
    }
  }
  set wire [$net getWire]
  if {$wire eq "NULL"} continue
  incr wired
  $decoder begin $wire
  while {[set op [$decoder next]] != $end_op} {
    if {$op == $odb::dbWireDecoder_TECH_VIA} {
      set layer [[[$decoder getTechVia] getTopLayer] getName]
    } elseif {$op == $odb::dbWireDecoder_VIA} {
      set layer [[[$decoder getVia] getTopLayer] getName]
    } elseif {$op in $path_ops} {
      set layer [[$decoder getLayer] getName]
    } else {
      continue
    }
    if {[dict exists $used $layer]} {
      dict incr used $layer
    } else {
      dict set used $layer 1
      dict set first_net $layer [$net getName]
    }
  }
}
dict for {layer count} $used {
  if {[signal_level_bad [layer_level $layer]]} {
    detail "$count wire shapes on $layer, the first of net [dict get $first_net $layer]"
    incr bad $count
  }
}
set layers_used [lsort -dictionary [dict keys $used]]
report "signal layers" [expr {$bad == 0}] [format "%d signal pins or wires above %s or on %s; %d routed nets, on %s" \
  $bad $max_layer [join $grid_layers /] $wired [expr {$wired ? [join $layers_used /] : "none yet"}]]

# power grid: every supply has straps on M8 and on M9
set ok 1
set counts {}
foreach supply $supplies {
  set net [$block findNet $supply]
  set straps [dict create]
  if {$net ne "NULL"} {
    foreach swire [$net getSWires] {
      foreach wire_box [$swire getWires] {
        if {[$wire_box isVia]} continue
        dict incr straps [[$wire_box getTechLayer] getName]
      }
    }
  }
  set line $supply
  foreach layer $grid_layers {
    set count [expr {[dict exists $straps $layer] ? [dict get $straps $layer] : 0}]
    append line " $layer $count"
    if {$count == 0} {
      detail "$supply has no strap on $layer"
      set ok 0
    }
  }
  lappend counts $line
}
report "power grid" $ok "straps: [join $counts {, }]"

# scan chains (the design plan, section Test, and the top-level floorplan, section Scan chains)
# Chains 16 to 18 run through the top's own flip-flops, one clock each; they
# are walked back from scan_out through QN and SI, over the buffers and
# inverters that the repairs put in. Chains 0 to 15 run inside the slices:
# chain 2k + j enters u_slice<k> at scan_in[j] and leaves it at scan_out[j]
# through its clamp. The procs come from flow/scan/chains.tcl.
proc supply_of {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] eq "POWER" && [$iterm getNet] ne "NULL"} {
      return [[$iterm getNet] getName]
    }
  }
  return ""
}

# walk_chain CHAIN: dict with flops (scan_in to scan_out order reversed), the
# cells passed (path), and end: the port reached or the reason the walk stopped
proc walk_chain {chain} {
  global block
  set flops {}
  set path {}
  set driver [scan_driver [[$block findBTerm "scan_out\[$chain\]"] getNet]]
  set seen [dict create]
  while {1} {
    if {$driver eq ""} {
      return [dict create flops $flops path $path end "an undriven net"]
    }
    if {[string match *dbBTerm* $driver]} {
      return [dict create flops $flops path $path end [$driver getName]]
    }
    set inst [$driver getInst]
    if {[dict exists $seen [$inst getName]]} {
      return [dict create flops $flops path $path end "a loop at [$inst getName]"]
    }
    dict set seen [$inst getName] 1
    lappend path $inst
    set master [[$inst getMaster] getName]
    if {[string match SDFH* $master] && [[$driver getMTerm] getName] eq "QN"} {
      lappend flops $inst
      set next [$inst findITerm SI]
    } else {
      set next [scan_through_input $inst]
      if {$next eq "" || [string match ICG* $master]} {
        return [dict create flops $flops path $path end "[$inst getName] ($master, pin [[$driver getMTerm] getName])"]
      }
    }
    set driver [scan_driver [$next getNet]]
  }
}

set clock_ok 1
set domain_ok 1
set summary_clock {}
set summary_domain {}
set chained [dict create]
foreach {chain clock} $top_chains {
  set walk [walk_chain $chain]
  set clocks [dict create]
  foreach flop [dict get $walk flops] {
    dict incr clocks [scan_clock_port $flop]
    dict set chained [$flop getName] 1
  }
  set end [dict get $walk end]
  if {$end ne "scan_in\[$chain\]"} {
    detail "chain $chain reaches $end, not scan_in\[$chain\]"
    set clock_ok 0
  }
  if {[dict keys $clocks] ne [list $clock]} {
    detail "chain $chain has flip-flops on [dict keys $clocks], not $clock alone"
    set clock_ok 0
  }
  lappend summary_clock "$chain [llength [dict get $walk flops]] on [join [dict keys $clocks] +]"
  set slice_cells 0
  set switched 0
  foreach inst [dict get $walk path] {
    if {[[$inst getMaster] getName] eq "amo_slice"} {
      incr slice_cells
      detail "chain $chain passes through [$inst getName]"
    }
    if {[supply_of $inst] ne "VDD"} {
      incr switched
      detail "chain $chain passes [$inst getName] on [supply_of $inst]"
    }
  }
  if {$slice_cells || $switched} {
    set domain_ok 0
  }
  lappend summary_domain "$chain: [llength [dict get $walk path]] cells, $slice_cells in slices, $switched off VDD"
}
report "scan top clocks" $clock_ok "chains [join $summary_clock {, }] (plan: 16 and 17 clk, 18 rclk)"
report "scan top domains" $domain_ok "chains [join $summary_domain {; }]"

# every scan flip-flop of the top on one of its chains
set unchained 0
set scan_flops 0
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  incr scan_flops
  if {![dict exists $chained [$inst getName]]} {
    incr unchained
    detail "[$inst getName] is on no chain"
  }
}
report "scan top coverage" [expr {$unchained == 0}] "[expr {$scan_flops - $unchained}] of $scan_flops scan flip-flops of the top on chains 16 to 18"

# slice chains: scan_in[2k+j] reaches u_slice<k>/scan_in[j], and scan_out[2k+j]
# comes from u_slice<k>/scan_out[j] through its clamp (an AND whose other
# input is the clamp enable) and buffers
set bad 0
for {set chain 0} {$chain < 16} {incr chain} {
  set slice [dict get $slices u_slice[expr {$chain / 2}]]
  set j [expr {$chain % 2}]
  set source [scan_source [$slice findITerm "scan_in\[$j\]"]]
  if {$source eq "" || ![string match *dbBTerm* $source] || [$source getName] ne "scan_in\[$chain\]"} {
    detail "[$slice getName]/scan_in\[$j\] is not driven from scan_in\[$chain\]"
    incr bad
  }
  set driver [scan_driver [[$block findBTerm "scan_out\[$chain\]"] getNet]]
  set found 0
  set clamped 0
  for {set step 0} {$step < 32 && $driver ne "" && ![string match *dbBTerm* $driver]} {incr step} {
    set inst [$driver getInst]
    if {$inst eq $slice} {
      set found [expr {[[$driver getMTerm] getName] eq "scan_out\[$j\]"}]
      break
    }
    set input [scan_through_input $inst]
    if {$input eq "" && [regexp {^AND2} [[$inst getMaster] getName]]} {
      foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [set from [scan_driver [$iterm getNet]]] ne ""
            && ![string match *dbBTerm* $from] && [$from getInst] eq $slice} {
          set input $iterm
          set clamped 1
        }
      }
    }
    if {$input eq ""} break
    set driver [scan_driver [$input getNet]]
  }
  if {!$found || !$clamped} {
    detail "scan_out\[$chain\] does not come from [$slice getName]/scan_out\[$j\] through a clamp"
    incr bad
  }
}
report "scan slice chains" [expr {$bad == 0}] "[expr {16 - $bad}] of 16 slice chains (0 to 15) run from scan_in through their own slice and its clamp to scan_out"

if {$failures > 0} {
  puts "check_floorplan_top: $failures failures"
  exit 1
}
puts "check_floorplan_top: passed"
