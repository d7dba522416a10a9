source $::env(FLOW_DIR)/common.tcl
source $::env(FLOW_DIR)/corners.tcl
set ::clock_tree_built 1
load_corners route

set_dont_use $::env(DONT_USE_CELLS)
set block [ord::get_db_block]

# timing on extracted wires
# The timer sees an extraction only once it is read back as SPEF; without that it
# times bare pins. Extraction also drops the router's patches, so the database is
# saved again only after a new route.
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/route.spef
read_spef $::env(RESULTS_DIR)/route.spef
report_corners "routed, before the eco"
set setup_slack [sta::worst_slack_cmd max]
set hold_slack [sta::worst_slack_cmd min]
set slew_misses [sta::max_slew_violation_count]
set capacitance_misses [sta::max_capacitance_violation_count]
puts "eco: setup $setup_slack, hold $hold_slack, slew $slew_misses, capacitance $capacitance_misses"

# repair round
# Only new and resized cells may move: the rest are locked around legalisation, and
# only the nets whose pins changed lose their wires before the incremental route.
set hold_floor [expr {$::env(ECO_HOLD_FLOOR) * 1e-12}]
if {$setup_slack < 0 || $hold_slack < $hold_floor || $slew_misses > 0 || $capacitance_misses > 0} {
    set locked {}
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    set before [dict create]
    foreach inst [$block getInsts] {
        dict set before [$inst getName] [[$inst getMaster] getName]
    }

    global_route -start_incremental
    repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN)
    repair_timing -setup -setup_margin $::env(SETUP_MARGIN) -skip_pin_swap
    repair_timing -hold -hold_margin $::env(HOLD_MARGIN)
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
    detailed_placement
    connect_supplies

    set touched {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[dict exists $before $name] && [dict get $before $name] eq [[$inst getMaster] getName]} continue
        foreach term [$inst getITerms] {
            set net [$term getNet]
            if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
                lappend touched $net
            }
        }
    }
    foreach net [lsort -unique $touched] {
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
    puts "eco: [llength [lsort -unique $touched]] nets rerouted"
    global_route -end_incremental

    detailed_route -output_drc $::env(RESULTS_DIR)/eco_drc.rpt \
        -bottom_routing_layer $::env(MIN_ROUTING_LAYER) \
        -top_routing_layer $::env(MAX_ROUTING_LAYER) \
        -droute_end_iter $::env(DETAILED_ROUTE_ITERATIONS) \
        -verbose 1
    set report [open $::env(RESULTS_DIR)/eco_drc.rpt]
    puts "eco: [regexp -all -line {^\s*violation type} [read $report]] router violations"
    close $report

    save_stage eco
    extract_parasitics -ext_model_file $::env(RCX_RULES)
    write_spef $::env(RESULTS_DIR)/eco.spef
    read_spef $::env(RESULTS_DIR)/eco.spef
    report_corners "routed, after the eco"
} else {
    # extraction dropped the router's patches in this session, so the routed files are kept as they are
    puts "eco: nothing to repair"
    file copy -force $::env(RESULTS_DIR)/route.odb $::env(RESULTS_DIR)/eco.odb
    file copy -force $::env(RESULTS_DIR)/route.def $::env(RESULTS_DIR)/eco.def
    # a copy keeps the routed file's time, which would leave the stage older than its stamp
    file mtime $::env(RESULTS_DIR)/eco.odb [clock seconds]
    file mtime $::env(RESULTS_DIR)/eco.def [clock seconds]
}
