# checks that stop the flow

set block [ord::get_db_block]
set failures {}

# constraints
if {![check_setup -verbose -unconstrained_endpoints -no_clock -generated_clocks -loops]} {
    lappend failures "constraints leave endpoints or clock pins untimed"
}

# macros
set die [$block getDieArea]
set macros {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    set name [$inst getName]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
        lappend failures "macro $name is not fixed"
    }
    if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] || [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
        lappend failures "macro $name lies outside the die"
    }
    if {[$box xMin] % 1 != 0 || [$box yMin] % 1 != 0} {
        lappend failures "macro $name is off the manufacturing grid"
    }
    foreach other $macros {
        lassign $other other_name other_box
        if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
            [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
            lappend failures "macros $name and $other_name overlap"
        }
    }
    lappend macros [list $name $box]
}

# supplies
set unconnected 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} continue
        if {[$iterm getNet] eq "NULL"} {
            incr unconnected
            if {$unconnected <= 10} {
                puts "checks: [$inst getName]/[[$iterm getMTerm] getName] has no supply"
            }
        }
    }
}
if {$unconnected > 0} {
    lappend failures "$unconnected supply pins are unconnected"
}
foreach net {VDD VSS VDDA} {
    if {[catch {check_power_grid -net $net} message]} {
        lappend failures "supply $net: $message"
    }
}

foreach failure $failures {
    puts "checks: FAILED $failure"
}
if {[llength $failures] > 0} {
    error "checks: [llength $failures] failed"
}
puts "checks: passed"
