# Three chains of the top's own flip-flops, stitched by location after a first
# placement: the clk flip-flops cut at the median x into a west chain (16) and
# an east chain (17), and the rclk flip-flops in chain 18. The slices' chains
# are wired in the RTL and stay as they are.

source [file join $::env(TOP_FLOW_DIR) .. scan chains.tcl]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

global_placement -density $::env(PLACE_DENSITY) -pad_left 0 -pad_right 0
source $::env(TOP_FLOW_DIR)/clamps.tcl

set by_clock [dict create clk {} rclk {}]
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  set clock [scan_clock_port $inst]
  if {![dict exists $by_clock $clock]} {
    utl::error FLW 912 "[$inst getName] is clocked from '$clock', not from clk or rclk"
  }
  dict lappend by_clock $clock $inst
}

# The chains run north and south in columns eight rows wide, so that their
# wires take the vertical layers, which the spine leaves nearly empty, and not
# M4 and M6, which carry its east-west nets.
set band [expr {8 * 0.270 * $dbu}]
set clk_flops [lsort -integer -index 0 [lmap inst [dict get $by_clock clk] {
  list [lindex [scan_centre $inst] 0] $inst
}]]
set half [expr {[llength $clk_flops] / 2}]
set chains [dict create \
  16 [scan_order [lmap entry [lrange $clk_flops 0 [expr {$half - 1}]] {lindex $entry 1}] $band y] \
  17 [scan_order [lmap entry [lrange $clk_flops $half end] {lindex $entry 1}] $band y] \
  18 [scan_order [dict get $by_clock rclk] $band y]]

# A synchronizer's first stage goes straight ahead of its second stage, so it
# feeds no flip-flop but that one and never ends a chain.
set clock_of_chain {16 clk 17 clk 18 rclk}
set moved 0
dict for {chain insts} $chains {
  foreach inst $insts {
    if {![scan_first_stage $inst [dict get $clock_of_chain $chain] $::env(ASYNCHRONOUS_INPUTS)]} continue
    set output [$inst findITerm QN]
    set next ""
    foreach candidate [dict get $by_clock [dict get $clock_of_chain $chain]] {
      if {[scan_source [$candidate findITerm D]] eq $output} {
        set next $candidate
        break
      }
    }
    if {$next eq ""} {
      utl::error FLW 913 "synchronizer stage [$inst getName] drives no second stage"
    }
    dict for {other list} $chains {
      set index [lsearch -exact $list $inst]
      if {$index >= 0} {
        dict set chains $other [lreplace $list $index $index]
      }
    }
    dict for {other list} $chains {
      set index [lsearch -exact $list $next]
      if {$index >= 0} {
        dict set chains $other [linsert $list $index $inst]
      }
    }
    incr moved
  }
}
utl::info FLW 914 "scan: $moved synchronizer first stages placed ahead of their second stages"

dict for {chain insts} $chains {
  scan_stitch $insts $chain
}

source [file join $::env(TOP_FLOW_DIR) .. amo_slice scan_enable_tree.tcl]

# Above the first level the tree's nets cross half the die, so they are left
# free for the repair to buffer. With them held, the slew at the first-level
# buffers was 0.84 ns against a limit of 0.32.
foreach net [$block getNets] {
  if {[regexp {^scan_en_tree_([0-9]+)_} [$net getName] -> level] && $level > 0} {
    $net setDoNotTouch 0
  }
}
