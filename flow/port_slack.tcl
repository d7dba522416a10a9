source $::env(FLOW_DIR)/common.tcl
set ::clock_tree_built 1

# one corner in the session, with the parasitics that sign-off extracted
foreach lib $::env(LIB_FILES) {
    read_liberty $lib
}
read_db $::env(RESULTS_DIR)/finish.odb
read_constraints
read_spef $::env(PORT_SLACK_SPEF)

proc worst {kind args} {
    set ends [find_timing_paths {*}$args -path_delay $kind -group_path_count 1 -endpoint_path_count 1]
    if {[llength $ends] == 0} {
        return "none"
    }
    return [format %.1f [expr {[[lindex $ends 0] slack] * 1e12}]]
}

set report [open $::env(PORT_SLACK_REPORT) w]
set inputs [get_ports {reg_req reg_write reg_addr* reg_wdata*}]
set outputs [get_ports {reg_ack reg_rdata*}]
foreach {group kind args} [list \
    inputs_setup max [list -from $inputs] inputs_hold min [list -from $inputs] \
    outputs_setup max [list -to $outputs] outputs_hold min [list -to $outputs] \
    reg_ack_setup max [list -to [get_ports reg_ack]] reg_ack_hold min [list -to [get_ports reg_ack]]] {
    puts $report "$::env(PORT_SLACK_CORNER) $group [worst $kind {*}$args]"
}
close $report
