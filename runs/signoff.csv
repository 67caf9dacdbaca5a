name,figure,value
mstrx,bench_latency_cycles,7
mstrx,bench_payload_bytes_per_kcycle,7869
mstrx,cell_area_um2,1.34199e+06
mstrx,core_area_um2,3.39362e+06
mstrx,die_area_um2,3.47519e+06
mstrx,excepted_endpoints,1610
mstrx,exceptions,14
mstrx,hold_slack_ns,0.085951
mstrx,max_delays_ns,21.8235
mstrx,period_ns,7.407
mstrx,power_mw,48.3405
mstrx,setup_slack_ns,0.210859
mstrx,synth_cells,57380
mstrx,timed_endpoints,69080
mstrx,wire_length_um,4.70988e+06
mstrx_eco,bench_latency_cycles,7
mstrx_eco,bench_payload_bytes_per_kcycle,7869
mstrx_eco,cell_area_um2,1.3437e+06
mstrx_eco,core_area_um2,3.39362e+06
mstrx_eco,die_area_um2,3.47519e+06
mstrx_eco,excepted_endpoints,1610
mstrx_eco,exceptions,14
mstrx_eco,hold_slack_ns,0.105538
mstrx_eco,max_delays_ns,21.8235
mstrx_eco,period_ns,7.407
mstrx_eco,power_mw,49.4334
mstrx_eco,setup_slack_ns,0.174826
mstrx_eco,synth_cells,57380
mstrx_eco,timed_endpoints,69080
mstrx_eco,wire_length_um,4.71371e+06
