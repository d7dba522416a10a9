source $::env(FLOW_DIR)/common.tcl
load_stage repair
