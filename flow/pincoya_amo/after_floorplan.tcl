source $::env(TOP_FLOW_DIR)/pins.tcl
source [file join $::env(TOP_FLOW_DIR) .. scan swap.tcl]
