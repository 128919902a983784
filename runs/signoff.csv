name,figure,value
cad_port,bench_cycles,3000
cad_port,bench_hit_beats_per_kcycle,967
cad_port,cell_area_um2,6665.01
cad_port,core_area_um2,12081.5
cad_port,die_area_um2,12561
cad_port,excepted_endpoints,924
cad_port,exceptions,21
cad_port,hold_slack_ns,0.001517
cad_port,max_delays_ns,2.4
cad_port,period_ns,1
cad_port,power_mw,26.5145
cad_port,setup_slack_ns,0.003495
cad_port,synth_cells,36518
cad_port,timed_endpoints,34772
cad_port,wire_length_um,286703
cad_top,bench_cycles,3000
cad_top,bench_hit_beats_per_kcycle,967
cad_top,cell_area_um2,8868.59
cad_top,core_area_um2,112753
cad_top,die_area_um2,114401
cad_top,excepted_endpoints,1572
cad_top,exceptions,30
cad_top,hold_slack_ns,0.002021
cad_top,max_delays_ns,1.8
cad_top,period_ns,1
cad_top,power_mw,225.099
cad_top,setup_slack_ns,0.004479
cad_top,synth_cells,42701
cad_top,timed_endpoints,54022
cad_top,wire_length_um,849210
