source [file join $::env(TOP_FLOW_DIR) .. amo_slice summary.tcl]
source [file join $::env(TOP_FLOW_DIR) clock_report.tcl]
write_stage_summary grt
write_clock_report grt
