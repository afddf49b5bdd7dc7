name,figure,value
gesso_abi,bench_mpps,390.3
gesso_abi,bench_verdict_latency,4
gesso_abi,cell_area_um2,17888.7
gesso_abi,core_area_um2,63388.7
gesso_abi,die_area_um2,65681.3
gesso_abi,excepted_endpoints,2522
gesso_abi,exceptions,13
gesso_abi,hold_slack_ns,0.004222
gesso_abi,max_delays_ns,13.4133
gesso_abi,multicycles,1
gesso_abi,period_ns,0.853333
gesso_abi,power_mw,129.56
gesso_abi,setup_slack_ns,0.002041
gesso_abi,synth_cells,87980
gesso_abi,timed_endpoints,104166
gesso_abi,wire_length_um,1.24259e+06
gesso_abi_w4,bench_mpps,390.3
gesso_abi_w4,bench_verdict_latency,4
gesso_abi_w4,cell_area_um2,19698.7
gesso_abi_w4,core_area_um2,76036.2
gesso_abi_w4,die_area_um2,78581.9
gesso_abi_w4,excepted_endpoints,2522
gesso_abi_w4,exceptions,13
gesso_abi_w4,hold_slack_ns,0.001102
gesso_abi_w4,max_delays_ns,13.4133
gesso_abi_w4,multicycles,1
gesso_abi_w4,period_ns,0.853333
gesso_abi_w4,power_mw,159.704
gesso_abi_w4,setup_slack_ns,0.002046
gesso_abi_w4,synth_cells,94800
gesso_abi_w4,timed_endpoints,112040
gesso_abi_w4,wire_length_um,1.45788e+06
