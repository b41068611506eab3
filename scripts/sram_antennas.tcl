source [file join [file dirname [file normalize [info script]]] .. flow settings.tcl]

set stage [setting_from_env XRC_ANTENNA_STAGE finish]
set report_file [setting_from_env XRC_ANTENNA_REPORT $build_dir/checks/sram_antennas_$stage.rpt]

read_stage $stage
file mkdir [file dirname $report_file]
set findings [antenna_findings $report_file]
if {[llength $findings] > 0} {
    puts "sram_antennas: FAIL [llength $findings] SRAM input pins of the $stage stage over [expr {$antenna_pin_fraction * 100}]% of the limit"
    exit 1
}
puts "sram_antennas: PASS every SRAM input pin of the $stage stage"
