# Buffer tree for scan_en, built by location after the first placement. The
# loads are halved along the longer side until a group has at most 24, each
# group gets a buffer at its centre, and the buffers are grouped the same way
# until one level fits the port. The tree is marked dont_touch, because the
# placer's timing mode removes buffers and the resizer would rebuild it
# without regard to shift timing.

set block [ord::get_db_block]
set buffer_master [[ord::get_db] findMaster BUFx4_ASAP7_75t_R]
set group_size 24

proc centre {iterm} {
  set box [[$iterm getInst] getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] $iterm
}

proc split_by_place {loads limit} {
  if {[llength $loads] <= $limit} {
    return [list $loads]
  }
  set xs [lmap load $loads {lindex $load 0}]
  set ys [lmap load $loads {lindex $load 1}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set sorted [lsort -integer -index [expr {$width >= $height ? 0 : 1}] $loads]
  set half [expr {[llength $sorted] / 2}]
  concat [split_by_place [lrange $sorted 0 [expr {$half - 1}]] $limit] \
    [split_by_place [lrange $sorted $half end] $limit]
}

set port_net [[$block findBTerm scan_en] getNet]
set loads {}
foreach iterm [$port_net getITerms] {
  if {[$iterm isInputSignal]} {
    lappend loads [centre $iterm]
  }
}

set level 0
set buffers 0
set tree {}
while {[llength $loads] > $group_size} {
  set inputs {}
  set index 0
  foreach group [split_by_place $loads $group_size] {
    set net [odb::dbNet_create $block "scan_en_tree_${level}_$index"]
    set buffer [odb::dbInst_create $block $buffer_master "scan_en_buffer_${level}_$index"]
    set x [expr {round([tcl::mathop::+ {*}[lmap load $group {lindex $load 0}]] / double([llength $group]))}]
    set y [expr {round([tcl::mathop::+ {*}[lmap load $group {lindex $load 1}]] / double([llength $group]))}]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    lappend tree $buffer
    foreach load $group {
      set iterm [lindex $load 2]
      $iterm disconnect
      $iterm connect $net
    }
    [$buffer findITerm Y] connect $net
    lappend tree $net
    set input [$buffer findITerm A]
    $input connect $port_net
    lappend inputs [list $x $y $input]
    incr index
    incr buffers
  }
  set loads $inputs
  incr level
}

foreach object $tree {
  $object setDoNotTouch 1
}
global_connect
utl::info FLW 920 "scan_en tree: $buffers buffers on $level levels"
