set flow_dir [file dirname [file normalize [info script]]]
set root_dir [file dirname $flow_dir]

proc setting_from_env {name default} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        return $::env($name)
    }
    return $default
}

# options of the place-and-route tool beyond OpenROAD's
source [setting_from_env XRC_PNR_HOOKS $root_dir/tools/pnr_hooks.tcl]

# design
set design_name xrc
set build_dir [setting_from_env XRC_BUILD_DIR $root_dir/build]
set netlist_file [setting_from_env XRC_NETLIST $build_dir/synth/xrc.v]
set sdc_file [setting_from_env XRC_SDC $root_dir/constraints/xrc_func.sdc]
set shift_sdc_file [setting_from_env XRC_SHIFT_SDC $root_dir/constraints/xrc_shift.sdc]

# kit
set platform_dir $::env(FLOW_HOME)/platforms/sky130hd
set tech_lef $platform_dir/lef/sky130_fd_sc_hd.tlef
set cell_lef $platform_dir/lef/sky130_fd_sc_hd_merged.lef
set cell_lib_dir $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
set sram_dir $::env(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros
set sram_masters {sky130_sram_1kbyte_1rw1r_32x256_8 sky130_sram_2kbyte_1rw1r_32x512_8}
set kit_copy_dir $build_dir/floorplan/kit
set corners {
    ss_100C_1v60 sky130_fd_sc_hd__ss_100C_1v60.lib
    ff_n40C_1v95 sky130_fd_sc_hd__ff_n40C_1v95.lib
}
set setup_corner ss_100C_1v60
set hold_corner ff_n40C_1v95
set site_name unithd
set row_height 2.72
set site_width 0.46
set tap_master sky130_fd_sc_hd__tapvpwrvgnd_1
set tap_distance 14
set dont_use_cells {
    sky130_fd_sc_hd__probe_p_* sky130_fd_sc_hd__probec_p_* sky130_fd_sc_hd__lpflow_*
}

# floorplan: region plan
set keepout_size 350.0
set utilisation_target 0.55
set aspect_ratio 1.2
set core_margin_x 5.52
set core_margin_y 5.44
set rx_column_least_width 200.0
set south_band_height 30.0
# rows by which the expected store's guide is moved; only the clock variation study sets it,
# each value in a build folder of its own
set store_guide_shift_rows [setting_from_env XRC_STORE_GUIDE_SHIFT_ROWS 0]
# configuration
# xrc6 keeps rows along the north edge for the registers of the X-list and expected stream
# pins; the band is deeper than an SRAM channel, so that the SRAMs under it keep their 60 um to
# the edge without a channel blockage
set configuration [setting_from_env XRC_CONFIG xrc]
set north_band_height [dict get {xrc 0.0 xrc6 65.28} $configuration]
# with three rows of tiles the west column is wider than the south edge leaves beside the high
# fail-log SRAM, so lane 1's SRAM moves east with the column split
set foot_follows_spine [dict get {xrc 0 xrc6 1} $configuration]
# lane 1's SRAM stands back from the column split, so that the corners of lane 0's, lane 1's and
# lane 3's SRAMs leave the router room where the lanes cross it
set foot_clearance [dict get {xrc 0.0 xrc6 60.0} $configuration]
set east_middle_xlist_foot [dict get {xrc 0 xrc6 1} $configuration]
set xpos_pins_in_gap [dict get {xrc 0 xrc6 1} $configuration]
# xrc6 stands its SRAMs against the die edges (edge), xrc keeps the plan of two tile columns
# between the fail-log SRAMs and the expected-signature SRAMs (columns)
set floorplan_kind [dict get {xrc columns xrc6 edge} $configuration]
set join_unit u_deskew_control
set macro_channel 60.0
set macro_halo 10.0
set route_grid_pitch 6.9
set route_grid_offset 0.8

# placed cell area of a lane's guides and of the whole block over the area of their cells in the
# netlist, which counts scan flops, taps, repair buffers and shared cells placed among them, as
# measured at placement. The X-list port strip's, 2.07, is from xrc6's release 1.2 build, whose 71
# port registers of 1,456 um2 in the netlist took 3,015 um2 in the strip with the repair buffers
# on their nets (1.95 had read 58.4%)
set placement_growth {rx 1.294 tile 1.323 store 1.40 total 1.338 xpos_ports 2.07 esig_ports 1.9}

set region_members {
    rx   {gen_lane[LANE].u_rx_front gen_lane[LANE].u_elastic_read gen_lane[LANE].u_rx_clock_mux gen_lane[LANE].u_rx_reset_sync}
    tile {gen_lane[LANE].u_deskew_lane gen_lane[LANE].u_lane}
}

# xrc6 keeps each lane's core-clock reset synchronizers with the logic that they release, the
# read side's in the lane band and the tile's in the tile, so that the 5 ns bound of the reset pin
# and the recovery paths do not cross the die
set lane_reset_members [dict get {
    xrc {}
    xrc6 {rx {gen_lane[LANE].u_read_reset_sync} tile {gen_lane[LANE].u_tile_reset_sync}}
} $configuration]
set core_reset_guide [dict get {xrc {} xrc6 rx0} $configuration]

set store_unit u_expected_store
set xlist_macro_pattern {gen_lane[LANE].u_lane.u_xmap.u_ring.u_macro}
set expected_macro_patterns {
    u_expected_store.u_sram_high.u_macro
    u_expected_store.u_sram_low.u_macro
}
set fail_log_macro_patterns {
    u_fail_log.u_sram_high.u_macro
    u_fail_log.u_sram_low.u_macro
}
set macro_orientation R0
# the upper row's X-list SRAMs at the north edge are mirrored so that port 1 faces south
set head_orientation MX

# floorplan: pins
set pin_layer_horizontal met3
set pin_layer_vertical met2
set core_pin_offset 10.0
set scan_pin_span 320.0

# power grid
set rail_width 0.48
set strap_met4_width 1.6
set strap_met4_pitch 55.2
set strap_met4_offset 13.8
# met5 follows the chip grid, a pair of straps every 180 um from the block origin
set chip_grid_met5_width 3.2
set chip_grid_met5_pitch 180.0
set chip_grid_met5_offset 45.0
set sram_grid_halo 2.0

# scan
set scan_chain_count 16
set scan_balance_limit 0.05
set scan_lockup_master sky130_fd_sc_hd__dlxtn_1
set scan_gate_master sky130_fd_sc_hd__and2_1
set scan_flop_map {
    sky130_fd_sc_hd__dfxtp sky130_fd_sc_hd__sdfxtp
    sky130_fd_sc_hd__dfxbp sky130_fd_sc_hd__sdfxbp
    sky130_fd_sc_hd__dfrtp sky130_fd_sc_hd__sdfrtp
    sky130_fd_sc_hd__dfrbp sky130_fd_sc_hd__sdfrbp
    sky130_fd_sc_hd__dfstp sky130_fd_sc_hd__sdfstp
    sky130_fd_sc_hd__dfsbp sky130_fd_sc_hd__sdfsbp
    sky130_fd_sc_hd__dfbbp sky130_fd_sc_hd__sdfbbp
    sky130_fd_sc_hd__dfbbn sky130_fd_sc_hd__sdfbbn
    sky130_fd_sc_hd__dfrtn sky130_fd_sc_hd__sdfrtn
    sky130_fd_sc_hd__edfxtp sky130_fd_sc_hd__sedfxtp
    sky130_fd_sc_hd__edfxbp sky130_fd_sc_hd__sedfxbp
}
set scan_clock_mux_pattern {*_mux.u_mux}
set synchroniser_first_stage {*.stage1*}

# placement
# as given on the command line, so that the make variable sets every stage's count
set thread_count [ord::thread_count]
set keepout_edge_strip 1.38
set place_density 0.55
set random_seed 1
set max_fanout 20
# synchronisers of the Gray pointer buses, whose launching registers and first stages are each
# placed as one block
set gray_bus_synchronisers {*u_write_pointer_sync *u_read_pointer_sync}

# reset trees
# each synchronizer's reset net, and the net of the reset pins that bypass them in scan, is built
# as a balanced tree from the synchronizer placed toward its loads, before repair, which would
# string the fan-out into chains of slew buffers
set reset_tree_enable 1
set reset_tree_synchronizers {
    u_core_reset_sync u_center_reset_sync u_east_reset_sync
    gen_lane[LANE].u_rx_reset_sync gen_lane[LANE].u_read_reset_sync gen_lane[LANE].u_tile_reset_sync
}
set reset_tree_ports {core_rst_n rx_rst_n*}
set reset_tree_fanout 20
set reset_tree_buffer sky130_fd_sc_hd__buf_8
set reset_tree_inverter sky130_fd_sc_hd__inv_8
# fraction of the way from the placed synchronizer to its loads' centroid
set reset_tree_pull 1.0
# the core reset synchronizer stays where placement put it, next to the core_rst_n pin, because
# the pin's 5 ns bound ends at its flops; its own loads are the other synchronizers, spread over
# the whole die, whose recovery paths from it have slack to spare
set reset_tree_kept {u_core_reset_sync}

# spare cells
# each region gets about spare_share of its placed cells as spares, in groups of about
# spare_group_size, one group for each cluster of the region's cells, and every group holds every
# kind once and the rest by these weights. The port strips hold only their registers, which they
# are sized for, so their groups stand beside them.
set spare_prefix spare_
set spare_share 0.01
set spare_group_size 24
set spare_regions_pattern {^(rx[0-9]+|tile[0-9]+|store|join|xpos_ports|esig_ports)$}
set spare_clear_regions {xpos_ports esig_ports}
set spare_mix {
    nand2  {sky130_fd_sc_hd__nand2_1 3}
    nor2   {sky130_fd_sc_hd__nor2_1 2}
    aoi21  {sky130_fd_sc_hd__a21oi_1 1}
    oai21  {sky130_fd_sc_hd__o21ai_1 1}
    mux2   {sky130_fd_sc_hd__mux2_1 2}
    xor2   {sky130_fd_sc_hd__xor2_1 2}
    buf    {sky130_fd_sc_hd__buf_4 1}
    inv    {sky130_fd_sc_hd__inv_2 1}
    delay  {sky130_fd_sc_hd__dlygate4sd3_1 1}
    clkbuf {sky130_fd_sc_hd__clkbuf_4 1}
    clkinv {sky130_fd_sc_hd__clkinv_2 1}
    gate   {sky130_fd_sc_hd__sdlclkp_2 1}
    flop   {sky130_fd_sc_hd__dfrtp_1 1}
    flopnr {sky130_fd_sc_hd__dfxtp_1 1}
    tie    {sky130_fd_sc_hd__conb_1 1}
}
# the kinds that the tree builder takes for registers stay free of dont_touch
set spare_free_kinds {flop flopnr gate}
set spare_tie_fanout 12
# one spare every 24 sites of every row adds about a quarter to the local density
set spare_pitch 11.04

# places of a region's spare groups, in database units, as {x y} of the cell nearest each cluster's
# centre, with the cells of each cluster. The clusters come from k-means over the cells' places,
# started from equal shares of the cells along the longer side of their extent, so that the
# groups follow where the region's logic is, round its macros, and the result does not depend on
# a seed.
proc spare_group_points {cells count} {
    set xs [lmap cell $cells {lindex $cell 0}]
    set ys [lmap cell $cells {lindex $cell 1}]
    set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= \
        [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 0 : 1}]
    set sorted [lsort -integer -index $axis $cells]
    set total [llength $sorted]
    set centres {}
    for {set k 0} {$k < $count} {incr k} {
        set part [lrange $sorted [expr {$k * $total / $count}] [expr {($k + 1) * $total / $count - 1}]]
        lappend centres [cluster_centre $part]
    }
    for {set round 0} {$round < 12} {incr round} {
        array unset part_of
        for {set k 0} {$k < $count} {incr k} {
            set part_of($k) {}
        }
        foreach cell $cells {
            lassign $cell x y
            set best 0
            set best_distance Inf
            set k 0
            foreach centre $centres {
                lassign $centre cx cy
                set distance [expr {($x - $cx) * ($x - $cx) + ($y - $cy) * ($y - $cy)}]
                if {$distance < $best_distance} {
                    set best $k
                    set best_distance $distance
                }
                incr k
            }
            lappend part_of($best) $cell
        }
        set members [lmap k [lsort -integer [array names part_of]] {set part_of($k)}]
        set moved 0
        set next {}
        foreach centre $centres part $members {
            if {[llength $part] == 0} {
                lappend next $centre
                continue
            }
            set new [cluster_centre $part]
            if {$new ne $centre} {
                set moved 1
            }
            lappend next $new
        }
        set centres $next
        if {!$moved} {
            break
        }
    }
    set points {}
    foreach centre $centres part $members {
        if {[llength $part] == 0} {
            continue
        }
        lassign $centre cx cy
        set nearest [lindex [lsort -real -index 2 [lmap cell $part {
            list {*}[lrange $cell 0 1] [expr {abs([lindex $cell 0] - $cx) + abs([lindex $cell 1] - $cy)}]
        }]] 0]
        lappend points [list [lrange $nearest 0 1] $part]
    }
    return $points
}

proc cluster_centre {cells} {
    set sum_x 0.0
    set sum_y 0.0
    foreach cell $cells {
        set sum_x [expr {$sum_x + [lindex $cell 0]}]
        set sum_y [expr {$sum_y + [lindex $cell 1]}]
    }
    return [list [expr {round($sum_x / [llength $cells])}] [expr {round($sum_y / [llength $cells])}]]
}

# shares of a whole, in proportion to weights, by largest remainder, so that they add up to it
proc largest_remainder {whole weights} {
    set total [tcl::mathop::+ {*}$weights]
    set shares {}
    set remainders {}
    set given 0
    set index 0
    foreach weight $weights {
        set quota [expr {double($whole) * $weight / $total}]
        lappend shares [expr {int(floor($quota))}]
        lappend remainders [list $index [expr {$quota - floor($quota)}]]
        incr given [expr {int(floor($quota))}]
        incr index
    }
    foreach entry [lrange [lsort -real -decreasing -index 1 [lsort -integer -index 0 $remainders]] 0 [expr {$whole - $given - 1}]] {
        set index [lindex $entry 0]
        lset shares $index [expr {[lindex $shares $index] + 1}]
    }
    return $shares
}

# core_clk trunk
set core_clock_mux u_core_clock_mux.u_mux
# an inverter stage drives 600 um of the wide trunk wire in about 0.2 ns at the slow corner,
# where a clock buffer spent 0.3 ns on 300 um
set trunk_stage_master sky130_fd_sc_hd__clkinv_16
set trunk_stage_spacing 600.0
set trunk_end [dict get {xrc tiles xrc6 tiles} $configuration]

# clock trees
# every clock gate drives its registers directly, so that a gated branch is as deep as a
# leaf of the tree and the tree needs no padding to balance it
set clock_gate_master sky130_fd_sc_hd__sdlclkp_4
set clock_gate_fanout 32
set clock_tree_cells {
    sky130_fd_sc_hd__clkinv_16 sky130_fd_sc_hd__clkinv_8 sky130_fd_sc_hd__clkbuf_16 sky130_fd_sc_hd__clkbuf_8
}
set clock_max_skew 0.3
# sharper edges and smaller leaf clusters than the tree builder's own choice took 0.5 ns off
# the core_clk insertion delay at the slow corner
set clock_leaf_slew 0.15
set clock_cluster_size 20
set port_buffer sky130_fd_sc_hd__buf_4
set port_buffers_after_repair 1
set port_buffer_reach 20.0
# every port buffer stands at its pin, in xrc too: a port net of 560 um to xrc's buffer of
# xpos_tdata[62] made the hold tables of its timing view read up to 0.035 ns looser than the
# block. In xrc this costs the X-list port paths about 0.44 ns of their 1.1 to 1.4 ns.
set port_buffers_to_pins 1
set split_depth 4
set split_buffer sky130_fd_sc_hd__buf_4
set split_inverter sky130_fd_sc_hd__inv_4
set scan_clock_stage_master sky130_fd_sc_hd__clkbuf_8
set scan_clock_stage_delay 0.3
set scan_clock_stage_spacing 500.0
set hold_margin 0.15
# routed wires come out slower than their estimates, so repairs on the routes keep a margin
set slew_margin 30
# the ECO's rounds end when extraction shows nothing to repair; a round's own buffers can leave
# a slew violation that only the next round sees
set eco_rounds 5
# scan_clk at the routed trees: delay cells in front of the early multiplexers, largest first,
# until every tree's total is within the aim of the latest one. The smallest cell, clkbuf_1, adds
# about 0.14 ns at ss, so a tree can stay up to that far behind; the bound is 0.15 ns.
set scan_clock_delay_masters {
    sky130_fd_sc_hd__clkdlybuf4s50_1 sky130_fd_sc_hd__clkdlybuf4s25_1 sky130_fd_sc_hd__clkdlybuf4s18_1
    sky130_fd_sc_hd__clkdlybuf4s15_1 sky130_fd_sc_hd__clkbuf_1
}
set scan_clock_aim 0.05
set scan_clock_delay_limit 4
set scan_clock_passes 3
set route_cleanup_passes 3
set cap_margin 20
set route_setup_margin 0.1
set tie_master sky130_fd_sc_hd__conb_1

# routing
set min_routing_layer met1
set max_routing_layer met4
set min_clock_routing_layer met3
# after the tree the global routes fill met1 to 34 %, met2 to 36 %, met3 to 44 % and met4 to 26 %,
# with a hot spot at 119 % of what detailed routing can fill on met2 and met3; a reserve on
# met2, met3 or met4 gives overflow, and the pin layer met1 keeps one of 10 %
set routing_adjustments {met1 0.1}
set antenna_diode sky130_fd_sc_hd__diode_2
set antenna_margin 30
set antenna_rounds 3
# SRAM input pins
# the sign-off antenna check credits the driver's diffusion to the wire at an SRAM pin only when
# that wire reaches the driver through the layers below it, so the way that the router enters a
# pin decides between a side-area limit of 400 and one over 2,600. Every SRAM input pin is
# therefore read against the limits without diffusion, and the ECO buffers each pin whose
# reading is over the fraction below. XRC_PIN_BUFFERS=0 reads without buffering.
set antenna_side_limit 400.0
set antenna_cut_limit 6.0
set antenna_pin_fraction 0.75
set pin_buffers [setting_from_env XRC_PIN_BUFFERS 1]
set pin_buffer sky130_fd_sc_hd__buf_2
set pin_clock_buffer sky130_fd_sc_hd__clkbuf_4
set decap_masters {
    sky130_fd_sc_hd__decap_12 sky130_fd_sc_hd__decap_8 sky130_fd_sc_hd__decap_6 sky130_fd_sc_hd__decap_4
    sky130_fd_sc_hd__decap_3
}
set fill_masters {sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_1}

# hand-off
set picture_width 800

# extraction
# the slow corner takes the maximum and the fast corner the minimum wire rules, as sign-off does
set extraction_rules [dict create \
    ss_100C_1v60 $::env(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.max.calibre \
    ff_n40C_1v95 $::env(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.min.calibre]
# resistance of one cut in ohms, the kit's typical contact and via values (rcl1 and rcvia of its
# resistor models); the platform's values for via3 and via4 are about a ninth and a sixty-fifth
# of these
set cut_resistance {mcon 9.3 via 4.5 via2 3.41 via3 3.41 via4 0.38}

# kit views
proc kit_copies {} {
    global kit_copy_dir sram_dir sram_masters corners
    file mkdir $kit_copy_dir
    foreach master $sram_masters {
        # the typical view serves every corner, under a name of its own for each, and
        # loses the 0.04 ns slew limit on address and mask pins that no cell meets
        foreach corner [dict keys $corners] {
            set lib_copy $kit_copy_dir/${master}_$corner.lib
            if {![file exists $lib_copy]} {
                set stream [open $sram_dir/lib/${master}_TT_1p8V_25C.lib]
                set text [read $stream]
                close $stream
                regsub -all {\n\s*max_transition\s*:\s*0\.04\s*;} $text "" text
                regsub {library\s*\(\s*"?[^)"]*"?\s*\)} $text "library (${master}_$corner)" text
                set stream [open $lib_copy w]
                puts -nonewline $stream $text
                close $stream
            }
        }
        # the macro LEFs state no antenna area, so every input gets the gate area of a small cell
        set lef_copy $kit_copy_dir/$master.lef
        if {![file exists $lef_copy]} {
            set stream [open $sram_dir/lef/$master.lef]
            set text [read $stream]
            close $stream
            regsub -all {(\n\s*DIRECTION INPUT ;)} $text "\\1\n      ANTENNAGATEAREA 0.06 ;" text
            set stream [open $lef_copy w]
            puts -nonewline $stream $text
            close $stream
        }
    }
}

proc read_kit {} {
    global tech_lef cell_lef kit_copy_dir sram_masters corners cell_lib_dir
    kit_copies
    read_lef $tech_lef
    read_lef $cell_lef
    foreach master $sram_masters {
        read_lef $kit_copy_dir/$master.lef
    }
    define_corners {*}[dict keys $corners]
    dict for {corner lib} $corners {
        read_liberty -corner $corner $cell_lib_dir/$lib
        foreach master $sram_masters {
            read_liberty -corner $corner $kit_copy_dir/${master}_$corner.lib
        }
    }
}

proc read_stage {stage} {
    global build_dir design_name
    read_kit
    read_db $build_dir/$stage/$design_name.odb
}

proc write_stage {stage} {
    global build_dir design_name
    file mkdir $build_dir/$stage
    write_db $build_dir/$stage/$design_name.odb
    write_def $build_dir/$stage/$design_name.def
}

proc read_timing {} {
    global sdc_file platform_dir dont_use_cells
    read_sdc $sdc_file
    source $platform_dir/setRC.tcl
    set_dont_use $dont_use_cells
}

# decap and fill
# each tie cell gets a fill cell on both sides before the rest of the rows take decap cells,
# whose npc shape at the cell edge would otherwise meet the tie's
proc fill_rows {} {
    global tie_master decap_masters fill_masters site_width
    set block [ord::get_db_block]
    set fill_one [[ord::get_db] findMaster [lindex $fill_masters end]]
    set site [database_units $site_width]
    set row_spans [dict create]
    foreach row [$block getRows] {
        set box [$row getBBox]
        dict lappend row_spans [$box yMin] [list [$box xMin] [$box xMax]]
    }
    set count 0
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] ne $tie_master} {
            continue
        }
        lassign [$inst getLocation] x y
        foreach side [list [expr {$x - $site}] [expr {$x + [[$inst getMaster] getWidth]}]] {
            set inside 0
            foreach span [dict get $row_spans $y] {
                if {$side >= [lindex $span 0] && $side + $site <= [lindex $span 1]} {
                    set inside 1
                }
            }
            foreach blockage [$block getBlockages] {
                set box [$blockage getBBox]
                if {![$blockage isSoft] && $side < [$box xMax] && $side + $site > [$box xMin] &&
                    $y < [$box yMax] && $y >= [$box yMin]} {
                    set inside 0
                }
            }
            if {!$inside} {
                continue
            }
            set fill [odb::dbInst_create $block $fill_one TIE_FILL_[incr count]]
            $fill setOrient [$inst getOrient]
            $fill setLocation $side $y
            $fill setPlacementStatus PLACED
        }
    }
    set_placement_padding -masters $tie_master -left 0 -right 0
    filler_placement [concat $decap_masters $fill_masters]
    global_connect
}

# one SPEF for each corner from the DEF in the folder, read back for timing
# OpenROAD's extractor runs on both corners side by side, since the router's own extraction read
# met3 and met4 about a tenth lighter with the same rules and put fast-corner hold 0.02 ns above
# sign-off's (run record "Correlation of hold with sign-off")
proc extract_corners {folder} {
    global corners design_name flow_dir
    set runs {}
    foreach corner [dict keys $corners] {
        set spef $folder/${design_name}_$corner.spef
        file delete $spef
        set ::env(XRC_EXTRACT_DIR) $folder
        set ::env(XRC_EXTRACT_CORNER) $corner
        set run [open "|openroad -no_init -no_splash -exit -threads 1 $flow_dir/extract.tcl >& $folder/extract_$corner.log" w]
        lappend runs $corner $run
    }
    set missing {}
    foreach {corner run} $runs {
        if {[catch {close $run}] || ![file exists $folder/${design_name}_$corner.spef]} {
            lappend missing $corner
        }
    }
    if {[llength $missing] > 0} {
        error "no parasitics for $missing: see $folder/extract_*.log"
    }
    read_corner_spef $folder/${design_name}_CORNER.spef
}

proc report_slack {file} {
    global corners
    set stream [open $file w]
    foreach mode {func shift} {
        foreach corner [dict keys $corners] {
            set scene [expr {$mode eq "func" ? $corner : "shift_$corner"}]
            puts $stream [format "%-6s %-14s setup wns %7.3f ns tns %9.3f ns  hold wns %7.3f ns tns %9.3f ns" \
                $mode $corner [worst_slack -max -scene $scene] [total_negative_slack -max -scene $scene] \
                [worst_slack -min -scene $scene] [total_negative_slack -min -scene $scene]]
        }
    }
    close $stream
}

# every stream output at each corner, whose budget counts from the mean clock arrival
proc report_stream_outputs {file} {
    global corners
    set outputs [get_ports {xpos_tready esig_tready res_tvalid res_tdata* res_tlast}]
    set stream [open $file w]
    close $stream
    foreach corner [dict keys $corners] {
        foreach side {max min} {
            report_checks -to $outputs -path_delay $side -scene $corner -format end \
                -group_path_count [llength $outputs] -endpoint_path_count 1 >> $file
        }
    }
}

# both modes
# func is timed at the corners' own scenes and shift at a scene of its own for each corner,
# so that repair sees the paths between trees that only the scan clock joins
proc define_modes {} {
    global corners sram_masters platform_dir dont_use_cells
    set_mode func
    set_mode shift
    foreach corner [dict keys $corners] {
        set libraries [list [file rootname [dict get $corners $corner]]]
        foreach master $sram_masters {
            lappend libraries ${master}_$corner
        }
        define_scene shift_$corner -mode shift -liberty $libraries
    }
    set_mode func
    source $platform_dir/setRC.tcl
    set_dont_use $dont_use_cells
}

# the constraints are read once the parasitics are in, since port budgets count from the
# mean clock arrival that they give, and once only, since a port delay with a reference pin
# can't be replaced
proc read_modes {} {
    global sdc_file shift_sdc_file
    set ::clock_tree_built 1
    read_sdc -mode func $sdc_file
    read_sdc -mode shift $shift_sdc_file
}

# scan_en and test_mode reach every register but are held constant in both modes, so that
# repair passes over their nets; they are freed while repair_design buffers them, and held
# again at their values in each mode
set test_inputs {scan_en test_mode}
set test_values {func 0 shift 1}

proc repair_nets {args} {
    global test_inputs test_values
    dict for {mode value} $test_values {
        set_mode $mode
        unset_case_analysis [get_ports $test_inputs]
    }
    set_mode func
    repair_design {*}$args
    dict for {mode value} $test_values {
        set_mode $mode
        set_case_analysis $value [get_ports $test_inputs]
    }
    set_mode func
}

# a port whose net meets logic gets a buffer of its own; where the configuration asks for it,
# this is done again after each repair, which can hang a load on the port beside the buffer
# that placement's repair had put there
proc buffer_port_nets {{after_repair 0}} {
    global port_buffer port_buffers_after_repair
    if {$after_repair && !$port_buffers_after_repair} {
        return
    }
    set block [ord::get_db_block]
    set clock_ports [lmap clock [all_clocks] {get_full_name [get_property $clock sources]}]
    foreach bterm [$block getBTerms] {
        set net [$bterm getNet]
        if {$net eq "NULL" || [$bterm getName] in $clock_ports} {
            continue
        }
        set side [expr {[$bterm getIoType] eq "OUTPUT" ? "isOutputSignal" : "isInputSignal"}]
        set logic 0
        foreach iterm [$net getITerms] {
            set master [[$iterm getInst] getMaster]
            if {[$iterm $side] && [$master getType] ne "CORE_ANTENNACELL" && ![regexp {__(clk)?buf_[0-9]+$} [$master getName]]} {
                set logic 1
            }
        }
        if {$logic} {
            insert_buffer -buffer_cell $port_buffer -net [$net getName] -buffer_name port_buffer -net_name port_net
        }
    }
}

# a port's own buffer stands at the pin, so that the pin's net is a short stub: a port net of
# 0.058 pF to a buffer 400 um inland made the hold tables of the timing view read looser than
# the block; the caller legalizes
proc port_buffers_at_pins {} {
    global port_buffer_reach port_buffers_to_pins
    if {!$port_buffers_to_pins} {
        return
    }
    set block [ord::get_db_block]
    set core [$block getCoreArea]
    set clock_ports [lmap clock [all_clocks] {get_full_name [get_property $clock sources]}]
    set moved 0
    foreach bterm [$block getBTerms] {
        set net [$bterm getNet]
        if {$net eq "NULL" || [$bterm getName] in $clock_ports || [llength [$net getITerms]] != 1} {
            continue
        }
        set inst [[lindex [$net getITerms] 0] getInst]
        if {![regexp {__buf_[0-9]+$} [[$inst getMaster] getName]] || [$inst getPlacementStatus] ne "PLACED"} {
            continue
        }
        set pin [[lindex [$bterm getBPins] 0] getBBox]
        set pin_x [expr {([$pin xMin] + [$pin xMax]) / 2}]
        set pin_y [expr {([$pin yMin] + [$pin yMax]) / 2}]
        set box [$inst getBBox]
        if {abs(([$box xMin] + [$box xMax]) / 2 - $pin_x) + abs(([$box yMin] + [$box yMax]) / 2 - $pin_y) <= [database_units $port_buffer_reach]} {
            continue
        }
        set width [expr {[$box xMax] - [$box xMin]}]
        set height [expr {[$box yMax] - [$box yMin]}]
        set x [expr {min(max($pin_x - $width / 2, [$core xMin]), [$core xMax] - $width)}]
        set y [expr {min(max($pin_y - $height / 2, [$core yMin]), [$core yMax] - $height)}]
        $inst setLocation $x $y
        incr moved
    }
    puts "$moved port buffers moved to their pins"
}

# antenna reading of every SRAM input pin: for each pin the layer whose ratio is nearest its limit,
# as {pin net layer ratio limit}, metal layers by side area and cut layers by area. The limit is
# the one without diffusion, except on the net from one of the ECO's pin buffers, which rises from
# the buffer to the pin with no other way up, so that its diffusion counts as the router's check
# reads it.
proc sram_antenna_readings {} {
    global sram_masters antenna_side_limit antenna_cut_limit
    set block [ord::get_db_block]
    set pins [dict create]
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] ni $sram_masters} {
            continue
        }
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {[$iterm getIoType] eq "INPUT" && $net ne "NULL"} {
                dict lappend pins [$net getName] "[$inst getName]/[[$iterm getMTerm] getName]"
            }
        }
    }
    set readings {}
    dict for {name names} $pins {
        set buffered 0
        set gate_area 0.0
        set own_area [dict create]
        foreach iterm [[$block findNet $name] getITerms] {
            if {[$iterm isOutputSignal] && [string match pin_buffer_* [[$iterm getInst] getName]]} {
                set buffered 1
            }
            set model [[$iterm getMTerm] getDefaultAntennaModel]
            if {[$iterm isInputSignal] && $model ne "NULL"} {
                set area [tcl::mathop::+ 0.0 {*}[lmap entry [$model getGateArea] {lindex $entry 0}]]
                set gate_area [expr {$gate_area + $area}]
                dict set own_area "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" $area
            }
        }
        with_output_to_variable text {check_antennas -verbose -net $name}
        set worst [dict create]
        set pin ""
        foreach line [split $text \n] {
            if {[regexp {^\s*Pin:\s+(\S+)} $line - pin]} {
                continue
            }
            if {[regexp {^\s*Layer:\s+(\S+)} $line - layer]} {
                set partial ""
                continue
            }
            if {[regexp {^\s*Partial area ratio:\s+([-0-9.]+)} $line - partial]} {
                continue
            }
            if {$pin ni $names || ![regexp {^\s*Required ratio:\s+([-0-9.]+)\s+\((Gate|Side) area\)} $line - required kind]} {
                continue
            }
            if {$partial eq ""} {
                error "antenna reading of $pin on $layer has no ratio"
            }
            # this reader divides a layer's wire by every gate on the net, where sign-off's reader
            # divided it by the SRAM pin's gate alone (561 against 156 on met4 for a data pin whose
            # net also feeds a scan flop), so the ratio is scaled to the pin's own gate area
            if {![dict exists $own_area $pin] || [dict get $own_area $pin] <= 0.0} {
                error "antenna reading of $pin: the pin has no gate area"
            }
            set partial [expr {$partial * $gate_area / [dict get $own_area $pin]}]
            set cut [expr {[[[ord::get_db] getTech] findLayer $layer] ne "NULL" &&
                [[[[ord::get_db] getTech] findLayer $layer] getType] eq "CUT"}]
            if {$kind eq "Side" || ($cut && $kind eq "Gate")} {
                set limit [expr {$kind eq "Side" ? $antenna_side_limit : $antenna_cut_limit}]
                if {$buffered} {
                    set limit [expr {max($limit, $required)}]
                }
                if {![dict exists $worst $pin] || $partial / $limit > [lindex [dict get $worst $pin] 1] / [lindex [dict get $worst $pin] 2]} {
                    dict set worst $pin [list $layer $partial $limit]
                }
            }
        }
        foreach pin $names {
            if {![dict exists $worst $pin]} {
                error "antenna reading of $name has no entry for $pin"
            }
            lappend readings [list $pin $name {*}[dict get $worst $pin]]
        }
    }
    return $readings
}

# SRAM input pins over the antenna fraction
# every reading goes to the report, worst first, and the pins over the fraction are returned
proc antenna_findings {report_file} {
    global antenna_pin_fraction
    set readings [lsort -decreasing -command {apply {{a b} {
        expr {[lindex $a 3] / [lindex $a 4] < [lindex $b 3] / [lindex $b 4] ? -1 : 1}}}} \
        [sram_antenna_readings]]
    set findings {}
    set stream [open $report_file w]
    puts $stream [format "%-60s %-8s %9s %8s  %s" pin layer ratio limit net]
    foreach reading $readings {
        lassign $reading pin net layer ratio limit
        set over [expr {$ratio > $antenna_pin_fraction * $limit}]
        if {$over} {
            lappend findings $reading
        }
        puts $stream [format "%-60s %-8s %9.2f %8.2f  %s%s" $pin $layer $ratio $limit $net [expr {$over ? "  over" : ""}]]
    }
    puts $stream "pins [llength $readings], over [expr {$antenna_pin_fraction * 100}]% of the limit [llength $findings]"
    close $stream
    puts "sram antennas [file tail $report_file]: [llength $findings] of [llength $readings] pins over [expr {$antenna_pin_fraction * 100}]% of the limit"
    foreach reading $findings {
        puts "  [lindex $reading 0] [lindex $reading 2] [lindex $reading 3] of [lindex $reading 4]"
    }
    return $findings
}

proc read_corner_spef {pattern} {
    global corners
    foreach corner [dict keys $corners] {
        set file [string map [list CORNER $corner] $pattern]
        read_spef -corner $corner $file
        read_spef -corner shift_$corner $file
    }
}

proc plain_name {object} {
    return [string map {\\ "" / .} [$object getName]]
}

proc database_units {microns} {
    return [expr {round($microns * [[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc microns {units} {
    return [expr {double($units) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

# reset synchronizers
# every synchronizer of reset_tree_synchronizers, by name: its flops, the scan multiplexer behind
# the second stage, the multiplexer's output net and the clock pin
proc reset_synchronizers {lane_count} {
    global reset_tree_synchronizers
    set units {}
    foreach pattern $reset_tree_synchronizers {
        if {[string first LANE $pattern] < 0} {
            lappend units $pattern
            continue
        }
        for {set lane 0} {$lane < $lane_count} {incr lane} {
            lappend units [string map [list LANE $lane] $pattern]
        }
    }
    set block [ord::get_db_block]
    set found [dict create]
    foreach inst [$block getInsts] {
        set name [plain_name $inst]
        foreach unit $units {
            set rest [string range $name [string length $unit.] end]
            if {[string equal -length [string length $unit.] $unit. $name] && [regexp {^stage(1|2)\$_DFF_[A-Z0-9]+_$} $rest - stage]} {
                dict set found $unit stage$stage $inst
            }
        }
    }
    set synchronizers [dict create]
    foreach unit $units {
        if {![dict exists $found $unit stage2] || ![dict exists $found $unit stage1]} {
            error "no flops of the reset synchronizer $unit"
        }
        set stage2 [dict get $found $unit stage2]
        set tree [reset_tree_walk [[$stage2 findITerm Q] getNet]]
        set muxes [lmap load [dict get $tree loads] {
            set inst [$load getInst]
            expr {[string match *mux2* [[$inst getMaster] getName]] ? $inst : [continue]}
        }]
        if {[llength $muxes] != 1} {
            error "the reset synchronizer $unit drives [llength $muxes] multiplexers"
        }
        set mux [lindex $muxes 0]
        set output [lindex [lmap iterm [$mux getITerms] {expr {[$iterm isOutputSignal] ? $iterm : [continue]}}] 0]
        dict set synchronizers $unit [dict create driver $mux root [$output getNet] \
            cells [list [dict get $found $unit stage1] $stage2 $mux] \
            clock_pin [$stage2 getName]/CLK]
    }
    return $synchronizers
}

# the loads of a net through its buffers and inverters, with the parity and depth of each
proc reset_tree_walk {net} {
    set loads {}
    set parities {}
    set cells {}
    set nets {}
    set depth 0
    set pending [list [list $net 0 0]]
    while {[llength $pending] > 0} {
        set pending [lassign $pending item]
        lassign $item net parity level
        lappend nets $net
        set depth [expr {max($depth, $level)}]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            if {[regexp {__(clkbuf|bufbuf|buf|clkinv|bufinv|inv|clkdlybuf4s[0-9]+|dlygate4sd[0-9]|dlymetal6s[0-9]s)_[0-9]+$} [[$inst getMaster] getName] - kind] && ![$inst isDoNotTouch]} {
                set output [lindex [lmap pin [$inst getITerms] {expr {[$pin isOutputSignal] ? $pin : [continue]}}] 0]
                if {[$output getNet] ne "NULL"} {
                    lappend cells $inst
                    lappend pending [list [$output getNet] [expr {[string match *inv $kind] ? 1 - $parity : $parity}] [expr {$level + 1}]]
                    continue
                }
            }
            lappend loads $iterm
            lappend parities $parity
        }
    }
    return [dict create loads $loads parities $parities cells $cells nets $nets depth $depth]
}

proc centroid {points} {
    set x 0.0
    set y 0.0
    foreach point $points {
        set x [expr {$x + [lindex $point 0]}]
        set y [expr {$y + [lindex $point 1]}]
    }
    set count [expr {max(1, [llength $points])}]
    return [list [expr {round($x / $count)}] [expr {round($y / $count)}]]
}
