name,figure,value
nqe,bench_completion_latency_cycles,8
nqe,bench_cycles,8135
nqe,bench_cycles_per_command,2.82
nqe,bench_doorbell_latency_cycles,7
nqe,bench_inbound_occupancy_pct,80
nqe,bench_outbound_occupancy_pct,83.7
nqe,cell_area_um2,13647.4
nqe,core_area_um2,50615.4
nqe,die_area_um2,51911.4
nqe,excepted_endpoints,8
nqe,exceptions,7
nqe,hold_slack_ns,0.00574
nqe,max_delays_ns,1.111
nqe,period_ns,1.111
nqe,power_mw,101.148
nqe,setup_slack_ns,0.002469
nqe,synth_cells,90874
nqe,timed_endpoints,72315
nqe,wire_length_um,1.05864e+06
nqe-eco,bench_completion_latency_cycles,8
nqe-eco,bench_cycles,8135
nqe-eco,bench_cycles_per_command,2.82
nqe-eco,bench_doorbell_latency_cycles,7
nqe-eco,bench_inbound_occupancy_pct,80
nqe-eco,bench_outbound_occupancy_pct,83.7
nqe-eco,cell_area_um2,13800.7
nqe-eco,changed_cells_pct,1.67033
nqe-eco,core_area_um2,50615.4
nqe-eco,die_area_um2,51911.4
nqe-eco,excepted_endpoints,8
nqe-eco,exceptions,7
nqe-eco,hold_slack_ns,0.005731
nqe-eco,max_delays_ns,1.111
nqe-eco,period_ns,1.111
nqe-eco,power_mw,101.271
nqe-eco,setup_slack_ns,0.002462
nqe-eco,synth_cells,91671
nqe-eco,timed_endpoints,72495
nqe-eco,wire_length_um,1.08227e+06
