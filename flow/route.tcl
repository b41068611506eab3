source [file join [file dirname [info script]] settings.tcl]

read_stage cts
define_modes
use_extraction_rules [dict get $extraction_rules $setup_corner]
estimate_parasitics -placement
read_modes
set block [ord::get_db_block]
set_thread_count $thread_count
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_routing_layer-$max_routing_layer
set report_dir $build_dir/route
file mkdir $report_dir
set started [clock seconds]

# global route
dict for {layer adjustment} $routing_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
file delete -force $report_dir/congestion.rpt
global_route -congestion_report_file $report_dir/congestion.rpt -verbose

# repair on the global routes
set_placement_padding -masters $tie_master -left 1 -right 1
estimate_parasitics -global_routing
global_route -start_incremental
repair_nets -slew_margin $slew_margin -cap_margin $cap_margin
repair_timing -setup -setup_margin $route_setup_margin
repair_timing -hold -hold_margin $hold_margin
buffer_port_nets 1
detailed_placement
global_route -end_incremental -congestion_report_file $report_dir/congestion.rpt

# antennas
# the diodes load their nets, whose slew is repaired again
repair_antennas $antenna_diode -ratio_margin $antenna_margin
global_route -start_incremental
repair_nets -slew_margin $slew_margin -cap_margin $cap_margin
buffer_port_nets 1
detailed_placement
global_route -end_incremental -congestion_report_file $report_dir/congestion.rpt
check_placement -verbose
estimate_parasitics -global_routing
report_slack $report_dir/timing_global.rpt

# detailed route
# the router cures most antennas as it ends; those left get diodes and are routed again
detailed_route -output_drc $report_dir/drc.rpt -verbose 1
for {set round 1} {$round <= $antenna_rounds} {incr round} {
    if {[check_antennas] == 0} {
        break
    }
    repair_antennas $antenna_diode -ratio_margin $antenna_margin
    detailed_placement
    detailed_route -output_drc $report_dir/drc.rpt -verbose 1
}
set antennas [check_antennas -report_file $report_dir/antenna.rpt]

# decap and fill
# rows are filled only now, so that the routes above kept room for diodes
fill_rows
check_placement -verbose
set faults [check_wiring]

write_stage route

# reports on extracted parasitics
extract_corners $report_dir
report_slack $report_dir/timing.rpt
report_checks -path_delay max -scene $setup_corner -group_path_count 5 -endpoint_path_count 1 \
    -fields {slew capacitance fanout} -digits 3 >> $report_dir/timing.rpt
report_checks -path_delay min -scene $hold_corner -group_path_count 5 -endpoint_path_count 1 \
    -digits 3 >> $report_dir/timing.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/electrical.rpt
set stream [open $report_dir/drc.rpt]
set violations [regexp -all -line {^violation type:} [read $stream]]
close $stream
set stream [open $report_dir/run.rpt w]
puts $stream "instances [llength [$block getInsts]]"
puts $stream "router violations $violations"
puts $stream "antenna violations $antennas"
puts $stream "wiring faults $faults"
puts $stream "run time [expr {[clock seconds] - $started}] s"
close $stream
