set lanes [llength [get_ports rx_clk*]]

# clocks
create_clock -name core_clk -period 10.0 [get_ports core_clk]
for {set lane 0} {$lane < $lanes} {incr lane} {
    create_clock -name rx_clk$lane -period 19.996 [get_ports "rx_clk\[$lane\]"]
}
create_clock -name hclk -period 20.0 [get_ports hclk]

# the clock muxes pass the functional clocks and every scan flop takes its functional input
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

# propagated once the tree is built
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

set_clock_uncertainty -setup 0.3 [get_clocks core_clk]
set_clock_uncertainty -setup 0.6 [get_clocks {rx_clk* hclk}]
set_clock_uncertainty -hold 0.05 [all_clocks]

source [file join [file dirname [info script]] xrc_common.sdc]
source /opt/signoff/sdc.tcl

# lanes
# the CDR sits beside the pins, so lane data is timed from rx_clk at the pin and not from the tree
for {set lane 0} {$lane < $lanes} {incr lane} {
    set bits {}
    for {set bit 0} {$bit < 16} {incr bit} {
        lappend bits "lane_data\[[expr {16 * $lane + $bit}]\]"
    }
    set_input_delay -clock rx_clk$lane -max 8.0 [get_ports $bits]
    set_input_delay -clock rx_clk$lane -min 0.0 [get_ports $bits]
}

# X-list, expected and result streams
set outside [at_mean_arrival core_clk]
set stream_inputs [get_ports {xpos_tvalid xpos_tdata* xpos_tlast xpos_tdest* esig_tvalid esig_tdata* esig_tlast esig_tdest* res_tready}]
set_input_delay {*}$outside -max 5.0 $stream_inputs
set_input_delay {*}$outside -min 0.0 $stream_inputs
set stream_outputs [get_ports {xpos_tready esig_tready res_tvalid res_tdata* res_tlast}]
set_output_delay {*}$outside -max 5.5 $stream_outputs
set_output_delay {*}$outside -min 0.0 $stream_outputs

# AHB-Lite
set outside [at_mean_arrival hclk]
# hresetn is released in step with hclk by the bus, as AHB-Lite requires, so it is timed as an input
set ahb_inputs [get_ports {hresetn hsel haddr* htrans* hwrite hsize* hburst* hprot* hwdata* hready}]
set_input_delay {*}$outside -max 8.0 $ahb_inputs
set_input_delay {*}$outside -min 0.0 $ahb_inputs
set ahb_outputs [get_ports {hreadyout hrdata* hresp irq}]
set_output_delay {*}$outside -max 9.0 $ahb_outputs
set_output_delay {*}$outside -min 0.0 $ahb_outputs

# scan inputs
# scan_in reaches only the scan inputs of the first flop of each chain, which scan_en keeps unused here, so its level is fixed
set_case_analysis 0 [get_ports scan_in*]

# resets
# a core or lane reset may be asserted at any time and is released through the synchronizer of its own domain, so its pin is bounded rather than timed to a clock
set_max_delay 5.0 -ignore_clock_latency -from [get_ports {core_rst_n rx_rst_n*}]

# Gray pointers
# every bit of the elastic buffer and fail log pointers must reach its first synchronizer stage within the bound, so that the bus is read as one value
# synthesis keeps the hierarchy and does not see these pins, and the clock bounds below hold there
set gray_stages [get_pins -quiet {*u_write_pointer_sync.stage1*/D *u_read_pointer_sync.stage1*/D}]
if {[llength $gray_stages] > 0} {
    set_max_delay 5.0 -ignore_clock_latency -to $gray_stages
    set_false_path -hold -to $gray_stages
}

# crossings
# the lanes, the core and hclk are asynchronous, and every path between them ends at a synchronizer or at data held stable behind one, so the paths are bounded and not checked for hold
for {set lane 0} {$lane < $lanes} {incr lane} {
    set_max_delay 5.0 -ignore_clock_latency -from [get_clocks rx_clk$lane] -to [get_clocks core_clk]
    set_max_delay 5.0 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks rx_clk$lane]
    set_false_path -hold -from [get_clocks rx_clk$lane] -to [get_clocks core_clk]
    set_false_path -hold -from [get_clocks core_clk] -to [get_clocks rx_clk$lane]
}
set_max_delay 5.0 -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks core_clk]
set_max_delay 5.0 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks hclk]
set_false_path -hold -from [get_clocks hclk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks hclk]
