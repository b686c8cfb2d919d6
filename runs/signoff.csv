name,figure,value
baotou,bench_latency_cycles,25765
baotou,bench_line_cycles,4273
baotou,bench_pixel_cycles,6
baotou,cell_area_um2,1.37067e+06
baotou,core_area_um2,5.23152e+06
baotou,die_area_um2,9.16892e+06
baotou,excepted_endpoints,524
baotou,exceptions,13
baotou,hold_slack_ns,0.116266
baotou,latency_margin_cycles,4296
baotou,max_delays_ns,8
baotou,period_ns,50
baotou,power_mw,164.865
baotou,setup_slack_ns,0.151395
baotou,synth_cells,75329
baotou,timed_endpoints,41196
baotou,wire_length_um,4.31963e+06
baotou_eco1,bench_latency_cycles,25765
baotou_eco1,bench_line_cycles,4273
baotou_eco1,bench_pixel_cycles,6
baotou_eco1,cell_area_um2,1.32256e+06
baotou_eco1,core_area_um2,5.23152e+06
baotou_eco1,die_area_um2,9.16892e+06
baotou_eco1,excepted_endpoints,678
baotou_eco1,exceptions,13
baotou_eco1,hold_slack_ns,0.032519
baotou_eco1,latency_margin_cycles,4296
baotou_eco1,max_delays_ns,8
baotou_eco1,period_ns,50
baotou_eco1,power_mw,176.156
baotou_eco1,setup_slack_ns,0.293111
baotou_eco1,synth_cells,73753
baotou_eco1,timed_endpoints,40886
baotou_eco1,wire_length_um,4.20723e+06
