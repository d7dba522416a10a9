# shared by every layout stage

proc read_libraries {} {
    foreach lib $::env(LIB_FILES) {
        read_liberty $lib
    }
}

proc load_stage {stage} {
    read_libraries
    read_db $::env(RESULTS_DIR)/$stage.odb
    read_constraints
    set_parasitics
    set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
        -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
}

# constraints, stopping at a name that matches nothing
proc read_constraints {} {
    set ::constraint_misses 0
    set queries {get_ports get_pins get_cells get_nets get_clocks get_lib_cells}
    foreach query $queries {
        rename ::$query ::plain_$query
        proc ::$query {args} [string map [list QUERY $query] {
            set found [::plain_QUERY {*}$args]
            if {[llength $found] == 0} {
                incr ::constraint_misses
                puts "constraints: QUERY $args matches nothing"
            }
            return $found
        }]
    }
    read_sdc $::env(SDC_FILE)
    foreach query $queries {
        rename ::$query {}
        rename ::plain_$query ::$query
    }
    if {$::constraint_misses > 0} {
        error "constraints: $::constraint_misses names match nothing"
    }
}

proc set_parasitics {} {
    source $::env(SET_RC_TCL)
    set_wire_rc -clock -layer $::env(CLOCK_WIRE_LAYER)
    # the platform leaves the top two layers without resistance
    set_layer_rc -layer M8 -resistance $::env(M8_RESISTANCE) -capacitance $::env(M8_CAPACITANCE)
    set_layer_rc -layer M9 -resistance $::env(M9_RESISTANCE) -capacitance $::env(M9_CAPACITANCE)
}

proc save_stage {stage} {
    write_db $::env(RESULTS_DIR)/$stage.odb
    write_def $::env(RESULTS_DIR)/$stage.def
}

proc microns {dbu} {
    return [expr {double($dbu) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

proc dbu {microns} {
    return [expr {round($microns * [[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc snap {value step} {
    return [expr {round($value / $step) * $step}]
}

proc connect_supplies {} {
    add_global_connection -net VDD -pin_pattern {^VDD$} -power
    add_global_connection -net VSS -pin_pattern {^VSS$} -ground
    add_global_connection -net VDDA -inst_pattern "^$::env(SENSOR_INSTANCE)\$" -pin_pattern {^VDDA$} -power
    global_connect
}
