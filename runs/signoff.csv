name,figure,value
vsa_tile,bench_sustained_pct,99.42
vsa_tile,cell_area_um2,317103
vsa_tile,core_area_um2,530195
vsa_tile,die_area_um2,543240
vsa_tile,excepted_endpoints,42
vsa_tile,exceptions,6
vsa_tile,hold_slack_ns,0.063028
vsa_tile,max_delays_ns,14
vsa_tile,period_ns,8.51
vsa_tile,power_mw,5.85791
vsa_tile,setup_slack_ns,0.17842
vsa_tile,synth_cells,17568
vsa_tile,timed_endpoints,10118
vsa_tile,wire_length_um,1.09054e+06
vsa_top,bench_sustained_pct,99.42
vsa_top,cell_area_um2,341650
vsa_top,core_area_um2,6.34928e+06
vsa_top,die_area_um2,6.40515e+06
vsa_top,excepted_endpoints,1356
vsa_top,exceptions,12
vsa_top,hold_slack_ns,0.073684
vsa_top,max_delays_ns,65.53
vsa_top,period_ns,8.51
vsa_top,power_mw,48.0135
vsa_top,setup_slack_ns,0.549708
vsa_top,synth_cells,8524
vsa_top,timed_endpoints,20044
vsa_top,wire_length_um,1.90865e+06
