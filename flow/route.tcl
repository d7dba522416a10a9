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

# M3 patches of the via stacks from M2 to M5
# pdngen fills each stack's M3 between its two via pads with a patch 34 nm tall, and a wire
# on the next track then faces the patch's 34 nm ends at 21 nm. The kit's rules count an
# edge of 36 nm or less as a tip, which needs 25 nm to a wire's side (M3.S.2), and a longer
# edge as a side, which needs 18 nm (M3.S.1). Each patch is made 38 nm tall, so that its
# ends are sides. Its long edges are sides as well, and a wire's tip needs 25 nm to them,
# where the router's end-of-line rule keeps only 18: an M3 blockage over the patch and
# 7 nm beyond each long edge keeps tips 25 nm away. Both are made here, after placement,
# since the placer reads blockages and the placement would change with them.
set dbu [$block getDbUnitsPerMicron]
set patch_half [expr {round(0.019 * $dbu)}]
set tip_margin [expr {round(0.007 * $dbu)}]
set m3 [[ord::get_db_tech] findLayer M3]
set patches 0
foreach name {VDD VSS} {
    foreach swire [[$block findNet $name] getSWires] {
        set boxes {}
        foreach box [$swire getWires] {
            if {[$box isVia] || [$box getTechLayer] ne $m3 || [$box getWireShapeType] ne "DRCFILL"} {
                continue
            }
            lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
        foreach box $boxes {
            lassign $box x1 y1 x2 y2
            if {$x2 - $x1 >= $y2 - $y1} {
                set centre [expr {($y1 + $y2) / 2}]
                set y1 [expr {min($y1, $centre - $patch_half)}]
                set y2 [expr {max($y2, $centre + $patch_half)}]
            } else {
                set centre [expr {($x1 + $x2) / 2}]
                set x1 [expr {min($x1, $centre - $patch_half)}]
                set x2 [expr {max($x2, $centre + $patch_half)}]
            }
            odb::dbSBox_create $swire $m3 $x1 $y1 $x2 $y2 DRCFILL
            if {$x2 - $x1 >= $y2 - $y1} {
                odb::dbObstruction_create $block $m3 $x1 [expr {$y1 - $tip_margin}] $x2 [expr {$y2 + $tip_margin}]
            } else {
                odb::dbObstruction_create $block $m3 [expr {$x1 - $tip_margin}] $y1 [expr {$x2 + $tip_margin}] $y2
            }
            incr patches
        }
    }
}
puts "M3 patches made 38 nm tall, each under a blockage: $patches"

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
