# Cures of the crosstalk bound (design plan, ECO of release 1.2, crosstalk).
# The bound of the ECO's layout without this stage failed on two counts: setup
# at SS with the coupling doubled (tripled beside sharp edges) on 15
# endpoints, hold at FF with the coupling grounded on one, and 53 clock-gate
# enable, reset and scan-enable nets whose bump against their driver passed
# 25% of VDD.
#
# crosstalk_cells.tsv names each cell that is resized where it stands, with
# the path or net that it cures: drivers on the late paths one size up where a
# size gained slack, hold cells of input ports that drive long wires changed
# to buffers of the same threshold voltage where hold had the margin, one hold
# cell one size up for the hold miss, and the drivers of the glitch nets up to
# the smallest size that brings the bump under the limit, where the row has
# room to the right. crosstalk_nets.tsv names the glitch nets that no driver
# size brings under the limit, because their own wire's resistance holds
# them: they are routed again at twice the spacing, on M4 to M7 or on all
# layers.
source [file join [file dirname [info script]] resize.tcl]

proc eco_read_table {path columns} {
  set rows {}
  set table [open $path]
  set number 0
  foreach line [split [read $table] "\n"] {
    incr number
    if {[string trim $line] eq "" || [string index $line 0] eq "#"} continue
    set fields [split $line "\t"]
    if {[llength $fields] != $columns} {
      utl::error FLW 980 "$path:$number: $columns fields expected, [llength $fields] found"
    }
    lappend rows $fields
  }
  close $table
  if {![llength $rows]} {
    utl::error FLW 981 "$path names nothing"
  }
  return $rows
}

set crosstalk_dir [file dirname [info script]]
set crosstalk_block [ord::get_db_block]

# drivers resized where they stand
set crosstalk_resized 0
foreach row [eco_read_table $crosstalk_dir/crosstalk_cells.tsv 4] {
  lassign $row name old_name new_name cause
  set inst [$crosstalk_block findInst $name]
  if {$inst eq "NULL"} {
    utl::error FLW 982 "no cell $name"
  }
  if {[[$inst getMaster] getName] ne $old_name} {
    utl::error FLW 983 "$name is [[$inst getMaster] getName], not $old_name"
  }
  foreach net [eco_resize_in_place $inst $new_name] {
    lappend ::changed_nets $net
  }
  utl::info FLW 984 "crosstalk: $name $old_name -> $new_name ($cause)"
  incr crosstalk_resized
}

# glitch nets at a wider spacing, one rule for each multiple and range of
# layers. The nets' long runs lie on M4 to M7, and a wider spacing on M1 to M3
# for all of them made the router move over three times as many neighbours,
# so the lower layers keep it only for the nets that need it there too.
set crosstalk_spaced 0
foreach row [eco_read_table $crosstalk_dir/crosstalk_nets.tsv 4] {
  lassign $row name factor layers cause
  if {![string is integer -strict $factor] || $factor < 2} {
    utl::error FLW 988 "$name: spacing $factor is not a whole multiple of at least 2"
  }
  if {![regexp {^M([1-9]):M([1-9])$} $layers -> bottom top] || $bottom > $top} {
    utl::error FLW 989 "$name: $layers is not a range of layers"
  }
  set net [$crosstalk_block findNet $name]
  if {$net eq "NULL"} {
    utl::error FLW 985 "no net $name"
  }
  set rule crosstalk_spacing_${factor}_M${bottom}_M${top}
  if {[$crosstalk_block findNonDefaultRule $rule] eq "NULL"} {
    create_ndr -name $rule -spacing [list $layers *$factor] -width *1
  }
  assign_ndr -ndr $rule -net $name
  lappend ::changed_nets $net
  utl::info FLW 986 "crosstalk: $name at $factor times the spacing on $layers ($cause)"
  incr crosstalk_spaced
}
utl::info FLW 987 "crosstalk: $crosstalk_resized cells resized, $crosstalk_spaced nets spaced"
