name,figure,value
ptc_chan,bench_samples_per_cycle,1
ptc_chan,cell_area_um2,738922
ptc_chan,core_area_um2,1.8214e+06
ptc_chan,die_area_um2,1.83835e+06
ptc_chan,excepted_endpoints,0
ptc_chan,exceptions,4
ptc_chan,hold_slack_ns,0.085532
ptc_chan,period_ns,8.505
ptc_chan,power_mw,35.7421
ptc_chan,setup_slack_ns,0.149622
ptc_chan,synth_cells,42435
ptc_chan,timed_endpoints,18513
ptc_chan,wire_length_um,2.17476e+06
ptc_top,bench_correction_latency_cycles,148
ptc_top,bench_cycles,28968
ptc_top,bench_samples_per_cycle,1
ptc_top,bench_steady_from_ns,109472
ptc_top,bench_steady_to_ns,213560
ptc_top,cell_area_um2,542551
ptc_top,core_area_um2,8.85933e+06
ptc_top,die_area_um2,8.91025e+06
ptc_top,excepted_endpoints,8
ptc_top,exceptions,7
ptc_top,hold_slack_ns,0.073694
ptc_top,max_delays_ns,8.5
ptc_top,period_ns,8.505
ptc_top,power_mw,181.127
ptc_top,setup_slack_ns,0.214661
ptc_top,synth_cells,22125
ptc_top,timed_endpoints,17803
ptc_top,wire_length_um,1.64494e+06
