source [file join [file dirname [info script]] settings.tcl]

read_stage eco
define_modes
set block [ord::get_db_block]
set_thread_count $thread_count
set report_dir $build_dir/finish
file mkdir $report_dir
set started [clock seconds]

# database, DEF and netlist
# the database and DEF are written before extraction, which drops the router's patches
write_stage finish
write_verilog -remove_cells [concat $decap_masters $fill_masters $tap_master] $report_dir/$design_name.v

# parasitics
extract_corners $report_dir
read_modes
report_slack $report_dir/timing.rpt
report_stream_outputs $report_dir/stream_outputs.rpt

# abstract
set abstract_file $report_dir/$design_name.lef
source $flow_dir/handoff_abstract.tcl

# timing views, each corner in a session of its own, since with several corners loaded
# a view takes clock-to-output delays of the slow corner
foreach corner [dict keys $corners] {
    file delete $report_dir/${design_name}_$corner.lib
    set ::env(XRC_VIEW_CORNER) $corner
    exec [info nameofexecutable] -no_init -no_splash -exit -threads $thread_count \
        $flow_dir/timing_view.tcl >& $report_dir/timing_view_$corner.log
    if {![file exists $report_dir/${design_name}_$corner.lib]} {
        error "no timing view for $corner: see $report_dir/timing_view_$corner.log"
    }
}

# GDS
set lefs [list $tech_lef $cell_lef]
set layouts [list $platform_dir/gds/sky130_fd_sc_hd.gds]
foreach master $sram_masters {
    lappend lefs $kit_copy_dir/$master.lef
    lappend layouts $sram_dir/gds/$master.gds
}
exec klayout -zz -r $flow_dir/stream_gds.py -rd layout_def=$build_dir/finish/$design_name.def \
    -rd out=$report_dir/$design_name.gds -rd tech=$platform_dir/sky130hd.lyt \
    -rd lefs=[join $lefs] -rd gds=[join $layouts] >& $report_dir/stream_gds.log

# picture
set ::env(XRC_PICTURE_STAGE) finish
set ::env(XRC_PICTURE_WIDTH) $picture_width
set ::env(QT_QPA_PLATFORM) offscreen
if {[catch {exec openroad -no_splash -exit $flow_dir/picture.tcl >& $report_dir/picture.log}]} {
    puts "no picture of the layout: see $report_dir/picture.log"
}

set stream [open $report_dir/run.rpt w]
puts $stream "instances [llength [$block getInsts]]"
puts $stream "run time [expr {[clock seconds] - $started}] s"
close $stream
