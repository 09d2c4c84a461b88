name,figure,value
ptc_chan,bench_samples_per_cycle,1
ptc_chan,cell_area_um2,807758
ptc_chan,core_area_um2,1.6899e+06
ptc_chan,die_area_um2,1.70622e+06
ptc_chan,excepted_endpoints,0
ptc_chan,exceptions,4
ptc_chan,hold_slack_ns,0.037207
ptc_chan,period_ns,8.505
ptc_chan,power_mw,48.2064
ptc_chan,setup_slack_ns,0.216341
ptc_chan,synth_cells,42368
ptc_chan,timed_endpoints,18525
ptc_chan,wire_length_um,2.17036e+06
