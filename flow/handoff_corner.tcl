source [file join [file dirname [info script]] handoff_settings.tcl]

# one corner in each session, as sign-off reads them, since with several corners loaded a
# clock's latency can take another corner's delays
set corner $::env(XRC_HANDOFF_CORNER)
set corners [dict filter $handoff_corners key $corner]
file mkdir $handoff_dir $work_dir

read_kit
read_db $source_dir/$design_name.odb
define_modes
time_inputs_one_by_one

# parasitics
set spef $handoff_dir/${design_name}_$corner.spef
if {$corner eq $typical_corner} {
    # by the layout's own extractor, as for the slow and fast corners
    set ::env(XRC_EXTRACT_DIR) $source_dir
    set ::env(XRC_EXTRACT_CORNER) $corner
    set ::env(XRC_EXTRACT_RULES) [dict get $extraction_rules $corner]
    set ::env(XRC_EXTRACT_SPEF) $spef
    exec openroad -no_init -no_splash -exit -threads 1 $flow_dir/extract.tcl >& $work_dir/extract_$corner.log
    if {![file exists $spef]} {
        error "no parasitics at $corner: see $work_dir/extract_$corner.log"
    }
} else {
    file copy -force $source_dir/${design_name}_$corner.spef $spef
}
read_corner_spef $spef

# reference timing of the block
# the flow's own constraints, with the port budgets taken from the mean clock arrival by the
# sign-off SDC procedures
read_modes
report_slack $work_dir/timing_$corner.rpt

# clock arrivals for the hand-off constraints
# the port budgets count from the register nearest the mean clock arrival, which the sign-off
# procedure at_mean_arrival picks at each corner; its early and late arrivals are kept here
set mode_files [dict create func $sdc_file shift $shift_sdc_file]
set stream [open $work_dir/arrivals_$corner.tcl w]
dict for {mode file} $mode_files {
    set_mode $mode
    set scene [expr {$mode eq "func" ? $corner : "shift_$corner"}]
    set source [open $file]
    set text [read $source]
    close $source
    foreach {- clock} [regexp -all -inline {\[at_mean_arrival\s+(\S+)\]} $text] {
        set pin [lindex [at_mean_arrival $clock] end]
        with_output_to_variable report {report_arrival -scene $scene -digits 4 $pin}
        if {![regexp "\\($clock \\^\\) r (\\S+):(\\S+)" $report - early late]} {
            error "no arrival of $clock at [get_full_name $pin] at $corner"
        }
        puts $stream [list dict set arrivals $mode $corner $clock [list $early $late]]
        puts [format "%-6s %-14s %-9s early %7.4f late %7.4f ns at %s" $mode $corner $clock \
            $early $late [get_full_name $pin]]
    }
}
close $stream
set_mode func
