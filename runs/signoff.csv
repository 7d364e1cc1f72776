name,figure,value
vsa_tile,bench_sustained_pct,99.42
vsa_tile,cell_area_um2,350847
vsa_tile,core_area_um2,530195
vsa_tile,die_area_um2,543240
vsa_tile,excepted_endpoints,42
vsa_tile,exceptions,6
vsa_tile,hold_slack_ns,0.07542
vsa_tile,max_delays_ns,14
vsa_tile,period_ns,8.51
vsa_tile,power_mw,8.61086
vsa_tile,setup_slack_ns,0.015093
vsa_tile,synth_cells,17568
vsa_tile,timed_endpoints,10118
vsa_tile,wire_length_um,1.08647e+06
