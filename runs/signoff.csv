name,figure,value
mogote_chan,bench_line_rate_pct,100
mogote_chan,bench_merge_rate_pct,100
mogote_chan,cell_area_um2,5419.6
mogote_chan,core_area_um2,9218.2
mogote_chan,die_area_um2,9681.85
mogote_chan,excepted_endpoints,1560
mogote_chan,exceptions,14
mogote_chan,hold_slack_ns,0.003698
mogote_chan,max_delays_ns,1.74118
mogote_chan,period_ns,0.94118
mogote_chan,power_mw,5.4492
mogote_chan,setup_slack_ns,0.106398
mogote_chan,synth_cells,20551
mogote_chan,timed_endpoints,41930
mogote_chan,wire_length_um,152690
