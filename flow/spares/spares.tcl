# Spare gate clusters for metal-only changes, added after global placement so
# that detailed placement legalizes them. Every spare and its tie net are held
# out of the repairs.

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]]} {
    utl::error FLW 960 "spares: [$inst getName] is already in the design"
  }
}

# content of one cluster: name, master, count
set spare_kinds {
  inv INVx2_ASAP7_75t_R 2
  buf BUFx2_ASAP7_75t_R 2
  nand2 NAND2x1_ASAP7_75t_R 2
  nor2 NOR2x1_ASAP7_75t_R 2
  and2 AND2x2_ASAP7_75t_R 1
  or2 OR2x2_ASAP7_75t_R 1
  xor2 XOR2x1_ASAP7_75t_R 1
  aoi21 AOI21x1_ASAP7_75t_R 1
}
set tie_master [$db findMaster TIELOx1_ASAP7_75t_R]
set cluster_width [expr {double([$tie_master getWidth]) / $dbu}]
foreach {kind name count} $spare_kinds {
  set master [$db findMaster $name]
  if {$master eq "NULL"} {
    utl::error FLW 961 "spares: no master $name"
  }
  set cluster_width [expr {$cluster_width + $count * double([$master getWidth]) / $dbu}]
}

# The check on the final layout allows 40 um from any cell to the centre of a
# cluster. A cell can lie 4.5 um from the nearest sample, and legalization
# spreads a cluster over about 2 um, so every sample is kept within 33 um.
set reach 33.0
set pitch 4.0
set least_clusters 2

# Samples of the free core: points every 4 um along the rows, outside the
# macros. The core is cut into bands 4 um tall, and each run of rows with the
# same ends in a band is sampled once, on its row nearest the band's middle,
# so that a strip narrower than a band keeps its samples.
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [$inst isPlaced]} {
    set box [$inst getBBox]
    lappend macros [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {expr {double($value) / $dbu}}]
  }
}
proc in_macro {x y macros} {
  foreach box $macros {
    lassign $box x0 y0 x1 y1
    if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
      return 1
    }
  }
  return 0
}

set core [$block getCoreArea]
set core_bottom [expr {double([$core yMin]) / $dbu}]
set runs [dict create]
foreach row [$block getRows] {
  set box [$row getBBox]
  lassign [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {expr {double($value) / $dbu}}] x0 y0 x1 y1
  set y [expr {($y0 + $y1) / 2}]
  set band [expr {int(($y - $core_bottom) / $pitch)}]
  set offset [expr {abs($y - $core_bottom - ($band + 0.5) * $pitch)}]
  set key [list $band $x0 $x1]
  if {![dict exists $runs $key] || $offset < [lindex [dict get $runs $key] 0]} {
    dict set runs $key [list $offset $y $row]
  }
}

set xs {}
set ys {}
set seats {}
dict for {key run} $runs {
  lassign $key band x0 x1
  lassign $run offset y row
  set count [expr {max(1, round(($x1 - $x0) / $pitch))}]
  set step [expr {($x1 - $x0) / $count}]
  for {set index 0} {$index < $count} {incr index} {
    set x [expr {$x0 + ($index + 0.5) * $step}]
    if {[in_macro $x $y $macros]} continue
    lappend xs $x
    lappend ys $y
    # a cluster centre needs room for the whole cluster on two rows
    if {$x1 - $x0 >= $cluster_width && $x - $x0 >= $cluster_width / 4 && $x1 - $x >= $cluster_width / 4} {
      lappend seats [list $x $y $row]
    }
  }
}
if {[llength $seats] == 0} {
  utl::error FLW 962 "spares: no row is wide enough for a cluster"
}

proc nearest {x y centre_xs centre_ys} {
  set best 0
  set best_distance Inf
  set index 0
  foreach cx $centre_xs cy $centre_ys {
    set distance [expr {($x - $cx) * ($x - $cx) + ($y - $cy) * ($y - $cy)}]
    if {$distance < $best_distance} {
      set best $index
      set best_distance $distance
    }
    incr index
  }
  list $best $best_distance
}

# Lloyd's iterations from the given centres over the samples
proc settle {xs ys centre_xs centre_ys} {
  for {set round 0} {$round < 50} {incr round} {
    set count [llength $centre_xs]
    set sum_x [lrepeat $count 0.0]
    set sum_y [lrepeat $count 0.0]
    set members [lrepeat $count 0]
    foreach x $xs y $ys {
      set index [lindex [nearest $x $y $centre_xs $centre_ys] 0]
      lset sum_x $index [expr {[lindex $sum_x $index] + $x}]
      lset sum_y $index [expr {[lindex $sum_y $index] + $y}]
      lset members $index [expr {[lindex $members $index] + 1}]
    }
    set moved 0.0
    set new_xs {}
    set new_ys {}
    foreach cx $centre_xs cy $centre_ys total_x $sum_x total_y $sum_y number $members {
      if {$number > 0} {
        set nx [expr {$total_x / $number}]
        set ny [expr {$total_y / $number}]
      } else {
        set nx $cx
        set ny $cy
      }
      set moved [expr {max($moved, abs($nx - $cx) + abs($ny - $cy))}]
      lappend new_xs $nx
      lappend new_ys $ny
    }
    set centre_xs $new_xs
    set centre_ys $new_ys
    if {$moved < 0.01} break
  }
  list $centre_xs $centre_ys
}

# Cluster centres: k-means over the samples, each centre then moved to the
# nearest seat on a row wide enough, with one more centre at the farthest
# sample until every sample lies within reach of a seat.
set first [nearest [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}] $xs $ys]
set centre_xs [list [lindex $xs [lindex $first 0]]]
set centre_ys [list [lindex $ys [lindex $first 0]]]
set seat_xs [lmap seat $seats {lindex $seat 0}]
set seat_ys [lmap seat $seats {lindex $seat 1}]
while 1 {
  lassign [settle $xs $ys $centre_xs $centre_ys] centre_xs centre_ys
  set chosen {}
  foreach cx $centre_xs cy $centre_ys {
    set seat [lindex $seats [lindex [nearest $cx $cy $seat_xs $seat_ys] 0]]
    if {$seat ni $chosen} {
      lappend chosen $seat
    }
  }
  set chosen_xs [lmap seat $chosen {lindex $seat 0}]
  set chosen_ys [lmap seat $chosen {lindex $seat 1}]
  set farthest 0
  set farthest_distance 0.0
  set index 0
  foreach x $xs y $ys {
    set distance [lindex [nearest $x $y $chosen_xs $chosen_ys] 1]
    if {$distance > $farthest_distance} {
      set farthest $index
      set farthest_distance $distance
    }
    incr index
  }
  if {sqrt($farthest_distance) <= $reach && [llength $chosen] >= $least_clusters} break
  if {[llength $centre_xs] > [llength $xs]} {
    utl::error FLW 963 "spares: the samples cannot be covered"
  }
  lappend centre_xs [lindex $xs $farthest]
  lappend centre_ys [lindex $ys $farthest]
}

# clusters numbered from the west, then from the south
set chosen [lsort -real -index 1 $chosen]
set chosen [lsort -real -index 0 $chosen]

# Each cluster fills two rows from its seat: the seat's own row and the one
# above it (below it at the top of the core). Detailed placement then finds
# legal sites nearby.
set row_height [expr {double([[[lindex $chosen 0 2] getSite] getHeight]) / $dbu}]
set core_top [expr {double([$core yMax]) / $dbu}]
set cluster 0
set spares 0
foreach seat $chosen {
  lassign $seat x y
  set tag [format %02d $cluster]
  set masters {}
  foreach {kind name count} $spare_kinds {
    for {set index 0} {$index < $count} {incr index} {
      lappend masters [list spare_${tag}_${kind}_$index [$db findMaster $name]]
    }
  }
  lappend masters [list spare_${tag}_tielo $tie_master]

  set tie_net [odb::dbNet_create $block spare_${tag}_low]
  $tie_net setSigType SIGNAL
  set second_y [expr {$y + $row_height < $core_top ? $y + $row_height : $y - $row_height}]
  set left [expr {$x - $cluster_width / 4}]
  set place_x $left
  set place_y $y
  foreach entry $masters {
    lassign $entry name master
    set width [expr {double([$master getWidth]) / $dbu}]
    if {$place_y == $y && $place_x + $width > $x + $cluster_width / 4} {
      set place_x $left
      set place_y $second_y
    }
    set inst [odb::dbInst_create $block $master $name]
    $inst setLocation [expr {round($place_x * $dbu)}] [expr {round(($place_y - $row_height / 2) * $dbu)}]
    $inst setPlacementStatus PLACED
    set place_x [expr {$place_x + $width}]
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal]} {
        $iterm connect $tie_net
      }
    }
    if {[string match TIELO* [$master getName]]} {
      [$inst findITerm L] connect $tie_net
    }
    $inst setDoNotTouch 1
    incr spares
  }
  $tie_net setDoNotTouch 1
  utl::info FLW 964 [format "spares: cluster %s at %.1f, %.1f um" $tag $x $y]
  incr cluster
}
global_connect

utl::info FLW 965 [format "spares: %d cells in %d clusters over %d samples, farthest sample %.1f um from a cluster" \
  $spares $cluster [llength $xs] [expr {sqrt($farthest_distance)}]]
