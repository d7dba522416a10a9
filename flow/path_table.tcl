source $::env(FLOW_DIR)/common.tcl

# a routed stage is timed with its tree and the extraction given
set extracted [expr {[info exists ::env(PATH_TABLE_SPEF)] && $::env(PATH_TABLE_SPEF) ne ""}]
set ::clock_tree_built $extracted
load_stage $::env(PATH_TABLE_STAGE)

if {$extracted} {
    read_spef $::env(PATH_TABLE_SPEF)
} elseif {$::env(PATH_TABLE_STAGE) in {repair place scan_stitch}} {
    estimate_parasitics -placement
} else {
    estimate_parasitics -global_routing
}

# unit of a register, macro pin or port
proc unit_of {name} {
    if {[regexp {^g_output\\?\[[0-9]+\\?\]\.u_arbiter\.u_sram} $name]} { return sram }
    if {[regexp {^g_output\\?\[[0-9]+\\?\]\.u_arbiter\.g_rd_gate} $name]} { return sram }
    if {[regexp {^g_output\\?\[[0-9]+\\?\]\.u_arbiter\.} $name]} { return arbiter }
    if {[regexp {^g_output\\?\[[0-9]+\\?\]\.u_fifo\.} $name]} { return fifo }
    if {[regexp {^g_input\\?\[[0-9]+\\?\]\.u_picker\.} $name]} { return picker }
    if {[regexp {^g_input\\?\[[0-9]+\\?\]\.u_link\.} $name]} { return link }
    if {[regexp {^u_crossbar\.} $name]} { return crossbar }
    if {[regexp {^u_register_port\.} $name]} { return register_port }
    if {[regexp {^u_sensor} $name]} { return sensor }
    if {[regexp {^req_(valid|msg)\[[0-9]+\]$} $name]} { return port:req_in }
    if {[regexp {^req_ready\[[0-9]+\]$} $name]} { return port:req_ready }
    if {[regexp {^gnt_link\[[0-9]+\]$} $name]} { return port:gnt }
    if {[regexp {^xbar_setting\[[0-9]+\]$} $name]} { return port:xbar }
    if {[regexp {^reg_[a-z]+(\[[0-9]+\])?$} $name]} { return port:reg }
    if {[regexp {^scan_(en|in\[[0-9]+\]|out\[[0-9]+\])$} $name]} { return port:scan }
    if {[regexp {^(rst_n|clk)$} $name]} { return port:$name }
    return top
}

# loop phase of a path between two units
proc phase_of {from to} {
    switch -- "$from>$to" {
        sram>arbiter { return p0 }
        arbiter>picker { return p1 }
        picker>arbiter { return p2 }
        picker>picker { return p1/p2 }
        arbiter>arbiter { return arbiter }
        fifo>arbiter - arbiter>fifo - fifo>fifo { return fifo }
        default { return - }
    }
}

proc pin_owner {pin} {
    set name [get_full_name $pin]
    if {[regexp {^(.*)/[^/]+$} $name -> owner]} { return $owner }
    return $name
}

# worst path of every endpoint within the window
set window $::env(PATH_TABLE_WINDOW)
set paths [find_timing_paths -path_delay max -group_path_count 1000000 -endpoint_path_count 1 \
    -slack_max $window -sort_by_slack]
array set worst {}
array set count {}
foreach path $paths {
    set slack [get_property $path slack]
    set from [unit_of [pin_owner [get_property $path startpoint]]]
    set to [unit_of [pin_owner [get_property $path endpoint]]]
    set key [list [phase_of $from $to] $from $to]
    if {![info exists worst($key)] || $slack < $worst($key)} {
        set worst($key) $slack
        set example($key) "[pin_owner [get_property $path startpoint]] -> [pin_owner [get_property $path endpoint]]"
    }
    foreach limit {0 50 100} {
        if {$slack < $limit} { incr count($key,$limit) }
    }
}

puts "path table: endpoints with less than $window ps of setup slack, worst path of each"
puts [format "%-8s %-14s %-14s %9s %7s %7s %7s  %s" phase from to worst "<0" "<50" "<100" example]
set rows {}
foreach key [array names worst] {
    lappend rows [list $worst($key) $key]
}
foreach row [lsort -real -index 0 $rows] {
    lassign $row slack key
    lassign $key phase from to
    set counts {}
    foreach limit {0 50 100} {
        lappend counts [expr {[info exists count($key,$limit)] ? $count($key,$limit) : 0}]
    }
    puts [format "%-8s %-14s %-14s %9.1f %7d %7d %7d  %s" $phase $from $to $slack {*}$counts $example($key)]
}

# port groups
puts "port slack by group"
foreach {group ports} {
    req_in {req_valid* req_msg*}
    req_ready {req_ready*}
    gnt {gnt_link*}
    xbar {xbar_setting*}
    reg_in {reg_req reg_write reg_addr* reg_wdata*}
    reg_out {reg_ack reg_rdata*}
    scan_in {scan_en scan_in*}
    scan_out {scan_out*}
} {
    set objects [get_ports $ports]
    if {[string match *_in $group]} {
        set path [find_timing_paths -path_delay max -from $objects -group_path_count 1 -sort_by_slack]
    } else {
        set path [find_timing_paths -path_delay max -to $objects -group_path_count 1 -sort_by_slack]
    }
    set path [lindex $path 0]
    if {[llength $path] == 0} {
        puts [format "port %-10s %9s" $group "no path"]
        continue
    }
    puts [format "port %-10s %9.1f  %s -> %s" $group [get_property $path slack] \
        [pin_owner [get_property $path startpoint]] [pin_owner [get_property $path endpoint]]]
}

# vt share of the standard cells
set cells 0
set slvt 0
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] ne "CORE"} continue
    incr cells
    if {[string match *_ASAP7_75t_SL [$master getName]]} { incr slvt }
}
puts [format "slvt %d of %d cells, %.2f%%" $slvt $cells [expr {100.0 * $slvt / $cells}]]
report_wns
report_tns
