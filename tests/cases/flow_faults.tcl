source $::env(FLOW_DIR)/common.tcl
load_stage repair
set block [ord::get_db_block]
set caught {}

# an output without its delay
unset_output_delay -clock clk [get_ports xbar_setting*]
if {[catch {source $::env(FLOW_DIR)/checks.tcl}]} {
    lappend caught unconstrained
}
read_constraints

# one SRAM moved onto another, and a tap cut off its supply
set srams {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "fakeregfile_128x64"} {
        lappend srams $inst
    }
}
set box [[lindex $srams 1] getBBox]
[lindex $srams 0] setPlacementStatus PLACED
[lindex $srams 0] setLocation [$box xMin] [$box yMin]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $::env(TAP_CELL_NAME)} {
        [$inst findITerm VDD] disconnect
        break
    }
}
if {[catch {source $::env(FLOW_DIR)/checks.tcl}]} {
    lappend caught macro_and_supply
}

puts "flow faults caught: $caught"
if {[llength $caught] != 2} {
    error "flow faults: a fault went through the checks"
}
