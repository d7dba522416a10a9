source $::env(FLOW_DIR)/common.tcl
source $::env(FLOW_DIR)/corners.tcl
load_corners repair

set block [ord::get_db_block]
set_dont_use $::env(DONT_USE_CELLS)

# port buffers
# Placement repair removes some of the buffers that synthesis put at the ports, and
# every switching port needs one. They are put back here, and later repairs keep them.
buffer_ports -buffer_cell $::env(PORT_BUFFER)

# sram clock gates beside their macros
# Each gate drives one 25 fF macro clock pin. It is fixed next to that pin before the
# tree is built, so the tree builder sees a short gated net and balances the gate's
# own delay against the register leaves.
set site [[lindex [$block getRows] 0] getSite]
set row_height [microns [$site getHeight]]
set gates {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "fakeregfile_128x64"} continue
    set offset 0
    foreach pin {rclk wclk} {
        set net [[$inst findITerm $pin] getNet]
        foreach term [$net getITerms] {
            if {[$term isOutputSignal]} {
                set gate [$term getInst]
            }
        }
        set width [microns [[$gate getMaster] getWidth]]
        set x [expr {[microns [[$inst getBBox] xMin]] - $::env(MACRO_ROWS_HALO_X) - $width}]
        set y [expr {[microns [[[$inst findITerm $pin] getBBox] yMin]] + $offset}]
        $gate setLocation [dbu $x] [dbu $y]
        $gate setPlacementStatus PLACED
        lappend gates $gate
        set offset [expr {$offset - 2 * $row_height}]
    }
}
detailed_placement
foreach gate $gates {
    $gate setPlacementStatus FIRM
}

# trunk from the clock pin to the array centre
# The trunk stops short of the sensor keep-out, south of the block centre. Its buffers
# are placed by hand and the tree builder gets only the net behind the last of them.
set clock_pin [lindex [[$block findBTerm $::env(CLOCK_PORT)] getBPins] 0]
set pin_box [$clock_pin getBBox]
set start_x [microns [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]]
set start_y [expr {[microns [[$block getCoreArea] yMin]] + 2 * $row_height}]
set sensor_box [[$block findInst $::env(SENSOR_INSTANCE)] getBBox]
set end_x [microns [expr {([$sensor_box xMin] + [$sensor_box xMax]) / 2}]]
set end_y [expr {[microns [$sensor_box yMin]] - $::env(SENSOR_HALO) - 2 * $row_height}]
set stages $::env(CLOCK_TRUNK_STAGES)
set net [$block findNet $::env(CLOCK_PORT)]
set trunk {}
for {set stage 0} {$stage < $stages} {incr stage} {
    set share [expr {double($stage) / ($stages - 1)}]
    set x [expr {$start_x + $share * ($end_x - $start_x)}]
    set y [expr {$start_y + $share * ($end_y - $start_y)}]
    set buffer [insert_buffer -net [$net getName] -buffer_cell $::env(CLOCK_TRUNK_BUFFER) \
        -buffer_name clock_trunk_$stage -net_name clock_trunk_$stage -location [list $x $y]]
    set buffer [$block findInst [get_full_name $buffer]]
    set net [[$buffer findITerm Y] getNet]
    lappend trunk $buffer
}
detailed_placement
foreach buffer $trunk {
    $buffer setPlacementStatus FIRM
}

# tree below the trunk and on the register port clock
set clock_nets [list [$net getName] [[[$block findBTerm $::env(REG_CLOCK_PORT)] getNet] getName]]
clock_tree_synthesis -clk_nets $clock_nets \
    -buf_list $::env(CTS_BUF_LIST) \
    -root_buf $::env(CTS_ROOT_BUF) \
    -sink_clustering_size $::env(CTS_CLUSTER_SIZE) \
    -sink_clustering_max_diameter $::env(CTS_CLUSTER_DIAMETER) \
    -apply_ndr none
report_cts

# port budgets count from the built tree
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_clock_skew
report_clock_latency -include_internal_latency
report_corners "after the tree"

# timing repair at both corners
repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN)
repair_timing -setup -setup_margin $::env(SETUP_MARGIN) -skip_pin_swap
repair_timing -hold -hold_margin $::env(HOLD_MARGIN)
detailed_placement
check_placement -verbose
connect_supplies

estimate_parasitics -placement
report_corners "after repair"
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_design_area

save_stage cts
