source $::env(FLOW_DIR)/common.tcl
source $::env(FLOW_DIR)/corners.tcl
set ::clock_tree_built 1
load_corners finish
read_spef $::env(RESULTS_DIR)/final/$::env(DESIGN_NAME).spef

# The asynchronous assertion of the copy runs through the clear arcs of its flops and of
# done_fresh_q, which the timer leaves out unless told, so they are timed here alone.
set ::sta_preset_clear_arcs_enabled 1
set report_file $::env(RESET_ASSERTION_REPORT)
set copy_outputs [get_pins -quiet {u_clk_reset_copy.stage2*/QN}]
set report [open $report_file w]
puts $report "copy outputs [llength $copy_outputs]"
close $report
if {[llength $copy_outputs] > 0} {
    report_checks -from [get_ports rst_n] -through $copy_outputs -path_delay max -corner slow \
        -format end -group_path_count 1000 -endpoint_path_count 1 -digits 1 -unconstrained >> $report_file
    report_checks -from [get_ports rst_n] -to [get_pins -quiet {u_clk_reset_copy.stage*/RESETN}] \
        -path_delay max -corner slow -format end -group_path_count 10 -digits 1 >> $report_file
}
