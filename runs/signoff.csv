name,figure,value
gec,bench_cycles_per_symbol,160
gec,cell_area_um2,9660.29
gec,core_area_um2,48062
gec,die_area_um2,50013.9
gec,excepted_endpoints,0
gec,exceptions,2
gec,hold_slack_ns,0.011899
gec,period_ns,0.727
gec,power_mw,121.431
gec,setup_slack_ns,0.022601
gec,synth_cells,52291
gec,timed_endpoints,55978
gec,wire_length_um,492484
