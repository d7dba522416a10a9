source $::env(FLOW_DIR)/common.tcl
load_stage place

set block [ord::get_db_block]
set db [ord::get_db]

proc centre {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# source port of the clock at a clock pin, through buffers, inverters and gates
proc clock_root {iterm} {
    set net [$iterm getNet]
    while {$net ne "NULL"} {
        set bterms [$net getBTerms]
        if {[llength $bterms] > 0} {
            return [[lindex $bterms 0] getName]
        }
        set driver ""
        foreach other [$net getITerms] {
            if {[$other isOutputSignal]} { set driver $other }
        }
        if {$driver eq ""} break
        set inst [$driver getInst]
        set next "NULL"
        foreach input [$inst getITerms] {
            if {![$input isInputSignal]} continue
            set name [[$input getMTerm] getName]
            if {$name in {A CLK}} { set next [$input getNet] }
        }
        set net $next
    }
    return ""
}

# scan flops by clock
set domains [dict create]
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    set root [clock_root [$inst findITerm CLK]]
    dict lappend domains $root $inst
}
dict for {root insts} $domains {
    puts "scan_stitch: [llength $insts] scan flops on '$root'"
}
foreach root [dict keys $domains] {
    if {$root ni [list $::env(SCAN_CLOCK) $::env(SCAN_REG_CLOCK)]} {
        error "scan_stitch: scan flops on '$root', which no chain serves"
    }
}

# chains by location
# The main clock's flops are cut by x into equal strips, one chain a strip. Each
# chain runs north along the west half of its strip and back south along the
# east half, so that it starts and ends near the scan pins on the south edge.
proc order_strip {insts} {
    set sorted [lsort -integer -index 1 [lmap inst $insts { list $inst {*}[centre $inst] }]]
    set half [expr {[llength $sorted] / 2}]
    set west [lrange $sorted 0 [expr {$half - 1}]]
    set east [lrange $sorted $half end]
    set up [lsort -integer -index 2 $west]
    set down [lsort -integer -decreasing -index 2 $east]
    lmap item [concat $up $down] { lindex $item 0 }
}

set chains {}
set main [dict get $domains $::env(SCAN_CLOCK)]
set main [lmap item [lsort -integer -index 1 [lmap inst $main { list $inst {*}[centre $inst] }]] { lindex $item 0 }]
set count [llength $main]
for {set chain 0} {$chain < $::env(SCAN_CHAINS)} {incr chain} {
    set first [expr {$chain * $count / $::env(SCAN_CHAINS)}]
    set last [expr {($chain + 1) * $count / $::env(SCAN_CHAINS) - 1}]
    lappend chains [order_strip [lrange $main $first $last]]
}
if {[dict exists $domains $::env(SCAN_REG_CLOCK)]} {
    lappend chains [order_strip [dict get $domains $::env(SCAN_REG_CLOCK)]]
}

# stitch
# A chain never ends on a synchronizer's first stage: such a flop at the tail
# moves to the head of its chain.
set buffer_master [$db findMaster $::env(SCAN_BUFFER)]
set chain 0
foreach flops $chains {
    while {[string match $::env(SCAN_EXCLUDE) [[lindex $flops end] getName]]} {
        set flops [linsert [lrange $flops 0 end-1] 0 [lindex $flops end]]
    }
    set previous [[$block findBTerm "scan_in\[$chain\]"] getNet]
    foreach flop $flops {
        [$flop findITerm SI] connect $previous
        set previous [[$flop findITerm QN] getNet]
    }

    # scan output off its tie
    set port [$block findBTerm "scan_out\[$chain\]"]
    set net [$port getNet]
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        $iterm disconnect
        if {[[$inst getMaster] getType] ne "BLOCK" && [llength [$inst getITerms]] > 0} {
            set used 0
            foreach other [$inst getITerms] {
                if {[$other getNet] ne "NULL" && [[$other getNet] getSigType] eq "SIGNAL"} { set used 1 }
            }
            if {!$used} { odb::dbInst_destroy $inst }
        }
    }
    set buffer [odb::dbInst_create $block $buffer_master "scan_out_buffer_$chain"]
    [$buffer findITerm A] connect $previous
    [$buffer findITerm Y] connect $net
    lassign [centre [lindex $flops end]] x y
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    puts "scan_stitch: chain $chain has [llength $flops] flops, [[lindex $flops 0] getName] to [[lindex $flops end] getName]"
    incr chain
}

# scan enable tree
# Every load of the scan enable is cut into compact groups by halving the longer
# side, each group gets a buffer at its centre, and the buffers are grouped the
# same way until one group is left for the port. With SCAN_ENABLE_KEEP the tree is
# kept from timing repair, which at a short period removes its buffers as it would
# any other.
proc split_group {pins limit} {
    if {[llength $pins] <= $limit} {
        return [list $pins]
    }
    set points [lmap pin $pins { list $pin {*}[centre [$pin getInst]] }]
    set xs [lmap point $points { lindex $point 1 }]
    set ys [lmap point $points { lindex $point 2 }]
    set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set index [expr {$width >= $height ? 1 : 2}]
    set sorted [lmap point [lsort -integer -index $index $points] { lindex $point 0 }]
    set half [expr {[llength $sorted] / 2}]
    concat [split_group [lrange $sorted 0 [expr {$half - 1}]] $limit] \
        [split_group [lrange $sorted $half end] $limit]
}

set enable [[$block findBTerm $::env(SCAN_ENABLE)] getNet]
set loads [$enable getITerms]
foreach iterm $loads {
    $iterm disconnect
}
foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
        lappend loads [$inst findITerm SE]
    }
}
set enable_master [$db findMaster $::env(SCAN_ENABLE_BUFFER)]
set tree {}
set level 0
set buffers 0
while {[llength $loads] > $::env(SCAN_ENABLE_FANOUT)} {
    set inputs {}
    set group_index 0
    foreach group [split_group $loads $::env(SCAN_ENABLE_FANOUT)] {
        set name "scan_enable_${level}_$group_index"
        set buffer [odb::dbInst_create $block $enable_master ${name}_buffer]
        set net [odb::dbNet_create $block $name]
        [$buffer findITerm Y] connect $net
        set x 0
        set y 0
        foreach pin $group {
            $pin connect $net
            lassign [centre [$pin getInst]] px py
            set x [expr {$x + $px}]
            set y [expr {$y + $py}]
        }
        $buffer setLocation [expr {$x / [llength $group]}] [expr {$y / [llength $group]}]
        $buffer setPlacementStatus PLACED
        lappend tree $buffer $net
        lappend inputs [$buffer findITerm A]
        incr group_index
        incr buffers
    }
    set loads $inputs
    incr level
}
foreach pin $loads {
    $pin connect $enable
}
puts "scan_stitch: scan enable tree of $buffers buffers in $level levels"
if {$::env(SCAN_ENABLE_KEEP)} {
    foreach object $tree {
        $object setDoNotTouch 1
    }
}

connect_supplies
save_stage scan_stitch
