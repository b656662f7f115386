source [file join [file dirname [info script]] summary.tcl]
write_stage_summary grt
