source [file join [file dirname [info script]] .. flow settings.tcl]

set report_dir $build_dir/change
set edits_file [setting_from_env XRC_EDITS $root_dir/eco/$configuration.edits]
set hold_margin 30.0
set buffer_masters {sky130_fd_sc_hd__buf_* sky130_fd_sc_hd__clkbuf_* sky130_fd_sc_hd__dlygate* sky130_fd_sc_hd__dlymetal*}
set started [clock seconds]

# the edit list is judged on the database alone, before the views are read
read_db $build_dir/finish/$design_name.odb
set block [ord::get_db_block]
set_thread_count $thread_count

proc refuse {number message} {
    global edits_file
    puts "change: REFUSED $edits_file line $number: $message"
    exit 1
}

# a spare is free while its outputs are open and every input is on a tie net of its group
proc free_spare {inst} {
    global spare_prefix
    if {![string match "${spare_prefix}*" [$inst getName]] || [string match "*_tieoff_*" [$inst getName]]} {
        return 0
    }
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] ni {SIGNAL CLOCK}} {
            continue
        }
        set net [$iterm getNet]
        if {[$iterm isOutputSignal] && $net ne "NULL"} {
            return 0
        }
        if {[$iterm isInputSignal] && ($net eq "NULL" || ![string match "${spare_prefix}*_low_*" [$net getName]])} {
            return 0
        }
    }
    return 1
}

proc signal_pin {inst direction} {
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] in {SIGNAL CLOCK} && [$iterm is${direction}Signal]} {
            return $iterm
        }
    }
    return NULL
}

proc driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return NULL
}

# buffers from net up to source, nearest first, or nothing if other cells or more than eight
# buffers lie between them
proc buffer_chain {net source} {
    global buffer_masters
    set chain {}
    while {$net ne $source} {
        set driving [driver $net]
        set master [expr {$driving eq "NULL" ? "" : [[[$driving getInst] getMaster] getName]}]
        if {[llength $chain] == 8 || [lsearch [lmap pattern $buffer_masters {string match $pattern $master}] 1] < 0} {
            return {}
        }
        lappend chain [$driving getInst]
        set net [[signal_pin [$driving getInst] Input] getNet]
    }
    return $chain
}

proc expand_box {box add} {
    if {$box eq {}} {
        return $add
    }
    lassign $box x_min y_min x_max y_max
    lassign $add a_min b_min a_max b_max
    return [list [expr {min($x_min, $a_min)}] [expr {min($y_min, $b_min)}] [expr {max($x_max, $a_max)}] [expr {max($y_max, $b_max)}]]
}

# edit list
# insert puts free spares, one buffer or a pair of inverters, between a port's pin and the rest of
# its net; bypass takes a cell's input to a net that carries the same signal through buffers
# alone, up or down the chain; layers routes a net again between two layers, with a non-default rule of the block if
# one is named. The change takes only spares and cells of the listed nets, and moves and adds no
# cell.
set edits {}
set taken {}
set layer_range {}
set number 0
set stream [open $edits_file]
foreach line [split [read $stream] "\n"] {
    incr number
    set words [regexp -all -inline {\S+} [lindex [split $line "#"] 0]]
    if {[llength $words] == 0} {
        continue
    }
    set words [lassign $words verb]
    if {!($verb eq "insert" && [llength $words] in {2 3}) && !($verb eq "bypass" && [llength $words] == 3) &&
        !($verb eq "layers" && [llength $words] in {3 4})} {
        refuse $number "an edit reads 'insert PORT SPARE', 'insert PORT SPARE SPARE', 'bypass CELL PIN NET' or 'layers NET BOTTOM TOP', with a rule's name after TOP if wanted, and the change moves and adds no cell"
    }

    # a cell's input moves along its own buffer chain
    if {$verb eq "bypass"} {
        lassign $words name pin net_name
        set inst [$block findInst $name]
        set iterm [expr {$inst eq "NULL" ? "NULL" : [$inst findITerm $pin]}]
        set target [$block findNet $net_name]
        if {$iterm eq "NULL" || ![$iterm isInputSignal] || [$iterm getNet] eq "NULL" || $target eq "NULL"} {
            refuse $number "$name/$pin is not an input of a cell on a net, or $net_name is no net"
        }
        set chain [buffer_chain [$iterm getNet] $target]
        if {$chain eq {}} {
            set chain [buffer_chain $target [$iterm getNet]]
        }
        if {$chain eq {}} {
            refuse $number "$net_name and the net of $name/$pin are not one signal through buffers alone, so $name is not a cell on the listed net"
        }
        lappend edits [list bypass $iterm $target $chain]
        continue
    }

    # the second route takes one layer range, so every layers edit of a list names the same two
    if {$verb eq "layers"} {
        set net [$block findNet [lindex $words 0]]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [$net isSpecial]} {
            refuse $number "[lindex $words 0] is not a signal net of the block"
        }
        set range [lrange $words 1 2]
        set rule NULL
        if {[llength $words] == 4} {
            set rule [$block findNonDefaultRule [lindex $words 3]]
            if {$rule eq "NULL"} {
                refuse $number "[lindex $words 3] is not a non-default rule of the block"
            }
        }
        set levels [lmap name $range {
            set layer [[ord::get_db_tech] findLayer $name]
            expr {$layer eq "NULL" || [$layer getType] ne "ROUTING" ? [continue] : [$layer getRoutingLevel]}
        }]
        if {[llength $levels] != 2 || [lindex $levels 0] > [lindex $levels 1]} {
            refuse $number "[join $range { and }] are not two routing layers, the lower first"
        }
        if {$layer_range ne {} && $layer_range ne $range} {
            refuse $number "every layers edit of a list names the same two layers"
        }
        set layer_range $range
        lappend edits [list layers $net $rule]
        continue
    }

    set port [lindex $words 0]
    set bterm [$block findBTerm $port]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL" || [[$bterm getNet] getSigType] ni {SIGNAL}} {
        refuse $number "$port is not a signal port of the block"
    }

    set cells {}
    foreach name [lrange $words 1 end] {
        set inst [$block findInst $name]
        if {$inst eq "NULL" || ![free_spare $inst] || $name in $taken} {
            refuse $number "$name is not a free spare or a cell on the net of $port"
        }
        lappend taken $name
        lappend cells $inst
    }
    set kinds [lmap inst $cells {regsub {^.*_([a-z0-9]+)_[0-9]+$} [$inst getName] {\1}}]
    if {!([llength $kinds] == 1 && [lindex $kinds 0] in {buf clkbuf}) &&
        !([llength $kinds] == 2 && [lindex $kinds 0] in {inv clkinv} && [lindex $kinds 1] in {inv clkinv})} {
        refuse $number "$port takes one spare buffer or two spare inverters, not [join $kinds { and }]"
    }
    lappend edits [list insert $bterm $cells]
}
close $stream
puts "change: [llength $edits] edits from $edits_file"
file mkdir $report_dir
file delete {*}[glob -nocomplain $report_dir/drc_*.rpt]

# an empty list leaves the finished layout as it is
if {[llength $edits] == 0} {
    foreach name [list $design_name.odb $design_name.def $design_name.v $design_name.gds \
        {*}[lmap corner [dict keys $corners] {string cat ${design_name}_$corner.spef}]] {
        file copy -force $build_dir/finish/$name $report_dir/$name
    }
    set stream [open $report_dir/run.rpt w]
    puts $stream "edits 0"
    puts $stream "nets routed 0"
    close $stream
    exit
}

# views
kit_copies
define_corners {*}[dict keys $corners]
dict for {corner lib} $corners {
    read_liberty -corner $corner $cell_lib_dir/$lib
    foreach master $sram_masters {
        read_liberty -corner $corner $kit_copy_dir/${master}_$corner.lib
    }
}
define_modes
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_routing_layer-$max_routing_layer

# the router moves wires of other nets to make way, so every wire near the nets to be routed is
# taken off its net and stands in as special wiring until the route is done. The router's antenna
# cure can add or take away cells, which the change refuses, so the cell count is checked after it.
proc route_again {nets options drc_file} {
    global block hold_margin
    set region {}
    foreach net $nets {
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
        foreach term [concat [$net getITerms] [$net getBTerms]] {
            set box [$term getBBox]
            set region [expand_box $region [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]]
        }
    }
    set margin [database_units $hold_margin]
    lassign $region x_min y_min x_max y_max
    set held {}
    set shape [odb::new_dbShape]
    set shapes [odb::new_dbWireShapeItr]
    foreach net [$block getNets] {
        set wire [$net getWire]
        if {$wire eq "NULL" || [$net isSpecial] || $net in $nets} {
            continue
        }
        set box [$wire getBBox]
        if {[$box xMax] < $x_min - $margin || [$box yMax] < $y_min - $margin ||
            [$box xMin] > $x_max + $margin || [$box yMin] > $y_max + $margin} {
            continue
        }
        set stand_in [odb::dbSWire_create $net ROUTED]
        $shapes begin $wire
        while {[$shapes next $shape]} {
            if {[$shape isVia]} {
                lassign [$shape getViaXY] x y
                set via [$shape getTechVia]
                if {$via eq "NULL"} {
                    set via [$shape getVia]
                }
                odb::dbSBox_create $stand_in $via $x $y NONE
            } else {
                odb::dbSBox_create $stand_in [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
            }
        }
        $wire detach
        $net setSpecial
        lappend held [list $net $wire]
    }
    puts "change: [llength $nets] nets routed again, [llength $held] nets held"

    set cells [llength [$block getInsts]]
    global_route -end_incremental
    detailed_route -output_drc $drc_file -verbose 1 {*}$options
    if {[llength [$block getInsts]] != $cells} {
        error "the route added [expr {[llength [$block getInsts]] - $cells}] cells"
    }
    foreach entry $held {
        lassign $entry net wire
        $net destroySWires
        $net clearSpecial
        $wire attach $net
    }
}

# connections
global_route -start_incremental
set touched {}
set layered {}
set record [open $report_dir/edits.rpt w]
puts $record [format "%-8s %-36s %-30s %9s %9s %s" edit cell kind "x um" "y um" "pins"]
foreach edit $edits {
    set kind [lindex $edit 0]
    if {$kind eq "layers"} {
        lassign $edit kind net rule
        lappend layered $net
        if {$rule ne "NULL"} {
            $net setNonDefaultRule $rule
        }
        continue
    }
    if {$kind eq "bypass"} {
        lassign $edit kind iterm target chain
        lappend touched [$iterm getNet] $target
        $iterm disconnect
        $iterm connect $target
        set inst [$iterm getInst]
        lassign [$inst getLocation] x y
        puts $record [format "%-8s %-36s %-30s %9.2f %9.2f %s" bypass [$inst getName] [[$inst getMaster] getName] \
            [microns $x] [microns $y] "[[$iterm getMTerm] getName] [$target getName], across [join [lmap cell $chain {$cell getName}] {, }]"]
        continue
    }

    # the pin keeps its net, which now ends at the first spare
    lassign $edit kind bterm cells
    set port [$bterm getName]
    set port_net [$bterm getNet]
    lappend touched $port_net
    foreach inst $cells {
        $inst setDoNotTouch 0
        # the group's tie net stays dont_touch once the spare's input is off it
        foreach iterm [$inst getITerms] {
            set tie [$iterm getNet]
            if {[$iterm isInputSignal] && $tie ne "NULL"} {
                lappend touched $tie
                $tie setDoNotTouch 0
                $iterm disconnect
                $tie setDoNotTouch 1
            }
        }
    }
    set base eco_[string map {[ _ ] {}} $port]
    set inner [odb::dbNet_create $block $base]
    $inner setSigType SIGNAL
    lappend touched $inner
    if {[$bterm getIoType] eq "INPUT"} {
        foreach iterm [$port_net getITerms] {
            $iterm disconnect
            $iterm connect $inner
        }
    } else {
        $bterm disconnect
        $bterm connect $inner
    }
    [signal_pin [lindex $cells 0] Input] connect $port_net
    if {[llength $cells] == 2} {
        set middle [odb::dbNet_create $block ${base}_inverted]
        $middle setSigType SIGNAL
        lappend touched $middle
        [signal_pin [lindex $cells 0] Output] connect $middle
        [signal_pin [lindex $cells 1] Input] connect $middle
        [signal_pin [lindex $cells 1] Output] connect $inner
    } else {
        [signal_pin [lindex $cells 0] Output] connect $inner
    }
    foreach inst $cells {
        lassign [$inst getLocation] x y
        puts $record [format "%-8s %-36s %-30s %9.2f %9.2f %s" insert [$inst getName] [[$inst getMaster] getName] \
            [microns $x] [microns $y] "$port: [[[signal_pin $inst Input] getNet] getName] to [[[signal_pin $inst Output] getNet] getName]"]
    }
}
close $record

# routes
# nets between two layers go last, because the router keeps its lowest layer once given
set touched [lsort -unique $touched]
set first [lmap net $touched {expr {$net in $layered ? [continue] : $net}}]
foreach net $layered {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
if {[llength $first] > 0} {
    route_again $first {} $report_dir/drc_connections.rpt
}
if {[llength $layered] > 0} {
    global_route -start_incremental
    set_routing_layers -signal [join $layer_range -] -clock [join $layer_range -]
    route_again $layered [list -bottom_routing_layer [lindex $layer_range 0]] $report_dir/drc_layers.rpt
    set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_routing_layer-$max_routing_layer
}
set antennas [check_antennas -report_file $report_dir/antenna.rpt]
set faults [check_wiring]
check_placement -verbose

# the database and DEF are written before extraction, which drops the router's patches
write_stage change
write_verilog -remove_cells [concat $decap_masters $fill_masters $tap_master] $report_dir/$design_name.v
extract_corners $report_dir
read_modes
report_slack $report_dir/timing.rpt

# GDS
set lefs [list $tech_lef $cell_lef]
set layouts [list $platform_dir/gds/sky130_fd_sc_hd.gds]
foreach master $sram_masters {
    lappend lefs $kit_copy_dir/$master.lef
    lappend layouts $sram_dir/gds/$master.gds
}
exec klayout -zz -r $flow_dir/stream_gds.py -rd layout_def=$report_dir/$design_name.def \
    -rd out=$report_dir/$design_name.gds -rd tech=$platform_dir/sky130hd.lyt \
    -rd lefs=[join $lefs] -rd gds=[join $layouts] >& $report_dir/stream_gds.log

# report
set violations 0
foreach file [glob -nocomplain $report_dir/drc_*.rpt] {
    set stream [open $file]
    incr violations [regexp -all -line {^violation type:} [read $stream]]
    close $stream
}
set routed [lsort -unique [concat $touched $layered]]
set stream [open $report_dir/run.rpt w]
puts $stream "edits [llength $edits]"
puts $stream "nets routed [llength $routed]"
foreach net $routed {
    puts $stream "  [$net getName]"
}
puts $stream "router violations $violations"
puts $stream "antenna violations $antennas"
puts $stream "wiring faults $faults"
puts $stream "run time [expr {[clock seconds] - $started}] s"
close $stream
if {$violations > 0 || $antennas > 0 || $faults > 0} {
    file delete -force $report_dir/$design_name.odb
    error "the change left $violations router violations, $antennas antenna violations and $faults wiring faults"
}
