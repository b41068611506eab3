source [file join [file dirname [info script]] settings.tcl]

read_kit
read_verilog $netlist_file
link_design $design_name
set block [ord::get_db_block]
set lane_count [llength [lsearch -all -glob [lmap bterm [$block getBTerms] {$bterm getName}] {rx_clk\[*}]]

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
    global region_members
    return [lmap pattern [dict get $region_members $kind] {string map [list LANE $lane] $pattern}]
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
    for {set lane 0} {$lane < $lane_count} {incr lane} {
        foreach kind {rx tile} {
            if {[name_in $name [lane_units $lane $kind]]} {
                set guide $kind$lane
            }
        }
    }
    dict set guide_of $inst $guide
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

# cell area of the expected store, which stands beside its SRAMs
set store_unit [lindex [split [lindex $expected_macro_patterns 0] .] 0]
set store_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock] && [string match $store_unit.* [plain_name $inst]]} {
        set store_area [expr {$store_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
    }
}
set placed_area(store) [expr {[dict get $placement_growth store] * $store_area}]
puts [format "as placed: rx %.0f um2 and tile %.0f um2 in the largest lane, expected store %.0f um2" \
    $placed_area(rx) $placed_area(tile) $placed_area(store)]

# region sizes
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

# east column, expected signatures down from the north edge with the high lanes on top,
# and the fail log up from the south edge with the low word at the bottom
proc east_column_bottoms {die_height} {
    global expected_height fail_log_height macro_channel
    set expected {}
    set top [expr {$die_height - $macro_channel}]
    foreach half {high low} {
        set y [sram_bottom [expr {$top - $expected_height}] $expected_height floor]
        lappend expected $y
        set top [expr {$y - $macro_channel}]
    }
    set fail_log {}
    set bottom $macro_channel
    foreach word {low high} {
        set y [sram_bottom $bottom $fail_log_height ceil]
        set fail_log [linsert $fail_log 0 $y]
        set bottom [expr {$y + $fail_log_height + $macro_channel}]
    }
    return [list $expected $fail_log]
}

proc east_column_gap {die_height} {
    global fail_log_height
    lassign [east_column_bottoms $die_height] expected fail_log
    return [expr {[lindex $expected end] - [lindex $fail_log 0] - $fail_log_height}]
}

proc snap_die_height {height} {
    global core_margin_y row_height
    return [expr {[snap_up [expr {$height - 2 * $core_margin_y}] $row_height] + 2 * $core_margin_y}]
}

# the east column is as wide as an expected-signature SRAM with its channels and, west of them,
# the expected store at the target over the height of the two SRAMs
set store_width [expr {$placed_area(store) / $utilisation_target / (2 * ($expected_height + $macro_channel)) + $macro_halo}]
set east_column_width [snap_up [expr {$expected_width + 2 * $macro_channel + $store_width}] $site_width]
set east_column_height [snap_die_height [expr {2 * $expected_height + 2 * $fail_log_height + 5 * $macro_channel}]]
while {[east_column_gap $east_column_height] < $macro_channel} {
    set east_column_height [expr {$east_column_height + $row_height}]
}

# a tile holds its lane's cells at the target beside its X-list SRAM, whose halo and channel
# to the facing SRAM take no cells
set xlist_blocked_area [expr {($xlist_width + 2 * $macro_halo) * ($xlist_height + 2 * $macro_halo) + ($macro_channel - $macro_halo) * $xlist_height}]
set tile_area [expr {$placed_area(tile) / $utilisation_target + $xlist_blocked_area}]
set tile_rows [expr {($lane_count + 1) / 2}]
set rx_band_area [expr {$placed_area(rx) / $utilisation_target}]

# outline at the aspect ratio, as tall as the taller of two stacks: the south band, the rows of
# tiles between the rx and east columns and the north band, or the SRAMs of the east column
set rx_column_width $rx_column_least_width
for {set step 0} {$step < 8} {incr step} {
    set keepout_corner [expr {max(0.0, $keepout_blocked - $rx_column_width) * ($keepout_blocked - $south_band_height)}]
    set tiles_area [expr {2 * $tile_rows * $tile_area + $keepout_corner}]
    set bands [expr {$south_band_height + $north_band_least_height}]
    set sides [expr {$rx_column_width + $east_column_width}]
    set linear [expr {$aspect_ratio * $bands + $sides}]
    set constant [expr {$bands * $sides - $tiles_area}]
    set tiles_side [expr {($linear + sqrt($linear * $linear - 4.0 * $aspect_ratio * $constant)) / (2.0 * $aspect_ratio)}]
    set die_height [expr {max($tiles_side, $east_column_height)}]
    set tile_width [expr {($aspect_ratio * $die_height - $sides) / 2.0}]
    set north_band_height [expr {$die_height - $south_band_height - $tiles_area / (2.0 * $tile_width)}]
    set lane_band_height [expr {($die_height - $keepout_blocked - $north_band_height) / $lane_count}]
    set rx_column_width [expr {max($rx_column_least_width, $rx_band_area / $lane_band_height + $core_margin_x)}]
}
set rx_column_width [snap_up $rx_column_width $site_width]
set height_from [expr {$tiles_side > $east_column_height ? "tiles" : "east column"}]
set die_height [snap_die_height $die_height]
set die_width [snap_up [expr {$aspect_ratio * $die_height}] $site_width]
set east_column_x [expr {$die_width - $east_column_width}]

# rows of tiles at the final width, where lane 0's tile in row 0 is wider by the keep-out's
# corner and lane 1's keeps the area of every other tile
set tile_width [expr {($east_column_x - $rx_column_width) / 2.0}]
set keepout_corner [expr {max(0.0, $keepout_blocked - $rx_column_width) * ($keepout_blocked - $south_band_height)}]
set first_row_height [expr {($tile_area + $keepout_corner / 2.0) / $tile_width}]
set first_tile_width [expr {($tile_area + $keepout_corner) / $first_row_height}]
set tile_height [expr {$tile_area / $tile_width}]
set north_band_height [expr {$die_height - $south_band_height - $first_row_height - ($tile_rows - 1) * $tile_height}]
set lane_band_height [expr {($die_height - $keepout_blocked - $north_band_height) / $lane_count}]

proc tile_box {lane} {
    global rx_column_width tile_width first_tile_width tile_height first_row_height south_band_height
    set column [expr {$lane % 2}]
    set row [expr {$lane / 2}]
    set split [expr {$rx_column_width + ($row == 0 ? $first_tile_width : $tile_width)}]
    set x [expr {$column == 0 ? $rx_column_width : $split}]
    set right [expr {$column == 0 ? $split : $rx_column_width + 2 * $tile_width}]
    set y [expr {$south_band_height + ($row == 0 ? 0.0 : $first_row_height + ($row - 1) * $tile_height)}]
    set top [expr {$y + ($row == 0 ? $first_row_height : $tile_height)}]
    return [list $x $y $right $top]
}
puts [format "outline %.2f x %.2f um, %.3f mm2, height set by the %s" \
    $die_width $die_height [expr {$die_width * $die_height / 1e6}] $height_from]
puts [format "tiles %.1f x %.1f um, row 0 %.1f um with lane 0 %.1f um wide, rx column %.2f um, lane bands %.2f um, north band %.1f um" \
    $tile_width $tile_height $first_row_height $first_tile_width $rx_column_width $lane_band_height $north_band_height]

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
proc place_sram {inst x y} {
    global macro_orientation
    $inst setOrient $macro_orientation
    $inst setLocation [database_units $x] [database_units $y]
    $inst setPlacementStatus FIRM
    set master [$inst getMaster]
    return [list $x $y [expr {$x + [microns [$master getWidth]]}] [expr {$y + [microns [$master getHeight]]}]]
}

# X lists at the facing edges of each row of tiles, lane 0 south-west, and centred in their row,
# where row 0 counts from the top of the keep-out if lane 0's SRAM is within a channel of it
proc xlist_x {lane} {
    global macro_channel xlist_width site_width
    lassign [tile_box $lane] tile_x - tile_right
    if {$lane % 2 == 0} {
        return [snap_down [expr {$tile_right - $macro_channel - $xlist_width}] $site_width]
    }
    return [snap_up [expr {$tile_x + $macro_channel}] $site_width]
}

set first_xlist_x [xlist_x 0]
set xlist_boxes {}
for {set lane 0} {$lane < $lane_count} {incr lane} {
    lassign [tile_box $lane] - tile_y - tile_top
    set x [xlist_x $lane]
    set y [sram_bottom [expr {($tile_y + $tile_top - $xlist_height) / 2.0}] $xlist_height round]
    if {$lane < 2 && $first_xlist_x < $keepout_blocked + $macro_channel} {
        set bottom [expr {max(($keepout_blocked + $tile_top - $xlist_height) / 2.0, $keepout_blocked + $macro_channel)}]
        set y [sram_bottom $bottom $xlist_height ceil]
    }
    lappend xlist_boxes [place_sram [lindex $xlist_macros $lane] $x $y]
}

lassign [east_column_bottoms $die_height] expected_bottoms fail_log_bottoms
set x [snap_down [expr {$die_width - $macro_channel - $expected_width}] $site_width]
set expected_boxes {}
foreach inst $expected_macros y $expected_bottoms {
    lappend expected_boxes [place_sram $inst $x $y]
}
set x [snap_down [expr {$die_width - $macro_channel - $fail_log_width}] $site_width]
set fail_log_boxes {}
foreach inst $fail_log_macros y $fail_log_bottoms {
    lappend fail_log_boxes [place_sram $inst $x $y]
}
set formatter_bottom [lindex $fail_log_boxes 0 3]
set formatter_top [lindex $expected_boxes end 1]

# rows and taps
tapcell -distance $tap_distance -tapcell_master $tap_master \
    -halo_width_x $macro_halo -halo_width_y $macro_halo

# the placer fills the channels between facing SRAMs, and the router then
# overflows at the pin faces, so these channels carry soft blockages
proc soft_blockage {x1 y1 x2 y2} {
    set blockage [odb::dbBlockage_create [ord::get_db_block] \
        [database_units $x1] [database_units $y1] [database_units $x2] [database_units $y2]]
    $blockage setSoft
}

for {set row 0} {2 * $row + 1 < $lane_count} {incr row} {
    lassign [lindex $xlist_boxes [expr {2 * $row}]] - y1 x1 y2
    lassign [lindex $xlist_boxes [expr {2 * $row + 1}]] x2
    soft_blockage $x1 $y1 $x2 $y2
}

# east column, east of each SRAM, between them and at both ends of the stack
set east_boxes [concat $expected_boxes $fail_log_boxes]
foreach box $east_boxes {
    lassign $box x1 y1 x2 y2
    soft_blockage $x2 $y1 [expr {$die_width - $core_margin_x}] $y2
}
foreach upper [lrange $east_boxes 0 end-1] lower [lrange $east_boxes 1 end] {
    lassign $upper ux1 uy1 ux2
    lassign $lower lx1 - lx2 ly2
    soft_blockage [expr {max($ux1, $lx1)}] $ly2 [expr {min($ux2, $lx2)}] $uy1
}
lassign [lindex $east_boxes 0] x1 - x2 y2
soft_blockage $x1 $y2 $x2 [expr {$die_height - $core_margin_y}]
lassign [lindex $east_boxes end] x1 y1 x2
soft_blockage $x1 $core_margin_y $x2 $y1

# the channel at the west faces of the expected-signature SRAMs stays clear too, because the
# result formatter spread into it and the vertical routes beside lane 3's tile overflowed
lassign [lindex $expected_boxes end] x1 y1
soft_blockage [expr {$x1 - $macro_channel}] $y1 $x1 [expr {$die_height - $core_margin_y}]

# guides
proc guide {name boxes} {
    set block [ord::get_db_block]
    set region [odb::dbRegion_create $block $name]
    $region setRegionType SUGGESTED
    foreach box $boxes {
        lassign $box x1 y1 x2 y2
        odb::dbBox_create $region [database_units $x1] [database_units $y1] [database_units $x2] [database_units $y2]
    }
    return [odb::dbGroup_create $region $name]
}

proc clear_of_keepout {box} {
    global keepout_blocked
    lassign $box x1 y1 x2 y2
    if {$x1 >= $keepout_blocked || $y1 >= $keepout_blocked} {
        return [list $box]
    }
    return [list [list $keepout_blocked $y1 $x2 $keepout_blocked] [list $x1 $keepout_blocked $x2 $y2]]
}

set groups [dict create]
for {set lane 0} {$lane < $lane_count} {incr lane} {
    set y [expr {$keepout_blocked + $lane * $lane_band_height}]
    dict set groups rx$lane [guide rx$lane [list [list $core_margin_x $y $rx_column_width [expr {$y + $lane_band_height}]]]]
    dict set groups tile$lane [guide tile$lane [clear_of_keepout [tile_box $lane]]]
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
place_pin_row $pins north [expr {$rx_column_width + 20}] [expr {$east_column_x - 20}]
set pins [concat esig_tvalid esig_tready esig_tlast [bus esig_tdest 3] [bus esig_tdata 32]]
place_pin_row $pins north [expr {$east_column_x + 20}] [expr {$die_width - 20}]

# the result pins face the channel between the SRAM stacks and the channels east of the SRAMs
# on either side of it, through which they reach the formatter
set pins [concat res_tvalid res_tready res_tlast [bus res_tdata 64]]
place_pin_row $pins east [expr {$formatter_bottom - $macro_channel}] [expr {$formatter_top + $macro_channel}]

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
place_pin_row $pins south [expr {$x + $scan_pin_span + 40}] [expr {$east_column_x - 20}]

foreach bterm [$block getBTerms] {
    if {[llength [$bterm getBPins]] == 0} {
        error "port [$bterm getName] has no place in the floorplan"
    }
}

write_stage floorplan
