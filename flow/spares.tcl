set block [ord::get_db_block]

# regions and their cells
set spare_regions [dict create]
foreach region [$block getRegions] {
    if {[regexp {^(rx[0-9]+|tile[0-9]+|store)$} [$region getName]]} {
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

# counts by region and kind
set weight_total 0
dict for {kind entry} $spare_mix {
    incr weight_total [lindex $entry 1]
}
set spare_counts [dict create]
dict for {name cells} $region_cells {
    set planned [expr {round($spare_share * [llength $cells])}]
    dict for {kind entry} $spare_mix {
        dict set spare_counts $name $kind [expr {max(1, round(double($planned) * [lindex $entry 1] / $weight_total))}]
    }
}

# spares
# kinds are interleaved, so that the nearest places hold some of every kind; the tie outputs are
# left open in spare ties and the inputs of the others are held low
set spares {}
set holders {}
dict for {name counts} $spare_counts {
    set order {}
    set left $counts
    while {[tcl::mathop::+ {*}[dict values $left]] > 0} {
        dict for {kind count} $left {
            if {$count > 0} {
                lappend order $kind
                dict incr left $kind -1
            }
        }
    }
    set point [spare_group_point $name [dict get $spare_regions $name] [dict get $region_cells $name]]
    set places [spare_places $point [llength $order]]
    set group {}
    set number [dict create]
    foreach kind $order place $places {
        set master [[ord::get_db] findMaster [lindex [dict get $spare_mix $kind] 0]]
        dict incr number $kind
        set inst [odb::dbInst_create $block $master ${spare_prefix}${name}_${kind}_[dict get $number $kind]]
        $inst setLocation [lindex $place 0] [lindex $place 1]
        $inst setPlacementStatus PLACED
        lappend group $inst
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
    set count 0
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

# legalized with the rest, then fixed
# the flops are left free of dont_touch, which stops the tree builder on a register; their pins
# are all on dont_touch tie nets and their outputs open, so no repair reaches them
set_placement_padding -masters $tie_master -left 1 -right 1
detailed_placement
foreach inst [concat $spares $holders] {
    $inst setPlacementStatus FIRM
    if {[[$inst getMaster] getName] ne [lindex [dict get $spare_mix flop] 0]} {
        $inst setDoNotTouch 1
    }
}

# report
set stream [open $report_dir/spares.rpt w]
set kinds [dict keys $spare_mix]
puts $stream [format "%-8s %7s %5s %6s %s %7s" region cells plan spares [join [lmap kind $kinds {format %5s $kind}]] ties]
set totals [dict create cells 0 plan 0 spares 0 ties 0]
set area 0.0
foreach inst [concat $spares $holders] {
    set master [$inst getMaster]
    set area [expr {$area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
}
dict for {name counts} $spare_counts {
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
    puts $stream [format "%-8s %7d %5d %6d %s %7d" $name $cells $plan $count \
        [join [lmap kind $kinds {format %5d [dict get $placed $kind]}]] $ties]
    dict incr totals cells $cells
    dict incr totals plan $plan
    dict incr totals spares $count
    dict incr totals ties $ties
}
puts $stream [format "cells without spares %d, spares %d (plan %d) and their input ties %d, %.0f um2" \
    [dict get $totals cells] [dict get $totals spares] [dict get $totals plan] [dict get $totals ties] $area]
close $stream
puts "[llength $spares] spare cells with [llength $holders] input ties"
