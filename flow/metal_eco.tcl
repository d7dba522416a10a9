source $::env(FLOW_DIR)/common.tcl
source $::env(FLOW_DIR)/corners.tcl
source $::env(FLOW_DIR)/functional_eco_procs.tcl
set ::clock_tree_built 1

# the routed start database
define_corners slow fast
foreach lib $::env(LIB_FILES) {
    read_liberty -corner slow $lib
}
foreach lib $::env(FAST_LIB_FILES) {
    read_liberty -corner fast $lib
}
read_db $::env(METAL_ECO_START)
read_constraints
set_parasitics
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
    -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set block [ord::get_db_block]

# cells and wiring at the start
# Cells are kept by id, since the stage swaps names, and nets by name.
proc cell_state {inst} {
    return [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}

proc wire_state {net} {
    set shapes {}
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        set iterator [odb::dbWireShapeItr]
        set shape [odb::dbShape]
        $iterator begin $wire
        while {[$iterator next $shape]} {
            if {[$shape isVia]} {
                set via [$shape getTechVia]
                if {$via eq "NULL"} {
                    set via [$shape getVia]
                }
                lappend shapes "[$via getName] [$shape getViaXY]"
            } else {
                lappend shapes "[[$shape getTechLayer] getName] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]"
            }
        }
    }
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            set layer [$box getTechLayer]
            if {[$box isVia]} {
                set layer [$box getTechVia]
                if {$layer eq "NULL"} {
                    set layer [$box getBlockVia]
                }
            }
            lappend shapes "[$layer getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
        }
    }
    return [lsort $shapes]
}

set start_cells [dict create]
set held_cells {}
foreach inst [$block getInsts] {
    dict set start_cells [$inst getId] [cell_state $inst]
    if {[$inst isDoNotTouch]} {
        lappend held_cells $inst
    }
}
set start_wires [dict create]
set held_nets {}
foreach net [$block getNets] {
    dict set start_wires [$net getName] [wire_state $net]
    if {[$net isDoNotTouch]} {
        lappend held_nets [$net getName]
    }
}

# islands and free spares
# A spare is free while none of its outputs is connected. An island stands at the mean
# of its cells' centres, and its tie nets are spare_<island>_one and spare_<island>_zero.
proc centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc distance {from to} {
    return [expr {abs([lindex $from 0] - [lindex $to 0]) + abs([lindex $from 1] - [lindex $to 1])}]
}

set suffix $::env(SPARE_CELL_SUFFIX)
set spares [dict create]
foreach inst [$block getInsts] {
    if {[string match spare_i* [$inst getName]]} {
        dict set spares [$inst getName] $inst
    }
}
set free_spares {}
set island_sums [dict create]
foreach name [lsort [dict keys $spares]] {
    set inst [dict get $spares $name]
    if {![regexp {^spare_(i[0-9]+)_} $name -> island]} continue
    lassign [centre $inst] x y
    if {![dict exists $island_sums $island]} {
        dict set island_sums $island {0 0 0}
    }
    lassign [dict get $island_sums $island] sum_x sum_y count
    dict set island_sums $island [list [expr {$sum_x + $x}] [expr {$sum_y + $y}] [expr {$count + 1}]]
    set free 1
    foreach term [$inst getITerms] {
        if {[$term isOutputSignal] && [$term getNet] ne "NULL"} {
            set free 0
        }
    }
    if {$free} {
        lappend free_spares $inst
    }
}
set islands [dict create]
dict for {island sum} $island_sums {
    lassign $sum sum_x sum_y count
    foreach level {one zero} {
        if {[$block findNet spare_${island}_$level] eq "NULL"} {
            error "$::env(ECO_NAME): island $island has no tie net spare_${island}_$level"
        }
    }
    dict set islands $island [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
}
puts "$::env(ECO_NAME): [dict size $islands] islands, [llength $free_spares] free spares"

proc nearest_island {point} {
    set best {}
    dict for {island place} $::islands {
        set span [distance $point $place]
        if {$best eq "" || $span < [lindex $best 1]} {
            set best [list $island $span]
        }
    }
    return [lindex $best 0]
}

proc tie_net {island level} {
    return [[ord::get_db_block] findNet spare_${island}_[expr {$level ? "one" : "zero"}]]
}

proc take_spare {masters point} {
    set best {}
    set index 0
    foreach inst $::free_spares {
        set master [regsub "$::suffix\$" [[$inst getMaster] getName] {}]
        if {$master in $masters} {
            set span [distance $point [centre $inst]]
            if {$best eq "" || $span < [lindex $best 1]} {
                set best [list $inst $span $index]
            }
        }
        incr index
    }
    if {$best eq ""} {
        error "$::env(ECO_NAME): no free spare [join $masters { or }] is left"
    }
    set ::free_spares [lreplace $::free_spares [lindex $best 2] [lindex $best 2]]
    return [lrange $best 0 1]
}

# functions built from spares
# A part is the spare kinds that may serve it, its output and its inputs, each named by a
# pin of the function or by the output of an earlier part. Inputs go to the spare's input
# pins in the order listed below.
set spare_pins {
    INVx1 {A} BUFx2 {A} HB1xp67 {A} NAND2x1 {A B} NOR2x1 {A B} AOI21x1 {A1 A2 B} OAI21x1 {A1 A2 B}
    AOI22x1 {A1 A2 B1 B2} XOR2x1 {A B} SDFHx1 {CLK D SE SI} DFFASRHQNx1 {CLK D RESETN SETN}
}
set recipes {
    INV {{INVx1 Y {A}}}
    BUF {{{BUFx2 HB1xp67} Y {A}}}
    HB1 {{{HB1xp67 BUFx2} Y {A}}}
    NAND2 {{NAND2x1 Y {A B}}}
    NOR2 {{NOR2x1 Y {A B}}}
    AOI21 {{AOI21x1 Y {A1 A2 B}}}
    OAI21 {{OAI21x1 Y {A1 A2 B}}}
    AOI22 {{AOI22x1 Y {A1 A2 B1 B2}}}
    XOR2 {{XOR2x1 Y {A B}}}
    XNOR2 {{XOR2x1 x {A B}} {INVx1 Y {x}}}
    AND2 {{NAND2x1 ab {A B}} {INVx1 Y {ab}}}
    OR2 {{NOR2x1 ab {A B}} {INVx1 Y {ab}}}
    AND3 {{NAND2x1 ab {A B}} {INVx1 c {C}} {NOR2x1 Y {ab c}}}
    NAND3 {{NAND2x1 ab {A B}} {INVx1 and {ab}} {NAND2x1 Y {and C}}}
    OR3 {{NOR2x1 ab {A B}} {INVx1 c {C}} {NAND2x1 Y {ab c}}}
    AND4 {{NAND2x1 ab {A B}} {NAND2x1 cd {C D}} {NOR2x1 Y {ab cd}}}
    AO21 {{AOI21x1 aoi {A1 A2 B}} {INVx1 Y {aoi}}}
    SDFH {{SDFHx1 QN {CLK D SE SI}}}
    DFFASRHQN {{DFFASRHQNx1 QN {CLK D RESETN SETN}}}
}

proc function_of {master} {
    if {![regexp {^([A-Z0-9]+?)(x[0-9p]+f?)?_} $master -> function]} {
        error "$::env(ECO_NAME): $master is not a kit cell"
    }
    return $function
}

# netlist changes, each net that they touch kept for routing
proc rewire {term net} {
    eco_release [$term getInst]
    set old [$term getNet]
    if {$old ne "NULL"} {
        lappend ::touched_nets [eco_release $old]
        $term disconnect
    }
    if {$net ne "NULL"} {
        $term connect [eco_release $net]
        lappend ::touched_nets $net
    }
}

# A replaced cell keeps its place, loses its outputs and has its inputs tied as a spare's are.
set tie_high_pins $::env(SPARE_TIE_HIGH_PINS)
proc tie_off {inst} {
    set island [nearest_island [centre $inst]]
    foreach term [$inst getITerms] {
        if {[$term isOutputSignal]} {
            rewire $term NULL
        } elseif {[$term isInputSignal]} {
            set level [expr {"[[$inst getMaster] getName]/[[$term getMTerm] getName]" in $::tie_high_pins}]
            rewire $term [tie_net $island $level]
        }
    }
}

# clock leaves: the nets of a clock's buffer tree that reach a sink
proc tree_buffer {inst} {
    return [string match BUFx* [[$inst getMaster] getName]]
}

proc net_driver {net} {
    foreach term [$net getITerms] {
        if {[$term isOutputSignal]} {
            return $term
        }
    }
    return NULL
}

proc clock_leaves {net} {
    while {[set driver [net_driver $net]] ne "NULL" && [tree_buffer [$driver getInst]]} {
        foreach term [[$driver getInst] getITerms] {
            if {[$term isInputSignal]} {
                set net [$term getNet]
            }
        }
    }
    set leaves {}
    set queue [list $net]
    while {[llength $queue] > 0} {
        set queue [lassign $queue net]
        set sinks 0
        foreach term [$net getITerms] {
            if {![$term isInputSignal]} continue
            set inst [$term getInst]
            if {[tree_buffer $inst]} {
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                        lappend queue [$output getNet]
                    }
                }
            } else {
                incr sinks
            }
        }
        if {$sinks > 0 && [net_driver $net] ne "NULL"} {
            lappend leaves $net
        }
    }
    return $leaves
}

proc nearest_leaf {net inst} {
    set best {}
    foreach leaf [clock_leaves $net] {
        set span [distance [centre $inst] [centre [[net_driver $leaf] getInst]]]
        if {$best eq "" || $span < [lindex $best 1]} {
            set best [list $leaf $span]
        }
    }
    if {$best eq ""} {
        error "$::env(ECO_NAME): no clock leaf found from [$net getName]"
    }
    return [lindex $best 0]
}

# the net that a spare's input takes: its island's tie net for a constant, the
# nearest leaf of the clock for a clock pin, else the net of the edit
set constant_nets [dict create]
proc input_net {spare term name} {
    if {[dict exists $::constant_nets $name]} {
        regexp {^spare_(i[0-9]+)_} [$spare getName] -> island
        dict set ::constant_nets $name used $island 1
        return [tie_net $island [dict get $::constant_nets $name level]]
    }
    set net [find_net $name]
    if {[[$term getMTerm] getSigType] eq "CLOCK"} {
        set leaf [nearest_leaf $net $spare]
        puts "$::env(ECO_NAME): clock of [$spare getName] from [$leaf getName] for [$net getName]"
        return $leaf
    }
    return $net
}

proc anchor {near} {
    set inst [[ord::get_db_block] findInst [escaped $near]]
    if {$inst ne "NULL"} {
        return [centre $inst]
    }
    set pin [[ord::get_db_block] findBTerm $near]
    if {$pin eq "NULL"} {
        error "$::env(ECO_NAME): nothing named $near to build beside"
    }
    set box [$pin getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc check_connections {inst pins} {
    set found [dict create]
    foreach term [$inst getITerms] {
        if {[$term getNet] ne "NULL" && [[$term getMTerm] getSigType] ni {POWER GROUND}} {
            dict set found [[$term getMTerm] getName] [[$term getNet] getName]
        }
    }
    set wanted [dict create]
    foreach {pin name} $pins {
        dict set wanted $pin [[find_net $name] getName]
    }
    if {[lsort -stride 2 $found] ne [lsort -stride 2 $wanted]} {
        error "$::env(ECO_NAME): [$inst getName] has [lsort -stride 2 $found], the edit [lsort -stride 2 $wanted]"
    }
}

proc rename_cell {inst name} {
    if {![$inst rename [escaped $name]]} {
        error "$::env(ECO_NAME): [$inst getName] can't be renamed $name"
    }
}

# The edits are those of a functional ECO. A cell named in them that the database holds
# is replaced: its function is rebuilt from spares and the cell becomes a spare. A tie
# cell's loads take their islands' tie nets once every edit is in.
set rebuilt {}
set ties {}
proc eco_cell {master name pins near} {
    set block [ord::get_db_block]
    set function [function_of $master]
    set original [$block findInst [escaped $name]]
    if {$original ne "NULL"} {
        check_connections $original $pins
        set point [centre $original]
    } else {
        set point [anchor $near]
    }

    if {$function in {TIEHI TIELO}} {
        set net [lindex $pins 1]
        dict set ::constant_nets $net [dict create level [expr {$function eq "TIEHI"}] used {}]
        lappend ::ties [list $name $master $original $point $net]
        return
    }
    if {![dict exists $::recipes $function]} {
        error "$::env(ECO_NAME): no spares build $master"
    }
    if {$original ne "NULL"} {
        tie_off $original
    }

    set outputs [dict create]
    set parts [dict get $::recipes $function]
    set count 0
    foreach part $parts {
        lassign $part masters output inputs
        lassign [take_spare $masters $point] spare span
        set former [$spare getName]
        set spare_master [regsub "$::suffix\$" [[$spare getMaster] getName] {}]
        foreach pin [dict get $::spare_pins $spare_master] input $inputs {
            set term [$spare findITerm $pin]
            if {[dict exists $outputs $input]} {
                rewire $term [dict get $outputs $input]
            } elseif {[dict exists $pins $input]} {
                rewire $term [input_net $spare $term [dict get $pins $input]]
            } elseif {$input ne "SI"} {
                error "$::env(ECO_NAME): the edit of $name leaves its input $input open"
            }
        }
        if {[dict exists $pins $output]} {
            set net [find_net [dict get $pins $output]]
        } else {
            set net [odb::dbNet_create $block [escaped ${name}_${output}_y]]
            dict set outputs $output $net
        }
        foreach term [$spare getITerms] {
            if {[$term isOutputSignal]} {
                rewire $term $net
            }
        }

        # The spare of the output and the replaced cell swap names. Other parts keep theirs,
        # so that the netlist holds the start's names and sign-off counts no cell as added.
        incr count
        if {$count == [llength $parts] && $original ne "NULL"} {
            rename_cell $original metal_eco_swap
            rename_cell $spare $name
            rename_cell $original $former
            lappend ::replaced $original
        } elseif {$count == [llength $parts]} {
            rename_cell $spare $name
        }
        lappend ::rebuilt [list $name $master $former [$spare getName] [[$spare getMaster] getName] [microns $span]]
    }
}

# new registers into the chain of the register they follow
proc eco_chain {after flops} {
    set successor [scan_successor [[[find_inst $after] findITerm QN] getNet]]
    if {$successor eq "NULL"} {
        error "$::env(ECO_NAME): $after has no scan successor"
    }
    set link [$successor getNet]
    foreach name $flops {
        set inst [find_inst $name]
        rewire [$inst findITerm SI] $link
        set link [[$inst findITerm QN] getNet]
    }
    rewire $successor $link
    puts "$::env(ECO_NAME): [llength $flops] registers chained after $after"
}

# edits in
set ::touched_nets {}
set ::replaced {}
global_route -start_incremental
source $::env(METAL_ECO_EDITS)

# tie cells of the edits: each load takes the tie net of its nearest island
foreach tie $ties {
    lassign $tie name master original point net_name
    set net [find_net $net_name]
    set level [dict get $constant_nets $net_name level]
    foreach term [$net getITerms] {
        if {![$term isInputSignal]} continue
        set island [nearest_island [centre [$term getInst]]]
        dict set constant_nets $net_name used $island 1
        rewire $term [tie_net $island $level]
    }
    if {$original ne "NULL"} {
        tie_off $original
    }
    foreach island [dict keys [dict get $constant_nets $net_name used]] {
        set cell [$block findInst spare_${island}_[expr {$level ? "tiehi" : "tielo"}]_0]
        lappend rebuilt [list $name $master [$cell getName] [$cell getName] [[$cell getMaster] getName] \
            [microns [distance $point [centre $cell]]]]
    }
}

# nets left without pins go, and what was held stays held
set changed [dict create]
foreach net [lsort -unique $::touched_nets] {
    dict set changed [$net getName] 1
    if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
        odb::dbNet_destroy $net
    }
}
foreach inst [concat $held_cells $::replaced] {
    $inst setDoNotTouch 1
}
foreach name $held_nets {
    set net [$block findNet $name]
    if {$net ne "NULL"} {
        $net setDoNotTouch 1
    }
}

# spares taken, by function
set table [open $::env(RESULTS_DIR)/spares_used.tsv w]
puts $table "function\tcell\tspare\tinstance\tspare_cell\tdistance_um"
puts [format "%-44s %-22s %-24s %-22s %8s" function cell spare "spare cell" "x+y um"]
foreach row $rebuilt {
    lassign $row name master former spare spare_master span
    puts $table [format "%s\t%s\t%s\t%s\t%s\t%.2f" $name $master $former $spare $spare_master $span]
    puts [format "%-44s %-22s %-24s %-22s %8.2f" $name $master $former $spare_master $span]
}
close $table

# changed nets routed, every other wire kept
foreach name [dict keys $changed] {
    set net [$block findNet $name]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
set rerouted [open $::env(RESULTS_DIR)/rerouted_nets.txt w]
puts $rerouted [join [lsort [dict keys $changed]] "\n"]
close $rerouted
puts "$::env(ECO_NAME): [dict size $changed] nets rerouted"
global_route -end_incremental
detailed_route -output_drc $::env(RESULTS_DIR)/$::env(ECO_NAME)_drc.rpt \
    -bottom_routing_layer $::env(MIN_ROUTING_LAYER) \
    -top_routing_layer $::env(MAX_ROUTING_LAYER) \
    -droute_end_iter $::env(DETAILED_ROUTE_ITERATIONS) \
    -verbose 1
set report [open $::env(RESULTS_DIR)/$::env(ECO_NAME)_drc.rpt]
puts "$::env(ECO_NAME): [regexp -all -line {^\s*violation type} [read $report]] router violations"
close $report

# no cell added, removed, moved or resized, and no other wire changed
set faults {}
foreach inst [$block getInsts] {
    set id [$inst getId]
    if {![dict exists $start_cells $id]} {
        lappend faults "[$inst getName] was added"
    } elseif {[cell_state $inst] ne [dict get $start_cells $id]} {
        lappend faults "[$inst getName] was [dict get $start_cells $id], is [cell_state $inst]"
    }
}
if {[llength [$block getInsts]] != [dict size $start_cells]} {
    lappend faults "[expr {[dict size $start_cells] - [llength [$block getInsts]]}] cells were removed"
}
foreach net [$block getNets] {
    set name [$net getName]
    if {[dict exists $changed $name]} continue
    if {![dict exists $start_wires $name]} {
        lappend faults "net $name was added"
    } elseif {[wire_state $net] ne [dict get $start_wires $name]} {
        lappend faults "net $name was rewired"
    }
}
if {[llength $faults] > 0} {
    puts [join [lrange $faults 0 49] "\n"]
    error "$::env(ECO_NAME): [llength $faults] changes outside the metal-only edit"
}
puts "$::env(ECO_NAME): every cell in place, every other net's wiring unchanged"

# final views
# The database and DEF are written ahead of extraction, which drops the router's patches.
set final $::env(RESULTS_DIR)/final
file mkdir $final
save_stage finish
write_def $final/$::env(DESIGN_NAME).def
write_verilog -remove_cells $::env(PHYSICAL_CELLS) $final/$::env(DESIGN_NAME).v
write_verilog -include_pwr_gnd -remove_cells $::env(PHYSICAL_CELLS) $final/$::env(DESIGN_NAME).pg.v
write_sdc $final/$::env(DESIGN_NAME).sdc

extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $final/$::env(DESIGN_NAME).spef
read_spef $final/$::env(DESIGN_NAME).spef
report_corners "metal-only edit routed and extracted"
