name,figure,value
xrc,bench_aborted_windows,0
xrc,bench_slice_rate,1
xrc,bench_verdict_latency,23
xrc,cell_area_um2,1.05114e+06
xrc,core_area_um2,4.16966e+06
xrc,die_area_um2,4.21469e+06
xrc,excepted_endpoints,557
xrc,exceptions,17
xrc,hold_slack_ns,0.150286
xrc,max_delays_ns,5
xrc,period_ns,10
xrc,power_mw,181.492
xrc,setup_slack_ns,0.074813
xrc,synth_cells,70952
xrc,timed_endpoints,86120
xrc,wire_length_um,5.6386e+06
xrc6,bench_aborted_windows,0
xrc6,bench_slice_rate,1
xrc6,bench_verdict_latency,23
xrc6,cell_area_um2,1.55385e+06
xrc6,core_area_um2,5.51735e+06
xrc6,die_area_um2,5.56914e+06
xrc6,excepted_endpoints,755
xrc6,exceptions,17
xrc6,hold_slack_ns,0.150256
xrc6,max_delays_ns,5
xrc6,period_ns,10
xrc6,power_mw,246.959
xrc6,setup_slack_ns,0.780799
xrc6,synth_cells,103874
xrc6,timed_endpoints,126580
xrc6,wire_length_um,7.68127e+06
