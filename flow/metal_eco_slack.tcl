source $::env(FLOW_DIR)/common.tcl
set ::clock_tree_built 1

# one corner and mode in the session, on the stage's own extraction
foreach lib $::env(LIB_FILES) {
    read_liberty $lib
}
read_db $::env(RESULTS_DIR)/finish.odb
read_constraints
read_spef $::env(RESULTS_DIR)/final/$::env(DESIGN_NAME).spef

proc worst {kind args} {
    set ends [find_timing_paths {*}$args -path_delay $kind -group_path_count 1 -endpoint_path_count 1]
    if {[llength $ends] == 0} {
        return ""
    }
    return [expr {[[lindex $ends 0] slack] * 1e12}]
}

proc worst_of {kind groups} {
    set slack ""
    foreach group $groups {
        set value [worst $kind {*}$group]
        if {$value ne "" && ($slack eq "" || $value < $slack)} {
            set slack $value
        }
    }
    return [expr {$slack eq "" ? "none" : [format %.1f $slack]}]
}

# A flop's paths start at its clock pin and end at its other inputs; a gate's pass its output.
set table [open $::env(RESULTS_DIR)/spares_used.tsv]
gets $table
set report [open $::env(METAL_ECO_SLACK_REPORT) w]
puts $report [format "%-9s %-44s %-24s %9s %9s" run instance cell setup_ps hold_ps]
while {[gets $table line] >= 0} {
    lassign [split $line \t] function cell spare instance spare_cell
    if {[string match TIE* $spare_cell]} continue
    set pins [get_pins -of_objects [get_cells $instance]]
    if {[string match *DFF* $spare_cell] || [string match SDF* $spare_cell]} {
        set inputs {}
        foreach pin $pins {
            if {[get_property $pin direction] eq "input" && [get_property $pin lib_pin_name] ne "CLK"} {
                lappend inputs $pin
            }
        }
        set groups [list [list -from [get_pins $instance/CLK]] [list -to $inputs]]
    } else {
        set groups [list [list -through [get_pins $instance/Y]]]
    }
    puts $report [format "%-9s %-44s %-24s %9s %9s" $::env(METAL_ECO_SLACK_RUN) $instance $spare_cell \
        [worst_of max $groups] [worst_of min $groups]]
}
close $table
close $report
