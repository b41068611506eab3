source [file join [file dirname [file normalize [info script]]] .. flow settings.tcl]

set def_file [setting_from_env XRC_CHECK_DEF $build_dir/finish/$design_name.def]
set spef_pattern [setting_from_env XRC_SPEF $build_dir/finish/${design_name}_CORNER.spef]
set report_file [setting_from_env XRC_PATHS_REPORT $build_dir/finish/floorplan_paths.txt]
set slow [lindex [dict keys $corners] 0]
set fast [lindex [dict keys $corners] end]

foreach corner [dict keys $corners] {
    set file [string map [list CORNER $corner] $spef_pattern]
    if {![file readable $file]} {
        puts "floorplan_paths: FAIL missing $file"
        exit 1
    }
}
read_kit
read_def $def_file
set ::clock_tree_built 1
read_timing
foreach corner [dict keys $corners] {
    read_spef -corner $corner [string map [list CORNER $corner] $spef_pattern]
}
set block [ord::get_db_block]
set report [open $report_file w]

proc worst {args} {
    set paths [find_timing_paths {*}$args -group_path_count 1]
    if {[llength $paths] == 0} {
        puts "floorplan_paths: FAIL no path for $args"
        exit 1
    }
    set path [lindex $paths 0]
    return [format "%+.3f %s -> %s" [get_property $path slack] [get_full_name [get_property $path startpoint]] \
        [get_full_name [get_property $path endpoint]]]
}

proc centre {box} {
    return [list [microns [expr {([$box xMin] + [$box xMax]) / 2}]] [microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

# the pivot step of each lane, whose tile shapes differ
puts $report "solver setup at $slow, by lane"
set lanes [llength [get_ports rx_clk*]]
for {set lane 0} {$lane < $lanes} {incr lane} {
    set pins [get_pins "gen_lane\\\[$lane\\\].u_lane.u_solver.*/D"]
    puts $report "  lane $lane  [worst -to $pins -corner $slow -path_delay max]"
}

# paths into and out of each SRAM
puts $report "\nSRAM paths: setup at $slow into the macro and from its read data, hold at $fast into the macro"
foreach inst [lsort [lmap cell [get_cells -hierarchical *u_macro] {get_full_name $cell}]] {
    set inputs [get_pins -of_objects [get_cells $inst] -filter "direction == input"]
    set outputs [get_pins -of_objects [get_cells $inst] -filter "direction == output"]
    puts $report "  $inst"
    puts $report "    into, setup  [worst -to $inputs -corner $slow -path_delay max]"
    puts $report "    from, setup  [worst -through $outputs -corner $slow -path_delay max]"
    puts $report "    into, hold   [worst -to $inputs -corner $fast -path_delay min]"
}

# distance from each port to the register that takes or drives it, along x plus y
puts $report "\nport registers, distance from the pin along x plus y, um"
foreach group {xpos_t* esig_t* res_t* h* irq} {
    set far -1
    set total 0.0
    set count 0
    foreach port [get_ports $group] {
        set name [get_full_name $port]
        if {[llength [get_clocks -quiet $name]] || $name eq "hresetn"} {
            continue
        }
        if {[get_property $port direction] eq "input"} {
            set paths [find_timing_paths -from $port -group_path_count 1 -corner $slow]
            set side endpoint
        } else {
            set paths [find_timing_paths -to $port -group_path_count 1 -corner $slow]
            set side startpoint
        }
        if {[llength $paths] == 0} {
            continue
        }
        set pin [get_property [lindex $paths 0] $side]
        set inst [$block findInst [get_full_name [get_property $pin instance]]]
        lassign [centre [$inst getBBox]] x y
        lassign [centre [[$block findBTerm $name] getBBox]] pin_x pin_y
        set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
        set total [expr {$total + $distance}]
        incr count
        if {$distance > $far} {
            set far $distance
            set farthest [format "%s to %s at (%.1f, %.1f)" $name [get_full_name $pin] $x $y]
        }
    }
    if {$count == 0} {
        puts "floorplan_paths: FAIL no timed port in $group"
        exit 1
    }
    puts $report [format "  %-8s %3d ports, mean %5.0f, farthest %5.0f, %s" $group $count [expr {$total / $count}] $far $farthest]
}
close $report
puts "floorplan_paths: written to $report_file"
