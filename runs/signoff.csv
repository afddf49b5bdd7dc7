name,figure,value
gesso_abi,bench_mpps,390.3
gesso_abi,bench_verdict_latency,4
gesso_abi,cell_area_um2,17600.3
gesso_abi,core_area_um2,63388.7
gesso_abi,die_area_um2,65681.3
gesso_abi,excepted_endpoints,2522
gesso_abi,exceptions,13
gesso_abi,hold_slack_ns,0.005775
gesso_abi,max_delays_ns,13.4133
gesso_abi,multicycles,1
gesso_abi,period_ns,0.853333
gesso_abi,power_mw,128.107
gesso_abi,setup_slack_ns,0.002088
gesso_abi,synth_cells,85825
gesso_abi,timed_endpoints,102998
gesso_abi,wire_length_um,1.2388e+06
