source $::env(FLOW_DIR)/common.tcl
read_libraries
read_db $::env(RESULTS_DIR)/repair.odb

# scan outputs off, for a comparison with scan held off
set block [ord::get_db_block]
if {![info exists ::env(NETLIST_KEEP_SCAN)]} {
    foreach bterm [$block getBTerms] {
        if {[string match scan_out* [$bterm getName]]} {
            odb::dbBTerm_destroy $bterm
        }
    }
}

write_verilog -remove_cells [list $::env(TAP_CELL_NAME)] $::env(NETLIST_OUT)
