source $::env(FLOW_DIR)/common.tcl
source $::env(FLOW_DIR)/corners.tcl
source $::env(FLOW_DIR)/functional_eco_procs.tcl
set ::clock_tree_built 1

# the routed start database
define_corners slow fast
foreach lib $::env(LIB_FILES) {
    read_liberty -corner slow $lib
}
foreach lib $::env(FAST_LIB_FILES) {
    read_liberty -corner fast $lib
}
read_db $::env(ECO_START)
read_constraints
set_parasitics
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
    -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_dont_use $::env(DONT_USE_CELLS)
set block [ord::get_db_block]
set db [ord::get_db]

set ::start_cells {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isFiller]} {
        lappend ::start_cells $inst
    }
}
set ::new_cells {}
set ::touched_nets {}
set names [open $::env(ECO_START_CELLS) w]
foreach inst $::start_cells {
    puts $names [$inst getName]
}
close $names
eco_keep_places

# fill out, edits in
remove_fillers
global_route -start_incremental
source $::env(ECO_EDITS)
puts "$::env(ECO_NAME): [llength $::new_cells] cells added"

# new cells beside the cell or pin that they serve
# Every cell of the start database is locked, so legalisation moves only the new ones.
foreach entry $::new_cells {
    lassign $entry inst near
    set anchor [$block findInst [escaped $near]]
    if {$anchor ne "NULL"} {
        lassign [$anchor getLocation] x y
    } else {
        set pin [$block findBTerm $near]
        if {$pin eq "NULL"} {
            error "$::env(ECO_NAME): nothing named $near to place beside"
        }
        set box [$pin getBBox]
        set x [expr {max([$box xMin], [dbu 2])}]
        set y [$box yMin]
    }
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
}
eco_legalise

eco_route
save_stage $::env(ECO_NAME)_route
