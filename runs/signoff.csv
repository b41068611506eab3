name,figure,value
xrc,bench_aborted_windows,0
xrc,bench_slice_rate,1
xrc,bench_verdict_latency,23
xrc,cell_area_um2,1.02464e+06
xrc,core_area_um2,4.53021e+06
xrc,die_area_um2,4.57715e+06
xrc,excepted_endpoints,557
xrc,exceptions,17
xrc,hold_slack_ns,0.090462
xrc,max_delays_ns,5
xrc,period_ns,10
xrc,power_mw,177.613
xrc,setup_slack_ns,1.42051
xrc,synth_cells,68425
xrc,timed_endpoints,85990
xrc,wire_length_um,5.00831e+06
