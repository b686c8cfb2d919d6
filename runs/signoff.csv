name,figure,value
baotou,bench_latency_cycles,25765
baotou,bench_line_cycles,4273
baotou,bench_pixel_cycles,6
baotou,cell_area_um2,1.29297e+06
baotou,core_area_um2,5.23152e+06
baotou,die_area_um2,9.16892e+06
baotou,excepted_endpoints,678
baotou,exceptions,13
baotou,hold_slack_ns,0.027188
baotou,latency_margin_cycles,4296
baotou,max_delays_ns,8
baotou,period_ns,50
baotou,power_mw,162.571
baotou,setup_slack_ns,0.53098
baotou,synth_cells,72002
baotou,timed_endpoints,40553
baotou,wire_length_um,3.93953e+06
