source [file join [file dirname [file normalize [info script]]] .. flow settings.tcl]

set def_file [setting_from_env XRC_CHECK_DEF $build_dir/finish/$design_name.def]
set report_file [setting_from_env XRC_TREE_REPORT $build_dir/finish/clock_tree.txt]
set roots [setting_from_env XRC_TREE_ROOTS {core_clk rx_clk*}]

proc give_up {message} {
    puts "clock_tree_reading: FAIL $message"
    exit 1
}

if {![file readable $def_file]} {
    give_up "missing $def_file"
}
read_kit
read_def $def_file
set block [ord::get_db_block]

proc wire_length {net} {
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        return 0
    }
    return [$wire getLength]
}

# cells that pass the clock on: buffers, inverters, gates and multiplexers
proc clock_outputs {inst} {
    set master [[$inst getMaster] getName]
    if {[$inst isBlock] || [regexp {__(s?dfr|s?dfx|s?dfs|s?dfb|edf|sedf|dlx|dlr|dfbb)} $master]} {
        return {}
    }
    set outputs {}
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            lappend outputs [$iterm getNet]
        }
    }
    return $outputs
}

proc kind_of {master} {
    if {[regexp {clkinv|__inv_} $master]} { return inverter }
    if {[regexp {clkbuf|__buf_} $master]} { return buffer }
    if {[regexp {dlclkp} $master]} { return gate }
    if {[regexp {mux} $master]} { return mux }
    return other
}

set stream [open $report_file w]
set failures 0
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    set matched 0
    foreach pattern $roots {
        if {[string match $pattern $name]} {
            set matched 1
        }
    }
    if {!$matched || [$bterm getNet] eq "NULL"} {
        continue
    }

    # walk the tree from the port, counting cells and wire to every sink
    set queue [list [list [$bterm getNet] 0 {}]]
    set cells [dict create]
    set kinds [dict create]
    set wire 0
    set nets 0
    set sinks 0
    set macro_sinks 0
    set deepest 0
    set deepest_path {}
    set depth_count [dict create]
    set seen [dict create]
    while {[llength $queue]} {
        set queue [lassign $queue item]
        lassign $item net depth path
        if {[dict exists $seen [$net getName]]} {
            continue
        }
        dict set seen [$net getName] 1
        incr nets
        incr wire [wire_length $net]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            set outputs [clock_outputs $inst]
            if {![llength $outputs]} {
                if {[$inst isBlock]} {
                    incr macro_sinks
                } else {
                    incr sinks
                }
                dict incr depth_count $depth
                if {$depth > $deepest} {
                    set deepest $depth
                    set deepest_path $path
                }
                continue
            }
            regsub {^sky130_fd_sc_hd__} $master {} short
            dict incr cells $short
            dict incr kinds [kind_of $master]
            foreach output $outputs {
                lappend queue [list $output [expr {$depth + 1}] [concat $path $short]]
            }
        }
    }
    if {$sinks + $macro_sinks == 0} {
        incr failures
        puts $stream "$name: no sinks"
        continue
    }
    puts $stream "clock $name"
    puts $stream [format "  sinks %d registers and gated pins, %d macro pins" $sinks $macro_sinks]
    puts $stream [format "  levels %d (cells from the port to the deepest sink)" $deepest]
    puts $stream "  deepest path: [join $deepest_path { > }]"
    puts $stream "  sinks by level: [join [lmap level [lsort -integer [dict keys $depth_count]] {string cat $level:[dict get $depth_count $level]}] { }]"
    puts $stream "  cells by kind: [join [lmap kind [lsort [dict keys $kinds]] {string cat $kind=[dict get $kinds $kind]}] { }]"
    puts $stream "  cells by master: [join [lmap master [lsort [dict keys $cells]] {string cat $master=[dict get $cells $master]}] { }]"
    puts $stream [format "  nets %d, routed wire %.1f mm" $nets [expr {$wire / 1000.0 / [$block getDbUnitsPerMicron]}]]
}
close $stream

set stream [open $report_file]
puts -nonewline [read $stream]
close $stream
if {$failures} {
    give_up "$failures clocks without sinks"
}
