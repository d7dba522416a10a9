source $::env(FLOW_DIR)/common.tcl
set ::clock_tree_built 1
load_stage finish

set design $::env(DESIGN_NAME)
set final $::env(RESULTS_DIR)/final
set handoff $::env(HANDOFF_DIR)
file mkdir $handoff

if {[info exists ::env(HANDOFF_CORNER)]} {
    # timing view of one corner
    set corner $::env(HANDOFF_CORNER)
    read_spef $final/$design.spef
    report_checks -path_delay max -format end -group_path_count 1
    report_checks -path_delay min -format end -group_path_count 1
    write_timing_model -library_name ${design}_$corner $handoff/${design}_$corner.lib
} else {
    # abstract, netlist and constraints
    write_abstract_lef -bloat_occupied_layers $handoff/$design.lef
    write_verilog -remove_cells $::env(PHYSICAL_CELLS) $handoff/$design.v
    write_sdc $handoff/$design.sdc
    file copy -force $final/$design.spef $handoff/$design.spef
}
