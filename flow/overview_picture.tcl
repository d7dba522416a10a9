foreach lef $::env(LEF_FILES) {
    read_lef $lef
}
read_def $::env(DEF_FILE)
set block [ord::get_db_block]

# supply straps of the top two layers only
# The rails and lower straps would cover the cells, so they are taken out of
# this session's copy of the layout before the picture is drawn.
foreach net [$block getNets] {
    if {![$net isSpecial]} continue
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            set layer [$box getTechLayer]
            if {$layer eq "NULL" || [$layer getName] ni {M8 M9}} {
                odb::dbSBox_destroy $box
            }
        }
    }
}

# cells, macros and the sensor keep-out, without fill and signal wires
gui::set_display_controls "Instances/Physical/*" visible false
gui::set_display_controls "Nets/Signal" visible false
gui::set_display_controls "Nets/Clock" visible false
gui::set_display_controls "Misc/Instances/Names" visible false

# labels of the macros and bands
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} {
        continue
    }
    if {[regexp {g_output\\?\[(\d+)} [$inst getName] -> index]} {
        set text $index
    } else {
        set text sensor
    }
    set box [$inst getBBox]
    set x [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]
    set y [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]
    gui::add_label $x $y $text center black 14
}
set die [$block getDieArea]
set top [expr {[ord::dbu_to_microns [$die yMax]] - 5}]
set west [expr {$::env(CORE_MARGIN) + $::env(WEST_BAND)}]
set east [expr {[ord::dbu_to_microns [$die xMax]] - $::env(CORE_MARGIN) - $::env(EAST_BAND)}]
gui::add_ruler $west 0 $west [ord::dbu_to_microns [$die yMax]] "" west_edge
gui::add_ruler $east 0 $east [ord::dbu_to_microns [$die yMax]] "" east_edge
gui::add_label [expr {$::env(CORE_MARGIN) + $::env(WEST_BAND) / 2.0}] $top "west band" center white 14
gui::add_label [expr {[ord::dbu_to_microns [$die xMax]] - $::env(CORE_MARGIN)}] $top "east band" "right center" white 14

# Cells narrower than a pixel are not drawn, so the picture is drawn fine and reduced afterwards.
set area [lmap value [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] { ord::dbu_to_microns $value }]
save_image -area $area -resolution $::env(PICTURE_RESOLUTION) $::env(PICTURE)
