# Tables shared by the trial sizes: the cells' widths, and the sizes or swaps
# that an earlier trial chose.

# master -> width in database units, from widths.txt (room.tcl)
proc read_widths {dir} {
  set widths [dict create]
  set table [open $dir/widths.txt]
  foreach line [split [read $table] "\n"] {
    if {[llength $line] == 2} {
      dict set widths [lindex $line 0] [lindex $line 1]
    }
  }
  close $table
  return $widths
}

# Rows of instance, master at the start, new master and why; each instance
# gets its new master, and the rows are returned.
proc apply_sizes {path} {
  set rows {}
  set table [open $path]
  foreach line [split [read $table] "\n"] {
    if {[string trim $line] eq "" || [string index $line 0] eq "#"} continue
    set fields [split $line "\t"]
    lassign $fields name - master
    replace_cell [get_cells $name] [lindex [get_lib_cells */$master] 0]
    lappend rows $fields
  }
  close $table
  return $rows
}
