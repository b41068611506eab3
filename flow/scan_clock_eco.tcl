set block [ord::get_db_block]
set muxes [lmap inst [$block getInsts] {expr {[string match $scan_clock_mux_pattern [plain_name $inst]] ? $inst : [continue]}}]

# registers of each tree
# the functional clock at a multiplexer's A0 names the registers that hang from it; macros and
# clock gates are left out, as the clock report leaves them out of the mean
set_mode func
set tree_registers [dict create]
foreach mux $muxes {
    set clock [lindex [get_property [get_pins [$mux getName]/A0] clocks] 0]
    if {$clock eq ""} {
        error "no clock reaches [plain_name $mux]"
    }
    set pins {}
    foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
        set inst [$pin instance]
        if {![get_property $inst is_macro] && ![string match *dlclkp* [get_property $inst ref_name]]} {
            lappend pins $pin
        }
    }
    dict set tree_registers $mux $pins
}
set_mode shift

# late arrival of scan_clk at a pin in a shift scene
proc shift_arrival {pin scene} {
    with_output_to_variable text [list report_arrival -scene $scene -digits 6 $pin]
    if {![regexp {\(scan_clk \^\) r [-0-9.]+:([-0-9.]+)} $text - late]} {
        error "no arrival of scan_clk at [get_full_name $pin] in $scene"
    }
    return $late
}

# scan_clk total of each tree: the mean arrival at its registers, in shift mode at one corner
proc scan_clock_totals {scene} {
    global muxes tree_registers
    set totals [dict create]
    foreach mux $muxes {
        set times [lmap pin [dict get $tree_registers $mux] {shift_arrival $pin $scene}]
        dict set totals $mux [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    }
    return $totals
}

proc report_scan_clock_totals {title} {
    global muxes corners
    foreach corner [dict keys $corners] {
        set totals [scan_clock_totals shift_$corner]
        set latest [tcl::mathfunc::max {*}[dict values $totals]]
        foreach mux $muxes {
            puts [format "scan_clk %-6s %-14s %-34s total %.3f ns, %.3f ns before the latest" $title $corner \
                [plain_name $mux] [dict get $totals $mux] [expr {$latest - [dict get $totals $mux]}]]
        }
        puts [format "scan_clk %-6s %-14s spread of the totals %.3f ns" $title $corner \
            [expr {$latest - [tcl::mathfunc::min {*}[dict values $totals]]}]]
    }
}

proc a1_arrival {mux} {
    global setup_corner
    return [shift_arrival [get_pins [$mux getName]/A1] shift_$setup_corner]
}

report_scan_clock_totals before

# room in the rows
remove_fillers
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] in $decap_masters} {
        odb::dbInst_destroy $inst
    }
}

# delay cells at A1
# the routed trees, read with the extracted parasitics, come out apart by more than the chains
# were built to cover, so each early tree gets delay cells in front of its multiplexer until
# its total is within the aim of the latest one. A cell is kept in the largest size that does
# not pass the latest total. The arrival at A1 stands for the whole tree while cells are tried,
# and each pass reads the registers again, since a cell also changes the slew at the multiplexer.
global_route -start_incremental
set masters [lmap name $scan_clock_delay_masters {[ord::get_db] findMaster $name}]
set added {}
set touched {}
set counts [dict create]
foreach mux $muxes {
    dict set counts $mux 0
}
for {set pass 1} {$pass <= $scan_clock_passes} {incr pass} {
    set totals [scan_clock_totals shift_$setup_corner]
    set latest [tcl::mathfunc::max {*}[dict values $totals]]
    set pass_cells [llength $added]
    foreach mux $muxes {
        set name [string map {. _ [ _ ] _} [plain_name $mux]]
        while {$latest - [dict get $totals $mux] > $scan_clock_aim && [dict get $counts $mux] < $scan_clock_delay_limit} {
            set held [$mux isDoNotTouch]
            $mux setDoNotTouch 0
            set pin [$mux findITerm A1]
            set net [$pin getNet]
            set start [a1_arrival $mux]
            dict incr counts $mux
            set count [dict get $counts $mux]
            set cell [odb::dbInst_create $block [lindex $masters 0] scan_clk_delay_${name}_$count]
            set output [odb::dbNet_create $block scan_clk_delayed_${name}_$count]
            $cell setLocation {*}[$mux getLocation]
            $cell setPlacementStatus PLACED
            $pin disconnect
            [$cell findITerm A] connect $net
            [$cell findITerm X] connect $output
            $pin connect $output
            set kept ""
            foreach master $masters {
                $cell swapMaster $master
                set total [expr {[dict get $totals $mux] + [a1_arrival $mux] - $start}]
                if {$total <= $latest} {
                    set kept $master
                    break
                }
            }
            if {$kept eq ""} {
                $pin disconnect
                odb::dbInst_destroy $cell
                odb::dbNet_destroy $output
                $pin connect $net
                $mux setDoNotTouch $held
                dict set counts $mux $scan_clock_delay_limit
                break
            }
            $cell setDoNotTouch 1
            $mux setDoNotTouch $held
            dict set totals $mux $total
            lappend added $cell
            lappend touched $net $output
            puts [format "scan_clk pass %d at %-34s %s, total %.3f ns" $pass [plain_name $mux] [$kept getName] $total]
        }
    }
    if {[llength $added] == $pass_cells} {
        break
    }
}

# only the new cells move
set locked {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && $inst ni $added} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}

foreach net [lsort -unique $touched] {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
global_route -end_incremental
set scan_clock_changed [llength $added]

# no round need follow when no cell was added, so the rows are filled again here
if {$scan_clock_changed == 0} {
    fill_rows
}
puts "scan_clk: [llength $added] delay cells added"
report_scan_clock_totals after
set_mode func
