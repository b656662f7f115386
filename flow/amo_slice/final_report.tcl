source [file join [file dirname [info script]] summary.tcl]
write_stage_summary final
report_checks -path_delay max -group_path_count 5 -endpoint_path_count 1 -digits 1 > $::env(REPORTS_DIR)/final_paths.txt
report_checks -path_delay min -group_path_count 5 -endpoint_path_count 1 -digits 1 > $::env(REPORTS_DIR)/final_hold.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $::env(REPORTS_DIR)/final_electrical.txt
