foreach lef $::env(LEF_FILES) {
    read_lef $lef
}
read_def $::env(DEF_FILE)
set block [ord::get_db_block]

# the block without wires and fill, and the ECO's cells highlighted
gui::set_display_controls "Instances/Physical/*" visible false
gui::set_display_controls "Nets/*" visible false
gui::set_display_controls "Misc/Instances/Names" visible false
gui::set_display_controls "Instances/StdCells/*" visible false
select -type Inst -name "$::env(ECO_NAME)_*" -highlight 0
foreach pattern $::env(ECO_PICTURE_FLOPS) {
    select -type Inst -name $pattern -highlight 1
}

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
set area [lmap value [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] { ord::dbu_to_microns $value }]
if {[info exists ::env(ECO_PICTURE_AREA)] && $::env(ECO_PICTURE_AREA) ne ""} {
    set area $::env(ECO_PICTURE_AREA)
}
save_image -area $area -resolution $::env(PICTURE_RESOLUTION) $::env(PICTURE)
