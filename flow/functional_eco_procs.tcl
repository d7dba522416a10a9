# edit procedures of the generated edits
# Names from the netlist keep their brackets, which the database stores escaped.
proc escaped {name} {
    return [string map {[ \\[ ] \\]} $name]
}

proc find_object {kind name} {
    set object [[ord::get_db_block] find$kind $name]
    if {$object eq "NULL"} {
        set object [[ord::get_db_block] find$kind [escaped $name]]
    }
    if {$object eq "NULL"} {
        error "$::env(ECO_NAME): no [string tolower $kind] $name"
    }
    return $object
}

proc find_inst {name} {
    return [find_object Inst $name]
}

proc find_net {name} {
    return [find_object Net $name]
}

# The repair of an earlier ECO leaves its start cells and nets dont_touch in the
# database, so each object that the edits change is released first.
proc eco_release {object} {
    if {[$object isDoNotTouch]} {
        $object setDoNotTouch 0
    }
    return $object
}

proc eco_net {name} {
    odb::dbNet_create [ord::get_db_block] $name
}

proc eco_cell {master name pins near} {
    set cell [[ord::get_db] findMaster $master]
    if {$cell eq "NULL"} {
        error "$::env(ECO_NAME): no master $master"
    }
    set inst [odb::dbInst_create [ord::get_db_block] $cell [escaped $name]]
    foreach {pin net} $pins {
        set term [$inst findITerm $pin]
        if {$term eq "NULL"} {
            error "$::env(ECO_NAME): $master has no pin $pin"
        }
        set target [eco_release [find_net $net]]
        $term connect $target
        lappend ::touched_nets $target
    }
    lappend ::new_cells [list $inst $near]
}

proc eco_move {name pin net} {
    set term [[eco_release [find_inst $name]] findITerm $pin]
    if {[$term getNet] ne "NULL"} {
        lappend ::touched_nets [eco_release [$term getNet]]
    }
    $term disconnect
    set target [eco_release [find_net $net]]
    $term connect $target
    lappend ::touched_nets $target
}

# the scan input that a register's output reaches, through buffers only
proc scan_successor {net} {
    foreach term [$net getITerms] {
        if {![$term isInputSignal]} continue
        set master [[$term getInst] getMaster]
        if {[[$term getMTerm] getName] eq "SI"} {
            return $term
        }
        if {[string match BUF* [$master getName]] || [string match HB* [$master getName]]} {
            set next [scan_successor [[[$term getInst] findITerm Y] getNet]]
            if {$next ne "NULL"} {
                return $next
            }
        }
    }
    return NULL
}

# new registers go into the chain of the register they follow
proc eco_chain {after flops} {
    set successor [scan_successor [[[find_inst $after] findITerm QN] getNet]]
    if {$successor eq "NULL"} {
        error "$::env(ECO_NAME): $after has no scan successor"
    }
    eco_release [$successor getInst]
    set link [eco_release [$successor getNet]]
    $successor disconnect
    foreach name $flops {
        set inst [find_inst $name]
        [$inst findITerm SI] connect $link
        lappend ::touched_nets $link
        set link [[$inst findITerm QN] getNet]
    }
    $successor connect $link
    lappend ::touched_nets $link
    puts "$::env(ECO_NAME): [llength $flops] registers chained after $after"
}

# legalisation of the new and the repair cells alone
# places of the start cells, taken when the database is read
proc eco_keep_places {} {
    foreach inst $::start_cells {
        set ::start_places($inst) [$inst getLocation]
    }
}

# A start cell that a repair step shifted goes back to its place, and the
# legalisation that follows moves the new cells around it.
proc eco_restore_places {} {
    set restored 0
    foreach inst $::start_cells {
        if {[$inst getLocation] ne $::start_places($inst)} {
            puts "$::env(ECO_NAME): [$inst getName] put back from [$inst getLocation] to $::start_places($inst)"
            $inst setLocation {*}$::start_places($inst)
            incr restored
        }
    }
    return $restored
}

proc eco_legalise {} {
    eco_restore_places
    foreach inst $::start_cells {
        set place($inst) [list [$inst getLocation] [$inst getPlacementStatus]]
        if {[$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
        }
    }
    detailed_placement
    set moved 0
    foreach inst $::start_cells {
        lassign $place($inst) location status
        if {[$inst getLocation] ne $location} {
            puts "$::env(ECO_NAME): [$inst getName] moved from $location to [$inst getLocation]"
            incr moved
        }
        $inst setPlacementStatus $status
    }
    if {$moved > 0} {
        error "$::env(ECO_NAME): legalisation moved $moved cells of the start database"
    }
    check_placement -verbose
    connect_supplies
}

# routing of the nets that the edits and the repair touched
proc eco_route {} {
    set block [ord::get_db_block]
    set start [dict create]
    foreach inst $::start_cells {
        dict set start [$inst getName] 1
    }
    set nets $::touched_nets
    foreach inst [$block getInsts] {
        if {[dict exists $start [$inst getName]] || [[$inst getMaster] isFiller]} continue
        foreach term [$inst getITerms] {
            if {[$term getNet] ne "NULL" && [[$term getNet] getSigType] ni {POWER GROUND}} {
                lappend nets [$term getNet]
            }
        }
    }
    set nets [lsort -unique $nets]
    foreach net $nets {
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
    set ::rerouted_nets [llength $nets]
    puts "$::env(ECO_NAME): $::rerouted_nets nets rerouted"
    global_route -end_incremental
    detailed_route -output_drc $::env(RESULTS_DIR)/$::env(ECO_NAME)_drc.rpt \
        -bottom_routing_layer $::env(MIN_ROUTING_LAYER) \
        -top_routing_layer $::env(MAX_ROUTING_LAYER) \
        -droute_end_iter $::env(DETAILED_ROUTE_ITERATIONS) \
        -verbose 1
    set report [open $::env(RESULTS_DIR)/$::env(ECO_NAME)_drc.rpt]
    puts "$::env(ECO_NAME): [regexp -all -line {^\s*violation type} [read $report]] router violations"
    close $report
}

