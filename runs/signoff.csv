name,figure,value
xrc,bench_aborted_windows,0
xrc,bench_slice_rate,1
xrc,bench_verdict_latency,23
xrc,cell_area_um2,1.0534e+06
xrc,core_area_um2,4.18175e+06
xrc,die_area_um2,4.22685e+06
xrc,excepted_endpoints,557
xrc,exceptions,17
xrc,hold_slack_ns,0.150231
xrc,max_delays_ns,5
xrc,period_ns,10
xrc,power_mw,180.535
xrc,setup_slack_ns,0.732092
xrc,synth_cells,70345
xrc,timed_endpoints,86570
xrc,wire_length_um,5.65675e+06
xrc6,bench_aborted_windows,0
xrc6,bench_slice_rate,1
xrc6,bench_verdict_latency,23
xrc6,cell_area_um2,1.55708e+06
xrc6,core_area_um2,5.51735e+06
xrc6,die_area_um2,5.56914e+06
xrc6,excepted_endpoints,755
xrc6,exceptions,17
xrc6,hold_slack_ns,0.150323
xrc6,max_delays_ns,5
xrc6,period_ns,10
xrc6,power_mw,246.97
xrc6,setup_slack_ns,0.777848
xrc6,synth_cells,106367
xrc6,timed_endpoints,127230
xrc6,wire_length_um,7.73291e+06
