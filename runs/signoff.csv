name,figure,value
xrc,bench_aborted_windows,0
xrc,bench_slice_rate,1
xrc,bench_verdict_latency,23
xrc,cell_area_um2,1.03472e+06
xrc,core_area_um2,4.14552e+06
xrc,die_area_um2,4.19043e+06
xrc,excepted_endpoints,558
xrc,exceptions,17
xrc,hold_slack_ns,0.127644
xrc,max_delays_ns,5
xrc,period_ns,10
xrc,power_mw,179.221
xrc,setup_slack_ns,0.803498
xrc,synth_cells,69461
xrc,timed_endpoints,85991
xrc,wire_length_um,5.43663e+06
