name,figure,value
cad_port,bench_cycles,3000
cad_port,bench_hit_beats_per_kcycle,967
cad_port,cell_area_um2,6669.69
cad_port,core_area_um2,12081.5
cad_port,die_area_um2,12561
cad_port,excepted_endpoints,924
cad_port,exceptions,21
cad_port,hold_slack_ns,0.002117
cad_port,max_delays_ns,2.4
cad_port,period_ns,1
cad_port,power_mw,25.6414
cad_port,setup_slack_ns,0.009715
cad_port,synth_cells,36501
cad_port,timed_endpoints,34772
cad_port,wire_length_um,283244
cad_top,bench_cycles,3000
cad_top,bench_hit_beats_per_kcycle,967
cad_top,cell_area_um2,8915.6
cad_top,core_area_um2,112753
cad_top,die_area_um2,114401
cad_top,excepted_endpoints,1542
cad_top,exceptions,28
cad_top,hold_slack_ns,0.002378
cad_top,max_delays_ns,1.8
cad_top,period_ns,1
cad_top,power_mw,218.692
cad_top,setup_slack_ns,0.003785
cad_top,synth_cells,42603
cad_top,timed_endpoints,53988
cad_top,wire_length_um,859944
