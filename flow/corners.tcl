# slow and fast corners in one session

proc load_corners {stage} {
    define_corners slow fast
    foreach lib $::env(LIB_FILES) {
        read_liberty -corner slow $lib
    }
    foreach lib $::env(FAST_LIB_FILES) {
        read_liberty -corner fast $lib
    }
    read_db $::env(RESULTS_DIR)/$stage.odb
    read_constraints
    set_parasitics
    set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
        -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
}

proc report_corners {title} {
    puts $title
    foreach corner {slow fast} {
        report_clock_latency -corner $corner -include_internal_latency
        report_checks -path_delay max -corner $corner -format end -group_path_count 3
        report_checks -path_delay min -corner $corner -format end -group_path_count 3
    }
    report_tns -max
    report_tns -min
}
