source $::env(FLOW_DIR)/common.tcl
source $::env(FLOW_DIR)/corners.tcl
load_corners $::env(TREE_START_STAGE)

set block [ord::get_db_block]
set_dont_use $::env(DONT_USE_CELLS)

# port buffers
# Placement repair removes some of the buffers that synthesis put at the ports, and
# every switching port needs one. They are put back here, and later repairs keep them.
buffer_ports -buffer_cell $::env(PORT_BUFFER)

# sram clock gates beside their macros
# Each gate drives one 25 fF macro clock pin. It is fixed next to that pin before the
# tree is built, so the tree builder sees a short gated net and balances the gate's
# own delay against the register leaves.
set site [[lindex [$block getRows] 0] getSite]
set row_height [microns [$site getHeight]]
set gates {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "fakeregfile_128x64"} continue
    set offset 0
    foreach pin {rclk wclk} {
        set net [[$inst findITerm $pin] getNet]
        foreach term [$net getITerms] {
            if {[$term isOutputSignal]} {
                set gate [$term getInst]
            }
        }
        set width [microns [[$gate getMaster] getWidth]]
        set x [expr {[microns [[$inst getBBox] xMin]] - $::env(MACRO_ROWS_HALO_X) - $width}]
        set y [expr {[microns [[[$inst findITerm $pin] getBBox] yMin]] + $offset}]
        $gate setLocation [dbu $x] [dbu $y]
        $gate setPlacementStatus PLACED
        lappend gates $gate
        set offset [expr {$offset - 2 * $row_height}]
    }
}
detailed_placement
foreach gate $gates {
    $gate setPlacementStatus FIRM
}

# trunk from the clock pin to the array centre
# The trunk stops short of the sensor keep-out, south of the block centre. Its buffers
# are placed by hand and the tree builder gets only the net behind the last of them.
set clock_pin [lindex [[$block findBTerm $::env(CLOCK_PORT)] getBPins] 0]
set pin_box [$clock_pin getBBox]
set start_x [microns [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]]
set start_y [expr {[microns [[$block getCoreArea] yMin]] + 2 * $row_height}]
set sensor_box [[$block findInst $::env(SENSOR_INSTANCE)] getBBox]
set end_x [microns [expr {([$sensor_box xMin] + [$sensor_box xMax]) / 2}]]
set end_y [expr {[microns [$sensor_box yMin]] - $::env(SENSOR_HALO) - 2 * $row_height}]
set stages $::env(CLOCK_TRUNK_STAGES)
set net [$block findNet $::env(CLOCK_PORT)]
set trunk {}
for {set stage 0} {$stage < $stages} {incr stage} {
    set share [expr {double($stage) / ($stages - 1)}]
    set x [expr {$start_x + $share * ($end_x - $start_x)}]
    set y [expr {$start_y + $share * ($end_y - $start_y)}]
    set buffer [insert_buffer -net [$net getName] -buffer_cell $::env(CLOCK_TRUNK_BUFFER) \
        -buffer_name clock_trunk_$stage -net_name clock_trunk_$stage -location [list $x $y]]
    set buffer [$block findInst [get_full_name $buffer]]
    set net [[$buffer findITerm Y] getNet]
    lappend trunk $buffer
}
detailed_placement
foreach buffer $trunk {
    $buffer setPlacementStatus FIRM
}

# registers clocked early on purpose
# A level may have the registers that launch its longest paths clocked earlier than
# the rest. The latency is built into the tree as skew and then removed.
if {$::env(CLOCK_EARLY_REGISTERS) ne ""} {
    set early [get_pins -hierarchical [lmap pattern $::env(CLOCK_EARLY_REGISTERS) {string cat $pattern /CLK}]]
    puts "cts: [llength $early] register clock pins $::env(CLOCK_EARLY_PS) ps early"
    set_clock_latency -$::env(CLOCK_EARLY_PS) $early
}

# tree below the trunk and on the register port clock
set clock_nets [list [$net getName] [[[$block findBTerm $::env(REG_CLOCK_PORT)] getNet] getName]]
clock_tree_synthesis -clk_nets $clock_nets \
    -buf_list $::env(CTS_BUF_LIST) \
    -root_buf $::env(CTS_ROOT_BUF) \
    -sink_clustering_size $::env(CTS_CLUSTER_SIZE) \
    -sink_clustering_max_diameter $::env(CTS_CLUSTER_DIAMETER) \
    -apply_ndr none {*}$::env(CTS_TOOL_ARGS)
report_cts

# port budgets count from the built tree
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_clock_skew
report_clock_latency -include_internal_latency
report_corners "after the tree"

# scan chains in tree order
# The chains were stitched by location before the tree existed, so most links join
# flops on different leaves. Under the 5% derates a link whose two clock paths part
# above the leaf keeps less than the hold margin at FF and takes a hold buffer. The
# chains are stitched again along the tree: the flops of one leaf follow each other,
# and sibling branches are visited from the latest to the earliest.
proc clock_parent {inst} {
    foreach name {A CLK} {
        set iterm [$inst findITerm $name]
        if {$iterm eq "NULL"} continue
        set net [$iterm getNet]
        if {$net eq "NULL" || [llength [$net getBTerms]] > 0} {
            return ""
        }
        foreach other [$net getITerms] {
            if {[$other isOutputSignal]} {
                return [$other getInst]
            }
        }
    }
    return ""
}

proc centre {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc order_branch {node point} {
    upvar #0 children children arrival arrival
    set flops {}
    set branches {}
    foreach child [dict get $children $node] {
        if {[dict exists $children $child]} {
            lappend branches [list $child [dict get $arrival $child]]
        } else {
            lappend flops $child
        }
    }
    set order {}
    while {[llength $flops] > 0} {
        set best 0
        set distance inf
        set index 0
        foreach flop $flops {
            lassign [centre $flop] x y
            set d [expr {abs($x - [lindex $point 0]) + abs($y - [lindex $point 1])}]
            if {$d < $distance} {
                set distance $d
                set best $index
            }
            incr index
        }
        set flop [lindex $flops $best]
        set flops [lreplace $flops $best $best]
        lappend order $flop
        set point [centre $flop]
    }
    foreach branch [lsort -real -decreasing -index 1 $branches] {
        set part [order_branch [lindex $branch 0] $point]
        if {[llength $part] > 0} {
            set order [concat $order $part]
            set point [centre [lindex $part end]]
        }
    }
    return $order
}

# Spare flops, placed before the tree in a level that has them there, have their clock
# and scan pins tied and belong to no chain.
proc chained_flop {inst} {
    return [expr {[string match SDFH* [[$inst getMaster] getName]] && ![string match spare_* [$inst getName]]}]
}

set children [dict create]
set arrival [dict create]
set roots [dict create]
foreach inst [$block getInsts] {
    if {![chained_flop $inst]} continue
    set child $inst
    while 1 {
        set parent [clock_parent $child]
        if {$parent eq ""} {
            set input [expr {[$child findITerm A] ne "NULL" ? "A" : "CLK"}]
            dict set roots $child [[lindex [[[$child findITerm $input] getNet] getBTerms] 0] getName]
            break
        }
        if {[dict exists $children $parent]} {
            if {$child ni [dict get $children $parent]} {
                dict lappend children $parent $child
            }
            break
        }
        dict set children $parent [list $child]
        set output [expr {[$parent findITerm Y] ne "NULL" ? "Y" : "GCLK"}]
        dict set arrival $parent [get_property [sta::find_pin "[$parent getName]/$output"] arrival_max_rise]
        set child $parent
    }
}

# chain heads and tails as the location stitch left them
set heads {}
set tails {}
set chain_count [expr {$::env(SCAN_CHAINS) + 1}]
for {set chain 0} {$chain < $chain_count} {incr chain} {
    set buffer [$block findInst "scan_out_buffer_$chain"]
    lappend tails $buffer
    set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
    while 1 {
        set next ""
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "SI"} {
                set next SI
            }
        }
        if {$next eq "SI"} break
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "A"} {
                set net [[[$iterm getInst] findITerm Y] getNet]
                set next A
            }
        }
        if {$next eq ""} {
            error "cts: scan_in\[$chain\] reaches no scan input"
        }
    }
    lappend heads $net
}

# new order, cut into chains of the old lengths
set chains {}
dict for {root port} $roots {
    set order [order_branch $root [centre $root]]
    if {$port eq $::env(SCAN_CLOCK)} {
        set count [llength $order]
        for {set chain 0} {$chain < $::env(SCAN_CHAINS)} {incr chain} {
            set first [expr {$chain * $count / $::env(SCAN_CHAINS)}]
            set last [expr {($chain + 1) * $count / $::env(SCAN_CHAINS) - 1}]
            dict set chains $chain [lrange $order $first $last]
        }
    } elseif {$port eq $::env(SCAN_REG_CLOCK)} {
        dict set chains $::env(SCAN_CHAINS) $order
    } else {
        error "cts: scan flops under '$port', which no chain serves"
    }
}

# restitch
set old_nets {}
foreach inst [$block getInsts] {
    if {![chained_flop $inst]} continue
    set iterm [$inst findITerm SI]
    lappend old_nets [$iterm getNet]
    $iterm disconnect
}
for {set chain 0} {$chain < $chain_count} {incr chain} {
    set flops [dict get $chains $chain]
    while {[string match $::env(SCAN_EXCLUDE) [[lindex $flops end] getName]]} {
        set flops [linsert [lrange $flops 0 end-1] 0 [lindex $flops end]]
    }
    set previous [lindex $heads $chain]
    foreach flop $flops {
        [$flop findITerm SI] connect $previous
        set previous [[$flop findITerm QN] getNet]
    }
    set buffer [lindex $tails $chain]
    set input [$buffer findITerm A]
    lappend old_nets [$input getNet]
    $input disconnect
    $input connect $previous
    lassign [centre [lindex $flops end]] x y
    $buffer setLocation $x $y
    puts "cts: chain $chain restitched with [llength $flops] flops"
}

# buffers left driving nothing
set removed 0
while {[llength $old_nets] > 0} {
    set net [lindex $old_nets 0]
    set old_nets [lrange $old_nets 1 end]
    if {[llength [$net getBTerms]] > 0} continue
    set driver ""
    set loads 0
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver [$iterm getInst]
        } else {
            incr loads
        }
    }
    if {$loads > 0 || $driver eq ""} continue
    if {![string match {BUF*} [[$driver getMaster] getName]] && ![string match {INV*} [[$driver getMaster] getName]]} continue
    set input [[$driver findITerm A] getNet]
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
    lappend old_nets $input
    incr removed
}
puts "cts: $removed scan buffers removed"
detailed_placement
estimate_parasitics -placement
report_corners "after the restitch"

# timing repair at both corners
repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN)
repair_timing -setup -setup_margin $::env(SETUP_MARGIN) -skip_pin_swap
if {[info exists ::env(VT_RECOVERY_STEPS)] && $::env(VT_RECOVERY_STEPS) ne ""} {
    source $::env(FLOW_DIR)/vt_recovery.tcl
}
repair_timing -hold -hold_margin $::env(HOLD_MARGIN)
detailed_placement
check_placement -verbose
connect_supplies

estimate_parasitics -placement
report_corners "after repair"
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_design_area

save_stage cts
