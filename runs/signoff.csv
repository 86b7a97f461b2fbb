name,figure,value
ula_encap,bench_latency_cycles,13
ula_encap,bench_throughput_ppc,1
ula_encap,cell_area_um2,1638.31
ula_encap,core_area_um2,12453.2
ula_encap,die_area_um2,12949.8
ula_encap,excepted_endpoints,0
ula_encap,exceptions,1
ula_encap,hold_slack_ns,0.000977
ula_encap,period_ns,1.111
ula_encap,power_mw,75.1818
ula_encap,setup_slack_ns,0.004822
ula_encap,synth_cells,8736
ula_encap,timed_endpoints,11625
ula_encap,wire_length_um,156538
ula_slice,bench_latency_cycles,13
ula_slice,bench_throughput_ppc,1
ula_slice,cell_area_um2,4159.66
ula_slice,core_area_um2,18028.7
ula_slice,die_area_um2,18613.4
ula_slice,excepted_endpoints,0
ula_slice,exceptions,1
ula_slice,hold_slack_ns,0.001683
ula_slice,period_ns,1.111
ula_slice,power_mw,66.8146
ula_slice,setup_slack_ns,0.003592
ula_slice,synth_cells,22273
ula_slice,timed_endpoints,26781
ula_slice,wire_length_um,271052
ula_top,bench_latency_cycles,13
ula_top,bench_throughput_ppc,1
ula_top,cell_area_um2,2355.38
ula_top,core_area_um2,113140
ula_top,die_area_um2,114620
ula_top,excepted_endpoints,0
ula_top,exceptions,2
ula_top,hold_slack_ns,0.003302
ula_top,period_ns,1.111
ula_top,power_mw,340.039
ula_top,setup_slack_ns,0.039203
ula_top,synth_cells,10713
ula_top,timed_endpoints,14694
ula_top,wire_length_um,284155
