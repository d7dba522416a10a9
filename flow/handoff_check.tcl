set design $::env(DESIGN_NAME)
set handoff $::env(HANDOFF_DIR)
set corner $::env(HANDOFF_CORNER)
set mode $::env(HANDOFF_MODE)
set period [expr {double($::env(CLOCK_PERIOD_PS))}]
set report [open $::env(HANDOFF_REPORT) w]

# Outputs give the latest or earliest arrival, inputs the time before the edge by
# which data must arrive (max) or the earliest arrival allowed (min). Every figure
# counts from the clock edge at the clk port, so the model and the netlist compare.
proc port_figure {port delay} {
    if {[get_property [get_ports $port] direction] eq "output"} {
        set ends [find_timing_paths -to [get_ports $port] -path_delay $delay]
    } else {
        set ends [find_timing_paths -from [get_ports $port] -path_delay $delay]
    }
    if {[llength $ends] == 0} {
        error "handoff: no $delay path at $port"
    }
    set end [lindex $ends 0]
    set points [get_property $end points]
    set slack [get_property $end slack]
    if {[get_property [get_ports $port] direction] eq "output"} {
        return [get_property [lindex $points end] arrival]
    }
    set arrival [get_property [lindex $points 0] arrival]
    if {$delay eq "max"} {
        return [expr {$::period - ($arrival + $slack)}]
    }
    return [expr {$arrival - $slack}]
}

proc write_figures {ports} {
    foreach port $ports {
        foreach delay {max min} {
            puts $::report [format "arc %s %s %s %.2f" $::corner $port $delay [port_figure $port $delay]]
        }
    }
}

set compared_ports {gnt_link[0] gnt_link[15] xbar_setting[0] xbar_setting[4] req_ready[0] req_msg[0] req_msg[7] req_valid[0]}

foreach lef $::env(LEF_FILES) {
    read_lef $lef
}
foreach lib $::env(LIB_FILES) {
    read_liberty $lib
}

if {$::env(HANDOFF_LOAD) eq "netlist"} {
    # netlist, parasitics and constraints of one corner and mode
    read_verilog $handoff/$design.v
    link_design $design
    read_sdc $handoff/${design}_$mode.sdc
    read_spef $handoff/$design.spef
    report_checks -path_delay max -format end -group_path_count 1
    report_checks -path_delay min -format end -group_path_count 1
    puts $report [format "setup %s %s %.2f" $corner $mode [worst_slack -max]]
    puts $report [format "hold %s %s %.2f" $corner $mode [worst_slack -min]]
    if {$mode eq "func"} {
        write_figures $compared_ports
        report_checks -to [get_ports {gnt_link[0]}] -path_delay min_max -format full_clock_expanded
        report_checks -from [get_ports {req_msg[0]}] -path_delay min_max -format full_clock_expanded
    }
    close $report
    exit
}

# trial top with the block twice, one instance a crossbar plane
read_lef $handoff/$design.lef
read_liberty $handoff/${design}_$corner.lib
read_verilog $::env(TRIAL_TOP)
link_design trial_top

# Both instances are R0 and their origins 240 um apart, so both sensors fall on
# VDD sites of one 40 um bump grid and every pin stays on its track.
initialize_floorplan -die_area {0 0 250 500} -core_area {10.08 10.8 239.76 489.24} -site $::env(PLACE_SITE)
source $::env(MAKE_TRACKS)
place_macro -macro_name u_plane0 -location {48 19.2} -orientation R0
place_macro -macro_name u_plane1 -location {48 259.2} -orientation R0
set_pin_length -hor_length 0.5 -ver_length 0.5
foreach {plane low high} {plane0 19.2 230.88 plane1 259.2 470.88} {
    set_io_pin_constraint -pin_names [get_ports "${plane}_req* ${plane}_gnt*"] -region left:$low-$high
    set_io_pin_constraint -pin_names [get_ports ${plane}_xbar*] -region right:$low-$high
}
place_pins -hor_layers $::env(IO_PLACER_H) -ver_layers $::env(IO_PLACER_V) -min_distance 1
foreach instance {u_plane0 u_plane1} {
    set box [[[ord::get_db_block] findInst $instance] getBBox]
    puts $report [format "place %s %s %.3f %.3f %.3f %.3f" $corner $instance \
        [expr {[$box xMin] / 1000.0}] [expr {[$box yMin] / 1000.0}] \
        [expr {[$box xMax] / 1000.0}] [expr {[$box yMax] / 1000.0}]]
}

# budgets as in the block's own constraints
# The neighbours' registers are taken to be clocked at the block's own mean insertion
# delay, which the model gives as its clock tree path at the clk pin.
set stream [open $handoff/${design}_$corner.lib]
set text [read $stream]
close $stream
foreach kind {min max} {
    set pattern [string map [list KIND $kind] {timing_type : KIND_clock_tree_path;\s*cell_rise\(\w+\) \{\s*values\("([0-9.]+)}]
    if {![regexp $pattern $text -> insertion($kind)]} {
        error "handoff: no $kind clock tree path in the $corner model"
    }
}
set neighbour_latency [expr {($insertion(min) + $insertion(max)) / 2}]
puts $report [format "insertion %s %.2f %.2f" $corner $insertion(min) $insertion(max)]

create_clock -name clk -period $period [get_ports clk]
create_clock -name neighbour -period $period
set_propagated_clock [get_clocks clk]
set_clock_latency -source $neighbour_latency [get_clocks neighbour]
set_clock_uncertainty -setup 35 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]
set_timing_derate -early 0.95
set_timing_derate -late 1.05
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set_load 4 [all_outputs]
foreach plane {plane0 plane1} {
    set inputs [get_ports "${plane}_req_valid ${plane}_req_msg*"]
    set_input_delay -clock neighbour -max 600 $inputs
    set_input_delay -clock neighbour -min 0 $inputs
    set_output_delay -clock neighbour -max 600 [get_ports ${plane}_req_ready]
    set_output_delay -clock neighbour -min 0 [get_ports ${plane}_req_ready]
    set_output_delay -clock neighbour -max 560 [get_ports ${plane}_gnt_link*]
    set_output_delay -clock neighbour -min 0 [get_ports ${plane}_gnt_link*]
    set_output_delay -clock neighbour -max 420 [get_ports ${plane}_xbar_setting*]
    set_output_delay -clock neighbour -min 0 [get_ports ${plane}_xbar_setting*]
}

# model arcs, with no wire between the top ports and the block
foreach port $compared_ports {
    regexp {^(\w+)\[(\d+)\]$} $port -> bus bit
    set top_port plane0_$bus
    if {$bus in {req_msg gnt_link xbar_setting}} {
        append top_port "\[$bit\]"
    }
    foreach delay {max min} {
        puts $report [format "arc %s %s %s %.2f" $corner $port $delay [port_figure $top_port $delay]]
    }
}
report_checks -to [get_ports {plane0_gnt_link[0]}] -path_delay min_max -format full_clock_expanded
report_checks -from [get_ports {plane0_req_msg[0]}] -path_delay min_max -format full_clock_expanded

# connected paths with wires from the placed pins
# The clock is moved to the instances' clk pins, because the top's clock is one
# unbuffered net to both, where the chip will have a balanced tree. It stays
# propagated, since with an ideal clock the timer leaves the models' insertion
# delay out.
delete_clock [get_clocks clk]
create_clock -name clk -period $period [get_pins {u_plane0/clk u_plane1/clk}]
set_propagated_clock [get_clocks clk]
set_clock_uncertainty -setup 35 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]
source $::env(SET_RC_TCL)
estimate_parasitics -placement
report_checks -path_delay max -group_path_count 4 -format end
report_checks -path_delay min -group_path_count 4 -format end
report_checks -path_delay max -through [get_pins {u_plane1/gnt_link[0]}]
report_clock_latency -include_internal_latency
puts $report [format "setup %s top %.2f" $corner [worst_slack -max]]
puts $report [format "hold %s top %.2f" $corner [worst_slack -min]]
close $report
