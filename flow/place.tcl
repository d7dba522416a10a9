source $::env(FLOW_DIR)/common.tcl
load_stage scan_swap

set_dont_use $::env(DONT_USE_CELLS)

# arbiter registers into the strips beside their SRAMs
# Without them the placer drew one arbiter's queue-state registers into the
# west band. A region holds only its own cells, so only the registers go in,
# and the arbiter's logic stays free in the rest of the channel.
set block [ord::get_db_block]
set fenced 0
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    if {![regexp {^g_output\\?\[([0-9]+)\\?\]\.u_arbiter\.} [$inst getName] -> index]} continue
    [$block findGroup arbiter_$index] addInst $inst
    incr fenced
}
puts "place: $fenced arbiter registers fenced"

# global placement with ideal clocks
set options [list -density $::env(PLACE_DENSITY) -random_seed $::env(GPL_SEED)]
if {$::env(GPL_TIMING_DRIVEN)} {
    lappend options -timing_driven
}
if {$::env(GPL_ROUTABILITY_DRIVEN)} {
    lappend options -routability_driven
}
global_placement {*}$options

save_stage place
