name,figure,value
linsang_ceq,bench_chips_per_kcycle,100
linsang_ceq,bench_weight_latency_chips,25
linsang_ceq,cell_area_um2,2.60252e+06
linsang_ceq,core_area_um2,4.03962e+06
linsang_ceq,die_area_um2,4.29318e+06
linsang_ceq,excepted_endpoints,46650
linsang_ceq,exceptions,24
linsang_ceq,hold_slack_ns,0.084996
linsang_ceq,max_delays_ns,46.5104
linsang_ceq,period_ns,6.5104
linsang_ceq,power_mw,92.7502
linsang_ceq,setup_slack_ns,0.225637
linsang_ceq,synth_cells,102366
linsang_ceq,timed_endpoints,142212
linsang_ceq,wire_length_um,9.19816e+06
linsang_ceq-1_1,bench_chips_per_kcycle,100
linsang_ceq-1_1,bench_weight_latency_chips,25
linsang_ceq-1_1,cell_area_um2,2.59711e+06
linsang_ceq-1_1,core_area_um2,4.02012e+06
linsang_ceq-1_1,die_area_um2,4.27308e+06
linsang_ceq-1_1,excepted_endpoints,48354
linsang_ceq-1_1,exceptions,24
linsang_ceq-1_1,hold_slack_ns,0.07937
linsang_ceq-1_1,max_delays_ns,46.5104
linsang_ceq-1_1,period_ns,6.5104
linsang_ceq-1_1,power_mw,95.8375
linsang_ceq-1_1,setup_slack_ns,0.121273
linsang_ceq-1_1,synth_cells,101328
linsang_ceq-1_1,timed_endpoints,143217
linsang_ceq-1_1,wire_length_um,9.35227e+06
linsang_ceq-1_2,bench_chips_per_kcycle,100
linsang_ceq-1_2,bench_weight_latency_chips,25
linsang_ceq-1_2,cell_area_um2,2.59711e+06
linsang_ceq-1_2,core_area_um2,4.02012e+06
linsang_ceq-1_2,die_area_um2,4.27308e+06
linsang_ceq-1_2,excepted_endpoints,48362
linsang_ceq-1_2,exceptions,24
linsang_ceq-1_2,hold_slack_ns,0.069854
linsang_ceq-1_2,max_delays_ns,46.5104
linsang_ceq-1_2,period_ns,6.5104
linsang_ceq-1_2,power_mw,95.8767
linsang_ceq-1_2,setup_slack_ns,0.089409
linsang_ceq-1_2,synth_cells,101213
linsang_ceq-1_2,timed_endpoints,143241
linsang_ceq-1_2,wire_length_um,9.3554e+06
linsang_ceq-1_3,bench_chips_per_kcycle,100
linsang_ceq-1_3,bench_weight_latency_chips,25
linsang_ceq-1_3,cell_area_um2,2.59711e+06
linsang_ceq-1_3,core_area_um2,4.02012e+06
linsang_ceq-1_3,die_area_um2,4.27308e+06
linsang_ceq-1_3,excepted_endpoints,48362
linsang_ceq-1_3,exceptions,24
linsang_ceq-1_3,hold_slack_ns,0.069854
linsang_ceq-1_3,max_delays_ns,46.5104
linsang_ceq-1_3,period_ns,6.5104
linsang_ceq-1_3,power_mw,95.8767
linsang_ceq-1_3,setup_slack_ns,0.089409
linsang_ceq-1_3,synth_cells,101213
linsang_ceq-1_3,timed_endpoints,143241
linsang_ceq-1_3,wire_length_um,9.3554e+06
