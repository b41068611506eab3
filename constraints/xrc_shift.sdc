# clocks
create_clock -name scan_clk -period 40.0 [get_ports scan_clk]

# the clock muxes pass scan_clk to every flop and every scan flop takes its scan input
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]

# the resets stay released while the chains shift, so they are held at their inactive level
set_case_analysis 1 [get_ports {core_rst_n hresetn rx_rst_n*}]

# propagated once the tree is built
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

set_clock_uncertainty -setup 1.0 [get_clocks scan_clk]
set_clock_uncertainty -hold 0.05 [get_clocks scan_clk]

source [file join [file dirname [info script]] xrc_common.sdc]
source /opt/signoff/sdc.tcl

# ports
# every input but the functional clocks, the mode pins and the resets, which are stopped or held here
set outside [at_mean_arrival scan_clk]
set inputs {}
foreach port [all_inputs -no_clocks] {
    if {![regexp {^(core_clk|hclk|rx_clk|test_mode|scan_en|core_rst_n|hresetn|rx_rst_n)} [get_name $port]]} {
        lappend inputs $port
    }
}
set_input_delay {*}$outside -max 10.0 $inputs
set_input_delay {*}$outside -min 0.0 $inputs
set_output_delay {*}$outside -max 10.0 [all_outputs]
set_output_delay {*}$outside -min 0.0 [all_outputs]
