foreach lef $::env(LEF_FILES) {
    read_lef $lef
}
read_def $::env(DEF_FILE)
set block [ord::get_db_block]

# cells, macros and signal wires, without fill
gui::set_display_controls "Instances/Physical/*" visible false
gui::set_display_controls "Nets/Power" visible false
gui::set_display_controls "Nets/Ground" visible false
gui::set_display_controls "Misc/Instances/Names" visible false
if {[info exists ::env(PICTURE_HIDDEN_LAYERS)]} {
    foreach layer $::env(PICTURE_HIDDEN_LAYERS) {
        gui::set_display_controls "Layers/$layer" visible false
    }
}

# macro labels
# A label near the east edge is set flush right, or the picture cuts it off.
set die [$block getDieArea]
set east [expr {[ord::dbu_to_microns [$die xMax]] - 1}]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} {
        continue
    }
    if {[regexp {g_output\\?\[(\d+)} [$inst getName] -> index]} {
        set text "SRAM $index"
    } else {
        set text [$master getName]
    }
    set box [$inst getBBox]
    set x [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]
    set y [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]
    if {$x > $east - 12} {
        gui::add_label $east $y $text "right center" white 7
    } else {
        gui::add_label $x $y $text center white 7
    }
}

# The viewer writes nothing without an explicit area.
set area [lmap value [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] { ord::dbu_to_microns $value }]
save_image -area $area -resolution $::env(PICTURE_RESOLUTION) $::env(PICTURE)
