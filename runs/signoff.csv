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
gec-1600,bench_cycles_per_symbol,160
gec-1600,cell_area_um2,10242.5
gec-1600,core_area_um2,49335.8
gec-1600,die_area_um2,51314.7
gec-1600,excepted_endpoints,0
gec-1600,exceptions,2
gec-1600,hold_slack_ns,0.011211
gec-1600,period_ns,0.625
gec-1600,power_mw,133.384
gec-1600,setup_slack_ns,0.013154
gec-1600,stdcell_energy_nj,3318.27
gec-1600,stdcell_power_mw,41.2708
gec-1600,synth_cells,53624
gec-1600,timed_endpoints,57148
gec-1600,wire_length_um,513323
gec-eco1,bench_cycles_per_symbol,160
gec-eco1,cell_area_um2,9715.76
gec-eco1,core_area_um2,49335.8
gec-eco1,die_area_um2,51314.7
gec-eco1,excepted_endpoints,0
gec-eco1,exceptions,2
gec-eco1,hold_slack_ns,0.012163
gec-eco1,period_ns,0.727
gec-eco1,power_mw,121.754
gec-eco1,setup_slack_ns,0.023751
gec-eco1,synth_cells,53950
gec-eco1,timed_endpoints,56114
gec-eco1,wire_length_um,468573
gec-eco2,bench_cycles_per_symbol,160
gec-eco2,cell_area_um2,9806.39
gec-eco2,core_area_um2,49335.8
gec-eco2,die_area_um2,51314.7
gec-eco2,excepted_endpoints,0
gec-eco2,exceptions,2
gec-eco2,hold_slack_ns,0.012005
gec-eco2,period_ns,0.727
gec-eco2,power_mw,121.758
gec-eco2,setup_slack_ns,0.02372
gec-eco2,synth_cells,53969
gec-eco2,timed_endpoints,56118
gec-eco2,wire_length_um,470064
gec-power,bench_cycles_per_symbol,160
gec-power,cell_area_um2,9840.83
gec-power,core_area_um2,49335.8
gec-power,die_area_um2,51314.7
gec-power,excepted_endpoints,0
gec-power,exceptions,2
gec-power,hold_slack_ns,0.013393
gec-power,period_ns,0.727
gec-power,power_mw,118.925
gec-power,setup_slack_ns,0.020279
gec-power,stdcell_power_mw,33.7075
gec-power,synth_cells,53160
gec-power,timed_endpoints,56182
gec-power,wire_length_um,477148
gec-spares,bench_cycles_per_symbol,160
gec-spares,cell_area_um2,9806.39
gec-spares,core_area_um2,49335.8
gec-spares,die_area_um2,51314.7
gec-spares,excepted_endpoints,0
gec-spares,exceptions,2
gec-spares,hold_slack_ns,0.012163
gec-spares,period_ns,0.727
gec-spares,power_mw,121.755
gec-spares,setup_slack_ns,0.022711
gec-spares,synth_cells,53950
gec-spares,timed_endpoints,56114
gec-spares,wire_length_um,469048
