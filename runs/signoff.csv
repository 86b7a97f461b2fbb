name,figure,value
ula_encap,bench_latency_cycles,13
ula_encap,bench_throughput_ppc,1
ula_encap,cell_area_um2,1615.57
ula_encap,core_area_um2,12453.2
ula_encap,die_area_um2,12949.8
ula_encap,excepted_endpoints,0
ula_encap,exceptions,1
ula_encap,hold_slack_ns,0.001814
ula_encap,period_ns,1.111
ula_encap,power_mw,74.8579
ula_encap,setup_slack_ns,0.007144
ula_encap,synth_cells,8736
ula_encap,timed_endpoints,9728
ula_encap,wire_length_um,152115
