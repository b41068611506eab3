source [file join [file dirname [file normalize [info script]]] .. flow settings.tcl]

set stage [setting_from_env XRC_REPORT_STAGE finish]
read_stage $stage
define_modes
set block [ord::get_db_block]
set_thread_count $thread_count
set report_dir $build_dir/$stage
set units [$block getDbUnitsPerMicron]

# parasitics of the stage
set spef_files [glob -nocomplain $report_dir/${design_name}_*.spef]
if {[llength $spef_files] == [dict size $corners]} {
    read_corner_spef $report_dir/${design_name}_CORNER.spef
} elseif {[llength $spef_files] == 0} {
    use_extraction_rules [dict get $extraction_rules $setup_corner]
    estimate_parasitics -placement
} else {
    error "$report_dir holds [llength $spef_files] SPEF files for [dict size $corners] corners"
}
read_modes

set stream [open [setting_from_env XRC_RESET_REPORT $report_dir/reset.rpt] w]
puts $stream "stage $stage, scene $setup_corner for recovery and $hold_corner for removal"

# tree of each reset net
set lane_count 0
foreach inst [$block getInsts] {
    if {[regexp {^gen_lane\[([0-9]+)\]} [plain_name $inst] - lane]} {
        set lane_count [expr {max($lane_count, $lane + 1)}]
    }
}
set synchronizers [reset_synchronizers $lane_count]

proc box_of {rect} {
    return [list [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
}

proc wire_length {net} {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        return [microns [$wire getLength]]
    }
    set box [$net getTermBBox]
    return [microns [expr {[$box dx] + [$box dy]}]]
}

puts $stream [format "\n%-32s %5s %6s %9s %11s %9s %11s %7s  %s" driver loads depth length_um centroid_um spread_um farthest_um buffers masters]
set roots {}
foreach bterm [$block getBTerms] {
    if {[lsearch -exact [lmap pattern $reset_tree_ports {string match $pattern [$bterm getName]}] 1] >= 0} {
        lassign [box_of [[lindex [$bterm getBPins] 0] getBBox]] x1 y1 x2 y2
        lappend roots [$bterm getName] [$bterm getNet] [list [expr {($x1 + $x2) / 2}] [expr {($y1 + $y2) / 2}]]
    }
}
dict for {name synchronizer} $synchronizers {
    lappend roots $name [dict get $synchronizer root] [[dict get $synchronizer driver] getLocation]
}
foreach {name root driver} $roots {
    set tree [reset_tree_walk $root]
    set loads [dict get $tree loads]
    set cells [dict get $tree cells]
    set length 0.0
    foreach net [dict get $tree nets] {
        set length [expr {$length + [wire_length $net]}]
    }
    set masters [dict create]
    foreach cell $cells {
        dict incr masters [string map {sky130_fd_sc_hd__ ""} [[$cell getMaster] getName]]
    }
    set points [lmap load $loads {[$load getInst] getLocation}]
    lassign [centroid $points] center_x center_y
    set spread 0.0
    set reach 0.0
    foreach point $points {
        lassign $point x y
        set distance [expr {abs($x - $center_x) + abs($y - $center_y)}]
        set spread [expr {$spread + $distance * $distance}]
        set reach [expr {max($reach, $distance)}]
    }
    set spread [expr {sqrt($spread / max(1, [llength $points]))}]
    lassign $driver driver_x driver_y
    set offset [expr {abs($driver_x - $center_x) + abs($driver_y - $center_y)}]
    puts $stream [format "%-32s %5d %6d %9.0f %11.0f %9.0f %11.0f %7d  %s" $name [llength $loads] \
        [dict get $tree depth] $length [microns $offset] [microns $spread] [microns $reach] [llength $cells] \
        [lsort -stride 2 -index 0 $masters]]
}

# recovery and removal from each synchronizer
set async_pins [all_registers -async_pins]
puts $stream [format "\n%-32s %9s %9s %9s  %s" synchronizer recovery removal clk_to_pin worst_endpoint]
dict for {name synchronizer} $synchronizers {
    set clock_pin [get_pins [dict get $synchronizer clock_pin]]
    set late [find_timing_paths -from $clock_pin -to $async_pins -path_delay max -scene $setup_corner -group_path_count 1]
    set early [find_timing_paths -from $clock_pin -to $async_pins -path_delay min -scene $hold_corner -group_path_count 1]
    if {[llength $late] == 0 || [llength $early] == 0} {
        error "no recovery or removal path from $name"
    }
    set late [lindex $late 0]
    set early [lindex $early 0]
    set launch [get_property [lindex [get_property $late points] 0] arrival]
    set arrival [get_property $late arrival]
    puts $stream [format "%-32s %9.3f %9.3f %9.3f  %s" $name [get_property $late slack] [get_property $early slack] \
        [expr {$arrival - $launch}] [get_full_name [get_property $late endpoint]]]
}

# bound of the reset pins
puts $stream ""
foreach port [get_ports {core_rst_n rx_rst_n*}] {
    set path [find_timing_paths -from $port -path_delay max -scene $setup_corner -group_path_count 1 -sort_by_slack]
    if {[llength $path] == 0} {
        error "no bounded path from [get_full_name $port]"
    }
    set path [lindex $path 0]
    puts $stream [format "%-12s arrival %6.3f ns slack %6.3f ns at %s" [get_full_name $port] \
        [get_property $path arrival] [get_property $path slack] [get_full_name [get_property $path endpoint]]]
}
close $stream
