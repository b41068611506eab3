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
# measured at placement
set placement_growth {rx 1.294 tile 1.323 store 1.40 total 1.338 xpos_ports 1.95 esig_ports 1.9}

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
set thread_count 8
set keepout_edge_strip 1.38
set place_density 0.55
set random_seed 1
set max_fanout 20
# synchronisers of the Gray pointer buses, whose launching registers and first stages are each
# placed as one block
set gray_bus_synchronisers {*u_write_pointer_sync *u_read_pointer_sync}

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
set port_buffers_after_repair [dict get {xrc 0 xrc6 1} $configuration]
set split_depth 4
set split_buffer sky130_fd_sc_hd__buf_4
set split_inverter sky130_fd_sc_hd__inv_4
set scan_clock_stage_master sky130_fd_sc_hd__clkbuf_8
set scan_clock_stage_delay 0.3
set scan_clock_stage_spacing 500.0
set hold_margin 0.15
# routed wires come out slower than their estimates, so repairs on the routes keep a margin
set slew_margin 30
set eco_rounds 3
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
# SRAM input pins, as instance/pin patterns, that get a buffer at the pin in the ECO: the
# sign-off antenna check of routed xrc6 databases found the write data of the upper fail-log
# SRAM over its met4 side-area ratio (527.6 and 1314.8 against 400), which the router's own
# check passes, and a diode at the pin did not clear it
set antenna_pins [dict get {xrc {} xrc6 {u_fail_log.u_sram_high.u_macro/din0*}} $configuration]
set pin_buffer sky130_fd_sc_hd__buf_2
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

# one SPEF for each corner, read back for timing
proc extract_corners {folder} {
    global corners extraction_rules design_name
    foreach corner [dict keys $corners] {
        extract_parasitics -ext_model_file [dict get $extraction_rules $corner]
        write_spef $folder/${design_name}_$corner.spef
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
