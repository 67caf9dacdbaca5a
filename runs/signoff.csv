name,figure,value
mstrx,bench_latency_cycles,7
mstrx,bench_payload_bytes_per_kcycle,7869
mstrx,cell_area_um2,1.39981e+06
mstrx,core_area_um2,3.39362e+06
mstrx,die_area_um2,3.47519e+06
mstrx,excepted_endpoints,1666
mstrx,exceptions,14
mstrx,hold_slack_ns,0.065869
mstrx,max_delays_ns,21.8235
mstrx,period_ns,7.407
mstrx,power_mw,51.5022
mstrx,setup_slack_ns,0.239283
mstrx,synth_cells,59797
mstrx,timed_endpoints,69216
mstrx,wire_length_um,5.06342e+06
mstrx_eco,bench_latency_cycles,7
mstrx_eco,bench_payload_bytes_per_kcycle,7869
mstrx_eco,cell_area_um2,1.40183e+06
mstrx_eco,core_area_um2,3.39362e+06
mstrx_eco,die_area_um2,3.47519e+06
mstrx_eco,excepted_endpoints,1666
mstrx_eco,exceptions,14
mstrx_eco,hold_slack_ns,0.104824
mstrx_eco,max_delays_ns,21.8235
mstrx_eco,period_ns,7.407
mstrx_eco,power_mw,52.7193
mstrx_eco,setup_slack_ns,0.151073
mstrx_eco,synth_cells,59797
mstrx_eco,timed_endpoints,69216
mstrx_eco,wire_length_um,5.06444e+06
