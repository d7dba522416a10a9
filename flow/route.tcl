source $::env(FLOW_DIR)/common.tcl
source $::env(FLOW_DIR)/corners.tcl
set ::clock_tree_built 1
load_corners cts

set_dont_use $::env(DONT_USE_CELLS)
set block [ord::get_db_block]

# sram pin access
# The register file's M4 pins end 24 nm short of its own M4 supply rails, so a via
# dropped onto a pin from M5 breaks spacing to them. M5 is kept off the pin column and
# the pins are reached along M4 from the west.
set m5 [[ord::get_db_tech] findLayer M5]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "fakeregfile_128x64"} continue
    set box [$inst getBBox]
    odb::dbObstruction_create $block $m5 [expr {[$box xMin] - [dbu 0.05]}] [$box yMin] \
        [expr {[$box xMin] + [dbu 0.15]}] [$box yMax]
}

# global route
foreach {layer adjustment} $::env(ROUTING_LAYER_ADJUSTMENTS) {
    set_global_routing_layer_adjustment $layer $adjustment
}
global_route -congestion_iterations $::env(GLOBAL_ROUTE_ITERATIONS) \
    -congestion_report_file $::env(RESULTS_DIR)/congestion.rpt -verbose
estimate_parasitics -global_routing
report_corners "at global route"

# repair on global routes
global_route -start_incremental
repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN)
repair_timing -setup -setup_margin $::env(SETUP_MARGIN) -skip_pin_swap
repair_timing -hold -hold_margin $::env(HOLD_MARGIN)
detailed_placement
check_placement -verbose
connect_supplies
global_route -end_incremental -congestion_report_file $::env(RESULTS_DIR)/congestion_repair.rpt
estimate_parasitics -global_routing
report_corners "after repair at global route"
report_check_types -max_slew -max_capacitance -max_fanout -violators

# detailed route
detailed_route -output_drc $::env(RESULTS_DIR)/route_drc.rpt \
    -bottom_routing_layer $::env(MIN_ROUTING_LAYER) \
    -top_routing_layer $::env(MAX_ROUTING_LAYER) \
    -droute_end_iter $::env(DETAILED_ROUTE_ITERATIONS) \
    -verbose 1

# router markers left
set report [open $::env(RESULTS_DIR)/route_drc.rpt]
set markers [regexp -all -line {^\s*violation type} [read $report]]
close $report
puts "route: $markers router violations"

save_stage route
