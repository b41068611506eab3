set block [ord::get_db_block]

# regions and their cells
set spare_regions [dict create]
foreach region [$block getRegions] {
    if {[regexp $spare_regions_pattern [$region getName]]} {
        dict set spare_regions [$region getName] [lmap box [$region getBoundaries] {
            list [$box xMin] [$box yMin] [$box xMax] [$box yMax]
        }]
    }
}
dict set spare_regions shared {}

proc region_at {x y} {
    global spare_regions
    dict for {name boxes} $spare_regions {
        foreach box $boxes {
            lassign $box x1 y1 x2 y2
            if {$x >= $x1 && $x < $x2 && $y >= $y1 && $y < $y2} {
                return $name
            }
        }
    }
    return shared
}

set region_cells [dict create]
foreach name [dict keys $spare_regions] {
    dict set region_cells $name {}
}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] in {CORE_WELLTAP CORE_SPACER}} {
        continue
    }
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    dict lappend region_cells [region_at $x $y] [list $x $y]
}

# places open to spares: rows clear of macros with their halos and of every blockage
set obstacles {}
set halo [database_units $macro_halo]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        lappend obstacles [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
            [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
    }
}
foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    lappend obstacles [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    lappend obstacles [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
foreach name $spare_clear_regions {
    if {[dict exists $spare_regions $name]} {
        lappend obstacles {*}[dict get $spare_regions $name]
    }
}
set spare_rows [lmap row [$block getRows] {
    set box [$row getBBox]
    list [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}]

# the free places within reach of a point, nearest first
proc spare_places {point count} {
    global obstacles spare_rows spare_pitch
    lassign $point px py
    set pitch [database_units $spare_pitch]
    set reach [database_units 100.0]
    while 1 {
        set places {}
        foreach row $spare_rows {
            lassign $row x1 y1 x2 y2
            if {abs($y1 - $py) > $reach} {
                continue
            }
            set first [expr {max($x1, $px - $reach)}]
            set first [expr {$x1 + (($first - $x1 + $pitch - 1) / $pitch) * $pitch}]
            for {set x $first} {$x + $pitch <= min($x2, $px + $reach)} {incr x $pitch} {
                set open 1
                foreach box $obstacles {
                    lassign $box bx1 by1 bx2 by2
                    if {$x + $pitch > $bx1 && $x < $bx2 && $y2 > $by1 && $y1 < $by2} {
                        set open 0
                        break
                    }
                }
                if {$open} {
                    lappend places [list $x $y1 [expr {abs($x - $px) + abs($y1 - $py)}]]
                }
            }
        }
        if {[llength $places] >= $count} {
            return [lrange [lsort -integer -index 2 $places] 0 [expr {$count - 1}]]
        }
        set reach [expr {2 * $reach}]
    }
}

# groups and their counts
# a region's count is spare_share of its cells, rounded, and is shared out over its groups by
# their cells; every group holds every kind once, and the rest of its count by weight, each by
# largest remainder
set kinds [dict keys $spare_mix]
set weights [lmap kind $kinds {lindex [dict get $spare_mix $kind] 1}]
set spare_groups [dict create]
dict for {name cells} $region_cells {
    if {[llength $cells] == 0} {
        continue
    }
    set planned [expr {round($spare_share * [llength $cells])}]
    set count [expr {max(1, min([llength $cells], int(round(double($planned) / $spare_group_size))))}]
    set points [spare_group_points $cells $count]
    set shares [largest_remainder $planned [lmap point $points {llength [lindex $point 1]}]]
    set groups {}
    foreach point $points share $shares {
        set extra [largest_remainder [expr {max(0, $share - [llength $kinds])}] $weights]
        set group_counts [dict create]
        foreach kind $kinds more $extra {
            dict set group_counts $kind [expr {1 + $more}]
        }
        lappend groups [list [lindex $point 0] $group_counts]
    }
    dict set spare_groups $name $groups
}

# spares
# kinds are interleaved, so that the nearest places hold some of every kind; the tie outputs are
# left open in spare ties and the inputs of the others are held low
set spares {}
set holders {}
set occupied [dict create]
dict for {name groups} $spare_groups {
    set number [dict create]
    set count 0
    foreach entry $groups {
        lassign $entry point counts
        set order {}
        set left $counts
        while {[tcl::mathop::+ {*}[dict values $left]] > 0} {
            dict for {kind kind_count} $left {
                if {$kind_count > 0} {
                    lappend order $kind
                    dict incr left $kind -1
                }
            }
        }
        set places [spare_places $point [llength $order]]
        set group {}
        foreach kind $order place $places {
            set master [[ord::get_db] findMaster [lindex [dict get $spare_mix $kind] 0]]
            dict incr number $kind
            set inst [odb::dbInst_create $block $master ${spare_prefix}${name}_${kind}_[dict get $number $kind]]
            $inst setLocation [lindex $place 0] [lindex $place 1]
            $inst setPlacementStatus PLACED
            lappend group $inst
            # a place taken by one group is closed to the next
            lappend obstacles [list [lindex $place 0] [lindex $place 1] \
                [expr {[lindex $place 0] + [database_units $spare_pitch]}] [expr {[lindex $place 1] + 1}]]
        }
        lappend spares {*}$group

        # input ties, each for a run of neighbouring spares
        set group [lsort -command {apply {{a b} {
            lassign [$a getLocation] ax ay
            lassign [$b getLocation] bx by
            expr {$ay != $by ? $ay - $by : $ax - $bx}
        }}} $group]
        set tie_master_cell [[ord::get_db] findMaster $tie_master]
        set pins {}
        set runs {}
        foreach inst $group {
            set inputs [lmap iterm [$inst getITerms] {
                expr {[$iterm isInputSignal] && [[$iterm getMTerm] getSigType] in {SIGNAL CLOCK} ? $iterm : [continue]}
            }]
            if {[llength $pins] + [llength $inputs] > $spare_tie_fanout} {
                lappend runs $pins
                set pins {}
            }
            lappend pins {*}$inputs
        }
        if {[llength $pins] > 0} {
            lappend runs $pins
        }
        foreach pins $runs {
            set holder [odb::dbInst_create $block $tie_master_cell ${spare_prefix}${name}_tieoff_[incr count]]
            $holder setLocation {*}[[[lindex $pins [expr {[llength $pins] / 2}]] getInst] getLocation]
            $holder setPlacementStatus PLACED
            set net [odb::dbNet_create $block ${spare_prefix}${name}_low_$count]
            $net setSigType SIGNAL
            [$holder findITerm LO] connect $net
            foreach iterm $pins {
                $iterm connect $net
            }
            $net setDoNotTouch 1
            lappend holders $holder
        }
    }
}

# legalized with the rest, then fixed
# the flops and clock gates are left free of dont_touch, which stops the tree builder on a
# register; their pins are all on dont_touch tie nets and their outputs open, so no repair
# reaches them
set_placement_padding -masters $tie_master -left 1 -right 1
detailed_placement
set free_masters [lmap kind $spare_free_kinds {lindex [dict get $spare_mix $kind] 0}]
foreach inst [concat $spares $holders] {
    $inst setPlacementStatus FIRM
    if {[[$inst getMaster] getName] ni $free_masters} {
        $inst setDoNotTouch 1
    }
}

# report
set stream [open $report_dir/spares.rpt w]
set kinds [dict keys $spare_mix]
puts $stream [format "%-10s %7s %5s %6s %6s %s %5s" region cells plan spares groups [join [lmap kind $kinds {format %6s $kind}]] ties]
set totals [dict create cells 0 plan 0 spares 0 ties 0]
set area 0.0
foreach inst [concat $spares $holders] {
    set master [$inst getMaster]
    set area [expr {$area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
}
dict for {name groups} $spare_groups {
    set placed [dict create]
    set ties 0
    foreach inst [concat $spares $holders] {
        if {[regexp "^${spare_prefix}${name}_(\[a-z0-9\]+)_\[0-9\]+\$" [$inst getName] - kind]} {
            if {$kind eq "tieoff"} {
                incr ties
            } else {
                dict incr placed $kind
            }
        }
    }
    set cells [llength [dict get $region_cells $name]]
    set plan [expr {round($spare_share * $cells)}]
    set count [tcl::mathop::+ {*}[dict values $placed]]
    puts $stream [format "%-10s %7d %5d %6d %6d %s %5d" $name $cells $plan $count [llength [dict get $spare_groups $name]] \
        [join [lmap kind $kinds {format %6d [dict get $placed $kind]}]] $ties]
    dict incr totals cells $cells
    dict incr totals plan $plan
    dict incr totals spares $count
    dict incr totals ties $ties
}
puts $stream [format "cells without spares %d, spares %d (plan %d) and their input ties %d, %.0f um2" \
    [dict get $totals cells] [dict get $totals spares] [dict get $totals plan] [dict get $totals ties] $area]
close $stream
puts "[llength $spares] spare cells with [llength $holders] input ties"
