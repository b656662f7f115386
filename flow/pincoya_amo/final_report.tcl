source [file join $::env(TOP_FLOW_DIR) .. amo_slice summary.tcl]
source [file join $::env(TOP_FLOW_DIR) clock_report.tcl]
write_stage_summary final
write_clock_report final
report_checks -path_delay max -group_path_count 5 -endpoint_path_count 1 -digits 1 > $::env(REPORTS_DIR)/final_paths.txt
report_checks -path_delay min -group_path_count 5 -endpoint_path_count 1 -digits 1 > $::env(REPORTS_DIR)/final_hold.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $::env(REPORTS_DIR)/final_electrical.txt
