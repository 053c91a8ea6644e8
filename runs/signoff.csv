name,figure,value
sandpiper_tlb-func,bench_mtlb_hit_latency,6
sandpiper_tlb-func,bench_mtlb_hit_rate,4
sandpiper_tlb-func,bench_shift_end_ns,10400
sandpiper_tlb-func,bench_shift_start_ns,399.1
sandpiper_tlb-func,bench_utlb_hit_latency,1
sandpiper_tlb-func,bench_utlb_hit_rate,4
sandpiper_tlb-func,bench_workload_end_ns,5410.6
sandpiper_tlb-func,bench_workload_start_ns,481.1
sandpiper_tlb-func,cell_area_um2,10428.2
sandpiper_tlb-func,core_area_um2,25964.1
sandpiper_tlb-func,die_area_um2,26708.2
sandpiper_tlb-func,die_aspect_ratio,2
sandpiper_tlb-func,excepted_endpoints,23079
sandpiper_tlb-func,exceptions,19
sandpiper_tlb-func,hold_slack_ns,0.008201
sandpiper_tlb-func,max_delays_ns,3.409
sandpiper_tlb-func,period_ns,0.909
sandpiper_tlb-func,power_mw,61.5057
sandpiper_tlb-func,setup_slack_ns,0.027149
sandpiper_tlb-func,synth_cells,50446
sandpiper_tlb-func,timed_endpoints,61140
sandpiper_tlb-func,wire_length_um,731634
sandpiper_tlb-shift,bench_mtlb_hit_latency,6
sandpiper_tlb-shift,bench_mtlb_hit_rate,4
sandpiper_tlb-shift,bench_shift_end_ns,10400
sandpiper_tlb-shift,bench_shift_start_ns,399.1
sandpiper_tlb-shift,bench_utlb_hit_latency,1
sandpiper_tlb-shift,bench_utlb_hit_rate,4
sandpiper_tlb-shift,bench_workload_end_ns,5410.6
sandpiper_tlb-shift,bench_workload_start_ns,481.1
sandpiper_tlb-shift,cell_area_um2,10428.2
sandpiper_tlb-shift,core_area_um2,25964.1
sandpiper_tlb-shift,die_area_um2,26708.2
sandpiper_tlb-shift,die_aspect_ratio,2
sandpiper_tlb-shift,excepted_endpoints,23079
sandpiper_tlb-shift,exceptions,19
sandpiper_tlb-shift,hold_slack_ns,0.008201
sandpiper_tlb-shift,max_delays_ns,3.409
sandpiper_tlb-shift,period_ns,0.909
sandpiper_tlb-shift,power_mw,22.8355
sandpiper_tlb-shift,setup_slack_ns,0.027149
sandpiper_tlb-shift,synth_cells,50446
sandpiper_tlb-shift,timed_endpoints,61140
sandpiper_tlb-shift,wire_length_um,731634
sandpiper_tlb_abort_ctx-func,bench_mtlb_hit_latency,6
sandpiper_tlb_abort_ctx-func,bench_mtlb_hit_rate,4
sandpiper_tlb_abort_ctx-func,bench_shift_end_ns,10400
sandpiper_tlb_abort_ctx-func,bench_shift_start_ns,399.1
sandpiper_tlb_abort_ctx-func,bench_utlb_hit_latency,1
sandpiper_tlb_abort_ctx-func,bench_utlb_hit_rate,4
sandpiper_tlb_abort_ctx-func,bench_workload_end_ns,5410.6
sandpiper_tlb_abort_ctx-func,bench_workload_start_ns,481.1
sandpiper_tlb_abort_ctx-func,cell_area_um2,10429.5
sandpiper_tlb_abort_ctx-func,core_area_um2,25964.1
sandpiper_tlb_abort_ctx-func,die_area_um2,26708.2
sandpiper_tlb_abort_ctx-func,die_aspect_ratio,2
sandpiper_tlb_abort_ctx-func,excepted_endpoints,23079
sandpiper_tlb_abort_ctx-func,exceptions,19
sandpiper_tlb_abort_ctx-func,hold_slack_ns,0.008203
sandpiper_tlb_abort_ctx-func,max_delays_ns,3.409
sandpiper_tlb_abort_ctx-func,period_ns,0.909
sandpiper_tlb_abort_ctx-func,power_mw,61.5066
sandpiper_tlb_abort_ctx-func,setup_slack_ns,0.026926
sandpiper_tlb_abort_ctx-func,synth_cells,50807
sandpiper_tlb_abort_ctx-func,timed_endpoints,61140
sandpiper_tlb_abort_ctx-func,wire_length_um,732249
sandpiper_tlb_abort_ctx-shift,bench_mtlb_hit_latency,6
sandpiper_tlb_abort_ctx-shift,bench_mtlb_hit_rate,4
sandpiper_tlb_abort_ctx-shift,bench_shift_end_ns,10400
sandpiper_tlb_abort_ctx-shift,bench_shift_start_ns,399.1
sandpiper_tlb_abort_ctx-shift,bench_utlb_hit_latency,1
sandpiper_tlb_abort_ctx-shift,bench_utlb_hit_rate,4
sandpiper_tlb_abort_ctx-shift,bench_workload_end_ns,5410.6
sandpiper_tlb_abort_ctx-shift,bench_workload_start_ns,481.1
sandpiper_tlb_abort_ctx-shift,cell_area_um2,10429.5
sandpiper_tlb_abort_ctx-shift,core_area_um2,25964.1
sandpiper_tlb_abort_ctx-shift,die_area_um2,26708.2
sandpiper_tlb_abort_ctx-shift,die_aspect_ratio,2
sandpiper_tlb_abort_ctx-shift,excepted_endpoints,23079
sandpiper_tlb_abort_ctx-shift,exceptions,19
sandpiper_tlb_abort_ctx-shift,hold_slack_ns,0.008203
sandpiper_tlb_abort_ctx-shift,max_delays_ns,3.409
sandpiper_tlb_abort_ctx-shift,period_ns,0.909
sandpiper_tlb_abort_ctx-shift,power_mw,22.8387
sandpiper_tlb_abort_ctx-shift,setup_slack_ns,0.026926
sandpiper_tlb_abort_ctx-shift,synth_cells,50807
sandpiper_tlb_abort_ctx-shift,timed_endpoints,61140
sandpiper_tlb_abort_ctx-shift,wire_length_um,732249
sandpiper_tlb_release_1_2-func,bench_mtlb_hit_latency,6
sandpiper_tlb_release_1_2-func,bench_mtlb_hit_rate,4
sandpiper_tlb_release_1_2-func,bench_shift_end_ns,10407.5
sandpiper_tlb_release_1_2-func,bench_shift_start_ns,405.5
sandpiper_tlb_release_1_2-func,bench_utlb_hit_latency,1
sandpiper_tlb_release_1_2-func,bench_utlb_hit_rate,4
sandpiper_tlb_release_1_2-func,bench_workload_end_ns,5194.2
sandpiper_tlb_release_1_2-func,bench_workload_start_ns,478.3
sandpiper_tlb_release_1_2-func,cell_area_um2,11812
sandpiper_tlb_release_1_2-func,core_area_um2,25964.1
sandpiper_tlb_release_1_2-func,die_area_um2,26708.2
sandpiper_tlb_release_1_2-func,die_aspect_ratio,2
sandpiper_tlb_release_1_2-func,excepted_endpoints,27163
sandpiper_tlb_release_1_2-func,exceptions,19
sandpiper_tlb_release_1_2-func,hold_slack_ns,0.006588
sandpiper_tlb_release_1_2-func,max_delays_ns,3.409
sandpiper_tlb_release_1_2-func,period_ns,0.909
sandpiper_tlb_release_1_2-func,power_mw,62.754
sandpiper_tlb_release_1_2-func,setup_slack_ns,0.029072
sandpiper_tlb_release_1_2-func,synth_cells,55996
sandpiper_tlb_release_1_2-func,timed_endpoints,70650
sandpiper_tlb_release_1_2-func,wire_length_um,775495
sandpiper_tlb_release_1_2-shift,bench_mtlb_hit_latency,6
sandpiper_tlb_release_1_2-shift,bench_mtlb_hit_rate,4
sandpiper_tlb_release_1_2-shift,bench_shift_end_ns,10407.5
sandpiper_tlb_release_1_2-shift,bench_shift_start_ns,405.5
sandpiper_tlb_release_1_2-shift,bench_utlb_hit_latency,1
sandpiper_tlb_release_1_2-shift,bench_utlb_hit_rate,4
sandpiper_tlb_release_1_2-shift,bench_workload_end_ns,5194.2
sandpiper_tlb_release_1_2-shift,bench_workload_start_ns,478.3
sandpiper_tlb_release_1_2-shift,cell_area_um2,11812
sandpiper_tlb_release_1_2-shift,core_area_um2,25964.1
sandpiper_tlb_release_1_2-shift,die_area_um2,26708.2
sandpiper_tlb_release_1_2-shift,die_aspect_ratio,2
sandpiper_tlb_release_1_2-shift,excepted_endpoints,27163
sandpiper_tlb_release_1_2-shift,exceptions,19
sandpiper_tlb_release_1_2-shift,hold_slack_ns,0.006588
sandpiper_tlb_release_1_2-shift,max_delays_ns,3.409
sandpiper_tlb_release_1_2-shift,period_ns,0.909
sandpiper_tlb_release_1_2-shift,power_mw,24.4901
sandpiper_tlb_release_1_2-shift,setup_slack_ns,0.029072
sandpiper_tlb_release_1_2-shift,synth_cells,55996
sandpiper_tlb_release_1_2-shift,timed_endpoints,70650
sandpiper_tlb_release_1_2-shift,wire_length_um,775495
