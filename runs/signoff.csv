name,figure,value
rdu_partition,bench_bf16_elements_per_cycle,16
rdu_partition,bench_cycles,1016
rdu_partition,bench_fp32_elements_per_cycle,8
rdu_partition,cell_area_um2,4589.86
rdu_partition,core_area_um2,12615.8
rdu_partition,die_area_um2,12859.6
rdu_partition,excepted_endpoints,0
rdu_partition,exceptions,2
rdu_partition,hold_slack_ns,0.005702
rdu_partition,period_ns,0.943
rdu_partition,power_mw,74.8486
rdu_partition,setup_slack_ns,0.015443
rdu_partition,synth_cells,33203
rdu_partition,timed_endpoints,24050
rdu_partition,wire_length_um,255391
tincal_rdu,bench_bf16_elements_per_cycle,16
tincal_rdu,bench_cycles,1016
tincal_rdu,bench_fp32_elements_per_cycle,8
tincal_rdu,cell_area_um2,7899.14
tincal_rdu,core_area_um2,89132.3
tincal_rdu,die_area_um2,90432.2
tincal_rdu,excepted_endpoints,327
tincal_rdu,exceptions,16
tincal_rdu,hold_slack_ns,0.003794
tincal_rdu,max_delays_ns,10.943
tincal_rdu,period_ns,0.943
tincal_rdu,power_mw,351.005
tincal_rdu,setup_slack_ns,0.007221
tincal_rdu,synth_cells,35892
tincal_rdu,timed_endpoints,47699
tincal_rdu,wire_length_um,683878
tincal_rdu_eco,bench_bf16_elements_per_cycle,16
tincal_rdu_eco,bench_cycles,1016
tincal_rdu_eco,bench_fp32_elements_per_cycle,8
tincal_rdu_eco,cell_area_um2,7899.14
tincal_rdu_eco,core_area_um2,89132.3
tincal_rdu_eco,die_area_um2,90432.2
tincal_rdu_eco,excepted_endpoints,327
tincal_rdu_eco,exceptions,16
tincal_rdu_eco,hold_slack_ns,0.003794
tincal_rdu_eco,max_delays_ns,10.943
tincal_rdu_eco,period_ns,0.943
tincal_rdu_eco,power_mw,351.005
tincal_rdu_eco,setup_slack_ns,0.007221
tincal_rdu_eco,synth_cells,35970
tincal_rdu_eco,timed_endpoints,47699
tincal_rdu_eco,wire_length_um,683878
