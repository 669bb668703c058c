name,figure,value
kolwezi_dpd,bench_latency_cycles,181
kolwezi_dpd,bench_memory_taps,2
kolwezi_dpd,bench_throughput_msps,250
kolwezi_dpd,bench_update_cycles,16640
kolwezi_dpd,cell_area_um2,16408
kolwezi_dpd,core_area_um2,32896.1
kolwezi_dpd,die_area_um2,34154.5
kolwezi_dpd,excepted_endpoints,170
kolwezi_dpd,exceptions,9
kolwezi_dpd,hold_slack_ns,0.00534
kolwezi_dpd,max_delays_ns,1
kolwezi_dpd,period_ns,1
kolwezi_dpd,power_mw,40.9375
kolwezi_dpd,setup_slack_ns,0.002922
kolwezi_dpd,synth_cells,101157
kolwezi_dpd,timed_endpoints,72389
kolwezi_dpd,update_time_ratio,0.924444
kolwezi_dpd,wire_length_um,561517
