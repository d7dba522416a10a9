set_thread_count $::env(NUM_CORES)

# libraries, macros last
foreach lib $::env(SYNTH_LIBS) {
    read_liberty $lib
}
# synthesis may have a list of its own, where the layout's repairs bar more cells
if {[info exists ::env(SYNTH_DONT_USE_CELLS)] && $::env(SYNTH_DONT_USE_CELLS) ne ""} {
    set_dont_use $::env(SYNTH_DONT_USE_CELLS)
} else {
    set_dont_use $::env(DONT_USE_CELLS)
}

# keep every register of the RTL
# Sign-off compares registers by name with the RTL, and gatesyn would otherwise
# drop or join those that are constant or equal from reset on.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# sources
set sources {}
set list_dir [file dirname $::env(RTL_FILE_LIST)]
foreach line [split [read [open $::env(RTL_FILE_LIST)]] "\n"] {
    set line [string trim [regsub {//.*$|#.*$} $line ""]]
    if {$line eq ""} continue
    if {![file exists $line] && [file exists [file join $list_dir $line]]} {
        set line [file join $list_dir $line]
    }
    lappend sources $line
}
read_rtl -top $::env(DESIGN_NAME) -parameter STAGING_DEPTH=$::env(STAGING_DEPTH) {*}$sources
link_design $::env(DESIGN_NAME)

# constraints in ps, as the libraries
read_sdc -read_dir $::env(SDC_HELPER_DIR) $::env(SDC_FILE)

set_layout_estimate -port_buffer $::env(PORT_BUFFER)
set goal {}
if {[info exists ::env(SYNTH_GOAL)] && $::env(SYNTH_GOAL) ne ""} {
    set goal [list -goal $::env(SYNTH_GOAL)]
}
synthesize {*}$goal -effort $::env(SYNTH_EFFORT) -seed $::env(SYNTH_SEED) -stages $::env(SYNTH_STAGES)

report_results
report_cell_usage -flat
report_design_area
report_checks -path_count 5 -group_path_count 5
write_netlist $::env(SYNTH_NETLIST)
