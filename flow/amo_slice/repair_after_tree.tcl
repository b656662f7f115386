# Port budgets count from the registers' mean clock arrival, which exists
# only once the tree is built, so the constraints are read again before the
# repair.
set ::clock_tree_built 1
read_sdc $::env(SLICE_TIMING_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

repair_timing_helper
detailed_placement
check_placement
estimate_parasitics -placement

source [file join [file dirname [info script]] summary.tcl]
write_stage_summary cts
report_cts -out_file $::env(REPORTS_DIR)/cts_tree.txt
