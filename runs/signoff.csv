name,figure,value
alpheratz_cfo,bench_latency_cycles,9
alpheratz_cfo,bench_symbols_per_cycle,64
alpheratz_cfo,cell_area_um2,5857.15
alpheratz_cfo,core_area_um2,64826.8
alpheratz_cfo,die_area_um2,66004.4
alpheratz_cfo,excepted_endpoints,0
alpheratz_cfo,exceptions,2
alpheratz_cfo,hold_slack_ns,0.002625
alpheratz_cfo,period_ns,0.941
alpheratz_cfo,power_mw,112.722
alpheratz_cfo,setup_slack_ns,0.036112
alpheratz_cfo,synth_cells,28572
alpheratz_cfo,timed_endpoints,29340
alpheratz_cfo,wire_length_um,365103
alpheratz_cfo_eco,bench_latency_cycles,9
alpheratz_cfo_eco,bench_symbols_per_cycle,64
alpheratz_cfo_eco,cell_area_um2,5857.15
alpheratz_cfo_eco,core_area_um2,64826.8
alpheratz_cfo_eco,die_area_um2,66004.4
alpheratz_cfo_eco,excepted_endpoints,0
alpheratz_cfo_eco,exceptions,2
alpheratz_cfo_eco,hold_slack_ns,0.002183
alpheratz_cfo_eco,period_ns,0.941
alpheratz_cfo_eco,power_mw,112.737
alpheratz_cfo_eco,setup_slack_ns,0.036111
alpheratz_cfo_eco,synth_cells,28491
alpheratz_cfo_eco,timed_endpoints,29340
alpheratz_cfo_eco,wire_length_um,366234
cfo_tile,bench_latency_cycles,9
cfo_tile,bench_symbols_per_cycle,64
cfo_tile,cell_area_um2,2554.63
cfo_tile,core_area_um2,4142.79
cfo_tile,die_area_um2,4468.1
cfo_tile,excepted_endpoints,0
cfo_tile,exceptions,2
cfo_tile,hold_slack_ns,0.006987
cfo_tile,period_ns,0.941
cfo_tile,power_mw,9.8696
cfo_tile,setup_slack_ns,0.051591
cfo_tile,synth_cells,18403
cfo_tile,timed_endpoints,6626
cfo_tile,wire_length_um,85622.2
