name,figure,value
ula_encap,bench_latency_cycles,13
ula_encap,bench_throughput_ppc,1
ula_encap,cell_area_um2,1626.38
ula_encap,core_area_um2,11813.3
ula_encap,die_area_um2,12294.8
ula_encap,excepted_endpoints,0
ula_encap,exceptions,1
ula_encap,hold_slack_ns,0.002685
ula_encap,period_ns,1.111
ula_encap,power_mw,74.8337
ula_encap,setup_slack_ns,-0.027168
ula_encap,synth_cells,8736
ula_encap,timed_endpoints,9728
ula_encap,wire_length_um,147594
