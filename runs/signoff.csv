name,figure,value
gec,bench_cycles_per_symbol,160
gec,cell_area_um2,9686.95
gec,core_area_um2,49335.8
gec,die_area_um2,51314.7
gec,excepted_endpoints,0
gec,exceptions,2
gec,hold_slack_ns,0.012163
gec,period_ns,0.727
gec,power_mw,121.676
gec,setup_slack_ns,0.025885
gec,synth_cells,52291
gec,timed_endpoints,55978
gec,wire_length_um,465652
