source [file join [file dirname [info script]] settings.tcl]

set report_dir $build_dir/change
file mkdir $report_dir
set edits_file [setting_from_env XRC_EDITS $root_dir/eco/$configuration.edits]
set hold_margin 30.0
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

proc expand_box {box add} {
    if {$box eq {}} {
        return $add
    }
    lassign $box x_min y_min x_max y_max
    lassign $add a_min b_min a_max b_max
    return [list [expr {min($x_min, $a_min)}] [expr {min($y_min, $b_min)}] [expr {max($x_max, $a_max)}] [expr {max($y_max, $b_max)}]]
}

proc spare_pin {inst direction} {
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] in {SIGNAL CLOCK} && [$iterm is${direction}Signal]} {
            return $iterm
        }
    }
    return NULL
}

# edit list
# an insert puts free spares, one buffer or a pair of inverters, between a port's pin and the
# rest of its net, and a layers edit routes a port's net again between two layers; the change
# takes only spares and the listed nets, and moves and adds no cell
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
    set words [lassign $words verb port]
    if {!($verb eq "insert" && [llength $words] in {1 2}) && !($verb eq "layers" && [llength $words] == 2)} {
        refuse $number "an edit reads 'insert PORT SPARE', 'insert PORT SPARE SPARE' or 'layers PORT BOTTOM TOP', and the change moves and adds no cell"
    }
    set bterm [$block findBTerm $port]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL" || [[$bterm getNet] getSigType] ni {SIGNAL}} {
        refuse $number "$port is not a signal port of the block"
    }

    # the route takes one layer range, so a list routes either all its nets between the same two
    # layers or all of them on every signal layer
    if {$verb eq "layers"} {
        lassign $words bottom top
        set levels [lmap name $words {
            set layer [[ord::get_db_tech] findLayer $name]
            expr {$layer eq "NULL" || [$layer getType] ne "ROUTING" ? [continue] : [$layer getRoutingLevel]}
        }]
        if {[llength $levels] != 2 || [lindex $levels 0] > [lindex $levels 1]} {
            refuse $number "$bottom and $top are not two routing layers, the lower first"
        }
        if {([llength $edits] > 0 && $layer_range eq {}) || ($layer_range ne {} && $layer_range ne $words)} {
            refuse $number "a list routes every net between the same two layers or none"
        }
        set layer_range $words
        lappend edits [list $port {}]
        continue
    }
    if {$layer_range ne {}} {
        refuse $number "a list routes every net between the same two layers or none"
    }
    set cells {}
    foreach name $words {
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
    lappend edits [list $port $cells]
}
close $stream
puts "change: [llength $edits] edits from $edits_file"

# an empty list leaves the finished layout as it is
set outputs [list $design_name.odb $design_name.def $design_name.v $design_name.gds \
    {*}[lmap corner [dict keys $corners] {string cat ${design_name}_$corner.spef}]]
if {[llength $edits] == 0} {
    foreach name $outputs {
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

# edits
global_route -start_incremental
set touched {}
set record [open $report_dir/spares_used.rpt w]
puts $record [format "%-28s %-28s %9s %9s %-24s %s" spare cell "x um" "y um" port "net driven"]
foreach edit $edits {
    lassign $edit port cells
    set bterm [$block findBTerm $port]
    set port_net [$bterm getNet]
    lappend touched $port_net
    if {$cells eq {}} {
        continue
    }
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

    # the pin keeps its net, which now ends at the first spare
    set base eco_[string map {[ _ ] {}} $port]
    set inner [odb::dbNet_create $block $base]
    $inner setSigType SIGNAL
    lappend touched $inner
    if {[$bterm getIoType] eq "INPUT"} {
        foreach iterm [$port_net getITerms] {
            $iterm disconnect
            $iterm connect $inner
        }
        set first_net $port_net
        set last_net $inner
    } else {
        $bterm disconnect
        $bterm connect $inner
        set first_net $port_net
        set last_net $inner
    }
    [spare_pin [lindex $cells 0] Input] connect $first_net
    if {[llength $cells] == 2} {
        set middle [odb::dbNet_create $block ${base}_inverted]
        $middle setSigType SIGNAL
        lappend touched $middle
        [spare_pin [lindex $cells 0] Output] connect $middle
        [spare_pin [lindex $cells 1] Input] connect $middle
        [spare_pin [lindex $cells 1] Output] connect $last_net
    } else {
        [spare_pin [lindex $cells 0] Output] connect $last_net
    }
    foreach inst $cells {
        lassign [$inst getLocation] x y
        set driven [[[spare_pin $inst Output] getNet] getName]
        puts $record [format "%-28s %-28s %9.2f %9.2f %-24s %s" [$inst getName] [[$inst getMaster] getName] \
            [microns $x] [microns $y] $port $driven]
    }
}
close $record

# only the touched nets are routed again
set touched [lsort -unique $touched]
set region {}
foreach net $touched {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
    foreach term [concat [$net getITerms] [$net getBTerms]] {
        set box [$term getBBox]
        set region [expand_box $region [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]]
    }
}

# the router moves wires of other nets to make way, so every wire near the touched nets is
# taken off its net and stands in as special wiring until the route is done
set margin [database_units $hold_margin]
lassign $region x_min y_min x_max y_max
set region [list [expr {$x_min - $margin}] [expr {$y_min - $margin}] [expr {$x_max + $margin}] [expr {$y_max + $margin}]]
set held {}
set shape [odb::new_dbShape]
set shapes [odb::new_dbWireShapeItr]
foreach net [$block getNets] {
    set wire [$net getWire]
    if {$wire eq "NULL" || [$net isSpecial] || $net in $touched} {
        continue
    }
    set box [$wire getBBox]
    if {[$box xMax] < [lindex $region 0] || [$box yMax] < [lindex $region 1] ||
        [$box xMin] > [lindex $region 2] || [$box yMin] > [lindex $region 3]} {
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
puts "change: [llength $touched] nets routed again, [llength $held] nets held"

set cells [llength [$block getInsts]]
set route_options {}
if {$layer_range ne {}} {
    set_routing_layers -signal [join $layer_range -] -clock [join $layer_range -]
    set route_options [list -bottom_routing_layer [lindex $layer_range 0]]
}
global_route -end_incremental
detailed_route -output_drc $report_dir/drc.rpt -verbose 1 {*}$route_options
if {[llength [$block getInsts]] != $cells} {
    error "the route added [expr {[llength [$block getInsts]] - $cells}] cells"
}

# held wires back on their nets
foreach entry $held {
    lassign $entry net wire
    $net destroySWires
    $net clearSpecial
    $wire attach $net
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
if {[file exists $report_dir/drc.rpt]} {
    set stream [open $report_dir/drc.rpt]
    set violations [regexp -all -line {^violation type:} [read $stream]]
    close $stream
}
set stream [open $report_dir/run.rpt w]
puts $stream "edits [llength $edits]"
puts $stream "nets routed [llength $touched]"
foreach net $touched {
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
