lassign $argv root out threads lanes
set root [file normalize $root]
set out [file normalize $out]
file mkdir $out
set_thread_count $threads

# libraries
set kit $::env(PDK_ROOT)/sky130A/libs.ref
read_liberty $kit/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
read_liberty $kit/sky130_sram_macros/lib/sky130_sram_1kbyte_1rw1r_32x256_8_TT_1p8V_25C.lib
read_liberty $kit/sky130_sram_macros/lib/sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib
read_lef $kit/sky130_fd_sc_hd/techlef/sky130_fd_sc_hd__nom.tlef
read_lef $kit/sky130_fd_sc_hd/lef/sky130_fd_sc_hd.lef
read_lef $kit/sky130_sram_macros/lef/sky130_sram_1kbyte_1rw1r_32x256_8.lef
read_lef $kit/sky130_sram_macros/lef/sky130_sram_2kbyte_1rw1r_32x512_8.lef

# cells left to layout and scan
# probe cells draw on every layer and lpflow cells serve other supplies; flops with an enable or a scan mux
# would scan only as the slow sedfxtp, and latches have no place outside the instantiated clock gates
set_dont_use {
    sky130_fd_sc_hd__probe* sky130_fd_sc_hd__lpflow_*
    sky130_fd_sc_hd__edfx* sky130_fd_sc_hd__sedf* sky130_fd_sc_hd__sdf*
    sky130_fd_sc_hd__dlx* sky130_fd_sc_hd__dlr*
}

# registers as written
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# cell names by unit
set_keep_hierarchy -all -across

# design
set sources [lsort [glob $root/rtl/*.v]]
if {$lanes ne ""} {
    read_rtl -top xrc -define XRC_NUM_LANES=$lanes $sources
} else {
    read_rtl -top xrc $sources
}
link_design xrc

# the clock gates stay as instantiated, also one whose enable turns out constant
set_dont_touch [get_cells -hierarchical *u_icg]

read_sdc -read_dir /opt/signoff $root/constraints/xrc_func.sdc

synthesize -effort high -stages $out/stages

# netlist and reports
write_netlist -flat -paths $out/xrc.v
report_results > $out/results.txt
report_cell_usage > $out/cells_by_module.txt
report_checks -path_count 20 > $out/paths.txt
foreach clock [all_clocks] {
    report_checks -path_count 2 -to $clock >> $out/paths.txt
}
report_estimate -path_count 4 > $out/estimate.txt
report_check_types -max_slew -max_capacitance -max_fanout > $out/limits.txt

# cells by unit
# a unit is the instance path of the module that holds the cell, with the lane index folded
set units [dict create]
set lanes_seen [dict create]
foreach cell [get_cells *] {
    set path {}
    foreach part [lrange [split [string map {/ .} [get_full_name $cell]] .] 0 end-1] {
        if {[regexp {^gen_lane\[(\d+)\]$} $part -> lane]} {
            dict set lanes_seen $lane 1
            lappend path {gen_lane[*]}
        } elseif {[string match u_* $part]} {
            lappend path $part
        } else {
            break
        }
    }
    if {[llength $path] == 0} {
        set path top
    }
    dict incr units [join $path .]
}

set lane_count [dict size $lanes_seen]
set lane_total 0
set shared_total 0
set report [open $out/cells_by_unit.txt w]
puts $report [format "%-52s %9s %9s" unit cells "per lane"]
foreach unit [lsort [dict keys $units]] {
    set count [dict get $units $unit]
    if {[string match {gen_lane*} $unit]} {
        incr lane_total $count
        puts $report [format "%-52s %9d %9d" $unit $count [expr {round(double($count) / $lane_count)}]]
    } else {
        incr shared_total $count
        puts $report [format "%-52s %9d %9s" $unit $count -]
    }
}
puts $report [format "%-52s %9d %9d" "lanes ($lane_count)" $lane_total [expr {round(double($lane_total) / max(1, $lane_count))}]]
puts $report [format "%-52s %9d %9s" shared $shared_total -]
puts $report [format "%-52s %9d %9s" total [expr {$lane_total + $shared_total}] -]
close $report
