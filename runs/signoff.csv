name,figure,value
prf_bank,bench_bank_accesses_per_cycle,4
prf_bank,bench_burst_latency_max,10
prf_bank,bench_cycles,4729
prf_bank,bench_operand_latency_max,10
prf_bank,bench_renames_per_cycle,1
prf_bank,cell_area_um2,3345.51
prf_bank,core_area_um2,17662
prf_bank,die_area_um2,18859.2
prf_bank,excepted_endpoints,0
prf_bank,exceptions,2
prf_bank,hold_slack_ns,0.010698
prf_bank,period_ns,1.25
prf_bank,power_mw,38.6522
prf_bank,setup_slack_ns,0.100135
prf_bank,synth_cells,14338
prf_bank,timed_endpoints,17262
prf_bank,wire_length_um,237186
prf_bank_eco,bench_bank_accesses_per_cycle,4
prf_bank_eco,bench_burst_latency_max,10
prf_bank_eco,bench_cycles,4729
prf_bank_eco,bench_operand_latency_max,10
prf_bank_eco,bench_renames_per_cycle,1
prf_bank_eco,cell_area_um2,3429.77
prf_bank_eco,core_area_um2,17662
prf_bank_eco,die_area_um2,18859.2
prf_bank_eco,excepted_endpoints,0
prf_bank_eco,exceptions,2
prf_bank_eco,hold_slack_ns,0.008636
prf_bank_eco,period_ns,1.25
prf_bank_eco,power_mw,39.1499
prf_bank_eco,setup_slack_ns,0.075714
prf_bank_eco,synth_cells,15532
prf_bank_eco,timed_endpoints,17262
prf_bank_eco,unmoved_share,0.996854
prf_bank_eco,wire_length_um,246379
prf_rename,bench_bank_accesses_per_cycle,4
prf_rename,bench_burst_latency_max,10
prf_rename,bench_cycles,4729
prf_rename,bench_operand_latency_max,10
prf_rename,bench_renames_per_cycle,1
prf_rename,cell_area_um2,3255.22
prf_rename,core_area_um2,9225.93
prf_rename,die_area_um2,10431.8
prf_rename,excepted_endpoints,0
prf_rename,exceptions,2
prf_rename,hold_slack_ns,0.010801
prf_rename,period_ns,1.25
prf_rename,power_mw,97.1498
prf_rename,setup_slack_ns,0.012335
prf_rename,synth_cells,26371
prf_rename,timed_endpoints,14458
prf_rename,wire_length_um,222392
prf_top,bench_bank_accesses_per_cycle,4
prf_top,bench_burst_latency_max,10
prf_top,bench_cycles,4729
prf_top,bench_operand_latency_max,10
prf_top,bench_renames_per_cycle,1
prf_top,cell_area_um2,10493.5
prf_top,core_area_um2,155066
prf_top,die_area_um2,156111
prf_top,excepted_endpoints,0
prf_top,exceptions,2
prf_top,hold_slack_ns,-0.000664
prf_top,period_ns,1.25
prf_top,power_mw,289.578
prf_top,setup_slack_ns,0.006091
prf_top,synth_cells,36521
prf_top,timed_endpoints,62648
prf_top,wire_length_um,1.4605e+06
