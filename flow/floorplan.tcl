source $::env(FLOW_DIR)/common.tcl

foreach lef $::env(LEF_FILES) {
    read_lef $lef
}
read_libraries
read_verilog $::env(SYNTH_NETLIST)
link_design $::env(DESIGN_NAME)
read_constraints
set_parasitics

set block [ord::get_db_block]
set db [ord::get_db]

# outline
foreach lib [$db getLibs] {
    set found [$lib findSite $::env(PLACE_SITE)]
    if {$found ne "NULL"} { set site $found }
}
set site_width [microns [$site getWidth]]
set row_height [microns [$site getHeight]]
set margin $::env(CORE_MARGIN)
set die_width $::env(DIE_WIDTH)
set die_height $::env(DIE_HEIGHT)
set core_right [expr {$margin + floor(($die_width - 2 * $margin) / $site_width) * $site_width}]
set core_top [expr {$margin + floor(($die_height - 2 * $margin) / $row_height) * $row_height}]

# utilization of the fixed outline
# Flops are counted at the size of their scan twins, which replace them after the floorplan.
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        continue
    }
    if {[regexp {^DFFHQNx([0-9])_(ASAP7_75t_[A-Z]+)$} [$master getName] -> drive flavor]} {
        set twin [$db findMaster SDFHx${drive}_$flavor]
        set area [expr {[microns [$twin getWidth]] * [microns [$twin getHeight]]}]
    }
    set cell_area [expr {$cell_area + $area}]
}
set utilization [expr {100.0 * ($cell_area + $macro_area) / (($core_right - $margin) * ($core_top - $margin))}]
puts "floorplan: cells [format %.0f $cell_area] um2 with scan, macros [format %.0f $macro_area] um2,\
    utilization [format %.1f $utilization]%"
if {$utilization > $::env(MAX_UTILIZATION)} {
    error "floorplan: the netlist fills [format %.1f $utilization]% of the fixed outline, over $::env(MAX_UTILIZATION)%"
}

initialize_floorplan -site $::env(PLACE_SITE) \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $margin $margin $core_right $core_top]
source $::env(MAKE_TRACKS)
puts "floorplan: die $die_width x $die_height um"

# sram columns
# Each arbiter's logic sits west of its own SRAM. Arbiter k is in column k mod 4
# and row k / 4, rows counted from the south, with the sensor channel between rows 1 and 2.
set columns 4
set column_width [expr {($core_right - $margin - $::env(WEST_BAND) - $::env(EAST_BAND)) / $columns}]
set centre_y [expr {$die_height / 2.0}]
set channel [expr {$::env(SENSOR_CHANNEL) / 2.0}]
set sram_master [$db findMaster fakeregfile_128x64]
set sram_width [microns [$sram_master getWidth]]
set sram_height [microns [$sram_master getHeight]]
set gap [expr {($centre_y - $channel - $margin - 2 * $sram_height) / 2.0}]
set row_y [list \
    [expr {$margin + $gap}] \
    [expr {$margin + 2 * $gap + $sram_height}] \
    [expr {$centre_y + $channel}] \
    [expr {$centre_y + $channel + $sram_height + $gap}]]

foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "fakeregfile_128x64"} continue
    set name [$inst getName]
    if {![regexp {u_arbiter} $name] || ![regexp {u_sram} $name]} {
        error "floorplan: SRAM $name is not inside an arbiter"
    }
    set index [lindex [regexp -all -inline {\[([0-9]+)\\?\]} $name] end]
    set column [expr {$index % $columns}]
    set row [expr {$index / $columns}]
    set x [expr {$margin + $::env(WEST_BAND) + ($column + 1) * $column_width - $sram_width}]
    set x [expr {floor($x / $::env(PLACE_GRID_X)) * $::env(PLACE_GRID_X)}]
    # rows next to the channel snap away from it
    if {$row < 2} {
        set y [expr {floor([lindex $row_y $row] / $::env(PLACE_GRID_Y)) * $::env(PLACE_GRID_Y)}]
    } else {
        set y [expr {ceil([lindex $row_y $row] / $::env(PLACE_GRID_Y)) * $::env(PLACE_GRID_Y)}]
    }
    place_macro -macro_name $name -location [list $x $y] -orientation R0 -exact
    $inst setPlacementStatus FIRM

    # register strip beside the macro
    # The placement stage puts the arbiter's registers into it.
    set right [expr {$x - $::env(MACRO_ROWS_HALO_X)}]
    set left [expr {$right - $::env(REGISTER_FENCE_WIDTH)}]
    set region [odb::dbRegion_create $block arbiter_$index]
    odb::dbBox_create $region [dbu $left] [dbu $y] [dbu $right] [dbu [expr {$y + $sram_height}]]
    odb::dbGroup_create $region arbiter_$index
}

# sensor at the block centre
set sensor [$block findInst $::env(SENSOR_INSTANCE)]
set sensor_master [$sensor getMaster]
set sensor_width [microns [$sensor_master getWidth]]
set sensor_height [microns [$sensor_master getHeight]]
set x [snap [expr {$die_width / 2.0 - $sensor_width / 2.0}] $::env(PLACE_GRID_X)]
set y [snap [expr {$centre_y - $sensor_height / 2.0}] $::env(PLACE_GRID_Y)]
place_macro -macro_name $::env(SENSOR_INSTANCE) -location [list $x $y] -orientation R0 -exact
$sensor setPlacementStatus FIRM

# sensor keep-out
set halo $::env(SENSOR_HALO)
set keepout [list \
    [dbu [expr {$x - $halo}]] [dbu [expr {$y - $halo}]] \
    [dbu [expr {$x + $sensor_width + $halo}]] [dbu [expr {$y + $sensor_height + $halo}]]]
odb::dbBlockage_create $block {*}$keepout
foreach name $::env(SENSOR_BLOCKED_LAYERS) {
    odb::dbObstruction_create $block [[$db getTech] findLayer $name] {*}$keepout
}

# rows clear of the macros and of the sensor keep-out
cut_rows -halo_width_x $::env(MACRO_ROWS_HALO_X) -halo_width_y $::env(MACRO_ROWS_HALO_Y)
lassign $keepout keep_left keep_bottom keep_right keep_top
set site_dbu [$site getWidth]
foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMax] <= $keep_bottom || [$box yMin] >= $keep_top} continue
    if {[$box xMax] <= $keep_left || [$box xMin] >= $keep_right} continue
    set name [$row getName]
    set orient [$row getOrient]
    odb::dbRow_destroy $row
    set left_sites [expr {([$box xMax] < $keep_left ? [$box xMax] : $keep_left) - [$box xMin]}]
    set left_sites [expr {$left_sites / $site_dbu}]
    if {$left_sites > 0} {
        odb::dbRow_create $block ${name}_west $site [$box xMin] [$box yMin] $orient HORIZONTAL \
            $left_sites $site_dbu
    }
    set start [expr {$keep_right + ($site_dbu - ($keep_right - [$box xMin]) % $site_dbu) % $site_dbu}]
    set right_sites [expr {([$box xMax] - $start) / $site_dbu}]
    if {$right_sites > 0} {
        odb::dbRow_create $block ${name}_east $site $start [$box yMin] $orient HORIZONTAL \
            $right_sites $site_dbu
    }
}

# west pins by port
# Each port gets its own slice of the west edge, port 0 at the south end, request pins first.
set west_layer $::env(IO_PLACER_H)
set slice [expr {($core_top - $margin) / 16.0}]
for {set port 0} {$port < 16} {incr port} {
    set names [list "req_valid\[$port\]"]
    for {set bit 0} {$bit < 8} {incr bit} {
        lappend names "req_msg\[[expr {8 * $port + $bit}]\]"
    }
    lappend names "req_ready\[$port\]"
    for {set bit 0} {$bit < 16} {incr bit} {
        lappend names "gnt_link\[[expr {16 * $port + $bit}]\]"
    }
    set step [expr {$slice / ([llength $names] + 1)}]
    set y [expr {$margin + $port * $slice + $step}]
    foreach name $names {
        place_pin -pin_name $name -layer $west_layer -location [list 0 [snap $y 0.048]] -force_to_die_boundary
        set y [expr {$y + $step}]
    }
}

# east pins, crossbar setting by output
set names {}
foreach bterm [$block getBTerms] {
    if {[string match xbar_* [$bterm getName]]} {
        lappend names [$bterm getName]
    }
}
set names [lsort -dictionary $names]
set step [expr {($core_top - $margin) / ([llength $names] + 1)}]
set y [expr {$margin + $step}]
foreach name $names {
    place_pin -pin_name $name -layer $west_layer -location [list $die_width [snap $y 0.048]] -force_to_die_boundary
    set y [expr {$y + $step}]
}

# south pins
# The clock enters at the middle of the edge, with the register port and resets
# to the west of it and scan to the east.
set south_layer $::env(IO_PLACER_V)
set west_group {}
set east_group {}
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[string match reg_* $name]} {
        lappend west_group $name
    } elseif {[string match scan_* $name]} {
        lappend east_group $name
    }
}
set west_group [concat [lsort -dictionary $west_group] [list rst_n]]
set east_group [lsort -dictionary $east_group]
set count [expr {max([llength $west_group], [llength $east_group]) + 1}]
set step [expr {($die_width / 2.0 - $margin) / $count}]
place_pin -pin_name clk -layer $south_layer -location [list [snap [expr {$die_width / 2.0}] 0.048] 0] -force_to_die_boundary
set x [expr {$die_width / 2.0}]
foreach name [lreverse $west_group] {
    set x [expr {$x - $step}]
    place_pin -pin_name $name -layer $south_layer -location [list [snap $x 0.048] 0] -force_to_die_boundary
}
set x [expr {$die_width / 2.0}]
foreach name $east_group {
    set x [expr {$x + $step}]
    place_pin -pin_name $name -layer $south_layer -location [list [snap $x 0.048] 0] -force_to_die_boundary
}

# every port placed
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set placed 0
    foreach bpin [$bterm getBPins] {
        if {[$bpin getPlacementStatus] ne "NONE"} { set placed 1 }
    }
    if {!$placed} {
        error "floorplan: port [$bterm getName] has no place"
    }
}

save_stage floorplan
