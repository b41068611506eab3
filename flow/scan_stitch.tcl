set block [ord::get_db_block]

# scan flops and their clock trees
set scan_masters [dict values $scan_flop_map]

proc scan_flop {inst} {
    global scan_masters
    regsub {_[0-9]+$} [[$inst getMaster] getName] "" family
    return [expr {$family in $scan_masters}]
}

proc clock_pin {inst} {
    set pin [$inst findITerm CLK]
    if {$pin eq "NULL"} {
        set pin [$inst findITerm CLK_N]
    }
    return $pin
}

# the tree of a register is named by the clock multiplexer or port that drives it
# through clock gates and buffers
proc clock_root {net} {
    global root_of scan_clock_mux_pattern
    if {[info exists root_of($net)]} {
        return $root_of($net)
    }
    set root [plain_name $net]
    set source NULL
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set source [$iterm getInst]
        }
    }
    if {$source ne "NULL"} {
        set multiplexer 0
        foreach pattern $scan_clock_mux_pattern {
            if {[string match $pattern [plain_name $source]]} {
                set multiplexer 1
                set root [plain_name $source]
            }
        }
        set inputs {}
        foreach iterm [$source getITerms] {
            if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
                lappend inputs $iterm
            }
        }
        if {!$multiplexer} {
            set clock_input [$source findITerm CLK]
            if {$clock_input ne "NULL" && [$clock_input getNet] ne "NULL"} {
                set root [clock_root [$clock_input getNet]]
            } elseif {[llength $inputs] == 1} {
                set root [clock_root [[lindex $inputs 0] getNet]]
            }
        }
    }
    set root_of($net) $root
    return $root
}

set flops {}
foreach inst [$block getInsts] {
    if {[scan_flop $inst]} {
        set clock [[clock_pin $inst] getNet]
        set edge [expr {[[clock_pin $inst] getMTerm] eq [[$inst getMaster] findMTerm CLK_N] ? "fall" : "rise"}]
        lassign [$inst getLocation] x y
        lappend flops [list $inst [clock_root $clock] $edge $x $y]
    }
}
set flop_count [llength $flops]
if {$flop_count < $scan_chain_count} {
    error "$flop_count scan flops for $scan_chain_count chains"
}

# within a tree the flops are taken in vertical strips, up one strip and down
# the next, so that each chain covers a compact part of the die
set strip_width [database_units [expr {[microns [[$block getDieArea] dx]] / $scan_chain_count}]]
set trees [lsort -unique [lmap flop $flops {lindex $flop 1}]]
set order {}
foreach tree $trees {
    foreach edge {fall rise} {
        set members {}
        foreach flop $flops {
            if {[lindex $flop 1] eq $tree && [lindex $flop 2] eq $edge} {
                lassign $flop inst - - x y
                set strip [expr {$x / $strip_width}]
                set key [expr {$strip % 2 ? -$y : $y}]
                lappend members [list $inst $tree $strip $key]
            }
        }
        set members [lsort -integer -index 3 $members]
        set members [lsort -integer -index 2 $members]
        foreach member $members {
            lappend order [lrange $member 0 1]
        }
    }
}

# chains of equal length
set chains {}
for {set chain 0} {$chain < $scan_chain_count} {incr chain} {
    set first [expr {$chain * $flop_count / $scan_chain_count}]
    set last [expr {($chain + 1) * $flop_count / $scan_chain_count - 1}]
    set members [lrange $order $first $last]

    # no chain ends on a synchroniser's first stage
    set end [expr {[llength $members] - 1}]
    while {$end > 0 && [string match $synchroniser_first_stage [plain_name [lindex $members $end 0]]]} {
        incr end -1
    }
    if {$end < [llength $members] - 1} {
        set tail [lindex $members $end]
        set members [lreplace $members $end $end]
        lappend members $tail
    }
    lappend chains $members
}

# stitching
proc port_net {name} {
    set block [ord::get_db_block]
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} {
        error "port $name is not in the netlist"
    }
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $name]
        $bterm connect $net
    }
    return $net
}

proc output_net {inst pin_name} {
    set pin [$inst findITerm $pin_name]
    set net [$pin getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] "[plain_name $inst].scan_$pin_name"]
        $pin connect $net
    }
    return $net
}

proc new_cell {master name near} {
    set block [ord::get_db_block]
    set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
    lassign [$near getLocation] x y
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    return $inst
}

set test_mode [port_net test_mode]
set lockups 0
set chain 0
foreach members $chains {
    set previous_net [port_net "scan_in\[$chain\]"]
    set previous_tree ""
    set previous_inst NULL
    foreach member $members {
        lassign $member inst tree
        set scan_data [$inst findITerm SCD]
        if {$previous_tree ne "" && $tree ne $previous_tree} {
            # lockup latch, transparent while the launching clock is low
            set latch [new_cell $scan_lockup_master "scan_lockup_${chain}_$lockups" $previous_inst]
            [$latch findITerm D] connect $previous_net
            [$latch findITerm GATE_N] connect [[clock_pin $previous_inst] getNet]
            set previous_net [output_net $latch Q]
            incr lockups
        }
        $scan_data connect $previous_net
        set previous_net [output_net $inst Q]
        set previous_tree $tree
        set previous_inst $inst
    }

    # scan_out, held low in functional mode
    set port [$block findBTerm "scan_out\[$chain\]"]
    set out_net [$port getNet]
    if {$out_net ne "NULL" && [llength [$out_net getBTerms]] + [llength [$out_net getITerms]] > 2} {
        $port disconnect
        set out_net NULL
    }
    if {$out_net eq "NULL"} {
        set out_net [odb::dbNet_create $block "scan_out_$chain"]
        $port connect $out_net
    }
    foreach iterm [$out_net getITerms] {
        set driver [$iterm getInst]
        $iterm disconnect
        set used 0
        foreach other [$driver getITerms] {
            if {[$other isOutputSignal] && [$other getNet] ne "NULL"} {
                set used 1
            }
        }
        if {!$used} {
            odb::dbInst_destroy $driver
        }
    }
    set gate [new_cell $scan_gate_master "scan_out_gate_$chain" $previous_inst]
    [$gate findITerm A] connect $previous_net
    [$gate findITerm B] connect $test_mode
    [$gate findITerm X] connect $out_net
    incr chain
}

# chain report
set report [open $report_dir/chains.rpt w]
set chain 0
foreach members $chains {
    set trees [lsort -unique [lmap member $members {lindex $member 1}]]
    puts $report [format "chain %2d  flops %6d  trees %s  last %s" $chain [llength $members] [join $trees ,] [plain_name [lindex $members end 0]]]
    incr chain
}
puts $report "lockup latches $lockups"
close $report
puts "stitched $flop_count flops into $scan_chain_count chains with $lockups lockup latches"
