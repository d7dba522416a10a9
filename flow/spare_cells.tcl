source $::env(FLOW_DIR)/common.tcl
source $::env(FLOW_DIR)/corners.tcl
source $::env(FLOW_DIR)/functional_eco_procs.tcl

# The islands go either into a routed database, which is then routed and filled again,
# or into a placed one before the tree (SPARE_BEFORE_TREE), which the later stages route.
set before_tree [expr {[info exists ::env(SPARE_BEFORE_TREE)] && $::env(SPARE_BEFORE_TREE)}]
set ::clock_tree_built [expr {!$before_tree}]

# the base database
define_corners slow fast
foreach lib $::env(LIB_FILES) {
    read_liberty -corner slow $lib
}
foreach lib $::env(FAST_LIB_FILES) {
    read_liberty -corner fast $lib
}
read_db $::env(SPARE_BASE)
read_constraints
set_parasitics
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
    -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_dont_use $::env(DONT_USE_CELLS)
set block [ord::get_db_block]
report_corners "base"

set ::start_cells {}
set logic_cells {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isFiller]} continue
    lappend ::start_cells $inst
    if {![$master isBlock] && ![$master isEndCap] && [$master getName] ni $::env(PHYSICAL_CELLS)} {
        lappend logic_cells $inst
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

# where islands may stand
# Only rows hold cells, and the rows already leave out the macros and their halos,
# so a place is a row outside every placement blockage (the sensor keep-out).
set rows {}
foreach row [$block getRows] {
    set box [$row getBBox]
    lappend rows [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
set blockages {}
foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    lappend blockages [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
set macro_floor {}
foreach inst $::start_cells {
    if {[[$inst getMaster] isBlock] && [$inst getName] ne $::env(SENSOR_INSTANCE)} {
        set y [[$inst getBBox] yMin]
        if {$macro_floor eq "" || $y < $macro_floor} {
            set macro_floor $y
        }
    }
}
set margin [dbu $::env(SPARE_EDGE_MARGIN)]

proc blocked {x y} {
    foreach box $::blockages {
        lassign $box x0 y0 x1 y1
        if {$x >= $x0 - $::margin && $x <= $x1 + $::margin && $y >= $y0 - $::margin && $y <= $y1 + $::margin} {
            return 1
        }
    }
    return 0
}

# nearest point on a row, outside the blockages, at least a margin inside the row's ends
proc nearest_place {x y} {
    set best {}
    set best_distance {}
    foreach row $::rows {
        lassign $row x0 y0 x1 y1
        if {$x1 - $x0 < 3 * $::margin} continue
        set px [expr {min(max($x, $x0 + $::margin), $x1 - $::margin)}]
        set py [expr {($y0 + $y1) / 2}]
        if {[blocked $px $py]} continue
        set distance [expr {abs($px - $x) + abs($py - $y)}]
        if {$best_distance eq "" || $distance < $best_distance} {
            set best [list $px $py]
            set best_distance $distance
        }
    }
    return $best
}

# free row area in bins of SPARE_BIN um, for islands where the legaliser has room
set bin [dbu $::env(SPARE_BIN)]
set free [dict create]
foreach row $rows {
    lassign $row x0 y0 x1 y1
    set height [expr {$y1 - $y0}]
    for {set x [expr {$x0 - $x0 % $bin}]} {$x < $x1} {incr x $bin} {
        set width [expr {min($x + $bin, $x1) - max($x, $x0)}]
        set key [list [expr {$x / $bin}] [expr {($y0 + $y1) / 2 / $bin}]]
        if {![blocked [expr {$x + $bin / 2}] [expr {($y0 + $y1) / 2}]]} {
            dict incr free $key [expr {$width * $height}]
        }
    }
}
foreach inst $logic_cells {
    set box [$inst getBBox]
    set key [list [expr {([$box xMin] + [$box xMax]) / 2 / $bin}] [expr {([$box yMin] + [$box yMax]) / 2 / $bin}]]
    if {[dict exists $free $key]} {
        dict incr free $key [expr {-[$box dx] * [$box dy]}]
    }
}

proc room {x y} {
    set total 0
    set column [expr {$x / $::bin}]
    set line [expr {$y / $::bin}]
    for {set i -2} {$i <= 2} {incr i} {
        for {set j -2} {$j <= 2} {incr j} {
            set key [list [expr {$column + $i}] [expr {$line + $j}]]
            if {[dict exists $::free $key]} {
                incr total [dict get $::free $key]
            }
        }
    }
    return $total
}

# the place near a point, within SPARE_SHIFT um, with the most free row area around it
set shift [dbu $::env(SPARE_SHIFT)]
proc island_place {x y} {
    set best {}
    set best_room -1
    set step $::bin
    for {set dx [expr {-$::shift}]} {$dx <= $::shift} {incr dx $step} {
        for {set dy [expr {-$::shift}]} {$dy <= $::shift} {incr dy $step} {
            if {abs($dx) + abs($dy) > $::shift} continue
            set place [nearest_place [expr {$x + $dx}] [expr {$y + $dy}]]
            if {$place eq ""} continue
            set free_area [room {*}$place]
            if {$free_area > $best_room} {
                set best $place
                set best_room $free_area
            }
        }
    }
    return $best
}

# island grid
# Rows of points SPARE_PITCH apart, each row offset by one pitch from the last and its
# points two pitches apart, so that every point of the plane lies within one pitch,
# along x plus y, of a grid point.
set core [$block getCoreArea]
set pitch [dbu $::env(SPARE_PITCH)]
set islands {}
set row_index 0
for {set y [expr {[$core yMin] + $pitch / 2}]} {$y < [$core yMax]} {incr y $pitch} {
    set offset [expr {($row_index % 2) * $pitch}]
    for {set x [expr {[$core xMin] + $offset}]} {$x < [$core xMax] + $pitch} {incr x [expr {2 * $pitch}]} {
        set place [island_place [expr {min($x, [$core xMax])}] $y]
        if {$place eq ""} continue
        set duplicate 0
        foreach island $islands {
            if {abs([lindex $island 0] - [lindex $place 0]) + abs([lindex $island 1] - [lindex $place 1]) < $pitch / 2} {
                set duplicate 1
                break
            }
        }
        if {!$duplicate} {
            lappend islands $place
        }
    }
    incr row_index
}
puts "spare: [llength $islands] islands on the grid"

# islands added where a cell is still out of reach of every grid island
set reach [dbu $::env(SPARE_PLACE_REACH)]
set centres {}
foreach inst $logic_cells {
    set box [$inst getBBox]
    lappend centres [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
# Before the tree each port still gets its buffer beside the pin, so the pins are covered too.
if {$before_tree} {
    set core_box [$block getCoreArea]
    foreach bterm [$block getBTerms] {
        if {[$bterm getSigType] in {POWER GROUND}} continue
        foreach bpin [$bterm getBPins] {
            set box [$bpin getBBox]
            set x [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core_box xMin]), [$core_box xMax])}]
            set y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core_box yMin]), [$core_box yMax])}]
            lappend centres [list $x $y]
        }
    }
}
proc uncovered {centres islands reach} {
    set left {}
    foreach centre $centres {
        lassign $centre x y
        set covered 0
        foreach island $islands {
            if {abs([lindex $island 0] - $x) + abs([lindex $island 1] - $y) <= $reach} {
                set covered 1
                break
            }
        }
        if {!$covered} {
            lappend left $centre
        }
    }
    return $left
}
# a patch island near the first cell left, where it covers most of the cells left
proc patch_place {cell left reach} {
    lassign $cell x y
    set best {}
    set best_count -1
    set step [dbu 2]
    set span [expr {$reach * 3 / 4}]
    for {set dx [expr {-$span}]} {$dx <= $span} {incr dx $step} {
        for {set dy [expr {-$span}]} {$dy <= $span} {incr dy $step} {
            if {abs($dx) + abs($dy) > $span} continue
            set place [nearest_place [expr {$x + $dx}] [expr {$y + $dy}]]
            if {$place eq ""} continue
            lassign $place px py
            if {abs($px - $x) + abs($py - $y) > $reach} continue
            set count 0
            foreach other $left {
                if {abs([lindex $other 0] - $px) + abs([lindex $other 1] - $py) <= $reach} {
                    incr count
                }
            }
            if {$count > $best_count} {
                set best $place
                set best_count $count
            }
        }
    }
    return $best
}

set left [uncovered $centres $islands $reach]
set grid_islands [llength $islands]
while {[llength $left] > 0} {
    set place [patch_place [lindex $left 0] $left $reach]
    if {$place eq "" || $place in $islands} {
        error "spare: no place for an island within reach of the cell at [lindex $left 0]"
    }
    lappend islands $place
    set left [uncovered $left $islands $reach]
}
puts "spare: [expr {[llength $islands] - $grid_islands}] islands added for reach"

# islands in order from south to north, then west to east
set islands [lsort -command {apply {{a b} {
    set order [expr {[lindex $a 1] - [lindex $b 1]}]
    if {$order == 0} {
        set order [expr {[lindex $a 0] - [lindex $b 0]}]
    }
    return $order
}}} $islands]

# spare cells and their ties
# Flop data, scan and clock pins are tied low and the asynchronous clear and set high,
# so that every output is constant and no spare flop is a sink of a clock tree.
proc kind_name {master} {
    return [string tolower [regsub {x[0-9p]+$} $master {}]]
}
set ::suffix $::env(SPARE_CELL_SUFFIX)
proc spare_master {kind} {
    set master [[ord::get_db] findMaster $kind$::suffix]
    if {$master eq "NULL"} {
        error "spare: no master $kind$::suffix"
    }
    return $master
}
set tie_high_pins {}
foreach entry $::env(SPARE_TIE_HIGH_PINS) {
    lappend tie_high_pins $entry
}
if {!$before_tree} {
    remove_fillers
    global_route -start_incremental
}

# free gaps of each row once the fill is out, the keep-out taken as occupied
set occupied [dict create]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    dict lappend occupied [$box yMin] [list [$box xMin] [$box xMax]]
}
set gaps [dict create]
set row_orient [dict create]
set site_width {}
foreach row [$block getRows] {
    set box [$row getBBox]
    set y [$box yMin]
    set site_width [[$row getSite] getWidth]
    dict set row_orient $y [$row getOrient]
    set taken {}
    if {[dict exists $occupied $y]} {
        set taken [dict get $occupied $y]
    }
    foreach blockage $blockages {
        lassign $blockage x0 y0 x1 y1
        if {$y < $y1 && [$box yMax] > $y0} {
            lappend taken [list $x0 $x1]
        }
    }
    set x [$box xMin]
    foreach interval [lsort -integer -index 0 $taken] {
        lassign $interval x0 x1
        if {$x1 <= $x || $x0 >= [$box xMax]} continue
        if {$x0 > $x} {
            dict lappend gaps $y [list $x $x0 [$box xMin]]
        }
        set x [expr {max($x, $x1)}]
    }
    if {$x < [$box xMax]} {
        dict lappend gaps $y [list $x [$box xMax] [$box xMin]]
    }
}
set row_ys [lsort -integer [dict keys $gaps]]

# an island's cells in the free gaps nearest its point, widest first, on the site grid
set window [dbu $::env(SPARE_WINDOW)]
proc place_island {cells px py} {
    foreach inst [lsort -command {apply {{a b} {
        expr {[[$b getMaster] getWidth] - [[$a getMaster] getWidth]}
    }}} $cells] {
        set width [[$inst getMaster] getWidth]
        set height [[$inst getMaster] getHeight]
        set best {}
        foreach y $::row_ys {
            if {abs($y + $height / 2 - $py) > $::window} continue
            set index 0
            foreach gap [dict get $::gaps $y] {
                lassign $gap x0 x1 origin
                set x [expr {min(max($px - $width / 2, $x0), $x1 - $width)}]
                set x [expr {$origin + (($x - $origin + $::site_width - 1) / $::site_width) * $::site_width}]
                if {$x >= $x0 && $x + $width <= $x1} {
                    set cost [expr {abs($x + $width / 2 - $px) + abs($y + $height / 2 - $py)}]
                    if {$best eq "" || $cost < [lindex $best 0]} {
                        set best [list $cost $y $index $x]
                    }
                }
                incr index
            }
        }
        if {$best eq ""} {
            error "spare: no free gap for [$inst getName] within $::env(SPARE_WINDOW) um of its island"
        }
        lassign $best cost y index x
        lassign [lindex [dict get $::gaps $y] $index] x0 x1 origin
        set split {}
        if {$x > $x0} {
            lappend split [list $x0 $x $origin]
        }
        if {$x + $width < $x1} {
            lappend split [list [expr {$x + $width}] $x1 $origin]
        }
        dict set ::gaps $y [lreplace [dict get $::gaps $y] $index $index {*}$split]
        $inst setOrient [dict get $::row_orient $y]
        $inst setLocation $x $y
        $inst setPlacementStatus PLACED
    }
}
set spare_list [open $::env(RESULTS_DIR)/spare_islands.tsv w]
puts $spare_list "island\tx_um\ty_um\tsouth\tcells"
set spare_count 0
set index 0
foreach island $islands {
    lassign $island x y
    set name [format "i%02d" $index]
    set kinds $::env(SPARE_KINDS)
    set south [expr {$y < $macro_floor}]
    if {$south} {
        lappend kinds {*}$::env(SPARE_SOUTH_KINDS)
    }
    set island_cells {}
    set one [odb::dbNet_create $block spare_${name}_one]
    set zero [odb::dbNet_create $block spare_${name}_zero]
    foreach {kind net pin} [list $::env(SPARE_TIE_HIGH) $one H $::env(SPARE_TIE_LOW) $zero L] {
        set inst [odb::dbInst_create $block [spare_master $kind] spare_${name}_[kind_name $kind]_0]
        [$inst findITerm $pin] connect $net
        lappend island_cells $inst
    }
    foreach net [list $one $zero] {
        $net setSigType SIGNAL
        lappend ::touched_nets $net
    }
    set counts [dict create]
    foreach kind $kinds {
        set label [kind_name $kind]
        dict incr counts $label
        set inst [odb::dbInst_create $block [spare_master $kind] spare_${name}_${label}_[expr {[dict get $counts $label] - 1}]]
        foreach term [$inst getITerms] {
            if {![$term isInputSignal]} continue
            if {"$kind$::suffix/[[$term getMTerm] getName]" in $tie_high_pins} {
                $term connect $one
            } else {
                $term connect $zero
            }
        }
        lappend island_cells $inst
    }
    place_island $island_cells $x $y
    lappend ::new_cells {*}$island_cells
    set cells [expr {[llength $kinds] + 2}]
    incr spare_count $cells
    puts $spare_list [format "%s\t%.3f\t%.3f\t%d\t%d" $name [microns $x] [microns $y] $south $cells]
    incr index
}
close $spare_list
puts "spare: [llength $islands] islands, $spare_count spare and tie cells"

# The islands are placed legally by hand: the legaliser would move cells away from the
# routed wires, by up to 25 um in the register strips, and break the islands up.
check_placement -verbose
connect_supplies
foreach inst $::new_cells {
    $inst setDoNotTouch 1
}
foreach net $::touched_nets {
    $net setDoNotTouch 1
}

# the spares as placed
set spare_cells [open $::env(RESULTS_DIR)/spare_cells.tsv w]
puts $spare_cells "instance\tcell\tisland\tx_um\ty_um"
foreach inst $::new_cells {
    set box [$inst getBBox]
    puts $spare_cells [format "%s\t%s\t%s\t%.3f\t%.3f" [$inst getName] [[$inst getMaster] getName] \
        [lindex [split [$inst getName] _] 1] [microns [$box xMin]] [microns [$box yMin]]]
}
close $spare_cells

# Before the tree the islands are fixed, so that the legalisation of the tree and the
# repairs places around them, and the later stages route their tie nets.
if {$before_tree} {
    foreach inst $::new_cells {
        $inst setPlacementStatus FIRM
    }
    save_stage spare
} else {
    # tie nets routed, fill back
    eco_route
    filler_placement $::env(FILL_CELLS)
    if {[eco_restore_places] > 0} {
        error "spare: filler placement moved cells of the base database"
    }
    check_placement
    connect_supplies

    # final views
    # The database and DEF are written ahead of extraction, which drops the router's patches.
    set final $::env(RESULTS_DIR)/final
    file mkdir $final
    save_stage finish
    write_def $final/$::env(DESIGN_NAME).def
    write_verilog -remove_cells $::env(PHYSICAL_CELLS) $final/$::env(DESIGN_NAME).v
    write_verilog -include_pwr_gnd -remove_cells $::env(PHYSICAL_CELLS) $final/$::env(DESIGN_NAME).pg.v
    write_sdc $final/$::env(DESIGN_NAME).sdc

    extract_parasitics -ext_model_file $::env(RCX_RULES)
    write_spef $final/$::env(DESIGN_NAME).spef
    read_spef $final/$::env(DESIGN_NAME).spef
    report_corners "spares added, routed and extracted"
}
