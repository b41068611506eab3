name,figure,value
xrc,bench_aborted_windows,0
xrc,bench_slice_rate,1
xrc,bench_verdict_latency,23
xrc,cell_area_um2,1.05253e+06
xrc,core_area_um2,4.14552e+06
xrc,die_area_um2,4.19043e+06
xrc,excepted_endpoints,557
xrc,exceptions,17
xrc,hold_slack_ns,0.150253
xrc,max_delays_ns,5
xrc,period_ns,10
xrc,power_mw,181.105
xrc,setup_slack_ns,0.698415
xrc,synth_cells,69524
xrc,timed_endpoints,86190
xrc,wire_length_um,5.58294e+06
xrc6,bench_aborted_windows,0
xrc6,bench_slice_rate,1
xrc6,bench_verdict_latency,23
xrc6,cell_area_um2,1.54132e+06
xrc6,core_area_um2,5.48958e+06
xrc6,die_area_um2,5.54124e+06
xrc6,excepted_endpoints,755
xrc6,exceptions,17
xrc6,hold_slack_ns,0.150341
xrc6,max_delays_ns,5
xrc6,period_ns,10
xrc6,power_mw,246.73
xrc6,setup_slack_ns,0.183041
xrc6,synth_cells,104939
xrc6,timed_endpoints,126660
xrc6,wire_length_um,7.60636e+06
