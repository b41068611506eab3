source [file join [file dirname [info script]] settings.tcl]

read_kit
read_verilog $netlist_file
link_design $design_name
set block [ord::get_db_block]
set lane_count [llength [lsearch -all -glob [lmap bterm [$block getBTerms] {$bterm getName}] {rx_clk\[*}]]
if {$lane_count % 2 != 0} {
    error "$lane_count lanes: the floorplan has two columns of lane tiles"
}
set tile_rows [expr {$lane_count / 2}]

# macros by name
set macros [dict create]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        dict set macros [plain_name $inst] $inst
    }
}

proc macro_named {name} {
    global macros
    if {![dict exists $macros $name]} {
        error "macro $name is not in the netlist"
    }
    return [dict get $macros $name]
}

proc macro_size {inst} {
    set master [$inst getMaster]
    return [list [microns [$master getWidth]] [microns [$master getHeight]]]
}

set xlist_macros {}
for {set lane 0} {$lane < $lane_count} {incr lane} {
    lappend xlist_macros [macro_named [string map [list LANE $lane] $xlist_macro_pattern]]
}
set expected_macros [lmap name $expected_macro_patterns {macro_named $name}]
set fail_log_macros [lmap name $fail_log_macro_patterns {macro_named $name}]
if {[dict size $macros] != [llength $xlist_macros] + 4} {
    error "netlist has [dict size $macros] macros, the floorplan places [expr {[llength $xlist_macros] + 4}]"
}
lassign [macro_size [lindex $xlist_macros 0]] xlist_width xlist_height
lassign [macro_size [lindex $expected_macros 0]] expected_width expected_height
lassign [macro_size [lindex $fail_log_macros 0]] fail_log_width fail_log_height

# guides by module path
proc lane_units {lane kind} {
    global region_members lane_reset_members
    set patterns [dict get $region_members $kind]
    if {[dict exists $lane_reset_members $kind]} {
        lappend patterns {*}[dict get $lane_reset_members $kind]
    }
    return [lmap pattern $patterns {string map [list LANE $lane] $pattern}]
}

proc name_in {name units} {
    foreach unit $units {
        if {[string equal -length [string length $unit.] $unit. $name]} {
            return 1
        }
    }
    return 0
}

set guide_of [dict create]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        continue
    }
    set name [plain_name $inst]
    if {[string first . $name] < 0} {
        continue
    }
    set guide shared
    if {[name_in $name [list $store_unit]]} {
        set guide store
    }
    if {$floorplan_kind eq "edge" && [name_in $name [list $join_unit]]} {
        set guide join
    }
    for {set lane 0} {$lane < $lane_count} {incr lane} {
        foreach kind {rx tile} {
            if {[name_in $name [lane_units $lane $kind]]} {
                set guide $kind$lane
            }
        }
    }
    dict set guide_of $inst $guide
}

# the scan multiplexer behind a lane's reset synchronizer, which synthesis leaves without a module
# path, goes with it
if {[dict size $lane_reset_members] > 0} {
    dict for {inst guide} $guide_of {
        if {![regexp {u_(rx|read|tile)_reset_sync\.stage2} [plain_name $inst]]} {
            continue
        }
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {![$iterm isOutputSignal] || $net eq "NULL" || [llength [$net getITerms]] > 4} {
                continue
            }
            foreach sink [$net getITerms] {
                if {![dict exists $guide_of [$sink getInst]]} {
                    dict set guide_of [$sink getInst] $guide
                }
            }
        }
    }
}

# the core reset synchronizer stands in the guide nearest the core_rst_n pin, lane 0's band
# above the keep-out, so that the pin's bound holds
foreach inst [$block getInsts] {
    if {$core_reset_guide ne "" && [name_in [plain_name $inst] {u_core_reset_sync}]} {
        dict set guide_of $inst $core_reset_guide
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {[$iterm isOutputSignal] && $net ne "NULL" && [llength [$net getITerms]] <= 4} {
                foreach sink [$net getITerms] {
                    if {![dict exists $guide_of [$sink getInst]]} {
                        dict set guide_of [$sink getInst] $core_reset_guide
                    }
                }
            }
        }
    }
}

# with a north band, the registers that take or drive the X-list and expected streams stand in
# it next to their pins: the flops behind each input, through at most one gate, and the flop
# behind each output, through buffers
proc is_register {inst} {
    return [expr {[$inst findITerm CLK] ne "NULL"}]
}

proc port_registers {bterm} {
    set registers {}
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        return {}
    }
    if {[$bterm getIoType] eq "INPUT"} {
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {[is_register $inst]} {
                lappend registers $inst
                continue
            }
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    foreach sink [[$output getNet] getITerms] {
                        if {[is_register [$sink getInst]]} {
                            lappend registers [$sink getInst]
                        }
                    }
                }
            }
        }
        return $registers
    }
    for {set depth 0} {$depth < 4} {incr depth} {
        set driver NULL
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq "NULL"} {
            break
        }
        if {[is_register $driver]} {
            return [list $driver]
        }
        set input [$driver findITerm A]
        if {$input eq "NULL" || [$input getNet] eq "NULL"} {
            break
        }
        set net [$input getNet]
    }
    return {}
}

if {$north_band_height > 0.0} {
    foreach {guide pattern} {xpos_ports xpos_* esig_ports esig_*} {
        foreach bterm [$block getBTerms] {
            if {[string match $pattern [$bterm getName]]} {
                foreach inst [port_registers $bterm] {
                    dict set guide_of $inst $guide
                }
            }
        }
    }
}

# cells that synthesis left without a module path take the guide that most of
# their neighbours have, so that a guide holds whole cones and not only registers
for {set round 0} {$round < 4} {incr round} {
    set votes [dict create]
    foreach net [$block getNets] {
        if {[$net getSigType] ne "SIGNAL"} {
            continue
        }
        set iterms [$net getITerms]
        if {[llength $iterms] > 24} {
            continue
        }
        set known {}
        set unknown {}
        foreach iterm $iterms {
            set inst [$iterm getInst]
            if {[dict exists $guide_of $inst]} {
                lappend known [dict get $guide_of $inst]
            } elseif {![[$inst getMaster] isBlock]} {
                lappend unknown $inst
            }
        }
        foreach inst $unknown {
            foreach guide $known {
                dict incr votes [list $inst $guide]
            }
        }
    }
    set choice [dict create]
    dict for {key count} $votes {
        lassign $key inst guide
        if {![dict exists $choice $inst] || [lindex [dict get $choice $inst] 1] < $count} {
            dict set choice $inst [list $guide $count]
        }
    }
    if {[dict size $choice] == 0} {
        break
    }
    dict for {inst best} $choice {
        dict set guide_of $inst [lindex $best 0]
    }
}

# cell area of each guide, as placed
set netlist_area [dict create]
dict for {inst guide} $guide_of {
    set master [$inst getMaster]
    set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
    if {[dict exists $netlist_area $guide]} {
        set area [expr {$area + [dict get $netlist_area $guide]}]
    }
    dict set netlist_area $guide $area
}
foreach kind {rx tile} {
    set placed_area($kind) 0.0
    for {set lane 0} {$lane < $lane_count} {incr lane} {
        set area [expr {[dict get $placement_growth $kind] * [dict get $netlist_area $kind$lane]}]
        set placed_area($kind) [expr {max($placed_area($kind), $area)}]
    }
}
set placed_area(store) [expr {[dict get $placement_growth store] * [dict get $netlist_area store]}]
if {[dict exists $netlist_area join]} {
    set placed_area(join) [expr {[dict get $placement_growth tile] * [dict get $netlist_area join]}]
}
foreach guide {xpos_ports esig_ports} {
    if {[dict exists $netlist_area $guide]} {
        set placed_area($guide) [expr {[dict get $placement_growth $guide] * [dict get $netlist_area $guide]}]
    }
}

# cell area of the whole netlist, as placed
set netlist_total 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} {
        set netlist_total [expr {$netlist_total + [microns [$master getWidth]] * [microns [$master getHeight]]}]
    }
}
set placed_area(total) [expr {[dict get $placement_growth total] * $netlist_total}]
puts [format "as placed: rx %.0f um2 and tile %.0f um2 in the largest lane, expected store %.0f um2, %.0f um2 in all (netlist %.0f um2)" \
    $placed_area(rx) $placed_area(tile) $placed_area(store) $placed_area(total) $netlist_total]

proc snap_up {value step} {
    return [expr {ceil($value / $step - 1e-9) * $step}]
}

proc snap_down {value step} {
    return [expr {floor($value / $step + 1e-9) * $step}]
}

# SRAMs route best with the top edge 0.8 um above a global-routing cell edge
proc sram_bottom {bottom height rounding} {
    global route_grid_pitch route_grid_offset
    set cells [expr {($bottom + $height - $route_grid_offset) / $route_grid_pitch}]
    set cells [tcl::mathfunc::$rounding [expr {$cells + ($rounding eq "ceil" ? -1e-9 : 1e-9)}]]
    return [expr {$cells * $route_grid_pitch + $route_grid_offset - $height}]
}

# the keep-out is blocked on to 0.8 um past a global-routing cell edge, as the SRAM edges are,
# because a routing cell that the blockage cuts a few microns short has no capacity left
set keepout_blocked [expr {ceil(($keepout_size - $route_grid_offset) / $route_grid_pitch) * $route_grid_pitch + $route_grid_offset}]

proc snap_die_height {height} {
    global core_margin_y row_height
    return [expr {[snap_up [expr {$height - 2 * $core_margin_y}] $row_height] + 2 * $core_margin_y}]
}

proc blocked_size {width height} {
    global macro_halo
    return [expr {($width + 2 * $macro_halo) * ($height + 2 * $macro_halo)}]
}

# a tile holds its lane's cells at the target around its X-list SRAM and the SRAM's halo
set tile_area [expr {$placed_area(tile) / $utilisation_target + [blocked_size $xlist_width $xlist_height]}]
set rx_band_area [expr {$placed_area(rx) / $utilisation_target}]

# outline from the area: the cells at the target, the SRAMs with their halos, the keep-out and
# the channels that stay clear, which are those between facing SRAMs and to the die edge
set macro_area [expr {$lane_count * [blocked_size $xlist_width $xlist_height] + 2 * [blocked_size $expected_width $expected_height] + 2 * [blocked_size $fail_log_width $fail_log_height]}]
set channel_area [expr {$macro_channel * (2 * $expected_width + 2 * $expected_height + $macro_channel + 2 * $fail_log_width + $xlist_width + 2 * $fail_log_height)}]
set core_needed [expr {$placed_area(total) / $utilisation_target + $macro_area + $keepout_blocked ** 2 + $channel_area}]
set core_height [expr {sqrt($core_needed / $aspect_ratio)}]

# east column: the expected-signature SRAMs stacked down from the north edge, high lanes on top
proc expected_bottoms {die_height} {
    global expected_height macro_channel macro_halo north_band_height
    set bottoms {}
    set top [expr {min($die_height - $macro_channel, $die_height - $north_band_height - $macro_halo)}]
    foreach half {high low} {
        set y [sram_bottom [expr {$top - $expected_height}] $expected_height floor]
        lappend bottoms $y
        set top [expr {$y - $macro_channel}]
    }
    return $bottoms
}

proc box_area {box} {
    if {[llength $box] != 4} {
        return 0.0
    }
    lassign $box x1 y1 x2 y2
    return [expr {max(0.0, $x2 - $x1) * max(0.0, $y2 - $y1)}]
}

proc overlap_box {a b} {
    lassign $a ax1 ay1 ax2 ay2
    lassign $b bx1 by1 bx2 by2
    return [list [expr {max($ax1, $bx1)}] [expr {max($ay1, $by1)}] [expr {min($ax2, $bx2)}] [expr {min($ay2, $by2)}]]
}

# free area of boxes, less the channels that are kept clear, once they are known
set channel_boxes {}
proc boxes_area {boxes} {
    global channel_boxes
    set area 0.0
    foreach box $boxes {
        set area [expr {$area + [box_area $box]}]
        foreach channel $channel_boxes {
            set area [expr {$area - [box_area [overlap_box $box $channel]]}]
        }
    }
    return $area
}

# the lower tile of a column leaves out the keep-out and the high fail-log SRAM with their
# channels, which the column shares with the shared logic, and the east column's lower tile
# takes in lane 1's X-list SRAM at its foot
proc lower_tile_boxes {x1 x2 top} {
    global keepout_blocked south_band_height fail_log_west fail_log_east fail_log_top foot_east \
        macro_channel macro_halo
    set boxes {}
    if {$top > $fail_log_top} {
        lappend boxes [list $x1 $fail_log_top $x2 $top]
    }
    set bottom [expr {min($top, $fail_log_top)}]
    if {$x1 < $fail_log_west} {
        lappend boxes [list $x1 [expr {min(max($keepout_blocked, $south_band_height), $bottom)}] [expr {min($x2, $fail_log_west)}] $bottom]
        # rows between the keep-out and a high fail-log SRAM that stands away from it
        set gap_x1 [expr {max($x1, $keepout_blocked)}]
        set gap_x2 [expr {min($x2, $fail_log_west)}]
        if {$gap_x2 - $gap_x1 > $macro_channel + $macro_halo} {
            lappend boxes [list $gap_x1 $south_band_height $gap_x2 [expr {min($keepout_blocked, $bottom)}]]
        }
    }
    if {$x2 > $fail_log_east} {
        lappend boxes [list [expr {max($x1, $fail_log_east)}] $south_band_height [expr {$x1 >= $fail_log_east ? max($x2, $foot_east) : $x2}] $bottom]
    }
    return [lmap box $boxes {if {[box_area $box] > 0} {set box} else continue}]
}

# the lower tile's top at which it holds one tile's area, with its reach into the shared logic
proc lower_tile_top {x1 x2 extension {area {}}} {
    global south_band_height tiles_top tile_area
    if {$area eq ""} {
        set area $tile_area
    }
    set low $south_band_height
    set high $tiles_top
    for {set step 0} {$step < 40} {incr step} {
        set middle [expr {($low + $high) / 2.0}]
        if {[boxes_area [concat [lower_tile_boxes $x1 $x2 $middle] [lmap box [list $extension] {if {[box_area $box] > 0} {set box} else continue}]]] < $area} {
            set low $middle
        } else {
            set high $middle
        }
    }
    return $high
}

# lane 1's SRAM at the west end of its tile, and the high fail-log SRAM a channel west of it
proc follow_spine {spine xlist_x high_x bottom} {
    global macro_halo macro_channel site_width fail_log_width xlist_width fail_log_height \
        fail_log_west fail_log_east foot_east foot_clearance
    set xlist_x [expr {max($xlist_x, [snap_up [expr {$spine + $macro_halo + $foot_clearance}] $site_width])}]
    set high_x [expr {max($high_x, [snap_down [expr {$xlist_x - $macro_channel - $fail_log_width}] $site_width])}]
    set fail_log_west [expr {$high_x - $macro_halo}]
    set fail_log_east [expr {$high_x + $fail_log_width + $macro_halo}]
    set foot_east [expr {$xlist_x + $xlist_width + $macro_halo}]
    return [list $xlist_x $high_x]
}

# the region plan at one die height. The expected-signature SRAMs stand at the north end of
# the east column, near the expected stream, and the shared logic fills the column below them
# up to the result pins. The south edge holds the high fail-log SRAM next to the keep-out, lane
# 1's X-list SRAM at the foot of its tile and the low fail-log SRAM in the south-east corner,
# so that the fail log is read beside the register port, and no SRAM stands between the lower
# east tile and the shared logic. Two columns of lane tiles fill the rest, split so that every
# tile has the same free area.
proc region_plan {height} {
    global floorplan_kind
    if {$floorplan_kind eq "edge"} {
        return [edge_plan $height]
    }
    global aspect_ratio site_width macro_channel macro_halo expected_width expected_height \
        fail_log_width fail_log_height xlist_width keepout_blocked south_band_height north_band_height \
        lane_count rx_band_area rx_column_least_width core_margin_x row_height \
        fail_log_west fail_log_east fail_log_top tiles_top foot_east
    set width [snap_up [expr {$aspect_ratio * $height}] $site_width]
    set plan [dict create height $height width $width]
    dict set plan expected_x [snap_down [expr {$width - $macro_channel - $expected_width}] $site_width]
    dict set plan expected_bottoms [expected_bottoms $height]
    set bottom [sram_bottom $macro_channel $fail_log_height ceil]
    set high_x [snap_up [expr {$keepout_blocked + $macro_channel}] $site_width]
    set low_x [snap_down [expr {$width - $macro_channel - $fail_log_width}] $site_width]
    set xlist_x [snap_up [expr {$high_x + $fail_log_width + $macro_channel}] $site_width]
    dict set plan fail_log_places [list [list $high_x $bottom] [list $low_x $bottom]]
    dict set plan foot_xlist [list $xlist_x $bottom]
    set fail_log_west [expr {$high_x - $macro_halo}]
    set fail_log_east [expr {$high_x + $fail_log_width + $macro_halo}]
    set fail_log_top [expr {$bottom + $fail_log_height + $macro_halo}]
    set foot_east [expr {$xlist_x + $xlist_width + $macro_halo}]
    set lane_band [expr {($height - $keepout_blocked - $north_band_height) / $lane_count}]
    set rx_width [snap_up [expr {max($rx_column_least_width, $rx_band_area / $lane_band + $core_margin_x)}] $site_width]
    dict set plan lane_band $lane_band
    dict set plan rx_width $rx_width
    set east [expr {[dict get $plan expected_x] - $macro_halo}]
    dict set plan tiles_east $east
    set tiles_top [expr {$height - $north_band_height}]
    set column_height [expr {$tiles_top - $south_band_height}]

    # spine where the west column holds its tiles, west of lane 1's SRAM; the east column's
    # lower tile reaches into the shared logic below the expected-signature SRAMs for what
    # the column lacks. Where lane 1's SRAM follows the spine, it stands at the west end of its
    # tile, at least a channel east of the high fail-log SRAM.
    global tile_area tile_rows foot_follows_spine lower_west_extra
    set west_needed [expr {$tile_rows * $tile_area + $lower_west_extra}]
    set spine_limit [expr {[dict get $plan expected_x] - $macro_channel - $xlist_width - $macro_halo - $site_width}]
    if {!$foot_follows_spine} {
        set spine_limit [expr {min($xlist_x - $macro_halo - $site_width, $spine_limit)}]
    }
    set low $rx_width
    set high $spine_limit
    for {set step 0} {$step < 40} {incr step} {
        set spine [expr {($low + $high) / 2.0}]
        if {$foot_follows_spine} {
            follow_spine $spine $xlist_x $high_x $bottom
        }
        if {[boxes_area [lower_tile_boxes $rx_width $spine $tiles_top]] < $west_needed} {
            set low $spine
        } else {
            set high $spine
        }
    }
    set spine $high
    if {$foot_follows_spine} {
        lassign [follow_spine $spine $xlist_x $high_x $bottom] xlist_x high_x
        dict set plan foot_xlist [list $xlist_x $bottom]
        dict set plan fail_log_places [list [list $high_x $bottom] [list $low_x $bottom]]
    }
    set west [boxes_area [lower_tile_boxes $rx_width $spine $tiles_top]]
    set east_free [boxes_area [lower_tile_boxes $spine $east $tiles_top]]
    # the expected store stands in a strip along the south face of its lower SRAM, at the west
    # end nearest the tiles, and lane 1's reach lies below it
    global placed_area utilisation_target
    set shared_bottom $fail_log_top
    set store_top [expr {[lindex [dict get $plan expected_bottoms] end] - $macro_halo}]
    set store_length [expr {$expected_width + $macro_halo}]
    set store_bottom [expr {$store_top - $placed_area(store) / $utilisation_target / $store_length}]
    dict set plan store [list $east $store_bottom [expr {$east + $store_length}] $store_top]
    set shared_top $store_bottom
    set shared_width [expr {$width - $core_margin_x - $east}]
    set reach [expr {max(0.0, $tile_rows * $tile_area - $east_free) / ($shared_top - $shared_bottom)}]
    dict set plan spine $spine
    dict set plan west_free $west
    dict set plan east_free $east_free
    dict set plan extension [list $east $shared_bottom [expr {$east + $reach}] $shared_top]
    # the west column may fall short of two tiles by 1%, which the upper tile takes at about
    # half a point over the target
    dict set plan fits [expr {$west >= 0.99 * $west_needed && $reach <= $shared_width / 2.0 && \
        $foot_east + $macro_channel <= $low_x}]
    return $plan
}

# row boundaries of a tile column: the lower tile's top, then the top of each middle tile, each
# tile holding one tile's free area
proc column_splits {column} {
    global floorplan_kind
    if {$floorplan_kind eq "edge"} {
        return [edge_column_splits $column]
    }
    global plan rx_column_width spine_x tiles_top tile_rows tile_area lower_west_extra
    set area $tile_area
    if {$column == 0} {
        set x1 $rx_column_width
        set x2 $spine_x
        set extension {}
        set area [expr {$tile_area + $lower_west_extra}]
    } else {
        set x1 $spine_x
        set x2 [dict get $plan tiles_east]
        set extension [dict get $plan extension]
    }
    set splits [list [lower_tile_top $x1 $x2 $extension $area]]
    for {set row 1} {$row < $tile_rows - 1} {incr row} {
        set bottom [lindex $splits end]
        set low $bottom
        set high $tiles_top
        for {set step 0} {$step < 40} {incr step} {
            set middle [expr {($low + $high) / 2.0}]
            if {[boxes_area [list [list $x1 $bottom $x2 $middle]]] < $tile_area} {
                set low $middle
            } else {
                set high $middle
            }
        }
        lappend splits $high
    }
    return $splits
}

# each X-list SRAM stands in a corner of its tile, so that the tile's logic lies in one piece
# beside it: the lower row's at the foot of the tile, lane 0's on the side of the tile
# boundary and a channel above the high fail-log SRAM, and the upper row's at the north edge
# on the west side, mirrored so that their read port faces the tile and their write port the
# X-list stream pins. A middle row's SRAM stands in the north-west corner of its tile in the
# same orientation, its write port facing the tile above. In the east column that corner would
# close the column split with lane 0's SRAM, so the SRAM stands at the foot of its tile instead,
# a channel east of lane 0's, and the lanes cross the split above it. An SRAM on the east side of
# that column would close the way from the tiles to the expected store.
proc xlist_place {lane} {
    global floorplan_kind
    if {$floorplan_kind eq "edge"} {
        return [edge_xlist_place $lane]
    }
    global xlist_width xlist_height macro_channel macro_halo site_width keepout_blocked \
        fail_log_top plan spine_x rx_column_width die_height head_orientation tiles_top tile_rows \
        east_middle_xlist_foot
    set row [expr {$lane / 2}]
    if {$row > 0 && $row < $tile_rows - 1 && $lane % 2 == 1 && $east_middle_xlist_foot} {
        lassign [xlist_place 0] x0
        set x [snap_up [expr {max($x0 + $xlist_width + $macro_channel, $spine_x + $macro_halo)}] $site_width]
        set bottom [expr {[lindex [column_splits 1] [expr {$row - 1}]] + $macro_halo}]
        return [list $x [sram_bottom $bottom $xlist_height ceil] R0]
    }
    if {$row > 0 && $row < $tile_rows - 1} {
        set x1 [expr {$lane % 2 == 0 ? $rx_column_width : $spine_x}]
        set x [snap_up [expr {$x1 + $macro_halo}] $site_width]
        set top [lindex [column_splits [expr {$lane % 2}]] $row]
        set y [sram_bottom [expr {$top - $macro_halo - $xlist_height}] $xlist_height floor]
        return [list $x $y $head_orientation]
    }
    switch $lane {
        0 {
            set x [snap_down [expr {$spine_x - $macro_halo - $xlist_width}] $site_width]
            set y [expr {max($keepout_blocked, $fail_log_top - $macro_halo) + $macro_channel}]
            return [list $x [sram_bottom $y $xlist_height ceil] R0]
        }
        1 {
            return [concat [dict get $plan foot_xlist] R0]
        }
        default {
            set x1 [expr {$lane % 2 == 0 ? $rx_column_width : $spine_x}]
            set x [snap_up [expr {$x1 + $macro_halo}] $site_width]
            set top [expr {min($die_height - $macro_channel, $tiles_top - $macro_halo)}]
            set y [sram_bottom [expr {$top - $xlist_height}] $xlist_height floor]
            return [list $x $y $head_orientation]
        }
    }
}

# channels between facing SRAMs and from an SRAM to the die edge carry their pins' routes,
# so they are kept clear of cells
proc channels_of {boxes} {
    global core_margin_x core_margin_y die_width die_height macro_channel macro_halo
    set channels {}
    set cx1 $core_margin_x
    set cy1 $core_margin_y
    set cx2 [expr {$die_width - $core_margin_x}]
    set cy2 [expr {$die_height - $core_margin_y}]
    set reach [expr {$macro_channel + $macro_halo}]
    foreach box $boxes {
        lassign $box x1 y1 x2 y2
        foreach {gap clear} [list \
            [expr {$x1 - $cx1}] [list $cx1 $y1 $x1 $y2] \
            [expr {$cx2 - $x2}] [list $x2 $y1 $cx2 $y2] \
            [expr {$y1 - $cy1}] [list $x1 $cy1 $x2 $y1] \
            [expr {$cy2 - $y2}] [list $x1 $y2 $x2 $cy2]] {
            if {$gap <= $reach} {
                lappend channels $clear
            }
        }
        foreach other $boxes {
            lassign $other ox1 oy1 ox2 oy2
            if {$ox1 >= $x2 && $ox1 - $x2 <= $reach && $oy1 < $y2 && $oy2 > $y1} {
                lappend channels [list $x2 [expr {max($y1, $oy1)}] $ox1 [expr {min($y2, $oy2)}]]
            }
            if {$oy1 >= $y2 && $oy1 - $y2 <= $reach && $ox1 < $x2 && $ox2 > $x1} {
                lappend channels [list [expr {max($x1, $ox1)}] $y2 [expr {min($x2, $ox2)}] $oy1]
            }
        }
    }
    return $channels
}

proc planned_boxes {} {
    global plan lane_count xlist_width xlist_height expected_width expected_height fail_log_width fail_log_height
    set boxes {}
    for {set lane 0} {$lane < $lane_count} {incr lane} {
        lassign [xlist_place $lane] x y
        lappend boxes [list $x $y [expr {$x + $xlist_width}] [expr {$y + $xlist_height}]]
    }
    foreach y [dict get $plan expected_bottoms] {
        set x [dict get $plan expected_x]
        lappend boxes [list $x $y [expr {$x + $expected_width}] [expr {$y + $expected_height}]]
    }
    foreach place [dict get $plan fail_log_places] {
        lassign $place x y
        lappend boxes [list $x $y [expr {$x + $fail_log_width}] [expr {$y + $fail_log_height}]]
    }
    return $boxes
}

# the plan at one height: the X-list SRAMs follow the tile boundary, and the columns are
# split again with the channels around them known, until the boundary settles
proc settle_plan {height} {
    global die_height die_width channel_boxes plan spine_x rx_column_width site_width
    set die_height $height
    set channel_boxes {}
    set plan [region_plan $height]
    set die_width [dict get $plan width]
    set rx_column_width [dict get $plan rx_width]
    set spine_x [dict get $plan spine]
    for {set round 0} {$round < 4} {incr round} {
        set channel_boxes [channels_of [planned_boxes]]
        set plan [region_plan $height]
        set moved [expr {abs([dict get $plan spine] - $spine_x)}]
        set spine_x [dict get $plan spine]
        if {$moved < $site_width} {
            break
        }
    }
    return $plan
}

# lane 0's SRAM, which stands a channel above the high fail-log SRAM, must lie under the top of
# its tile
proc lane0_shortfall {} {
    global xlist_height macro_halo
    lassign [xlist_place 0] - y
    return [expr {$y + $xlist_height + $macro_halo - [lindex [column_splits 0] 0]}]
}

proc plan_fits {} {
    global plan floorplan_kind
    if {$floorplan_kind eq "edge"} {
        return [dict get $plan fits]
    }
    return [expr {[dict get $plan fits] && [lane0_shortfall] <= 0.0}]
}

# edge plan
# Every SRAM that an edge has room for stands against it, its busier port facing the core. The
# lower lanes' X-list SRAMs stand on the south edge at the foot of their tiles, the upper lanes'
# on the north edge, and the middle lanes' on the outer sides of their tiles, so that no SRAM
# stands at the column split. The fail-log and expected-signature SRAMs are stacked against the
# east edge, with the result pins in the gap between the pairs, and the shared logic and the
# expected store fill a column between the stack and the tiles.
# the deskew control's guide, a square centred on the column split, once its place is known
set join_side 0.0
set join_y 0.0
proc join_hole {} {
    global join_side join_y spine_x
    if {$join_side <= 0.0} {
        return {}
    }
    return [list [expr {$spine_x - $join_side / 2}] [expr {$join_y - $join_side / 2}] \
        [expr {$spine_x + $join_side / 2}] [expr {$join_y + $join_side / 2}]]
}

proc edge_column_boxes {column bottom top} {
    global rx_column_width spine_x tiles_east keepout_blocked
    set x1 [expr {$column == 0 ? $rx_column_width : $spine_x}]
    set x2 [expr {$column == 0 ? $spine_x : $tiles_east}]
    if {$column == 0 && $bottom < $keepout_blocked} {
        set boxes [list [list $keepout_blocked $bottom $x2 [expr {min($top, $keepout_blocked)}]]]
        if {$top > $keepout_blocked} {
            lappend boxes [list $x1 $keepout_blocked $x2 $top]
        }
    } else {
        set boxes [list [list $x1 $bottom $x2 $top]]
    }
    # the deskew control's guide is cut out of the middle tiles, so the splits leave them its area
    set hole [join_hole]
    set parts {}
    foreach box $boxes {
        lappend parts {*}[box_without $box $hole]
    }
    return $parts
}

proc edge_column_area {column} {
    global south_band_height tiles_top
    return [boxes_area [edge_column_boxes $column $south_band_height $tiles_top]]
}

proc edge_plan {height} {
    global aspect_ratio site_width macro_channel macro_halo expected_width expected_height \
        fail_log_width fail_log_height keepout_blocked south_band_height north_band_height lane_count \
        rx_band_area rx_column_least_width core_margin_x core_margin_y rx_column_width spine_x \
        tiles_east tiles_top tile_rows tile_area shared_area result_gap
    set width [snap_up [expr {$aspect_ratio * $height}] $site_width]
    set plan [dict create height $height width $width]
    set stack_x [snap_down [expr {$width - $macro_channel - $expected_width}] $site_width]
    dict set plan expected_x $stack_x
    dict set plan expected_bottoms [expected_bottoms $height]
    set fail_log_x [snap_down [expr {$width - $macro_channel - $fail_log_width}] $site_width]
    set low_bottom [sram_bottom $macro_channel $fail_log_height ceil]
    set high_bottom [sram_bottom [expr {$low_bottom + $fail_log_height + $macro_channel}] $fail_log_height ceil]
    dict set plan fail_log_places [list [list $fail_log_x $high_bottom] [list $fail_log_x $low_bottom]]
    set gap [expr {[lindex [dict get $plan expected_bottoms] end] - $high_bottom - $fail_log_height - 2 * $macro_halo}]

    set tiles_top [expr {$height - $north_band_height}]
    set lane_band [expr {($tiles_top - $keepout_blocked) / $lane_count}]
    set rx_column_width [snap_up [expr {max($rx_column_least_width, $rx_band_area / $lane_band + $core_margin_x)}] $site_width]
    dict set plan lane_band $lane_band
    dict set plan rx_width $rx_column_width

    # the shared column takes what the stack's own rows leave of the shared logic and the store
    set stack_free [boxes_area [list [list [expr {$stack_x - $macro_halo}] $south_band_height [expr {$width - $core_margin_x}] $tiles_top]]]
    set stack_free [expr {$stack_free - 2 * $expected_width * $expected_height - 2 * $fail_log_width * $fail_log_height}]
    set shared_width [expr {max(0.0, $shared_area - $stack_free) / ($tiles_top - $south_band_height)}]
    set tiles_east [expr {$stack_x - $macro_halo - $shared_width}]
    dict set plan tiles_east $tiles_east

    # column split where the west column holds its tiles
    set low $rx_column_width
    set high $tiles_east
    for {set step 0} {$step < 40} {incr step} {
        set spine_x [expr {($low + $high) / 2.0}]
        if {[edge_column_area 0] < $tile_rows * $tile_area} {
            set low $spine_x
        } else {
            set high $spine_x
        }
    }
    set spine_x $high
    dict set plan spine $spine_x
    dict set plan west_free [edge_column_area 0]
    dict set plan east_free [edge_column_area 1]

    # the expected store fills the gap under the expected-signature SRAMs, beside the write port
    # of the lower one
    global placed_area utilisation_target
    set store_top [expr {[lindex [dict get $plan expected_bottoms] end] - $macro_halo}]
    set store_width [expr {$width - $core_margin_x - $stack_x + $macro_halo}]
    set store_bottom [expr {max($high_bottom + $fail_log_height + $macro_halo, $store_top - $placed_area(store) / $utilisation_target / $store_width)}]
    set store [list [expr {$stack_x - $macro_halo}] $store_bottom [expr {$width - $core_margin_x}] $store_top]
    dict set plan store $store
    dict set plan extension [list $tiles_east $tiles_top $tiles_east $tiles_top]
    dict set plan shared [list $shared_area $stack_free $shared_width $gap]
    dict set plan fits [expr {[dict get $plan east_free] >= $tile_rows * $tile_area && $gap >= $result_gap && \
        [boxes_area [list $store]] >= $placed_area(store) / $utilisation_target}]
    return $plan
}

proc edge_column_splits {column} {
    global south_band_height tiles_top tile_rows tile_area
    set splits {}
    set bottom $south_band_height
    for {set row 0} {$row < $tile_rows - 1} {incr row} {
        set low $bottom
        set high $tiles_top
        for {set step 0} {$step < 40} {incr step} {
            set middle [expr {($low + $high) / 2.0}]
            if {[boxes_area [edge_column_boxes $column $bottom $middle]] < $tile_area} {
                set low $middle
            } else {
                set high $middle
            }
        }
        lappend splits $high
        set bottom $high
    }
    return $splits
}

# the lower row's SRAMs stand a channel from the south edge with their read port facing the
# tile, lane 0's a channel east of the keep-out and lane 1's at the west end of its tile; the
# upper row's stand at the north edge, mirrored; in the middle row, lane 2's stands mirrored in
# the top corner of its tile beside the rx column, and lane 3's at the middle of its tile's top,
# so that the ways past it to the expected-signature SRAMs and to the tile below stay wide
proc edge_xlist_place {lane} {
    global xlist_width xlist_height macro_channel macro_halo site_width keepout_blocked \
        rx_column_width spine_x tiles_east tiles_top die_height tile_rows head_orientation
    set row [expr {$lane / 2}]
    set column [expr {$lane % 2}]
    if {$row == 0} {
        set y [sram_bottom $macro_channel $xlist_height ceil]
        set x [snap_up [expr {max($keepout_blocked + $macro_channel, $rx_column_width + $macro_halo)}] $site_width]
        if {$column == 1} {
            set x [snap_up [expr {max($spine_x + $macro_halo, $x + $xlist_width + $macro_channel)}] $site_width]
        }
        return [list $x $y R0]
    }
    if {$row == $tile_rows - 1} {
        set x [snap_up [expr {($column == 0 ? $rx_column_width : $spine_x) + $macro_halo}] $site_width]
        set top [expr {min($die_height - $macro_channel, $tiles_top - $macro_halo)}]
        return [list $x [sram_bottom [expr {$top - $xlist_height}] $xlist_height floor] $head_orientation]
    }
    set x [snap_up [expr {$rx_column_width + $macro_halo}] $site_width]
    if {$column == 1} {
        set x [snap_down [expr {($spine_x + $tiles_east - $xlist_width) / 2.0}] $site_width]
    }
    set top [expr {[lindex [edge_column_splits $column] $row] - $macro_halo}]
    return [list $x [sram_bottom [expr {$top - $xlist_height}] $xlist_height floor] $head_orientation]
}

# a box less a hole, as up to four boxes around it
proc box_without {box hole} {
    if {[llength $hole] != 4} {
        return [list $box]
    }
    lassign $box x1 y1 x2 y2
    lassign [overlap_box $box $hole] hx1 hy1 hx2 hy2
    if {$hx2 <= $hx1 || $hy2 <= $hy1} {
        return [list $box]
    }
    set parts [list [list $x1 $y1 $x2 $hy1] [list $x1 $hy2 $x2 $y2] [list $x1 $hy1 $hx1 $hy2] [list $hx2 $hy1 $x2 $hy2]]
    return [lmap part $parts {if {[box_area $part] > 0} {set part} else continue}]
}

proc edge_tile_boxes {lane} {
    global splits tile_rows south_band_height tiles_top
    set column [expr {$lane % 2}]
    set row [expr {$lane / 2}]
    set bottom [expr {$row == 0 ? $south_band_height : [lindex $splits $column [expr {$row - 1}]]}]
    set top [expr {$row == $tile_rows - 1 ? $tiles_top : [lindex $splits $column $row]}]
    return [edge_column_boxes $column $bottom $top]
}

# the shared logic's area, store included, as placed, and the least gap between the stacked
# pairs that leaves the result pins a way to the shared column
set shared_area 0.0
if {$floorplan_kind eq "edge"} {
    set lane_area 0.0
    for {set lane 0} {$lane < $lane_count} {incr lane} {
        foreach kind {rx tile} {
            set lane_area [expr {$lane_area + [dict get $placement_growth $kind] * [dict get $netlist_area $kind$lane]}]
        }
    }
    set shared_area [expr {($placed_area(total) - $lane_area) / $utilisation_target}]
}
set result_gap [expr {2 * $macro_channel}]

# the plan is settled once without the deskew control's guide, which then stands where the column
# split crosses the middle row, and settled again with the guide cut out of the middle tiles,
# until the guide's place holds: cut out after the splits, it left the middle tiles 2.5% short
# of a tile's free area
for {set pass 0} {$pass < 4} {incr pass} {
    # where lane 1's SRAM follows the spine, the lower west tile takes in the rows up to lane 0's SRAM
    # and the column widens for them, so that the outline stays at the estimate
    set lower_west_extra 0.0
    set die_height [snap_die_height [expr {$core_height + 2 * $core_margin_y}]]
    set plan [settle_plan $die_height]
    while {![plan_fits]} {
        if {$foot_follows_spine && [dict get $plan fits] && $lower_west_extra < $tile_area} {
            set lower_west_extra [expr {$lower_west_extra + ([lane0_shortfall] + $row_height) * ($spine_x - $rx_column_width)}]
            set plan [settle_plan $die_height]
        } else {
            set plan [settle_plan [expr {$die_height + $row_height}]]
        }
    }
    puts [format "lower west tile holds %.0f um2 over a tile's area" $lower_west_extra]
    if {$floorplan_kind eq "edge"} {
        puts [format "shared logic %.0f um2 at the target, %.0f um2 free beside the stack, shared column %.1f um, gap %.1f um; tile columns hold %.0f and %.0f um2 for %.0f" \
            {*}[dict get $plan shared] [dict get $plan west_free] [dict get $plan east_free] [expr {$tile_rows * $tile_area}]]
    }
    set die_width [dict get $plan width]
    set rx_column_width [dict get $plan rx_width]
    set lane_band_height [dict get $plan lane_band]
    set tiles_east [dict get $plan tiles_east]
    set spine_x [dict get $plan spine]
    set extension [dict get $plan extension]
    set splits [list [column_splits 0] [column_splits 1]]
    # the deskew control stands at the middle of the tile array, where the column split crosses the
    # middle row, so that its flags from every tile and its release to every tile take the shortest way
    if {$floorplan_kind ne "edge" || ![info exists placed_area(join)]} {
        break
    }
    set row [expr {$tile_rows / 2}]
    set centres {}
    foreach column {0 1} {
        set bounds [concat $south_band_height [lindex $splits $column] $tiles_top]
        lappend centres [expr {([lindex $bounds $row] + [lindex $bounds [expr {$row + 1}]]) / 2.0}]
    }
    set last_y $join_y
    set last_side $join_side
    set join_y [expr {([lindex $centres 0] + [lindex $centres 1]) / 2.0}]
    # the box is somewhat larger than the control's cells need, since the tiles' own cells spill into it
    set join_side [snap_up [expr {sqrt(1.15 * $placed_area(join) / $utilisation_target)}] $row_height]
    if {$last_side > 0.0 && abs($join_y - $last_y) < $row_height} {
        # the splits were settled with the guide at its former place, less than a row away
        set join_y $last_y
        break
    }
}
set join_box [join_hole]
if {[llength $join_box] == 4} {
    puts [format "deskew control guide of %.1f um at %.1f, %.1f um" $join_side $spine_x $join_y]
}
set west_split [lindex $splits 0 0]
set east_split [lindex $splits 1 0]

proc tile_boxes {lane} {
    global floorplan_kind
    if {$floorplan_kind eq "edge"} {
        return [edge_tile_boxes $lane]
    }
    global rx_column_width spine_x tiles_east tiles_top splits tile_rows
    set column [expr {$lane % 2}]
    set row [expr {$lane / 2}]
    set x1 [expr {$column == 0 ? $rx_column_width : $spine_x}]
    set x2 [expr {$column == 0 ? $spine_x : $tiles_east}]
    set split [lindex $splits $column 0]
    if {$lane == 0} {
        return [lower_tile_boxes $x1 $x2 $split]
    }
    if {$lane == 1} {
        global extension
        return [concat [lower_tile_boxes $x1 $x2 $split] [lmap box [list $extension] {if {[box_area $box] > 0} {set box} else continue}]]
    }
    set bottom [lindex $splits $column [expr {$row - 1}]]
    set top [expr {$row == $tile_rows - 1 ? $tiles_top : [lindex $splits $column $row]}]
    return [list [list $x1 $bottom $x2 $top]]
}
puts [format "outline %.2f x %.2f um, %.3f mm2, core estimate %.3f mm2" \
    $die_width $die_height [expr {$die_width * $die_height / 1e6}] [expr {$core_needed / 1e6}]]
puts [format "tile columns split at x %.1f um, lower tiles up to %.1f and %.1f um, lane 1 reaches %.1f um east, rx column %.2f um, lane bands %.2f um" \
    $spine_x $west_split $east_split [expr {[lindex $extension 2] - [lindex $extension 0]}] $rx_column_width $lane_band_height]

initialize_floorplan -site $site_name \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $core_margin_x $core_margin_y [expr {$die_width - $core_margin_x}] [expr {$die_height - $core_margin_y}]]
source $platform_dir/make_tracks.tcl

# keep-out
set keepout_top [database_units $keepout_blocked]
foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMin] >= $keepout_top} {
        continue
    }
    set site [$row getSite]
    set step [$row getSpacing]
    set skipped [expr {int(ceil(double($keepout_top - [$box xMin]) / $step))}]
    set name [$row getName]
    set origin_y [$box yMin]
    set origin_x [expr {[$box xMin] + $skipped * $step}]
    set sites [expr {[$row getSiteCount] - $skipped}]
    set orient [$row getOrient]
    odb::dbRow_destroy $row
    odb::dbRow_create $block $name $site $origin_x $origin_y $orient HORIZONTAL $sites $step
}
odb::dbBlockage_create $block 0 0 $keepout_top $keepout_top
foreach layer [[ord::get_db_tech] getLayers] {
    if {[$layer getType] eq "ROUTING"} {
        odb::dbObstruction_create $block $layer 0 0 $keepout_top $keepout_top
    }
}

# macros
proc place_sram {inst x y {orientation R0}} {
    $inst setPlacementStatus PLACED
    $inst setOrient $orientation
    $inst setLocation [database_units $x] [database_units $y]
    $inst setPlacementStatus FIRM
    set master [$inst getMaster]
    return [list $x $y [expr {$x + [microns [$master getWidth]]}] [expr {$y + [microns [$master getHeight]]}]]
}

set expected_boxes {}
foreach inst $expected_macros y [dict get $plan expected_bottoms] {
    lappend expected_boxes [place_sram $inst [dict get $plan expected_x] $y]
}
set fail_log_boxes {}
foreach inst $fail_log_macros place [dict get $plan fail_log_places] {
    lappend fail_log_boxes [place_sram $inst {*}$place]
}
set formatter_bottom [tcl::mathfunc::max {*}[lmap box $fail_log_boxes {lindex $box 3}]]
set formatter_top [lindex $expected_boxes end 1]

set xlist_boxes {}
for {set lane 0} {$lane < $lane_count} {incr lane} {
    lappend xlist_boxes [place_sram [lindex $xlist_macros $lane] {*}[xlist_place $lane]]
}
# the X-list stream pins span the tile columns, or only the gap between the upper row's SRAMs,
# where the stream's wires can go south past the SRAMs without running along the band
set xpos_span [list [expr {$rx_column_width + 20}] [expr {$tiles_east - 20}]]
if {$xpos_pins_in_gap} {
    set xpos_span [list [expr {[lindex $xlist_boxes end-1 2] + $macro_halo}] [expr {[lindex $xlist_boxes end 0] - $macro_halo}]]
}
set esig_span [list [expr {$tiles_east + 20}] [expr {$die_width - 20}]]

lassign [lindex $xlist_boxes end] - - x2
if {[dict get $plan expected_x] - $x2 < $macro_channel} {
    error "lane [expr {$lane_count - 1}]'s X-list SRAM is within a channel of the expected-signature SRAMs"
}
for {set lane 0} {$lane < $lane_count} {incr lane} {
    set inside 0.0
    foreach box [tile_boxes $lane] {
        set inside [expr {$inside + [box_area [overlap_box $box [lindex $xlist_boxes $lane]]]}]
    }
    if {$inside < [box_area [lindex $xlist_boxes $lane]] - 1.0} {
        error "lane $lane's X-list SRAM is not inside its tile"
    }
}

# rows and taps
tapcell -distance $tap_distance -tapcell_master $tap_master \
    -halo_width_x $macro_halo -halo_width_y $macro_halo

proc soft_blockage {box} {
    lassign $box x1 y1 x2 y2
    if {$x2 <= $x1 || $y2 <= $y1} {
        return
    }
    set blockage [odb::dbBlockage_create [ord::get_db_block] \
        [database_units $x1] [database_units $y1] [database_units $x2] [database_units $y2]]
    $blockage setSoft
}

foreach box $channel_boxes {
    soft_blockage $box
}

# guides
proc guide {name boxes {type SUGGESTED}} {
    set block [ord::get_db_block]
    set region [odb::dbRegion_create $block $name]
    $region setRegionType $type
    foreach box $boxes {
        lassign $box x1 y1 x2 y2
        odb::dbBox_create $region [database_units $x1] [database_units $y1] [database_units $x2] [database_units $y2]
    }
    return [odb::dbGroup_create $region $name]
}

set groups [dict create]
lassign [dict get $plan store] x1 y1 x2 y2
set shift [expr {$store_guide_shift_rows * $row_height}]
dict set groups store [guide store [list [list $x1 [expr {$y1 + $shift}] $x2 [expr {$y2 + $shift}]]]]
if {[llength $join_box] == 4} {
    dict set groups join [guide join [list $join_box]]
}
# the stream port registers take a strip along the top of the north band, under their pins
if {$north_band_height > 0.0} {
    set band_top [expr {$die_height - $core_margin_y}]
    set strips {}
    foreach {name span} [list xpos_ports $xpos_span esig_ports $esig_span] {
        if {![info exists placed_area($name)]} {
            continue
        }
        # the fewest rows, at least two, that hold the registers at the target within their pins'
        # span, in the middle of it
        lassign $span x1 x2
        set rows_needed [expr {max(2, int(ceil($placed_area($name) / $utilisation_target / ($x2 - $x1) / $row_height)))}]
        set height [expr {$rows_needed * $row_height}]
        set length [expr {min($x2 - $x1, $placed_area($name) / $utilisation_target / $height)}]
        set x1 [expr {($x1 + $x2 - $length) / 2.0}]
        dict set groups $name [guide $name [list [list $x1 [expr {$band_top - $height}] [expr {$x1 + $length}] $band_top]]]
        lappend strips [list $x1 [expr {$band_top - $height}] [expr {$x1 + $length}] $band_top]
        puts [format "%s: %.0f um2 as placed, strip of %.1f x %.2f um" $name $placed_area($name) $length $height]
    }

    # the rest of the band is kept clear of cells: it lies over the write ports of the upper
    # row's SRAMs and the read port of the upper expected-signature SRAM, and cells spread into
    # it would bring back the overflow at those faces
    # three rows under each strip stay open for the buffers of the port nets
    set x $core_margin_x
    foreach strip [lsort -real -index 0 $strips] {
        lassign $strip x1 y1 x2 y2
        soft_blockage [list $x $tiles_top $x1 $band_top]
        soft_blockage [list $x1 $tiles_top $x2 [expr {$y1 - 3 * $row_height}]]
        set x $x2
    }
    soft_blockage [list $x $tiles_top [expr {$die_width - $core_margin_x}] $band_top]
}
for {set lane 0} {$lane < $lane_count} {incr lane} {
    set y [expr {$keepout_blocked + $lane * $lane_band_height}]
    dict set groups rx$lane [guide rx$lane [list [list $core_margin_x $y $rx_column_width [expr {$y + $lane_band_height}]]]]
    dict set groups tile$lane [guide tile$lane [tile_boxes $lane]]
}
set guided 0
dict for {inst guide} $guide_of {
    if {$guide ne "shared"} {
        [dict get $groups $guide] addInst $inst
        incr guided
    }
}
puts "guides hold $guided of [llength [$block getInsts]] instances"

# pins
proc place_pin_row {pins side start end} {
    global die_width die_height pin_layer_horizontal pin_layer_vertical
    set count [llength $pins]
    set step [expr {($end - $start) / double($count)}]
    set position [expr {$start + $step / 2.0}]
    foreach pin $pins {
        switch $side {
            west  {set layer $pin_layer_horizontal; set location [list 0 $position]}
            east  {set layer $pin_layer_horizontal; set location [list $die_width $position]}
            south {set layer $pin_layer_vertical; set location [list $position 0]}
            north {set layer $pin_layer_vertical; set location [list $position $die_height]}
        }
        if {[[ord::get_db_block] findBTerm $pin] eq "NULL"} {
            error "port $pin is not in the netlist"
        }
        place_pin -pin_name $pin -layer $layer -location $location -force_to_die_boundary
        set position [expr {$position + $step}]
    }
}

proc bus {name width} {
    set bits {}
    for {set bit 0} {$bit < $width} {incr bit} {
        lappend bits "$name\[$bit\]"
    }
    return $bits
}

for {set lane 0} {$lane < $lane_count} {incr lane} {
    set data [lrange [bus lane_data [expr {16 * $lane_count}]] [expr {16 * $lane}] [expr {16 * $lane + 15}]]
    set pins [concat [lrange $data 0 7] "rx_clk\[$lane\]" "rx_rst_n\[$lane\]" [lrange $data 8 15]]
    set y [expr {$keepout_blocked + $lane * $lane_band_height}]
    place_pin_row $pins west [expr {$y + 0.2 * $lane_band_height}] [expr {$y + 0.8 * $lane_band_height}]
}

set pins [concat xpos_tvalid xpos_tready xpos_tlast [bus xpos_tdest 3] [bus xpos_tdata 64]]
place_pin_row $pins north {*}$xpos_span
set pins [concat esig_tvalid esig_tready esig_tlast [bus esig_tdest 3] [bus esig_tdata 32]]
place_pin_row $pins north {*}$esig_span

# the result pins face the shared logic between the expected-signature and fail-log SRAMs
set pins [concat res_tvalid res_tready res_tlast [bus res_tdata 64]]
place_pin_row $pins east $formatter_bottom $formatter_top

set x [expr {$keepout_blocked + $core_pin_offset}]
place_pin_row {core_clk core_rst_n} south $x [expr {$x + 10}]
set pins {scan_clk scan_en test_mode}
for {set chain 0} {$chain < $scan_chain_count} {incr chain} {
    lappend pins "scan_in\[$chain\]" "scan_out\[$chain\]"
}
set x [expr {$x + 30}]
place_pin_row $pins south $x [expr {$x + $scan_pin_span}]
set pins [concat hclk hresetn hsel hready hwrite [bus htrans 2] [bus hsize 3] [bus hburst 3] [bus hprot 4] \
    [bus haddr 12] [bus hwdata 32] [bus hrdata 32] hreadyout hresp irq]
# the register port's pins face the slave, between lane 1's X-list SRAM and the low fail-log
# SRAM, so that its wires need not pass along the channels under the SRAMs
place_pin_row $pins south [expr {[lindex $xlist_boxes 1 2] + $macro_halo}] [expr {[lindex $fail_log_boxes end 0] - $macro_halo}]

foreach bterm [$block getBTerms] {
    if {[llength [$bterm getBPins]] == 0} {
        error "port [$bterm getName] has no place in the floorplan"
    }
}

write_stage floorplan
