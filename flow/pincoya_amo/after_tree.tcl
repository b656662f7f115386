# SRAM clock pins on the register tree
# Each joins the leaf net of the nearest register whose clock passes no gate.
proc ungated_leaf {iterm root} {
  set net [$iterm getNet]
  set leaf $net
  for {set step 0} {$step < 32} {incr step} {
    if {$net eq "NULL"} {
      return ""
    }
    foreach bterm [$net getBTerms] {
      return [expr {[$bterm getName] eq $root ? $leaf : ""}]
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver [$candidate getInst]
      }
    }
    if {$driver eq "" || ![regexp {^(BUF|INV)} [[$driver getMaster] getName]]} {
      return ""
    }
    set net [[$driver findITerm A] getNet]
  }
  return ""
}

set block [ord::get_db_block]
foreach entry $::sram_clock_pins {
  lassign $entry pin root
  set box [$pin getBBox]
  set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
  set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
  set best ""
  set best_distance 0
  foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    lassign [$inst getLocation] x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$best ne "" && $distance >= $best_distance} continue
    set leaf [ungated_leaf [$inst findITerm CLK] $root]
    if {$leaf eq ""} continue
    set best $leaf
    set best_distance $distance
  }
  if {$best eq ""} {
    utl::error FLW 932 "no ungated register leaf of $root for [[$pin getInst] getName]"
  }
  $pin connect $best
  utl::info FLW 933 "[[$pin getInst] getName] clocked from leaf net [$best getName]"
}

# Port budgets count from the registers' mean clock arrival, which exists
# only once the tree is built, so the constraints are read again before the
# repair.
set ::clock_tree_built 1
read_sdc $::env(TOP_TIMING_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# The timing-driven placement buffers the spine's long nets for the timing of
# ideal clocks, and behind the tree most of those buffers stand on paths with
# over a quarter of the period to spare. They are taken out, and the nets are
# buffered again for slew, load and length and then for the timing that is
# left. Buffers behind a port stay, since the reset and scan enable trees are
# built for their own loads.
proc port_rooted {inst} {
  for {set step 0} {$step < 64} {incr step} {
    set net [[$inst findITerm A] getNet]
    if {[llength [$net getBTerms]]} {
      return 1
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![regexp {^(BUF|HB)} [[$driver getMaster] getName]]} {
      return 0
    }
    set inst $driver
  }
  return 0
}

set spare_buffers {}
foreach inst [$block getInsts] {
  if {![regexp {^(rebuffer|load_slew|max_length|wire|split)[0-9]+$} [$inst getName]]} continue
  set slack [get_property [get_pins [$inst getName]/Y] slack_max]
  if {$slack ne "INF" && $slack > 235 && ![port_rooted $inst]} {
    lappend spare_buffers [$inst getName]
  }
}
if {[llength $spare_buffers]} {
  remove_buffers {*}$spare_buffers
}
utl::info FLW 935 "[llength $spare_buffers] repair buffers with over 235 ps of setup slack taken out"
estimate_parasitics -placement

repair_design_helper

# Hold is repaired once, on the global routes, whose wires and clock arrivals
# lie nearer the final ones. Padded here on the placement's estimate too, the
# same ends took buffers twice.
repair_timing_helper -setup

# The placement puts no buffer behind a held clamp, and setup repair may take
# a port's buffer out, so every signal port that reaches logic without one
# gets it, and port buffers are then held.
set port_buffers 0
foreach port [$block getBTerms] {
  set net [$port getNet]
  if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [$port getName] in {clk rclk}} continue
  set buffered [expr {[llength [$net getITerms]] == 1}]
  foreach iterm [$net getITerms] {
    if {![regexp {^BUF} [[[$iterm getInst] getMaster] getName]]} {
      set buffered 0
    }
  }
  if {!$buffered} {
    # A clamp that drives a bank port is held, and is let go for the insertion only.
    set held {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal] && [[$iterm getInst] isDoNotTouch]} {
        lappend held [$iterm getInst]
        [$iterm getInst] setDoNotTouch 0
      }
    }
    set name [regsub -all {[][]} [$port getName] _]
    insert_buffer -net [string map {[ \\[ ] \\]} [$net getName]] -buffer_cell BUFx4_ASAP7_75t_R \
      -buffer_name port_buffer_$name -net_name port_net_$name
    foreach inst $held {
      $inst setDoNotTouch 1
    }
    incr port_buffers
  }
  foreach iterm [[$port getNet] getITerms] {
    [$iterm getInst] setDoNotTouch 1
  }
}
utl::info FLW 934 "$port_buffers port buffers added"

detailed_placement
check_placement
estimate_parasitics -placement

source [file join $::env(TOP_FLOW_DIR) .. amo_slice summary.tcl]
source [file join $::env(TOP_FLOW_DIR) clock_report.tcl]
write_stage_summary cts
write_clock_report cts
report_cts -out_file $::env(REPORTS_DIR)/cts_tree.txt
