source [file join [file dirname [info script]] settings.tcl]

read_stage pdn
read_timing
set block [ord::get_db_block]
set_thread_count $thread_count
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_routing_layer-$max_routing_layer
set report_dir $build_dir/place
file mkdir $report_dir
set started [clock seconds]

proc box_of {rect} {
    return [list [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
}

# keep-out edge
# a pin on the first site beside the keep-out lies too near its obstruction for the router,
# so a strip of a few sites along its east side stays empty
foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[$box xMin] == 0 && [$box yMin] == 0} {
        set keepout_right [$box xMax]
        set keepout_top [$box yMax]
    }
}
odb::dbBlockage_create $block $keepout_right 0 [expr {$keepout_right + [database_units $keepout_edge_strip]}] $keepout_top

# first global placement, which orders the scan chains
global_placement -density $place_density -random_seed $random_seed
source $flow_dir/scan_stitch.tcl

# global placement within the guides
global_placement -timing_driven -density $place_density -random_seed $random_seed

# the guides are soft: their groups go once the cells are spread, so that
# repair and clock buffers can be legalized across them
foreach group [$block getGroups] {
    odb::dbGroup_destroy $group
}

# gray pointer clusters
# each Gray bus has its launching registers closed up in one block and its first stages in
# another, both at the middle of where the placer put them. Bits that stood apart got unequal
# wires and clock leaves, so hold repair for shift mode gave them different delay cells, whose
# delays part at the slow corner.
set gray_buses [dict create]
foreach inst [$block getInsts] {
    set name [plain_name $inst]
    foreach pattern $gray_bus_synchronisers {
        if {[string match $pattern.stage1* $name]} {
            regsub {\.stage1.*$} $name "" bus
            dict lappend gray_buses $bus $inst
        }
    }
}
if {[dict size $gray_buses] == 0} {
    error "no Gray bus matches $gray_bus_synchronisers"
}

proc close_up {insts} {
    global row_height site_width
    set block [ord::get_db_block]
    set core [$block getCoreArea]
    set sum_x 0.0
    set sum_y 0.0
    set width 0
    foreach inst $insts {
        lassign [$inst getLocation] x y
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
        set width [expr {max($width, [[$inst getMaster] getWidth])}]
    }
    set count [llength $insts]
    set columns [expr {int(ceil(sqrt($count)))}]
    set rows [expr {int(ceil(double($count) / $columns))}]
    set row [database_units $row_height]
    set site [database_units $site_width]
    set x0 [expr {round(($sum_x / $count - $columns * $width / 2.0 - [$core xMin]) / $site) * $site + [$core xMin]}]
    set y0 [expr {round(($sum_y / $count - $rows * $row / 2.0 - [$core yMin]) / $row) * $row + [$core yMin]}]
    set x0 [expr {max([$core xMin], min($x0, [$core xMax] - $columns * $width))}]
    set y0 [expr {max([$core yMin], min($y0, [$core yMax] - $rows * $row))}]
    set index 0
    foreach inst $insts {
        $inst setLocation [expr {$x0 + ($index % $columns) * $width}] [expr {$y0 + ($index / $columns) * $row}]
        incr index
    }
}

dict for {bus stages} $gray_buses {
    if {[llength $stages] < 2} {
        error "$bus has [llength $stages] first stage, not a bus"
    }
    set stages [lmap pair [lsort -dictionary -index 0 [lmap stage $stages {list [plain_name $stage] $stage}]] {lindex $pair 1}]
    set launches {}
    foreach stage $stages {
        # timing-driven placement can put buffers on the bit, clock buffers among them, which are
        # passed through
        set net [[$stage findITerm D] getNet]
        set driver NULL
        while {$net ne "NULL"} {
            set driver NULL
            foreach iterm [$net getITerms] {
                if {[$iterm isOutputSignal]} {
                    set driver [$iterm getInst]
                }
            }
            if {$driver eq "NULL" || ![regexp {__(clk)?(buf|inv)_[0-9]+$} [[$driver getMaster] getName]]} {
                break
            }
            set net [[$driver findITerm A] getNet]
        }
        if {$driver eq "NULL" || [$driver findITerm CLK] eq "NULL"} {
            error "[plain_name $stage] of $bus is not driven by a register"
        }
        lappend launches $driver
    }
    close_up $launches
    close_up $stages
}
puts "[dict size $gray_buses] Gray buses closed up: $gray_bus_synchronisers"

# reset trees
source $flow_dir/reset_tree.tcl

# repair
# a fanout limit has repair build the high-fanout nets as trees and not as chains of slew
# buffers; the reset nets already have theirs
set_max_fanout $max_fanout [current_design]
estimate_parasitics -placement
repair_design
repair_timing -setup

# spare cells, legalized with the repaired placement
source $flow_dir/spares.tcl

# core_clk trunk
# large inverters at even steps carry core_clk from the multiplexer at its pin to the
# middle of the lane tiles, and the tree is built below the last of them
set clock_mux NULL
foreach inst [$block getInsts] {
    if {[plain_name $inst] eq $core_clock_mux} {
        set clock_mux $inst
    }
}
if {$clock_mux eq "NULL"} {
    error "no $core_clock_mux for the core_clk trunk"
}
set trunk_start [[$clock_mux findITerm X] getNet]
lassign [box_of [[lindex [[$block findBTerm core_clk] getBPins] 0] getBBox]] pin_x1 - pin_x2
set start_x [expr {($pin_x1 + $pin_x2) / 2}]
set start_y [expr {[[$block getCoreArea] yMin] + [database_units [expr {2 * $row_height}]]}]
set tile_boxes {}
foreach region [$block getRegions] {
    if {[string match tile* [$region getName]]} {
        foreach box [$region getBoundaries] {
            lappend tile_boxes [box_of $box]
        }
    }
}
set end_x [expr {([tcl::mathfunc::min {*}[lmap box $tile_boxes {lindex $box 0}]] + [tcl::mathfunc::max {*}[lmap box $tile_boxes {lindex $box 2}]]) / 2}]
set end_y [expr {([tcl::mathfunc::min {*}[lmap box $tile_boxes {lindex $box 1}]] + [tcl::mathfunc::max {*}[lmap box $tile_boxes {lindex $box 3}]]) / 2}]
# on a die whose far corner lies well beyond the tiles, the trunk ends at the middle of the core,
# so that the tree reaches every corner alike
if {$trunk_end eq "core"} {
    set core [$block getCoreArea]
    set end_x [expr {([$core xMin] + [$core xMax]) / 2}]
    set end_y [expr {([$core yMin] + [$core yMax]) / 2}]
}
set rise [expr {$end_y - $start_y}]
set length [expr {$rise + abs($end_x - $start_x)}]
# the stages invert, so they come in pairs, and the first stands beside the multiplexer,
# whose drive is weak
set steps [expr {int(ceil($length / double([database_units $trunk_stage_spacing]))) + 1}]
set steps [expr {$steps + $steps % 2}]
set trunk_master [[ord::get_db] findMaster $trunk_stage_master]
foreach mterm [$trunk_master getMTerms] {
    if {[$mterm getSigType] eq "SIGNAL"} {
        set trunk_pin([$mterm getIoType]) [$mterm getName]
    }
}

$clock_mux setLocation $start_x $start_y
$clock_mux setPlacementStatus PLACED
set loads {}
foreach iterm [$trunk_start getITerms] {
    if {[$iterm isInputSignal]} {
        lappend loads $iterm
    }
}
set net $trunk_start
set trunk_cells [list $clock_mux]
set trunk_nets [list $trunk_start]
for {set step 1} {$step <= $steps} {incr step} {
    set distance [expr {$length * ($step - 1) / ($steps - 1)}]
    if {$distance <= $rise} {
        set x $start_x
        set y [expr {$start_y + $distance}]
    } else {
        set x [expr {$start_x + ($end_x > $start_x ? 1 : -1) * ($distance - $rise)}]
        set y $end_y
    }
    set stage [odb::dbInst_create $block $trunk_master core_clk_trunk_stage_$step]
    $stage setLocation [expr {round($x)}] [expr {round($y)}]
    $stage setPlacementStatus PLACED
    [$stage findITerm $trunk_pin(INPUT)] connect $net
    set net [odb::dbNet_create $block core_clk_trunk_$step]
    $net setSigType CLOCK
    [$stage findITerm $trunk_pin(OUTPUT)] connect $net
    lappend trunk_cells $stage
    lappend trunk_nets $net
}
foreach iterm $loads {
    $iterm disconnect
    $iterm connect $net
}
detailed_placement
foreach inst $trunk_cells {
    $inst setPlacementStatus FIRM
    $inst setDoNotTouch 1
}
create_ndr -name clock_trunk -width {li1:met2 *1 met3:met4 *2 met5 *1} -spacing {li1:met2 *1 met3:met4 *2 met5 *1}
foreach trunk_net [lrange $trunk_nets 0 end-1] {
    assign_ndr -ndr clock_trunk -net [$trunk_net getName]
    $trunk_net setDoNotTouch 1
}
puts "core_clk trunk of $steps stages, [format %.0f [microns $length]] um, ends on [$net getName]"

check_placement -verbose
estimate_parasitics -placement

write_stage place

# timing at the slow corner
set stream [open $report_dir/timing.rpt w]
puts $stream "corner $setup_corner, derates and uncertainty of [file tail $sdc_file]"
puts $stream "wns [format %.3f [worst_slack -max -corner $setup_corner]] ns"
puts $stream "tns [format %.3f [total_negative_slack -max -corner $setup_corner]] ns"
close $stream
report_checks -path_delay max -corner $setup_corner -group_path_count 10 -endpoint_path_count 1 \
    -fields {slew capacitance fanout} -digits 3 >> $report_dir/timing.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/electrical.rpt

# utilisation by region, counted over the free rows of each box
proc overlap {a b} {
    lassign $a ax1 ay1 ax2 ay2
    lassign $b bx1 by1 bx2 by2
    set width [expr {min($ax2, $bx2) - max($ax1, $bx1)}]
    set height [expr {min($ay2, $by2) - max($ay1, $by1)}]
    if {$width <= 0 || $height <= 0} {
        return {}
    }
    return [list [expr {max($ax1, $bx1)}] [expr {max($ay1, $by1)}] [expr {min($ax2, $bx2)}] [expr {min($ay2, $by2)}]]
}

proc area {box} {
    if {$box eq ""} {
        return 0.0
    }
    lassign $box x1 y1 x2 y2
    return [expr {double($x2 - $x1) * ($y2 - $y1)}]
}

set rows [lmap row [$block getRows] {box_of [$row getBBox]}]
set blockages [lmap blockage [$block getBlockages] {box_of [$blockage getBBox]}]
set regions {}
foreach region [$block getRegions] {
    lappend regions [$region getName] [lmap box [$region getBoundaries] {box_of $box}]
}
lappend regions core [list [box_of [$block getCoreArea]]]

set cells {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] eq "CORE_SPACER"} {
        continue
    }
    lassign [box_of [$inst getBBox]] x1 y1 x2 y2
    lappend cells [list [expr {($x1 + $x2) / 2}] [expr {($y1 + $y2) / 2}] [expr {double([$master getWidth]) * [$master getHeight]}]]
}

set units [expr {double([$block getDbUnitsPerMicron]) ** 2}]
set stream [open $report_dir/utilisation.rpt w]
puts $stream [format "%-8s %12s %12s %8s" region cells_um2 free_um2 percent]
dict for {name boxes} $regions {
    set free 0.0
    set used 0.0
    foreach box $boxes {
        foreach row $rows {
            set part [overlap $row $box]
            if {$part eq ""} {
                continue
            }
            set free [expr {$free + [area $part]}]
            foreach blockage $blockages {
                set free [expr {$free - [area [overlap $part $blockage]]}]
            }
        }
        lassign $box x1 y1 x2 y2
        foreach cell $cells {
            lassign $cell x y cell_area
            if {$x >= $x1 && $x < $x2 && $y >= $y1 && $y < $y2} {
                set used [expr {$used + $cell_area}]
            }
        }
    }
    puts $stream [format "%-8s %12.0f %12.0f %8.1f" $name [expr {$used / $units}] [expr {$free / $units}] [expr {100.0 * $used / $free}]]
    regsub {[0-9]+$} $name "" kind
    if {![info exists largest($kind)] || $largest($kind) < $used / $units} {
        set largest($kind) [expr {$used / $units}]
    }
}
puts $stream [format "largest lane: rx %.0f um2, tile %.0f um2" $largest(rx) $largest(tile)]
close $stream

# congestion estimate
file delete -force $report_dir/congestion.rpt
global_route -allow_congestion -verbose -congestion_report_file $report_dir/congestion.rpt
set stream [open $report_dir/run.rpt w]
puts $stream "instances [llength [$block getInsts]]"
puts $stream "run time [expr {[clock seconds] - $started}] s"
close $stream

# picture
set ::env(XRC_PICTURE_STAGE) place
set ::env(QT_QPA_PLATFORM) offscreen
if {[catch {exec openroad -no_splash -exit $flow_dir/picture.tcl >& $report_dir/picture.log}]} {
    puts "no picture of the placement: see $report_dir/picture.log"
}
