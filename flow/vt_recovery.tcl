# threshold recovery
# Synthesis picks SLVT by its own estimate of the layout. Once the tree is built,
# every SLVT cell whose worst path keeps more slack than a step goes back to its LVT
# twin, the widest steps first, and a swapped cell whose path then falls under the
# setup margin is swapped back. The twins share footprint and pins.
proc cell_slack {inst} {
    set worst 1e30
    foreach pin [get_pins -of_objects $inst -filter "direction == output"] {
        set slack [get_property $pin slack_max]
        if {$slack ne "INF" && $slack < $worst} {
            set worst $slack
        }
    }
    return $worst
}

proc slvt_count {} {
    return [llength [get_cells -filter "ref_name =~ *_ASAP7_75t_SL"]]
}

set floor $::env(SETUP_MARGIN)
puts "vt recovery: [slvt_count] SLVT cells, worst slack [format %.1f [expr {[sta::worst_slack_cmd max] * 1e12}]] ps"
foreach step $::env(VT_RECOVERY_STEPS) {
    set swapped {}
    foreach inst [get_cells -filter "ref_name =~ *_ASAP7_75t_SL"] {
        if {[cell_slack $inst] <= $step} continue
        set old [get_property $inst ref_name]
        replace_cell $inst [string map {_75t_SL _75t_L} $old]
        lappend swapped $inst $old
    }
    set restored 0
    foreach {inst old} $swapped {
        if {[cell_slack $inst] < $floor} {
            replace_cell $inst $old
            incr restored
        }
    }
    puts "vt recovery: above $step ps [expr {[llength $swapped] / 2}] to LVT, $restored back,\
        worst slack [format %.1f [expr {[sta::worst_slack_cmd max] * 1e12}]] ps"
}
puts "vt recovery: [slvt_count] SLVT cells left"
