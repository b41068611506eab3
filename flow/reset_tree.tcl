if {!$reset_tree_enable} {
    return
}

set lane_count 0
foreach inst [$block getInsts] {
    if {[regexp {^gen_lane\[([0-9]+)\]} [plain_name $inst] - lane]} {
        set lane_count [expr {max($lane_count, $lane + 1)}]
    }
}
set synchronizers [reset_synchronizers $lane_count]

proc clamp {value low high} {
    return [expr {min(max($value, $low), $high)}]
}

# the point of a box list nearest a point
proc nearest_in {boxes x y} {
    set best {}
    foreach box $boxes {
        lassign $box x1 y1 x2 y2
        set nx [clamp $x $x1 [expr {$x2 - 1}]]
        set ny [clamp $y $y1 [expr {$y2 - 1}]]
        set distance [expr {abs($nx - $x) + abs($ny - $y)}]
        if {$best eq "" || $distance < [lindex $best 0]} {
            set best [list $distance $nx $ny]
        }
    }
    return [lrange $best 1 2]
}

# groups of about equal count by recursive bisection along the wider side
proc clusters {items count} {
    if {$count <= 1 || [llength $items] <= 1} {
        return [list $items]
    }
    set xs [lmap item $items {lindex $item 0}]
    set ys [lmap item $items {lindex $item 1}]
    set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set items [lsort -integer -index [expr {$width >= $height ? 0 : 1}] $items]
    set first [expr {$count / 2}]
    set cut [expr {round(double([llength $items]) * $first / $count)}]
    return [concat [clusters [lrange $items 0 $cut-1] $first] [clusters [lrange $items $cut end] [expr {$count - $first}]]]
}

proc pin_of {inst direction} {
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] eq "SIGNAL" && [$iterm [expr {$direction eq "in" ? "isInputSignal" : "isOutputSignal"}]]} {
            return $iterm
        }
    }
    error "[$inst getName] has no signal $direction pin"
}

# a balanced tree from net to its load pins: buffers at the centroids of groups of at most
# reset_tree_fanout pins, level by level, and one buffer at the driver
proc build_tree {net loads x y name} {
    global reset_tree_fanout reset_tree_buffer reset_tree_nets
    set block [ord::get_db_block]
    set master [[ord::get_db] findMaster $reset_tree_buffer]
    set items [lmap iterm $loads {list {*}[[$iterm getInst] getLocation] $iterm}]
    set level 0
    set count 0
    while {1} {
        incr level
        set groups [expr {[llength $items] <= $reset_tree_fanout ? 1 : ([llength $items] + $reset_tree_fanout - 1) / $reset_tree_fanout}]
        set next {}
        foreach group [clusters $items $groups] {
            if {$groups == 1} {
                lassign [list $x $y] group_x group_y
            } else {
                lassign [centroid $group] group_x group_y
            }
            set buffer [odb::dbInst_create $block $master ${name}_tree_[incr count]]
            $buffer setLocation $group_x $group_y
            $buffer setPlacementStatus PLACED
            set output [odb::dbNet_create $block ${name}_tree_net_$count]
            [pin_of $buffer out] connect $output
            lappend reset_tree_nets $output
            foreach item $group {
                set iterm [lindex $item 2]
                $iterm disconnect
                $iterm connect $output
            }
            lappend next [list $group_x $group_y [pin_of $buffer in]]
        }
        set items $next
        if {$groups == 1} {
            break
        }
    }
    [lindex $items 0 2] connect $net
    lappend reset_tree_nets $net
    return $level
}

# synthesis buffers and inverters come out, and loads that took the inverted reset hang from an
# inverter at the driver
proc rebuild_net {net x y name {direct 0}} {
    global reset_tree_inverter reset_tree_buffer synchroniser_first_stage reset_tree_nets
    set feed_count 0
    set block [ord::get_db_block]
    set tree [reset_tree_walk $net]
    set even {}
    set odd {}
    set feeds {}
    foreach load [dict get $tree loads] parity [dict get $tree parities] {
        $load disconnect
        if {$direct || ([string match $synchroniser_first_stage [plain_name [$load getInst]]] && [$load getMTerm] eq [[[$load getInst] getMaster] findMTerm D])} {
            lappend feeds $load $parity
        } elseif {$parity} {
            lappend odd $load
        } else {
            lappend even $load
        }
    }
    foreach cell [dict get $tree cells] {
        odb::dbInst_destroy $cell
    }
    foreach old_net [lrange [dict get $tree nets] 1 end] {
        odb::dbNet_destroy $old_net
    }
    set depth 0
    if {[llength $even] > 0} {
        set depth [build_tree $net $even $x $y $name]
    }
    if {[llength $odd] > 0} {
        set inverter [odb::dbInst_create $block [[ord::get_db] findMaster $reset_tree_inverter] ${name}_tree_inverter]
        $inverter setLocation $x $y
        $inverter setPlacementStatus PLACED
        [pin_of $inverter in] connect $net
        set inverted [odb::dbNet_create $block ${name}_tree_inverted]
        [pin_of $inverter out] connect $inverted
        set depth [expr {max($depth, 1 + [build_tree $inverted $odd $x $y ${name}_inverted])}]
    }
    # first synchronizer stages in other domains take the reset from a buffer of their own at the
    # driver, since their crossing bound can't carry the depth of the tree, and so does every load
    # of a reset pin
    foreach {load parity} $feeds {
        set master [expr {$parity ? $reset_tree_inverter : $reset_tree_buffer}]
        set feed [odb::dbInst_create $block [[ord::get_db] findMaster $master] ${name}_feed_[incr feed_count]]
        $feed setLocation $x $y
        $feed setPlacementStatus PLACED
        [pin_of $feed in] connect $net
        set feed_net [odb::dbNet_create $block ${name}_feed_net_$feed_count]
        [pin_of $feed out] connect $feed_net
        $load connect $feed_net
        lappend reset_tree_nets $feed_net
    }
    puts "reset tree $name: [llength $even] loads, [llength $odd] inverted, [expr {[llength $feeds] / 2}] synchronizer feeds, [llength [dict get $tree cells]] cells removed, depth $depth"
}

# synchronizers toward their loads
# each moves with its scan multiplexer toward the centroid of the loads of its reset, and stays
# in the guide that global placement left it in, or in the core
set guides {}
foreach region [$block getRegions] {
    lappend guides [lmap box [$region getBoundaries] {box_of $box}]
}
set core [box_of [$block getCoreArea]]
dict for {name synchronizer} $synchronizers {
    if {$name in $reset_tree_kept} {
        dict set synchronizers $name point [[dict get $synchronizer driver] getLocation]
        continue
    }
    set loads [dict get [reset_tree_walk [dict get $synchronizer root]] loads]
    lassign [centroid [lmap load $loads {[$load getInst] getLocation}]] load_x load_y
    lassign [[dict get $synchronizer driver] getLocation] x y
    set x [expr {round($x + $reset_tree_pull * ($load_x - $x))}]
    set y [expr {round($y + $reset_tree_pull * ($load_y - $y))}]
    set area [list $core]
    lassign [[lindex [dict get $synchronizer cells] 1] getLocation] stage_x stage_y
    foreach boxes $guides {
        if {[nearest_in $boxes $stage_x $stage_y] eq [list $stage_x $stage_y]} {
            set area $boxes
        }
    }
    lassign [nearest_in $area $x $y] x y
    foreach cell [dict get $synchronizer cells] {
        $cell setLocation $x $y
    }
    dict set synchronizers $name point [list $x $y]
}

# trees
# the loads of a reset pin are the synchronizers' flops and multiplexers, few and far apart,
# and each gets a buffer of its own at the pin: a shared tree routed through all of them
# took xrc's core_rst_n past its 5 ns bound on the way to the farthest
set reset_tree_nets {}
foreach bterm [$block getBTerms] {
    set port [$bterm getName]
    if {[lsearch -exact [lmap pattern $reset_tree_ports {string match $pattern $port}] 1] < 0} {
        continue
    }
    lassign [box_of [[lindex [$bterm getBPins] 0] getBBox]] x1 y1 x2 y2
    rebuild_net [$bterm getNet] [expr {($x1 + $x2) / 2}] [expr {($y1 + $y2) / 2}] [regsub -all {\W} $port _] 1
}
dict for {name synchronizer} $synchronizers {
    rebuild_net [dict get $synchronizer root] {*}[dict get $synchronizer point] [regsub -all {\W} $name _]
}

# repair, then freeze
# repair_design sizes the tree's buffers and splits its long wires here, with the fanout limit
# that placement's own repair uses; the nets are then dont_touch, so that no later repair hangs
# a chain of buffers on them
set_max_fanout $max_fanout [current_design]
estimate_parasitics -placement
repair_design
set frozen {}
foreach net [lsort -unique $reset_tree_nets] {
    foreach tree_net [dict get [reset_tree_walk $net] nets] {
        $tree_net setDoNotTouch 1
        dict set frozen $tree_net 1
    }
}
puts "reset trees: [dict size $frozen] nets dont_touch"
