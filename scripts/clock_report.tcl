source [file join [file dirname [file normalize [info script]]] .. flow settings.tcl]

set def_file [setting_from_env XRC_CHECK_DEF $build_dir/finish/$design_name.def]
# one file per corner, with CORNER in the name standing for the corner
set spef_pattern [setting_from_env XRC_SPEF $build_dir/finish/${design_name}_CORNER.spef]
set report_file [setting_from_env XRC_CLOCK_REPORT $build_dir/finish/clock_report.txt]

# the specification's limits: insertion delay and skew in ns for each clock pattern, and the
# largest offset of a register on a port path from its clock's mean arrival
set clock_limits [setting_from_env XRC_CLOCK_LIMITS {core_clk 4.5 0.6 rx_clk* 3.5 0.5}]
set offset_limit [setting_from_env XRC_PORT_OFFSET_LIMIT 0.5]

proc give_up {message} {
    puts "clock_report: FAIL $message"
    exit 1
}

# design with extracted parasitics
set spef_files [dict create]
foreach corner [dict keys $corners] {
    dict set spef_files $corner [string map [list CORNER $corner] $spef_pattern]
}
foreach file [concat $def_file $sdc_file [dict values $spef_files]] {
    if {![file readable $file]} {
        give_up "missing $file"
    }
}
read_kit
read_def $def_file
set ::clock_tree_built 1
read_timing
dict for {corner spef_file} $spef_files {
    read_spef -corner $corner $spef_file
}

# every net of the clock trees needs extracted parasitics
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
foreach line [lrange [split [string trim [sta::redirect_string_end]] \n] 1 end] {
    set pin [get_pins -quiet [string trim $line]]
    if {$pin ne "" && [sta::is_clock $pin] &&
        [llength [get_pins -quiet -of_objects [get_nets -quiet -of_objects $pin]]] > 1} {
        give_up "no parasitics for the clock net of [string trim $line]"
    }
}

# arrival of the rising edge at a register clock pin, midway between early and late
proc arrival {pin clock corner} {
    with_output_to_variable text [list report_arrival -scene $corner -digits 6 $pin]
    set head "([get_name $clock] ^) r "
    set at [string first $head $text]
    if {$at < 0 || [scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] != 2} {
        return ""
    }
    return [expr {($early + $late) / 2}]
}

# registers of each clock, without macros and clock gates, which are no sinks of the tree
set registers [dict create]
set clock_of [dict create]
foreach clock [all_clocks] {
    set name [get_name $clock]
    foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
        set inst [$pin instance]
        if {[get_property $inst is_macro]} {
            continue
        }
        set gate 0
        foreach output [get_pins -of_objects $inst -filter "direction == output"] {
            if {[sta::is_clock $output]} {
                set gate 1
            }
        }
        if {!$gate} {
            dict lappend registers $name $pin
            dict set clock_of [get_full_name $inst] $name
        }
    }
}

# registers on port paths, timed against a port delay and not by a path bound
set port_registers [dict create]
foreach {side ports pin_of} [list from [all_inputs] endpoint to [all_outputs] startpoint] {
    foreach end [find_timing_paths -$side $ports -path_delay max -group_path_count 1000000 \
        -endpoint_path_count 1 -unique_paths_to_endpoint] {
        if {[$end is_path_delay]} {
            continue
        }
        set inst [get_full_name [[get_property $end $pin_of] instance]]
        if {[dict exists $clock_of $inst]} {
            dict set port_registers [dict get $clock_of $inst] $inst 1
        }
    }
}

# each clock of the mode reaches registers, or the layout is not the design's
foreach clock [all_clocks] {
    if {![dict exists $registers [get_name $clock]]} {
        give_up "no registers of [get_name $clock]"
    }
}

# figures
set failures 0
set stream [open $report_file w]
puts $stream [format "%-10s %-14s %9s %9s %9s %9s %7s %9s %9s  %s" clock corner insertion limit skew limit ports offset limit verdict]
dict for {name pins} $registers {
    set clock [get_clocks $name]
    set limits {}
    foreach {pattern insertion_limit skew_limit} $clock_limits {
        if {$limits eq "" && [string match $pattern $name]} {
            set limits [list $insertion_limit $skew_limit]
        }
    }
    foreach corner [dict keys $corners] {
        set times [dict create]
        foreach pin $pins {
            set time [arrival $pin $clock $corner]
            if {$time eq ""} {
                give_up "no arrival of $name at [get_full_name $pin] at $corner"
            }
            dict set times [get_full_name [$pin instance]] $time
        }
        set values [dict values $times]
        set latest [tcl::mathfunc::max {*}$values]
        set skew [expr {$latest - [tcl::mathfunc::min {*}$values]}]
        set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
        set offset 0.0
        set port_count 0
        if {[dict exists $port_registers $name]} {
            foreach inst [dict keys [dict get $port_registers $name]] {
                set offset [expr {max($offset, abs([dict get $times $inst] - $mean))}]
                incr port_count
            }
        }
        set verdict pass
        if {$limits ne "" && ($latest > [lindex $limits 0] || $skew > [lindex $limits 1])} {
            set verdict FAIL
        }
        if {$offset > $offset_limit} {
            set verdict FAIL
        }
        if {$verdict eq "FAIL"} {
            incr failures
        }
        lassign [concat $limits - -] insertion_limit skew_limit
        puts $stream [format "%-10s %-14s %9.3f %9s %9.3f %9s %7d %9.3f %9.3f  %s" $name $corner \
            $latest $insertion_limit $skew $skew_limit $port_count $offset $offset_limit $verdict]
    }
}
puts $stream "register clock pins at the rising edge, midway between early and late arrival, in ns; [file tail $sdc_file]"
close $stream
set stream [open $report_file]
puts -nonewline [read $stream]
close $stream
if {$failures > 0} {
    puts "clock_report: FAIL $failures clock and corner pairs miss a limit"
    exit 1
}
puts "clock_report: pass"
