source $::env(FLOW_DIR)/common.tcl
load_stage scan_swap

set_dont_use $::env(DONT_USE_CELLS)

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
