source $::env(FLOW_DIR)/common.tcl
load_stage pdn

set block [ord::get_db_block]
set db [ord::get_db]

# flops to scan flops
# The kit's SDFH has the QN output of DFFHQN of the same drive, so the swap
# keeps every register's name, polarity and loads. The database refuses a swap
# between masters of unlike pins, so each flop is built anew under its name.
set swapped 0
set kept {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![regexp {^DFFHQNx([0-9])_(ASAP7_75t_[A-Z]+)$} [$master getName] -> drive flavor]} {
        if {[string match DFF* [$master getName]]} {
            lappend kept "[$inst getName] ([$master getName])"
        }
        continue
    }
    set twin [$db findMaster SDFHx${drive}_$flavor]
    if {$twin eq "NULL"} {
        error "scan_swap: no scan twin for [$master getName]"
    }
    set name [$inst getName]
    $inst rename "${name}_plain"
    set scan [odb::dbInst_create $block $twin $name]
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
        [$scan findITerm [[$iterm getMTerm] getName]] connect $net
    }
    odb::dbInst_destroy $inst
    incr swapped
}
connect_supplies
puts "scan_swap: $swapped flops swapped, [llength $kept] left as they are"
foreach line $kept {
    puts "scan_swap: kept $line"
}

save_stage scan_swap
