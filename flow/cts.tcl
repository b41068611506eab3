source [file join [file dirname [info script]] settings.tcl]

read_stage place
read_timing
# estimates follow the slow corner's extraction rules from here on
use_extraction_rules [dict get $extraction_rules $setup_corner]
set block [ord::get_db_block]
set_thread_count $thread_count
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_routing_layer-$max_routing_layer
set report_dir $build_dir/cts
file mkdir $report_dir
set started [clock seconds]

# clock gates
# a gate with more registers than clock_gate_fanout is copied, on the same clock and enables,
# once for each group of registers, the groups taken by place in strips
proc groups_by_place {iterms size} {
    set items [lmap iterm $iterms {list $iterm {*}[[$iterm getInst] getLocation]}]
    set count [llength $items]
    set strips [expr {max(1, int(round(sqrt(double($count) / $size))))}]
    set per_strip [expr {($count + $strips - 1) / $strips}]
    set items [lsort -integer -index 1 $items]
    set groups {}
    for {set first 0} {$first < $count} {incr first $per_strip} {
        set strip [lsort -integer -index 2 [lrange $items $first [expr {$first + $per_strip - 1}]]]
        set pieces [expr {([llength $strip] + $size - 1) / $size}]
        set per_piece [expr {([llength $strip] + $pieces - 1) / $pieces}]
        for {set start 0} {$start < [llength $strip]} {incr start $per_piece} {
            lappend groups [lmap item [lrange $strip $start [expr {$start + $per_piece - 1}]] {lindex $item 0}]
        }
    }
    return $groups
}

set gate_master [[ord::get_db] findMaster $clock_gate_master]
# spare gates, whose outputs are open, are left as they are
set gates [lmap inst [$block getInsts] {
    expr {[$inst findITerm GCLK] ne "NULL" && [[$inst findITerm GCLK] getNet] ne "NULL" ? $inst : [continue]}
}]
set copies 0
foreach gate $gates {
    $gate swapMaster $gate_master
    set gated_net [[$gate findITerm GCLK] getNet]
    set sinks [lmap iterm [$gated_net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
    if {[llength $sinks] <= $clock_gate_fanout} {
        continue
    }
    set part 0
    foreach group [groups_by_place $sinks $clock_gate_fanout] {
        incr part
        set x 0
        set y 0
        foreach iterm $group {
            lassign [[$iterm getInst] getLocation] sink_x sink_y
            incr x $sink_x
            incr y $sink_y
        }
        set x [expr {$x / [llength $group]}]
        set y [expr {$y / [llength $group]}]
        if {$part == 1} {
            $gate setLocation $x $y
            continue
        }
        set copy [odb::dbInst_create $block $gate_master "[$gate getName]_$part"]
        foreach pin {CLK GATE SCE} {
            [$copy findITerm $pin] connect [[$gate findITerm $pin] getNet]
        }
        set net [odb::dbNet_create $block "[$gated_net getName]_$part"]
        $net setSigType CLOCK
        [$copy findITerm GCLK] connect $net
        foreach iterm $group {
            $iterm disconnect
            $iterm connect $net
        }
        $copy setLocation $x $y
        $copy setPlacementStatus PLACED
        incr copies
    }
}
puts "[llength $gates] clock gates, $copies copies"
detailed_placement

# trees
# built from the clock ports: the placed trunk is kept, since its cells are dont_touch, and one
# tree below its last stage balances gated and free registers alike; given the trunk's tap
# and the gated nets by -clk_nets, the tree builder built each net apart and left 2.8 ns of skew
estimate_parasitics -placement
# the clock multiplexers are not copied, since the scan clock is balanced at their inputs
clock_tree_synthesis -buf_list $clock_tree_cells -sink_clustering_size $clock_cluster_size \
    {*}[clock_tree_bounds $clock_max_skew $clock_leaf_slew]
source $flow_dir/scan_clock.tcl

# synchroniser inputs off the deep trees
# a reset that is passed into another domain reached that domain's first synchroniser stage
# as a leaf of its own reset tree, twenty buffers deep, which broke the crossing bound; every
# first stage fed through such a chain is given a buffer of its own on the chain's root net
proc chain_root {iterm} {
    set net [$iterm getNet]
    set depth 0
    set inversions 0
    while {$net ne "NULL"} {
        set driver NULL
        foreach pin [$net getITerms] {
            if {[$pin isOutputSignal]} {
                set driver $pin
            }
        }
        if {$driver eq "NULL"} {
            break
        }
        set inst [$driver getInst]
        set inputs [lmap pin [$inst getITerms] {expr {[$pin isInputSignal] ? $pin : [continue]}}]
        set master [[$inst getMaster] getName]
        if {[llength $inputs] != 1 || [$inst isDoNotTouch] || ![regexp {__(clk)?(buf|inv)_[0-9]+$} $master - - kind]} {
            break
        }
        if {$kind eq "inv"} {
            incr inversions
        }
        incr depth
        set net [[lindex $inputs 0] getNet]
    }
    return [list $net $depth [expr {$inversions % 2}]]
}

set split_groups [dict create]
foreach inst [$block getInsts] {
    if {![string match $synchroniser_first_stage [plain_name $inst]]} {
        continue
    }
    set data [$inst findITerm D]
    if {$data eq "NULL" || [$data getNet] eq "NULL"} {
        continue
    }
    lassign [chain_root $data] root depth inverted
    # a reset net that placement built as a tree is dont_touch and already feeds these stages
    # from a buffer of their own at its root
    if {$depth >= $split_depth && ![$root isDoNotTouch]} {
        dict lappend split_groups [list $root $inverted] $data
    }
}
set split 0
dict for {key pins} $split_groups {
    lassign $key root inverted
    set master [expr {$inverted ? $split_inverter : $split_buffer}]
    set cell [odb::dbInst_create $block [[ord::get_db] findMaster $master] synchroniser_feed_[incr split]]
    [$cell findITerm A] connect $root
    set net [odb::dbNet_create $block synchroniser_feed_net_$split]
    [$cell findITerm [expr {$inverted ? "Y" : "X"}]] connect $net
    foreach pin $pins {
        $pin disconnect
        $pin connect $net
    }
    set near [lindex $pins 0]
    foreach pin [$root getITerms] {
        if {[$pin isOutputSignal]} {
            set near $pin
        }
    }
    $cell setLocation {*}[[$near getInst] getLocation]
    $cell setPlacementStatus PLACED
}
puts "$split synchroniser feeds off deep chains"

# port buffers
# every port that switches meets a buffer first; the test inputs and the scan outputs, which
# the constraints hold constant in one mode, are passed over by buffer_ports and get theirs here
buffer_ports
buffer_port_nets
port_buffers_at_pins

# repair with the trees, in both modes
set_placement_padding -masters $tie_master -left 1 -right 1
define_modes
estimate_parasitics -placement
read_modes
repair_nets
repair_timing -setup
buffer_port_nets 1
port_buffers_at_pins
detailed_placement
repair_timing -hold -hold_margin $hold_margin
buffer_port_nets 1
port_buffers_at_pins
detailed_placement
check_placement -verbose
estimate_parasitics -placement

write_stage cts

# reports
report_slack $report_dir/timing.rpt
report_checks -path_delay max -scene $setup_corner -group_path_count 5 -endpoint_path_count 1 \
    -fields {slew capacitance fanout} -digits 3 >> $report_dir/timing.rpt
report_checks -path_delay min -scene $hold_corner -group_path_count 5 -endpoint_path_count 1 \
    -digits 3 >> $report_dir/timing.rpt
foreach corner [dict keys $corners] {
    report_clock_latency -scene $corner > $report_dir/latency_$corner.rpt
    report_clock_skew -scene $corner > $report_dir/skew_$corner.rpt
}
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/electrical.rpt
report_stream_outputs $report_dir/stream_outputs.rpt
set stream [open $report_dir/run.rpt w]
puts $stream "instances [llength [$block getInsts]]"
puts $stream "run time [expr {[clock seconds] - $started}] s"
close $stream
