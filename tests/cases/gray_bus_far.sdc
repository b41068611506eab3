create_clock -name core_clk -period 10.0 [get_ports core_clk]
create_clock -name rx_clk0 -period 19.996 [get_ports {rx_clk[0]}]
create_clock -name hclk -period 20.0 [get_ports hclk]
set_case_analysis 0 [get_ports test_mode]

# Gray pointers, bounded as in the functional constraints
set gray_stages [get_pins {*u_write_pointer_sync.stage1*/D *u_read_pointer_sync.stage1*/D}]
set_max_delay 5.0 -ignore_clock_latency -to $gray_stages
set_false_path -hold -to $gray_stages
