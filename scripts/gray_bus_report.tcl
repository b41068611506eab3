source [file join [file dirname [file normalize [info script]]] .. flow settings.tcl]

set def_file [setting_from_env XRC_CHECK_DEF $build_dir/place/$design_name.def]
# one file per corner, with CORNER in the name standing for the corner (slow, fast)
set spef_pattern [setting_from_env XRC_SPEF ""]
set extracted [expr {$spef_pattern ne ""}]
set limits_file $root_dir/signoff/$design_name.limits.toml
set spread_limit 1.0

proc give_up {message} {
    puts "gray_bus_report: FAIL $message"
    exit 1
}

# the launch-to-first-stage bound is the locked one of set_max_delay
set delay_limit ""
if {[catch {open $limits_file} stream]} {
    give_up "no limits at $limits_file"
}
set section ""
while {[gets $stream line] >= 0} {
    if {[regexp {^\s*\[([^\]]+)\]} $line - section]} {
        continue
    }
    if {$section eq "timing" && [regexp {^\s*max_delay_ns\s*=\s*([0-9.]+)} $line - delay_limit]} {
        break
    }
}
close $stream
if {$delay_limit eq ""} {
    give_up "no max_delay_ns under \[timing\] in $limits_file"
}

# design, with parasitics extracted after routing or estimated from the placement
set spef_files {}
if {$extracted} {
    foreach corner [dict keys $corners] {
        dict set spef_files $corner [string map [list CORNER $corner] $spef_pattern]
    }
}
foreach file [concat $def_file $sdc_file [dict values $spef_files]] {
    if {![file readable $file]} {
        give_up "missing $file"
    }
}
read_kit
read_def $def_file
if {$extracted} {
    set ::clock_tree_built 1
}
read_timing
if {$extracted} {
    dict for {corner spef_file} $spef_files {
        read_spef -corner $corner $spef_file
    }
    set parasitics "parasitics of [join [lmap file [dict values $spef_files] {file tail $file}] { and }], propagated clocks"
    sta::redirect_string_begin
    report_parasitic_annotation -report_unannotated
    set unannotated [dict create]
    foreach line [lrange [split [sta::redirect_string_end] \n] 1 end] {
        dict set unannotated [string trim $line] 1
    }
} else {
    estimate_parasitics -placement
    set parasitics "placement estimates of parasitics, ideal clocks"
}

# first stages of every synchroniser, by instance; the Gray pointers are the buses of more than one bit
set stages [dict create]
foreach pin [get_pins -hierarchical *.stage1*/D] {
    regsub {\.stage1.*$} [get_full_name [get_cells -of_objects $pin]] "" synchroniser
    dict lappend stages $synchroniser $pin
}
set buses [dict filter $stages script {synchroniser pins} {expr {[llength $pins] > 1}}]
set lanes [llength [get_ports rx_clk*]]
set expected [expr {2 * $lanes + 2}]

puts "Gray pointer buses of [file tail $def_file], $parasitics"
puts "delay: launching clock pin to first stage, at most $delay_limit ns"
puts "spread: latest less earliest arrival at the first stage, counted from the launching clock's source, at most $spread_limit ns"
puts ""
puts [format "%-6s %-52s %4s %-9s %9s %10s  %s" corner bus bits launch delay_ns spread_ns verdict]

set misses 0
foreach corner [dict keys $corners] {
    dict for {bus pins} $buses {
        set delays {}
        set arrivals {}
        set launch_clocks {}
        set faults {}
        foreach pin $pins {
            set path [lindex [find_timing_paths -to $pin -path_delay max -corner $corner] 0]
            if {$path eq ""} {
                lappend faults "[get_full_name $pin] untimed"
                continue
            }
            set launch [get_cells -of_objects [get_property $path startpoint]]
            if {[llength [get_pins -quiet -of_objects $launch -filter is_register_clock]] == 0} {
                lappend faults "[get_full_name $pin] not launched by a register"
                continue
            }
            if {$extracted} {
                foreach point [get_property $path points] {
                    if {[dict exists $unannotated [get_full_name [get_property $point pin]]]} {
                        lappend faults "[get_full_name [get_property $point pin]] without parasitics"
                    }
                }
            }
            lappend launch_clocks [get_name [get_property $path startpoint_clock]]
            set delay [expr {[get_property $path arrival] - [sta::time_sta_ui [$path source_clk_latency]]}]

            # the launching register's clock arrival, which the max delay leaves out, as the late
            # capture clock of a hold check into that register
            set latency 0.0
            if {$extracted} {
                set hold [lindex [find_timing_paths -to [get_pins -of_objects $launch -filter "name == D"] -path_delay min -corner $corner] 0]
                if {$hold eq ""} {
                    lappend faults "no clock arrival at [get_full_name $launch]"
                    continue
                }
                set latency [sta::time_sta_ui [$hold target_clk_delay]]
            }
            lappend delays $delay
            lappend arrivals [expr {$latency + $delay}]
        }
        if {[llength $faults] > 0} {
            puts [format "%-6s %-52s %4d %-9s %9s %10s  MISS %s" $corner $bus [llength $pins] - - - [join $faults {, }]]
            incr misses
            continue
        }
        set delay [tcl::mathfunc::max {*}$delays]
        set spread [expr {[tcl::mathfunc::max {*}$arrivals] - [tcl::mathfunc::min {*}$arrivals]}]
        set launch_clocks [lsort -unique $launch_clocks]
        set verdict pass
        if {$delay > $delay_limit || $spread > $spread_limit || [llength $launch_clocks] != 1} {
            set verdict MISS
            incr misses
        }
        puts [format "%-6s %-52s %4d %-9s %9.3f %10.3f  %s" $corner $bus [llength $pins] [join $launch_clocks ,] $delay $spread $verdict]
    }
}

puts ""
if {[dict size $buses] != $expected} {
    puts "gray_bus_report: [dict size $buses] buses found, $expected expected for $lanes lanes"
    incr misses
}
if {$misses > 0} {
    puts "gray_bus_report: FAIL $misses misses"
    exit 1
}
puts "gray_bus_report: pass, [dict size $buses] buses at [dict size $corners] corners"
