source $::env(FLOW_DIR)/common.tcl
source $::env(FLOW_DIR)/corners.tcl
source $::env(FLOW_DIR)/functional_eco_procs.tcl
set ::clock_tree_built 1
load_corners $::env(ECO_NAME)_route
set_dont_use $::env(DONT_USE_CELLS)
set block [ord::get_db_block]

# cells of the start database, as it holds them
set start [dict create]
foreach name [split [string trim [read [open $::env(ECO_START_CELLS)]]] "\n"] {
    dict set start $name 1
}
set ::start_cells {}
foreach inst [$block getInsts] {
    if {[dict exists $start [$inst getName]]} {
        lappend ::start_cells $inst
    }
}

eco_keep_places

# timing on extracted wires
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/$::env(ECO_NAME)_route.spef
read_spef $::env(RESULTS_DIR)/$::env(ECO_NAME)_route.spef
report_corners "edited and routed"
set setup_slack [sta::worst_slack_cmd max]
set hold_slack [sta::worst_slack_cmd min]
set slew_misses [sta::max_slew_violation_count]
set capacitance_misses [sta::max_capacitance_violation_count]
puts "$::env(ECO_NAME): setup $setup_slack, hold $hold_slack, slew $slew_misses, capacitance $capacitance_misses"

# repair of the paths through new cells
# The cells and nets of the start database are held, so only new nets get buffers and only new
# cells change size.
set hold_floor [expr {$::env(ECO_HOLD_FLOOR) * 1e-12}]
set ::touched_nets {}
if {$setup_slack < 0 || $hold_slack < $hold_floor || $slew_misses > 0 || $capacitance_misses > 0} {
    set new_nets [dict create]
    foreach inst [$block getInsts] {
        if {[dict exists $start [$inst getName]]} continue
        foreach term [$inst getITerms] {
            if {[$term getNet] ne "NULL"} {
                dict set new_nets [[$term getNet] getName] 1
            }
        }
    }
    foreach inst $::start_cells {
        set_dont_touch [get_cells -quiet [$inst getName]]
    }
    foreach net [$block getNets] {
        if {![dict exists $new_nets [$net getName]]} {
            set_dont_touch [get_nets -quiet [$net getName]]
        }
    }
    global_route -start_incremental
    repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN)
    repair_timing -setup -setup_margin 0 -skip_pin_swap
    repair_timing -hold -hold_margin $::env(HOLD_MARGIN)
    eco_legalise
    eco_route
} else {
    puts "$::env(ECO_NAME): nothing to repair"
    set ::rerouted_nets 0
}

# fill and final views
# The database and DEF are written ahead of extraction, which drops the router's patches.
filler_placement $::env(FILL_CELLS)
if {[eco_restore_places] > 0} {
    error "$::env(ECO_NAME): filler placement moved cells of the start database"
}
check_placement
connect_supplies
set final $::env(RESULTS_DIR)/final
file mkdir $final
save_stage finish
write_def $final/$::env(DESIGN_NAME).def
write_verilog -remove_cells $::env(PHYSICAL_CELLS) $final/$::env(DESIGN_NAME).v
write_verilog -include_pwr_gnd -remove_cells $::env(PHYSICAL_CELLS) $final/$::env(DESIGN_NAME).pg.v
write_sdc $final/$::env(DESIGN_NAME).sdc

extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $final/$::env(DESIGN_NAME).spef
read_spef $final/$::env(DESIGN_NAME).spef
report_corners "edited, routed and extracted"
