source $::env(FLOW_DIR)/common.tcl
load_stage scan_stitch

set_dont_use $::env(DONT_USE_CELLS)

# electrical repair and timing before the tree
estimate_parasitics -placement
repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN)
estimate_parasitics -placement
repair_timing -setup -setup_margin $::env(SETUP_MARGIN) -skip_pin_swap
detailed_placement
check_placement -verbose
connect_supplies

# timing at the slow corner
estimate_parasitics -placement
report_tns
report_wns
report_worst_slack -max
report_checks -path_delay max -path_group clk -group_path_count 10 -fields {fanout capacitance slew} -digits 1
report_checks -path_delay max -group_path_count 3 -format end -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_design_area

source $::env(FLOW_DIR)/checks.tcl

save_stage repair
