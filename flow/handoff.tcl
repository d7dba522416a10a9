source $::env(FLOW_DIR)/common.tcl
set ::clock_tree_built 1
load_stage finish

set design $::env(DESIGN_NAME)
set final $::env(RESULTS_DIR)/final
set handoff $::env(HANDOFF_DIR)
file mkdir $handoff

# The written constraints name each lib cell under the library of the corner that
# was loaded (thermal_sensor_ss), which matches nothing at another corner, so the
# library is replaced by a wildcard.
proc write_mode_sdc {path} {
    write_sdc $path
    set stream [open $path]
    set text [read $stream]
    close $stream
    regsub -all {get_lib_cells \{[^{}/]+/} $text "get_lib_cells \{*/" text
    set stream [open $path w]
    puts -nonewline $stream $text
    close $stream
}

if {[info exists ::env(HANDOFF_CORNER)]} {
    # timing view of one corner
    set corner $::env(HANDOFF_CORNER)
    read_spef $final/$design.spef
    report_checks -path_delay max -format end -group_path_count 1
    report_checks -path_delay min -format end -group_path_count 1
    write_timing_model -library_name ${design}_$corner $handoff/${design}_$corner.lib
} elseif {[info exists ::env(HANDOFF_MODE)]} {
    # constraints of another mode
    write_mode_sdc $handoff/${design}_$::env(HANDOFF_MODE).sdc
} else {
    # abstract, netlist, parasitics and functional constraints
    write_abstract_lef -bloat_occupied_layers $handoff/$design.lef
    write_verilog -remove_cells $::env(PHYSICAL_CELLS) $handoff/$design.v
    write_mode_sdc $handoff/${design}_func.sdc
    file copy -force $final/$design.spef $handoff/$design.spef
}
