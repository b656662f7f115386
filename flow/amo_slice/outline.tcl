# Core outline from the synthesized cell area, counted with every flip-flop
# already swapped for its scan twin, at the plan's utilization and aspect.

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} [$master getName] -> drive vt]} {
    set master [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
  }
  set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}

set utilization 0.58
set aspect [expr {52.0 / 70.0}]
set row 0.270
set site 0.054
set margin 1.08

set core_area [expr {$cell_area / $utilization}]
set rows [expr {int(ceil(sqrt($core_area * $aspect) / $row))}]
set sites [expr {int(ceil($core_area / ($rows * $row) / $site))}]
puts [format "outline: cells %.1f um2 with scan would take %d rows of %d sites" $cell_area $rows $sites]

# The outline is held at its size of RTL freeze, 1,222 sites by 182 rows, since
# the top's floorplan and the limits are built on it.
set rows 182
set sites 1222
set core_width [expr {$sites * $site}]
set core_height [expr {$rows * $row}]
set die_width [expr {$core_width + 2 * $margin}]
set die_height [expr {$core_height + 2 * $margin}]

puts [format "outline: cells %.1f um2 with scan, core %.3f x %.3f um, die %.3f x %.3f um, %.1f%% utilization" \
  $cell_area $core_width $core_height $die_width $die_height \
  [expr {100.0 * $cell_area / ($core_width * $core_height)}]]

set out [open $::env(WORK_HOME)/outline.mk w]
puts $out [format "export DIE_AREA = 0 0 %.3f %.3f" $die_width $die_height]
puts $out [format "export CORE_AREA = %.3f %.3f %.3f %.3f" $margin $margin \
  [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
puts $out [format "export SLICE_CELL_AREA = %.1f" $cell_area]
close $out
