# Vitreous-XRC, six-lane configuration xrc6: the specification's limits

kind = "block"
kit = "sky130hd"

# twice the 128,000 cells that six lanes placed at
cells = 256000

[limits]
ir_drop_pct = 2.5

[routing]
top_layer = "met4"

[timing]
# gray pointers, launch to first synchronizer stage
max_delay_ns = 5.0

[[corner]]
name = "ss_100C_1v60"
role = "slow"

[[corner]]
name = "tt_025C_1v80"
role = "typical"

[[corner]]
name = "ff_n40C_1v95"
role = "fast"

# clocks

[[timing.clock]]
name = ["core_clk"]
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.05, 0.3]

[[timing.clock]]
name = ["rx_clk*"]
modes = ["func"]
period_ns = 19.996
uncertainty_ns = [0.05, 0.6]

[[timing.clock]]
name = ["hclk"]
modes = ["func"]
period_ns = 20.0
uncertainty_ns = [0.05, 0.6]

[[timing.clock]]
name = ["scan_clk"]
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 1.0]

# ports

[[timing.port]]
name = ["lane_data*"]
modes = ["func"]
input_ns = [0.0, 8.0]
against = "pin"

[[timing.port]]
name = ["xpos_*", "esig_*", "res_*"]
modes = ["func"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.5]

[[timing.port]]
name = ["h*", "irq"]
modes = ["func"]
input_ns = [0.0, 8.0]
output_ns = [0.0, 9.0]

# scan and functional ports while shifting
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]

[[timing.port]]
name = ["*"]
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 10.0

# sram power for the static drop
[power]
macro_mw = { sky130_sram_1kbyte_1rw1r_32x256_8 = 5.0, sky130_sram_2kbyte_1rw1r_32x512_8 = 7.0 }

# throughput and latency from the workload run
[[goal]]
figure = "bench_slice_rate"
min = 1.0

[[goal]]
figure = "bench_verdict_latency"
max = 24

[[goal]]
figure = "bench_aborted_windows"
max = 0

# outline at the specification's 55% utilization of the rows left for standard cells, at six lanes
[[goal]]
figure = "die_area_um2"
max = 5800000
