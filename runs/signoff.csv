name,figure,value
mstrx,bench_latency_cycles,7
mstrx,bench_payload_bytes_per_kcycle,7869
mstrx,cell_area_um2,1.4014e+06
mstrx,core_area_um2,3.36835e+06
mstrx,die_area_um2,3.44973e+06
mstrx,excepted_endpoints,1644
mstrx,exceptions,14
mstrx,hold_slack_ns,0.073611
mstrx,max_delays_ns,21.8235
mstrx,period_ns,7.407
mstrx,power_mw,63.0797
mstrx,setup_slack_ns,0.411047
mstrx,synth_cells,61816
mstrx,timed_endpoints,66304
mstrx,wire_length_um,4.92637e+06
