set block [ord::get_db_block]

# scan_clk distribution
# while shifting, every tree hangs from scan_clk through its clock multiplexer; each scan
# input gets a chain of clock buffers whose delay makes up the difference between that tree
# and the slowest one, measured at the slow corner on the built trees
set scan_net [[$block findBTerm scan_clk] getNet]
set muxes [lmap inst [$block getInsts] {expr {[string match $scan_clock_mux_pattern [plain_name $inst]] ? $inst : [continue]}}]
# the core_clk multiplexer heads the trunk and is dont_touch, so it is freed while its scan input is joined
set held [lmap mux $muxes {expr {[$mux isDoNotTouch] ? $mux : [continue]}}]
foreach mux $held {
    $mux setDoNotTouch 0
}

# the buffers that repair put between the port and the multiplexers go
set old_cells {}
set old_nets {}
set nets [list $scan_net]
while {[llength $nets] > 0} {
    set nets [lassign $nets net]
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {![$iterm isInputSignal] || $inst in $muxes} {
            continue
        }
        set outputs [lmap pin [$inst getITerms] {expr {[$pin isOutputSignal] ? $pin : [continue]}}]
        if {[llength $outputs] != 1 || [llength [lmap pin [$inst getITerms] {expr {[$pin isInputSignal] ? $pin : [continue]}}]] != 1} {
            error "scan_clk reaches [plain_name $inst], which is no buffer"
        }
        lappend old_cells $inst
        lappend old_nets [[lindex $outputs 0] getNet]
        lappend nets [[lindex $outputs 0] getNet]
    }
}
foreach mux $muxes {
    [$mux findITerm A1] disconnect
}
foreach inst $old_cells {
    odb::dbInst_destroy $inst
}
foreach net $old_nets {
    odb::dbNet_destroy $net
}

proc mux_pin {mux name} {
    return [get_pins [$mux getName]/$name]
}

# delay of each tree from its multiplexer's output to the mean of its registers
proc tree_delay {mux} {
    set clock [lindex [get_property [mux_pin $mux A0] clocks] 0]
    if {$clock eq ""} {
        error "no clock reaches [plain_name $mux]"
    }
    set output [mux_pin $mux X]
    set times [lmap pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {get_property $pin arrival_max_rise}]
    return [expr {[tcl::mathop::+ {*}$times] / [llength $times] - [get_property $output arrival_max_rise]}]
}

# the way from the pin, up and then across, so that it keeps clear of the keep-out
proc chain_way {mux} {
    set block [ord::get_db_block]
    set pin_box [[lindex [[$block findBTerm scan_clk] getBPins] 0] getBBox]
    set start_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
    set start_y [[$block getCoreArea] yMin]
    lassign [$mux getLocation] end_x end_y
    return [list $start_x $start_y $end_x $end_y]
}

proc least_stages {mux} {
    global scan_clock_stage_spacing
    lassign [chain_way $mux] start_x start_y end_x end_y
    set length [expr {abs($end_y - $start_y) + abs($end_x - $start_x)}]
    set segments [expr {int(ceil($length / double([database_units $scan_clock_stage_spacing])))}]
    return [expr {$segments > 1 ? $segments + 1 : 1}]
}

proc build_chain {mux stages} {
    global scan_net scan_clock_stage_master
    set block [ord::get_db_block]
    set name [string map {. _ [ _ ] _} [plain_name $mux]]
    foreach inst [$block getInsts] {
        if {[string first scan_clk_stage_${name}_ [$inst getName]] == 0} {
            set net [[$inst findITerm X] getNet]
            odb::dbInst_destroy $inst
            odb::dbNet_destroy $net
        }
    }
    [$mux findITerm A1] disconnect
    lassign [chain_way $mux] start_x start_y end_x end_y
    set rise [expr {abs($end_y - $start_y)}]
    set length [expr {$rise + abs($end_x - $start_x)}]
    set net $scan_net
    set master [[ord::get_db] findMaster $scan_clock_stage_master]
    # the first stage stands at the pin, so that the port drives no long wire
    for {set stage 1} {$stage <= $stages} {incr stage} {
        set distance [expr {$length * ($stage - 1) / max(1, $stages - 1)}]
        if {$distance <= $rise} {
            set x $start_x
            set y [expr {$start_y + ($end_y > $start_y ? 1 : -1) * $distance}]
        } else {
            set x [expr {$start_x + ($end_x > $start_x ? 1 : -1) * ($distance - $rise)}]
            set y $end_y
        }
        set buffer [odb::dbInst_create $block $master scan_clk_stage_${name}_$stage]
        $buffer setLocation [expr {round($x)}] [expr {round($y)}]
        $buffer setPlacementStatus PLACED
        [$buffer findITerm A] connect $net
        set net [odb::dbNet_create $block scan_clk_${name}_$stage]
        [$buffer findITerm X] connect $net
    }
    [$mux findITerm A1] connect $net
}

# chains, lengthened or shortened until the trees meet within about one stage
create_clock -name scan_clk_balance -period 40.0 [get_ports scan_clk]
set_propagated_clock [get_clocks scan_clk_balance]
estimate_parasitics -placement
set trees [dict create]
foreach mux $muxes {
    dict set trees $mux [tree_delay $mux]
}
set slowest [lindex [lsort -real -stride 2 -index 1 -decreasing $trees] 0]
set stages [dict create]
foreach mux $muxes {
    set count [expr {1 + int(round(([dict get $trees $slowest] - [dict get $trees $mux]) / $scan_clock_stage_delay))}]
    dict set stages $mux [expr {max($count, [least_stages $mux])}]
    build_chain $mux [dict get $stages $mux]
}
for {set round 1} {$round <= 4} {incr round} {
    estimate_parasitics -placement
    set totals [dict create]
    foreach mux $muxes {
        dict set totals $mux [expr {[get_property [mux_pin $mux A1] arrival_max_rise] + [dict get $trees $mux]}]
    }
    set target [dict get $totals $slowest]
    set changed 0
    foreach mux [lsearch -all -inline -not -exact $muxes $slowest] {
        set count [dict get $stages $mux]
        set arrival [get_property [mux_pin $mux A1] arrival_max_rise]
        set step [expr {$arrival / $count}]
        set extra [expr {int(round(($target - [dict get $totals $mux]) / $step))}]
        if {$extra != 0} {
            dict set stages $mux [expr {max([least_stages $mux], $count + $extra)}]
            build_chain $mux [dict get $stages $mux]
            set changed 1
        }
    }
    if {!$changed} {
        break
    }
}
delete_clock [get_clocks scan_clk_balance]

foreach inst [$block getInsts] {
    if {[string match scan_clk_stage_* [$inst getName]]} {
        $inst setDoNotTouch 1
    }
}
foreach mux $held {
    $mux setDoNotTouch 1
}
foreach mux $muxes {
    puts [format "scan_clk to %-34s %2d stages, tree %.2f ns" [plain_name $mux] [dict get $stages $mux] [dict get $trees $mux]]
}
