source [file join [file dirname [file normalize [info script]]] .. flow settings.tcl]

set def_file [setting_from_env XRC_CHECK_DEF $build_dir/place/$design_name.def]
# the whole core is held within 2 points of the target on both sides, and each guide below the
# same ceiling and above a floor that only an outline not sized from the netlist would miss
set region_tolerance 0.02
set region_floor 0.45
set pin_span_core 50.0
# the specification's outline of each configuration, in um2
set outline_limit [dict get {xrc 4.25e6 xrc6 5.8e6} $configuration]

set passed 0
set failed 0
proc verdict {ok name detail} {
    global passed failed
    if {$ok} {
        incr passed
        puts [format "pass  %-28s %s" $name $detail]
    } else {
        incr failed
        puts [format "FAIL  %-28s %s" $name $detail]
    }
}

# the flow's settings
verdict [expr {$utilisation_target <= 0.55}] settings.utilisation [format "target %.0f %%" [expr {100 * $utilisation_target}]]
verdict [expr {$aspect_ratio == 1.2}] settings.aspect "$aspect_ratio"
verdict [expr {$keepout_size == 350.0}] settings.keepout "$keepout_size um"
verdict [expr {$macro_channel >= 60.0}] settings.channel "$macro_channel um"
verdict [expr {$min_routing_layer eq "met1" && $max_routing_layer eq "met4"}] settings.routing_layers \
    "$min_routing_layer to $max_routing_layer"
verdict [expr {$scan_chain_count == 16 && $scan_balance_limit <= 0.05}] settings.scan \
    "$scan_chain_count chains within [expr {100 * $scan_balance_limit}] %"

kit_copies
read_lef $tech_lef
read_lef $cell_lef
foreach master $sram_masters {
    read_lef $kit_copy_dir/$master.lef
}
if {[catch {read_def $def_file} message]} {
    verdict 0 read "$def_file: $message"
    puts "check_floorplan: $passed passed, $failed failed"
    exit 1
}
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]

proc box_of {rect} {
    return [list [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
}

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

proc um {value} {
    global units
    return [expr {double($value) / $units}]
}

# outline
lassign [box_of [$block getDieArea]] die_x1 die_y1 die_x2 die_y2
set die_width [um [expr {$die_x2 - $die_x1}]]
set die_height [um [expr {$die_y2 - $die_y1}]]
set ratio [expr {$die_width / $die_height}]
verdict [expr {abs($ratio - $aspect_ratio) <= 0.01}] outline.aspect [format "%.1f x %.1f um, %.3f : 1" $die_width $die_height $ratio]
verdict [expr {$die_width * $die_height <= $outline_limit}] outline.area [format "%.2f mm2 of %.2f" [expr {$die_width * $die_height / 1e6}] [expr {$outline_limit / 1e6}]]

# keep-out
set keepout [list $die_x1 $die_y1 [expr {$die_x1 + round($keepout_size * $units)}] [expr {$die_y1 + round($keepout_size * $units)}]]
set intruders {}
foreach inst [$block getInsts] {
    if {[$inst isPlaced] && [overlap [box_of [$inst getBBox]] $keepout] ne ""} {
        lappend intruders [$inst getName]
    }
}
foreach row [$block getRows] {
    if {[overlap [box_of [$row getBBox]] $keepout] ne ""} {
        lappend intruders "row [$row getName]"
    }
}
foreach net [$block getNets] {
    foreach swire [$net getSWires] {
        foreach shape [$swire getWires] {
            if {[overlap [box_of $shape] $keepout] ne ""} {
                lappend intruders "[$net getName] on [[$shape getTechLayer] getName]"
                break
            }
        }
    }
}
foreach bterm [$block getBTerms] {
    foreach pin [$bterm getBPins] {
        foreach shape [$pin getBoxes] {
            if {[overlap [box_of $shape] $keepout] ne ""} {
                lappend intruders "port [$bterm getName]"
            }
        }
    }
}
verdict [expr {[llength $intruders] == 0}] keepout.empty "[llength $intruders] objects [lrange $intruders 0 4]"

set blocked 0
foreach blockage [$block getBlockages] {
    if {![$blockage isSoft] && [area [overlap [box_of [$blockage getBBox]] $keepout]] == [area $keepout]} {
        set blocked 1
    }
}
set obstructed {}
foreach obstruction [$block getObstructions] {
    if {[area [overlap [box_of [$obstruction getBBox]] $keepout]] == [area $keepout]} {
        lappend obstructed [[[$obstruction getBBox] getTechLayer] getName]
    }
}
set routing_layers {}
foreach layer [[ord::get_db_tech] getLayers] {
    if {[$layer getType] eq "ROUTING"} {
        lappend routing_layers [$layer getName]
    }
}
set open_layers {}
foreach layer $routing_layers {
    if {$layer ni $obstructed} {
        lappend open_layers $layer
    }
}
verdict [expr {$blocked && [llength $open_layers] == 0}] keepout.blockage \
    "placement [expr {$blocked ? "blocked" : "open"}], layers open: [join $open_layers { }]"

# utilisation over the free rows of each guide and of the core
set rows [lmap row [$block getRows] {box_of [$row getBBox]}]
set blockages [lmap blockage [$block getBlockages] {box_of [$blockage getBBox]}]
set cells {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] eq "CORE_SPACER" || ![$inst isPlaced]} {
        continue
    }
    lassign [box_of [$inst getBBox]] x1 y1 x2 y2
    lappend cells [list [expr {($x1 + $x2) / 2}] [expr {($y1 + $y2) / 2}] [expr {double([$master getWidth]) * [$master getHeight]}]]
}
set regions {}
foreach region [$block getRegions] {
    lappend regions [$region getName] [lmap box [$region getBoundaries] {box_of $box}]
}
set guides [llength [lsearch -all -regexp [dict keys $regions] {^(rx|tile)[0-9]+$}]]
set lane_count [llength [lsearch -all -glob [lmap bterm [$block getBTerms] {$bterm getName}] {rx_clk\[*}]]
verdict [expr {$lane_count >= 3 && $guides == 2 * $lane_count}] guides.count "$guides guides for $lane_count lanes"
lappend regions core [list [box_of [$block getCoreArea]]]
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
    set share [expr {$free > 0 ? $used / $free : 1.0}]
    if {$name eq "core"} {
        set ok [expr {abs($share - $utilisation_target) <= $region_tolerance}]
    } else {
        # a guide far under the target means an outline that was not reset from the placed area
        set ok [expr {$share <= $utilisation_target + $region_tolerance && $share >= $region_floor}]
    }
    verdict $ok utilisation.$name [format "%.1f %%" [expr {100 * $share}]]
}

# pins
proc pin_place {name} {
    global die_x1 die_y1 die_x2 die_y2
    set bterm [[ord::get_db_block] findBTerm $name]
    if {$bterm eq "NULL" || [llength [$bterm getBPins]] == 0} {
        return {}
    }
    lassign [box_of [[lindex [$bterm getBPins] 0] getBBox]] x1 y1 x2 y2
    set layer [[[lindex [[lindex [$bterm getBPins] 0] getBoxes] 0] getTechLayer] getName]
    if {$x1 <= $die_x1} {
        set side west
    } elseif {$x2 >= $die_x2} {
        set side east
    } elseif {$y1 <= $die_y1} {
        set side south
    } elseif {$y2 >= $die_y2} {
        set side north
    } else {
        set side inside
    }
    return [list $side [expr {($x1 + $x2) / 2}] [expr {($y1 + $y2) / 2}] $layer]
}

set wrong {}
set pin_layers {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    set name [$bterm getName]
    set place [pin_place $name]
    if {$place eq ""} {
        lappend wrong "$name unplaced"
        continue
    }
    lassign $place side x y layer
    dict set pin_layers $layer 1
    switch -glob $name {
        rx_clk* - rx_rst_n* - lane_data* {set expected west}
        xpos_* - esig_* {set expected north}
        res_* {set expected east}
        default {set expected south}
    }
    if {$side ne $expected} {
        lappend wrong "$name $side"
    }
    if {[string match scan_* $name] || $name eq "test_mode"} {
        if {[um $x] > $die_width / 2} {
            lappend wrong "$name east of the middle"
        }
    }
    if {$name in {core_clk core_rst_n}} {
        if {[um $x] < $keepout_size || [um $x] > $keepout_size + $pin_span_core} {
            lappend wrong "$name [format %.1f [um $x]] um from the west edge"
        }
    }
}
verdict [expr {[llength $wrong] == 0}] pins.sides "[llength $wrong] misplaced [lrange $wrong 0 4]"
set high_layers {}
dict for {layer -} $pin_layers {
    if {[lsearch $routing_layers $layer] > [lsearch $routing_layers $max_routing_layer]} {
        lappend high_layers $layer
    }
}
verdict [expr {[llength $high_layers] == 0}] pins.layers "[join [dict keys $pin_layers] { }]"

set previous_top -1
set order_faults {}
for {set lane 0} {$lane < $lane_count} {incr lane} {
    set names [list "rx_clk\[$lane\]" "rx_rst_n\[$lane\]"]
    for {set bit 0} {$bit < 16} {incr bit} {
        lappend names "lane_data\[[expr {16 * $lane + $bit}]\]"
    }
    set ys {}
    foreach name $names {
        set place [pin_place $name]
        if {$place ne ""} {
            lappend ys [lindex $place 2]
        }
    }
    if {[llength $ys] != [llength $names]} {
        lappend order_faults "lane $lane has [llength $ys] of [llength $names] pins"
    }
    if {[llength $ys] == 0} {
        continue
    }
    set bottom [tcl::mathfunc::min {*}$ys]
    if {$bottom <= $previous_top} {
        lappend order_faults "lane $lane below lane [expr {$lane - 1}]"
    }
    set previous_top [tcl::mathfunc::max {*}$ys]
}
verdict [expr {[llength $order_faults] == 0}] pins.lane_order "[join $order_faults {, }]"

# macros
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros $inst
    }
}
verdict [expr {[llength $macros] == $lane_count + 4}] macros.count "[llength $macros]"
set orientations {}
foreach inst $macros {
    if {[$inst getOrient] ni [list $macro_orientation $head_orientation] || ![$inst isPlaced]} {
        lappend orientations "[$inst getName] [$inst getOrient]"
    }
}
verdict [expr {[llength $orientations] == 0}] macros.orientation "[join $orientations {, }]"

set obstacles [list $keepout]
foreach inst $macros {
    lappend obstacles [box_of [$inst getBBox]]
}
set channel [expr {round($macro_channel * $units)}]
set narrow {}
foreach inst $macros {
    lassign [box_of [$inst getBBox]] x1 y1 x2 y2
    set gaps [list west [expr {$x1 - $die_x1}] east [expr {$die_x2 - $x2}] south [expr {$y1 - $die_y1}] north [expr {$die_y2 - $y2}]]
    foreach other $obstacles {
        lassign $other ox1 oy1 ox2 oy2
        if {$other eq [list $x1 $y1 $x2 $y2]} {
            continue
        }
        if {$oy1 < $y2 && $oy2 > $y1} {
            if {$ox2 <= $x1} {
                dict set gaps west [expr {min([dict get $gaps west], $x1 - $ox2)}]
            } elseif {$ox1 >= $x2} {
                dict set gaps east [expr {min([dict get $gaps east], $ox1 - $x2)}]
            }
        }
        if {$ox1 < $x2 && $ox2 > $x1} {
            if {$oy2 <= $y1} {
                dict set gaps south [expr {min([dict get $gaps south], $y1 - $oy2)}]
            } elseif {$oy1 >= $y2} {
                dict set gaps north [expr {min([dict get $gaps north], $oy1 - $y2)}]
            }
        }
    }
    dict for {face gap} $gaps {
        if {$gap < $channel} {
            lappend narrow "[$inst getName] $face [format %.1f [um $gap]] um"
        }
    }
}
verdict [expr {[llength $narrow] == 0}] macros.channels "[llength $narrow] faces under $macro_channel um [lrange $narrow 0 3]"

set misplaced {}
foreach inst $macros {
    set name [plain_name $inst]
    lassign [box_of [$inst getBBox]] x1 y1 x2 y2
    set centre_x [expr {($x1 + $x2) / 2.0 / ($die_x2 - $die_x1)}]
    set centre_y [expr {($y1 + $y2) / 2.0 / ($die_y2 - $die_y1)}]
    if {[string match u_expected_store.* $name] && ($centre_x < 0.5 || $centre_y < 0.5)} {
        lappend misplaced "$name not north-east"
    }
    if {[string match u_fail_log.* $name] && $centre_y > 0.5} {
        lappend misplaced "$name not on the south side"
    }
    if {[regexp {^gen_lane\[([0-9]+)\]\.} $name - lane]} {
        set region [$block findRegion tile$lane]
        set covered 0.0
        if {$region ne "NULL"} {
            foreach box [$region getBoundaries] {
                set covered [expr {$covered + [area [overlap [box_of $box] [list $x1 $y1 $x2 $y2]]]}]
            }
        }
        set inside [expr {$covered == [area [list $x1 $y1 $x2 $y2]]}]
        if {!$inside} {
            lappend misplaced "$name outside tile$lane"
        }
    }
}
verdict [expr {[llength $misplaced] == 0}] macros.places "[join $misplaced {, }]"

# scan chains
proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    foreach bterm [$net getBTerms] {
        return $bterm
    }
    return NULL
}

proc repeater {inst} {
    set master [[$inst getMaster] getName]
    if {[regexp {__(inv|clkinv|bufinv)[a-z0-9]*_[0-9]+$} $master]} {
        return inverter
    }
    if {[regexp {__(buf|clkbuf|dlygate|dlymetal|clkdlybuf)[a-z0-9]*_[0-9]+$} $master]} {
        return buffer
    }
    return ""
}

# driver of a pin's net, looking through repeaters, which must not invert in all
proc source_of {iterm} {
    set net [$iterm getNet]
    set inverted 0
    while {$net ne "NULL"} {
        set driver [driver_of $net]
        if {$driver eq "NULL" || [string match *dbBTerm* $driver]} {
            break
        }
        set inst [$driver getInst]
        set kind [repeater $inst]
        if {$kind eq ""} {
            break
        }
        if {$kind eq "inverter"} {
            set inverted [expr {!$inverted}]
        }
        set net [[$inst findITerm A] getNet]
    }
    if {$net eq "NULL" || $inverted} {
        return NULL
    }
    return $driver
}

proc clock_root {iterm} {
    global scan_clock_mux_pattern
    set net [$iterm getNet]
    for {set depth 0} {$net ne "NULL" && $depth < 64} {incr depth} {
        set driver [driver_of $net]
        if {$driver eq "NULL" || [string match *dbBTerm* $driver]} {
            return [$net getName]
        }
        set inst [$driver getInst]
        set name [plain_name $inst]
        foreach pattern $scan_clock_mux_pattern {
            if {[string match $pattern $name]} {
                return [$net getName]
            }
        }
        set input [$inst findITerm CLK]
        if {$input eq "NULL"} {
            set input [$inst findITerm A]
        }
        if {$input eq "NULL"} {
            return [$net getName]
        }
        set net [$input getNet]
    }
    return NULL
}

proc port_name {object} {
    if {[string match *dbBTerm* $object]} {
        return [$object getName]
    }
    return ""
}

set scan_flops [dict create]
foreach inst [$block getInsts] {
    if {[$inst findITerm SCD] ne "NULL"} {
        dict set scan_flops $inst 0
    }
}
set lengths {}
set chain_faults {}
for {set chain 0} {$chain < $scan_chain_count} {incr chain} {
    set port [$block findBTerm "scan_out\[$chain\]"]
    if {$port eq "NULL" || [$port getNet] eq "NULL"} {
        lappend chain_faults "scan_out\[$chain\] missing"
        lappend lengths 0
        continue
    }
    set gate [driver_of [$port getNet]]
    if {$gate eq "NULL" || [string match *dbBTerm* $gate] || ![string match *and2* [[[$gate getInst] getMaster] getName]]} {
        lappend chain_faults "scan_out\[$chain\] not gated"
        lappend lengths 0
        continue
    }
    set gate [$gate getInst]
    set tail NULL
    set gated 0
    foreach pin {A B} {
        set source [source_of [$gate findITerm $pin]]
        if {[port_name $source] eq "test_mode"} {
            set gated 1
        } elseif {$source ne "NULL" && ![string match *dbBTerm* $source]} {
            set tail $source
        }
    }
    if {!$gated || $tail eq "NULL"} {
        lappend chain_faults "scan_out\[$chain\] not gated by test_mode"
        lappend lengths 0
        continue
    }
    if {[string match $synchroniser_first_stage [plain_name [$tail getInst]]]} {
        lappend chain_faults "chain $chain ends on [plain_name [$tail getInst]]"
    }

    # walk back to scan_in, noting each flop's tree and each latch
    set members {}
    set source $tail
    set steps 0
    while {$source ne "NULL" && ![string match *dbBTerm* $source] && $steps < 100000} {
        set inst [$source getInst]
        if {[dict exists $scan_flops $inst]} {
            if {[dict get $scan_flops $inst]} {
                lappend chain_faults "[plain_name $inst] in two chains"
                break
            }
            dict set scan_flops $inst 1
            lappend members [list flop $inst [clock_root [$inst findITerm [expr {[$inst findITerm CLK] ne "NULL" ? "CLK" : "CLK_N"}]]]]
            set source [source_of [$inst findITerm SCD]]
        } elseif {[string match *dlxtn* [[$inst getMaster] getName]]} {
            lappend members [list latch $inst [clock_root [$inst findITerm GATE_N]]]
            set source [source_of [$inst findITerm D]]
        } else {
            lappend chain_faults "chain $chain passes [plain_name $inst]"
            break
        }
        incr steps
    }
    if {[port_name $source] ne "scan_in\[$chain\]"} {
        set last_inst [expr {$members eq "" ? "the gate" : [plain_name [lindex $members end 1]]}]
        lappend chain_faults "chain $chain ends at [expr {$source eq "NULL" ? "nothing" : [port_name $source]}] behind $last_inst"
    }

    # in shift order, a change of tree needs a latch on the launching tree
    set members [lreverse $members]
    set flops 0
    set previous {}
    set latch_tree {}
    foreach member $members {
        lassign $member kind inst tree
        if {$kind eq "latch"} {
            set latch_tree $tree
            continue
        }
        incr flops
        if {$previous ne "" && $tree ne $previous && $latch_tree ne $previous} {
            lappend chain_faults "chain $chain passes from $previous to $tree at [plain_name $inst] without a lockup latch"
        }
        set previous $tree
        set latch_tree {}
    }
    lappend lengths $flops
}
set unchained 0
dict for {inst seen} $scan_flops {
    if {!$seen} {
        incr unchained
    }
}
if {$unchained > 0} {
    lappend chain_faults "$unchained scan flops in no chain"
}
set longest [tcl::mathfunc::max {*}$lengths]
set shortest [tcl::mathfunc::min {*}$lengths]
set spread [expr {$longest > 0 ? double($longest - $shortest) / $longest : 1.0}]
verdict [expr {[llength $chain_faults] == 0}] scan.chains "[llength $chain_faults] faults [lrange $chain_faults 0 3]"
verdict [expr {$shortest > 0 && $spread <= $scan_balance_limit}] scan.balance \
    [format "%d to %d flops, %.1f %%" $shortest $longest [expr {100 * $spread}]]

set loose 0
dict for {inst seen} $scan_flops {
    if {[port_name [source_of [$inst findITerm SCE]]] ne "scan_en"} {
        incr loose
    }
}
verdict [expr {$loose == 0}] scan.enable "$loose scan flops off scan_en"

# signal wires above the routing layers, read from the DEF's own text
set stream [open $def_file]
set in_nets 0
set high_wires 0
set high_layer_names [lrange $routing_layers [expr {[lsearch $routing_layers $max_routing_layer] + 1}] end]
while {[gets $stream line] >= 0} {
    if {[string match "NETS *" $line]} {
        set in_nets 1
    } elseif {[string match "END NETS*" $line]} {
        set in_nets 0
    } elseif {$in_nets} {
        foreach layer $high_layer_names {
            if {[string first " $layer " $line] >= 0} {
                incr high_wires
            }
        }
    }
}
close $stream
verdict [expr {$high_wires == 0}] routing.layers "$high_wires signal wires above $max_routing_layer"

puts "check_floorplan: $passed passed, $failed failed"
exit [expr {$failed > 0}]
