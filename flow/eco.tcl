source [file join [file dirname [info script]] settings.tcl]

read_stage route
define_modes
use_extraction_rules [dict get $extraction_rules $setup_corner]
set block [ord::get_db_block]
set_thread_count $thread_count
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_routing_layer-$max_routing_layer
set report_dir $build_dir/eco
file mkdir $report_dir
set started [clock seconds]

# sign-off parasitics, one file for each corner with CORNER in its name
read_corner_spef [setting_from_env XRC_SPEF $build_dir/route/${design_name}_CORNER.spef]
read_modes
report_slack $report_dir/before.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/electrical_before.rpt

# setup repair keeps the slack that routing left, because slew repair can rebuild a long net
# with a smaller driver and give back 0.5 ns on a path that still meets timing
set setup_floor [expr {max(0.0, [worst_slack -max -scene $setup_corner])}]

# hold at the fast corner is held to the margin that the stages before repaired to, since they
# repaired on estimated wires and the extracted wires of that corner come out faster
proc misses {} {
    global corners hold_corner hold_margin
    set count 0
    foreach corner [dict keys $corners] {
        set least_hold [expr {$corner eq $hold_corner ? $hold_margin : 0.0}]
        foreach scene [list $corner shift_$corner] {
            if {[worst_slack -max -scene $scene] < 0 || [worst_slack -min -scene $scene] < $least_hold} {
                incr count
            }
        }
    }
    sta::redirect_string_begin
    report_check_types -max_slew -max_capacitance -violators
    return [expr {$count + [regexp -all {VIOLATED} [sta::redirect_string_end]]}]
}

# router violations that a round leaves: the wires of the nets in them are removed and routed
# again, so that extraction reads no short
proc violation_nets {file} {
    set nets {}
    if {[file exists $file]} {
        set stream [open $file]
        foreach {- names} [regexp -all -inline -line {^\s*srcs: (.*)$} [read $stream]] {
            foreach name $names {
                if {[string match net:* $name]} {
                    lappend nets [string range $name 4 end]
                }
            }
        }
        close $stream
    }
    return [lsort -unique $nets]
}

proc clear_violations {report_dir passes} {
    set block [ord::get_db_block]
    for {set pass 1} {$pass <= $passes} {incr pass} {
        set names [violation_nets $report_dir/drc.rpt]
        if {[llength $names] == 0} {
            return
        }
        global_route -start_incremental
        foreach name $names {
            set net [$block findNet $name]
            if {$net ne "NULL" && [$net getWire] ne "NULL"} {
                odb::dbWire_destroy [$net getWire]
            }
        }
        global_route -end_incremental
        detailed_route -output_drc $report_dir/drc.rpt -verbose 1
        puts "cleanup $pass: wires of [llength $names] nets routed again"
    }
}

# wiring faults that the router leaves, such as a loop whose stacked contacts break the
# contact length rule: the wires of their nets are removed and routed again
proc clear_wiring_faults {report_dir passes} {
    global site_width
    set block [ord::get_db_block]
    for {set pass 1} {$pass <= $passes} {incr pass} {
        with_output_to_variable text {check_wiring -verbose}
        set faults [regexp -all -inline -line -- {^[A-Z][a-z]+ (\S+) \S+ \(([-0-9.]+), ([-0-9.]+)\)} $text]
        if {[llength $faults] == 0} {
            return
        }
        global_route -start_incremental
        set nets {}
        set moved {}
        foreach {- name x y} $faults {
            set net [$block findNet $name]
            if {$net eq "NULL"} {
                continue
            }
            lappend nets $net
            # a fault that the same routing left again: the cell whose pin is nearest it moves
            # two sites, so that the router reaches the pin another way
            if {$pass > 1} {
                set nearest {}
                set best 1e12
                foreach iterm [$net getITerms] {
                    lassign [$iterm getAvgXY] ok px py
                    set distance [expr {abs($px - [database_units $x]) + abs($py - [database_units $y])}]
                    if {$ok && $distance < $best && [[$iterm getInst] getPlacementStatus] eq "PLACED"} {
                        set best $distance
                        set nearest [$iterm getInst]
                    }
                }
                if {$nearest ne ""} {
                    lappend moved $nearest
                    lassign [$nearest getLocation] cx cy
                    $nearest setLocation [expr {$cx + 2 * [database_units $site_width]}] $cy
                    foreach other [$nearest getITerms] {
                        if {[$other getNet] ne "NULL" && [[$other getNet] getSigType] ni {POWER GROUND}} {
                            lappend nets [$other getNet]
                        }
                    }
                }
            }
        }
        if {[llength $moved] > 0} {
            set kept {}
            foreach inst [$block getInsts] {
                if {[$inst getPlacementStatus] eq "PLACED" && $inst ni $moved} {
                    $inst setPlacementStatus LOCKED
                    lappend kept $inst
                }
            }
            detailed_placement
            foreach inst $kept {
                $inst setPlacementStatus PLACED
            }
        }
        foreach net [lsort -unique $nets] {
            if {[$net getWire] ne "NULL"} {
                odb::dbWire_destroy [$net getWire]
            }
        }
        global_route -end_incremental
        detailed_route -output_drc $report_dir/drc.rpt -verbose 1
        puts "wiring $pass: wires of [llength [lsort -unique $nets]] nets routed again"
    }
}

# a buffer at each SRAM pin found, just outside the macro's face, drives the pin over a few
# microns, so that the pin's own wire stays far under the limit however the net was routed.
# A clock pin gets a clock buffer, which adds its delay to that SRAM's clock alone.
proc buffer_sram_pins {findings} {
    global block pin_buffer pin_clock_buffer macro_halo row_height decap_masters report_dir route_cleanup_passes tie_master
    remove_fillers
    set_placement_padding -masters $tie_master -left 1 -right 1
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] in $decap_masters} {
            odb::dbInst_destroy $inst
        }
    }
    global_route -start_incremental
    set fixed {}
    set buffers {}
    foreach finding $findings {
        set name [lindex $finding 0]
        set split [string last / $name]
        set inst [$block findInst [string range $name 0 [expr {$split - 1}]]]
        set iterm [$inst findITerm [string range $name [expr {$split + 1}] end]]
        set net [$iterm getNet]
        set master [expr {[$net getSigType] eq "CLOCK" ? $pin_clock_buffer : $pin_buffer}]
        set box [$inst getBBox]
        lassign [$iterm getAvgXY] - x y
        set gap [database_units [expr {$macro_halo + 2 * $row_height}]]
        set faces [list [expr {$y - [$box yMin]}] [list $x [expr {[$box yMin] - $gap}]] \
            [expr {[$box yMax] - $y}] [list $x [expr {[$box yMax] + $gap}]] \
            [expr {$x - [$box xMin]}] [list [expr {[$box xMin] - $gap}] $y] \
            [expr {[$box xMax] - $x}] [list [expr {[$box xMax] + $gap}] $y]]
        set nearest [lindex [lsort -integer -stride 2 -index 0 $faces] 1]
        set count 0
        while {[$block findInst pin_buffer_$count] ne "NULL"} {
            incr count
        }
        set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master] pin_buffer_$count]
        set pin_net [odb::dbNet_create $block pin_net_$count]
        $pin_net setSigType [$net getSigType]
        $buffer setLocation {*}$nearest
        $buffer setPlacementStatus PLACED
        $iterm disconnect
        [$buffer findITerm A] connect $net
        [$buffer findITerm X] connect $pin_net
        $iterm connect $pin_net
        lappend fixed $net $pin_net
        lappend buffers $buffer
    }
    global_connect
    set kept {}
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] eq "PLACED" && $inst ni $buffers} {
            $inst setPlacementStatus LOCKED
            lappend kept $inst
        }
    }
    detailed_placement
    foreach inst $kept {
        $inst setPlacementStatus PLACED
    }
    foreach net $fixed {
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
    global_route -end_incremental
    detailed_route -output_drc $report_dir/drc.rpt -verbose 1
    clear_violations $report_dir $route_cleanup_passes
    clear_wiring_faults $report_dir $route_cleanup_passes
    fill_rows
    check_placement -verbose
    puts "buffers at [llength $buffers] SRAM pins"
}

# SRAM pins of the routed stage
# the rounds below then repair timing with the buffers in place
set written 0
set findings [antenna_findings $report_dir/sram_antenna_route.rpt]

# The read clock of every X-list SRAM gets its pin buffer whatever its antenna reading. The
# read address is made beside the macro and runs round it to port 1's pins, and the buffer's
# delay on clk1 gives those paths about 0.2 ns, which the read data has to spare. Left to the
# antenna rule, which clk1 pins had one changed from build to build.
foreach inst [$block getInsts] {
    set pin "[$inst getName]/clk1"
    if {[string match *u_ring.u_macro [$inst getName]] && [lsearch -exact -index 0 $findings $pin] < 0} {
        lappend findings [list $pin]
    }
}

if {$pin_buffers && [llength $findings] > 0} {
    buffer_sram_pins $findings
    write_stage eco
    extract_corners $report_dir
    set written 1
}

# scan_clk at the routed trees
# the chains were balanced on the tree stage's estimates, and the routed trees read with the
# extracted parasitics differ by build, so the early multiplexers get delay cells here and the
# first round routes them, whether or not timing asks for repair
source $flow_dir/scan_clock_eco.tcl

# rounds
# a round repairs what the last extraction shows and routes the changed nets again; new
# buffers are routed round what is there, and their wires can come out longer than estimated,
# so the extraction after each round decides whether another follows
set round 0
while {([misses] > 0 || ($round == 0 && $scan_clock_changed > 0)) && $round < $eco_rounds} {
    incr round

    # room in the rows
    remove_fillers
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] in $decap_masters} {
            odb::dbInst_destroy $inst
        }
    }
    set before [dict create]
    foreach inst [$block getInsts] {
        dict set before $inst [list [[$inst getMaster] getName] {*}[$inst getLocation]]
    }

    # repair
    global_route -start_incremental
    set_placement_padding -masters $tie_master -left 1 -right 1
    # Slew and capacitance are repaired to the limits themselves, since the rounds read
    # extracted wires. With the route stage's margins the first round of an xrc build rebuilt
    # 79 nets that were within the limits, and their new wires, routed round the old ones, cost
    # X-list port paths that had 1.1 ns of slack up to 1.7 ns.
    repair_nets -slew_margin 0 -cap_margin 0
    repair_timing -setup -setup_margin $setup_floor
    repair_timing -hold -hold_margin $hold_margin {*}[hold_repair_scope]
    buffer_port_nets 1

    # only new and resized cells move
    set kept {}
    foreach inst [$block getInsts] {
        if {[dict exists $before $inst] && [lindex [dict get $before $inst] 0] eq [[$inst getMaster] getName] &&
            [$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend kept $inst
        }
    }
    detailed_placement
    foreach inst $kept {
        $inst setPlacementStatus PLACED
    }

    # the wires of every net at a new, resized or moved cell are routed again
    set changed 0
    foreach inst [$block getInsts] {
        if {[dict exists $before $inst] && [dict get $before $inst] eq [list [[$inst getMaster] getName] {*}[$inst getLocation]]} {
            continue
        }
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
                odb::dbWire_destroy [$net getWire]
                incr changed
            }
        }
    }
    global_route -end_incremental
    puts "round $round: [expr {[llength [$block getInsts]] - [dict size $before]}] cells added, wires of $changed nets removed"

    # incremental route
    repair_antennas $antenna_diode -ratio_margin $antenna_margin
    detailed_placement
    detailed_route -output_drc $report_dir/drc.rpt -verbose 1
    for {set pass 1} {$pass <= $antenna_rounds} {incr pass} {
        if {[check_antennas] == 0} {
            break
        }
        repair_antennas $antenna_diode -ratio_margin $antenna_margin
        detailed_placement
        detailed_route -output_drc $report_dir/drc.rpt -verbose 1
    }
    clear_violations $report_dir $route_cleanup_passes
    clear_wiring_faults $report_dir $route_cleanup_passes
    fill_rows
    check_placement -verbose

    # the database is written before extraction, which drops the router's patches
    write_stage eco
    extract_corners $report_dir
    set written 1
}

# nets over the slew limit after the rounds
# A buffer that repair puts in the channel between two SRAMs can find the channel full and its
# net routed round a macro, in one xrc build 2.0 mm for 150 um, and every round's buffer on it
# went the same way. Such a net is routed again on met3 and met4, whose resistance per length
# is a fifth of met2's and a twentieth of met1's.
sta::redirect_string_begin
report_check_types -max_slew -violators
set slow_nets {}
foreach {- name} [regexp -all -inline -line {^(\S+/\S+)\s+\S+\s+\S+\s+\S+ \(VIOLATED\)} [sta::redirect_string_end]] {
    set split [string last / $name]
    set inst [$block findInst [string range $name 0 [expr {$split - 1}]]]
    if {$inst ne "NULL"} {
        set net [[$inst findITerm [string range $name [expr {$split + 1}] end]] getNet]
        if {$net ne "NULL" && $net ni $slow_nets} {
            lappend slow_nets $net
        }
    }
}
if {[llength $slow_nets] > 0} {
    remove_fillers
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] in $decap_masters} {
            odb::dbInst_destroy $inst
        }
    }
    global_route -start_incremental
    foreach net $slow_nets {
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
    set_routing_layers -signal met3-met4 -clock met3-met4
    global_route -end_incremental
    detailed_route -output_drc $report_dir/drc.rpt -verbose 1 -bottom_routing_layer met3
    set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_routing_layer-$max_routing_layer
    repair_antennas $antenna_diode -ratio_margin $antenna_margin
    detailed_placement
    detailed_route -output_drc $report_dir/drc.rpt -verbose 1
    clear_violations $report_dir $route_cleanup_passes
    clear_wiring_faults $report_dir $route_cleanup_passes
    fill_rows
    check_placement -verbose
    puts "slew: [llength $slow_nets] nets routed again on met3 and met4"
    write_stage eco
    extract_corners $report_dir
    set written 1
}

# SRAM pins after the rounds, whose repairs can lengthen a pin's net again
set findings [antenna_findings $report_dir/sram_antenna_eco.rpt]
if {$pin_buffers && [llength $findings] > 0} {
    buffer_sram_pins $findings
    write_stage eco
    extract_corners $report_dir
    set findings [antenna_findings $report_dir/sram_antenna_final.rpt]
} elseif {!$written} {
    write_stage eco
    extract_corners $report_dir
}

set antennas [check_antennas -report_file $report_dir/antenna.rpt]
set faults [check_wiring]

# reports
report_slack $report_dir/timing.rpt
report_checks -path_delay max -scene $setup_corner -group_path_count 5 -endpoint_path_count 1 \
    -fields {slew capacitance fanout} -digits 3 >> $report_dir/timing.rpt
report_checks -path_delay min -scene $hold_corner -group_path_count 5 -endpoint_path_count 1 \
    -digits 3 >> $report_dir/timing.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/electrical.rpt
set violations 0
if {[file exists $report_dir/drc.rpt]} {
    set stream [open $report_dir/drc.rpt]
    set violations [regexp -all -line {^violation type:} [read $stream]]
    close $stream
}
set stream [open $report_dir/run.rpt w]
puts $stream "rounds $round"
puts $stream "instances [llength [$block getInsts]]"
puts $stream "router violations $violations"
puts $stream "antenna violations $antennas"
puts $stream "wiring faults $faults"
puts $stream "sram antenna pins over [llength $findings]"
puts $stream "run time [expr {[clock seconds] - $started}] s"
close $stream

# the database is taken back, so that make runs the stage again, and the reports stay
if {[llength $findings] > 0} {
    file delete -force $build_dir/eco/$design_name.odb
    error "[llength $findings] SRAM input pins over the antenna fraction (sram_antenna reports in $report_dir)"
}
