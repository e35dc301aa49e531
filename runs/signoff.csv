name,figure,value
scu_bank,bench_cycles,6863
scu_bank,bench_elem_per_cycle,4
scu_bank,bench_probe_latency,8
scu_bank,bench_probe_per_cycle,4
scu_bank,bench_retire_per_cycle,4
scu_bank,cell_area_um2,4629.18
scu_bank,core_area_um2,9859
scu_bank,die_area_um2,10150
scu_bank,excepted_endpoints,0
scu_bank,exceptions,4
scu_bank,hold_slack_ns,0.011637
scu_bank,period_ns,1.1494
scu_bank,power_mw,19.6525
scu_bank,setup_slack_ns,0.059049
scu_bank,synth_cells,22769
scu_bank,timed_endpoints,28448
scu_bank,wire_length_um,239311
scu_bank_1000,bench_cycles,6863
scu_bank_1000,bench_elem_per_cycle,4
scu_bank_1000,bench_probe_latency,8
scu_bank_1000,bench_probe_per_cycle,4
scu_bank_1000,bench_retire_per_cycle,4
scu_bank_1000,cell_area_um2,4629.18
scu_bank_1000,core_area_um2,9859
scu_bank_1000,die_area_um2,10150
scu_bank_1000,excepted_endpoints,0
scu_bank_1000,exceptions,4
scu_bank_1000,hold_slack_ns,0.010905
scu_bank_1000,period_ns,1
scu_bank_1000,power_mw,21.6692
scu_bank_1000,setup_slack_ns,0.027147
scu_bank_1000,synth_cells,22769
scu_bank_1000,timed_endpoints,28448
scu_bank_1000,wire_length_um,239345
scu_bank_900,bench_cycles,6863
scu_bank_900,bench_elem_per_cycle,4
scu_bank_900,bench_probe_latency,8
scu_bank_900,bench_probe_per_cycle,4
scu_bank_900,bench_retire_per_cycle,4
scu_bank_900,cell_area_um2,4629.18
scu_bank_900,core_area_um2,9859
scu_bank_900,die_area_um2,10150
scu_bank_900,excepted_endpoints,0
scu_bank_900,exceptions,4
scu_bank_900,hold_slack_ns,0.011637
scu_bank_900,period_ns,1.1111
scu_bank_900,power_mw,20.11
scu_bank_900,setup_slack_ns,0.038153
scu_bank_900,synth_cells,22769
scu_bank_900,timed_endpoints,28448
scu_bank_900,wire_length_um,239309
scu_bank_b0,bench_cycles,6863
scu_bank_b0,bench_elem_per_cycle,4
scu_bank_b0,bench_probe_latency,8
scu_bank_b0,bench_probe_per_cycle,4
scu_bank_b0,bench_retire_per_cycle,4
scu_bank_b0,cell_area_um2,4671.69
scu_bank_b0,core_area_um2,9859
scu_bank_b0,die_area_um2,10150
scu_bank_b0,excepted_endpoints,0
scu_bank_b0,exceptions,4
scu_bank_b0,hold_slack_ns,0.010765
scu_bank_b0,period_ns,1
scu_bank_b0,power_mw,21.6698
scu_bank_b0,setup_slack_ns,0.027287
scu_bank_b0,synth_cells,22769
scu_bank_b0,timed_endpoints,28448
scu_bank_b0,wire_length_um,239597
scu_bank_compact,bench_cycles,6863
scu_bank_compact,bench_elem_per_cycle,4
scu_bank_compact,bench_probe_latency,8
scu_bank_compact,bench_probe_per_cycle,4
scu_bank_compact,bench_retire_per_cycle,4
scu_bank_compact,cell_area_um2,4648.41
scu_bank_compact,core_area_um2,7849.67
scu_bank_compact,die_area_um2,8120
scu_bank_compact,excepted_endpoints,0
scu_bank_compact,exceptions,4
scu_bank_compact,hold_slack_ns,0.00995
scu_bank_compact,period_ns,1.1111
scu_bank_compact,power_mw,20.0762
scu_bank_compact,setup_slack_ns,0.06365
scu_bank_compact,synth_cells,22769
scu_bank_compact,timed_endpoints,28448
scu_bank_compact,wire_length_um,210534
scu_bank_rf64,bench_cycles,6863
scu_bank_rf64,bench_elem_per_cycle,4
scu_bank_rf64,bench_probe_latency,8
scu_bank_rf64,bench_probe_per_cycle,4
scu_bank_rf64,bench_retire_per_cycle,4
scu_bank_rf64,cell_area_um2,4697.91
scu_bank_rf64,core_area_um2,10778
scu_bank_rf64,die_area_um2,11097.5
scu_bank_rf64,excepted_endpoints,0
scu_bank_rf64,exceptions,4
scu_bank_rf64,hold_slack_ns,0.011845
scu_bank_rf64,period_ns,1.1111
scu_bank_rf64,power_mw,21.5073
scu_bank_rf64,setup_slack_ns,0.061598
scu_bank_rf64,synth_cells,22822
scu_bank_rf64,timed_endpoints,28772
scu_bank_rf64,wire_length_um,244570
scu_dist,bench_cycles,6863
scu_dist,bench_elem_per_cycle,4
scu_dist,bench_probe_latency,8
scu_dist,bench_probe_per_cycle,4
scu_dist,bench_retire_per_cycle,4
scu_dist,cell_area_um2,4131.94
scu_dist,core_area_um2,7230.66
scu_dist,die_area_um2,7470
scu_dist,excepted_endpoints,0
scu_dist,exceptions,4
scu_dist,hold_slack_ns,0.011357
scu_dist,period_ns,1.1494
scu_dist,power_mw,4.36714
scu_dist,setup_slack_ns,0.015263
scu_dist,synth_cells,19779
scu_dist,timed_endpoints,23516
scu_dist,wire_length_um,228197
scu_dist_1000,bench_cycles,6863
scu_dist_1000,bench_elem_per_cycle,4
scu_dist_1000,bench_probe_latency,8
scu_dist_1000,bench_probe_per_cycle,4
scu_dist_1000,bench_retire_per_cycle,4
scu_dist_1000,cell_area_um2,4132.98
scu_dist_1000,core_area_um2,7230.66
scu_dist_1000,die_area_um2,7470
scu_dist_1000,excepted_endpoints,0
scu_dist_1000,exceptions,4
scu_dist_1000,hold_slack_ns,0.007557
scu_dist_1000,period_ns,1
scu_dist_1000,power_mw,5.0319
scu_dist_1000,setup_slack_ns,0.014768
scu_dist_1000,synth_cells,19779
scu_dist_1000,timed_endpoints,23516
scu_dist_1000,wire_length_um,228232
scu_dist_900,bench_cycles,6863
scu_dist_900,bench_elem_per_cycle,4
scu_dist_900,bench_probe_latency,8
scu_dist_900,bench_probe_per_cycle,4
scu_dist_900,bench_retire_per_cycle,4
scu_dist_900,cell_area_um2,4131.94
scu_dist_900,core_area_um2,7230.66
scu_dist_900,die_area_um2,7470
scu_dist_900,excepted_endpoints,0
scu_dist_900,exceptions,4
scu_dist_900,hold_slack_ns,0.011357
scu_dist_900,period_ns,1.1111
scu_dist_900,power_mw,4.51776
scu_dist_900,setup_slack_ns,0.021102
scu_dist_900,synth_cells,19779
scu_dist_900,timed_endpoints,23516
scu_dist_900,wire_length_um,228182
scu_dist_b0,bench_cycles,6863
scu_dist_b0,bench_elem_per_cycle,4
scu_dist_b0,bench_probe_latency,8
scu_dist_b0,bench_probe_per_cycle,4
scu_dist_b0,bench_retire_per_cycle,4
scu_dist_b0,cell_area_um2,4175.49
scu_dist_b0,core_area_um2,7230.66
scu_dist_b0,die_area_um2,7470
scu_dist_b0,excepted_endpoints,0
scu_dist_b0,exceptions,4
scu_dist_b0,hold_slack_ns,0.007559
scu_dist_b0,period_ns,1
scu_dist_b0,power_mw,5.03244
scu_dist_b0,setup_slack_ns,0.016526
scu_dist_b0,synth_cells,19779
scu_dist_b0,timed_endpoints,23516
scu_dist_b0,wire_length_um,228529
scu_dist_compact,bench_cycles,6863
scu_dist_compact,bench_elem_per_cycle,4
scu_dist_compact,bench_probe_latency,8
scu_dist_compact,bench_probe_per_cycle,4
scu_dist_compact,bench_retire_per_cycle,4
scu_dist_compact,cell_area_um2,4130.82
scu_dist_compact,core_area_um2,5772.67
scu_dist_compact,die_area_um2,5976
scu_dist_compact,excepted_endpoints,0
scu_dist_compact,exceptions,4
scu_dist_compact,hold_slack_ns,0.010388
scu_dist_compact,period_ns,1.1111
scu_dist_compact,power_mw,4.3904
scu_dist_compact,setup_slack_ns,0.021807
scu_dist_compact,synth_cells,19779
scu_dist_compact,timed_endpoints,23516
scu_dist_compact,wire_length_um,200712
scu_dist_rf64,bench_cycles,6863
scu_dist_rf64,bench_elem_per_cycle,4
scu_dist_rf64,bench_probe_latency,8
scu_dist_rf64,bench_probe_per_cycle,4
scu_dist_rf64,bench_retire_per_cycle,4
scu_dist_rf64,cell_area_um2,4175.49
scu_dist_rf64,core_area_um2,7230.66
scu_dist_rf64,die_area_um2,7470
scu_dist_rf64,excepted_endpoints,0
scu_dist_rf64,exceptions,4
scu_dist_rf64,hold_slack_ns,0.007559
scu_dist_rf64,period_ns,1.1111
scu_dist_rf64,power_mw,4.52673
scu_dist_rf64,setup_slack_ns,0.022957
scu_dist_rf64,synth_cells,19779
scu_dist_rf64,timed_endpoints,23516
scu_dist_rf64,wire_length_um,228529
spondee_scu,bench_cycles,6863
spondee_scu,bench_elem_per_cycle,4
spondee_scu,bench_probe_latency,8
spondee_scu,bench_probe_per_cycle,4
spondee_scu,bench_retire_per_cycle,4
spondee_scu,cell_area_um2,1323.13
spondee_scu,core_area_um2,60828.3
spondee_scu,die_area_um2,61404
spondee_scu,excepted_endpoints,4
spondee_scu,exceptions,10
spondee_scu,hold_slack_ns,0.011466
spondee_scu,max_delays_ns,0.69
spondee_scu,period_ns,1.1494
spondee_scu,power_mw,85.4187
spondee_scu,setup_slack_ns,0.121726
spondee_scu,synth_cells,4888
spondee_scu,timed_endpoints,9768
spondee_scu,wire_length_um,91681.3
spondee_scu_1000,bench_cycles,6863
spondee_scu_1000,bench_elem_per_cycle,4
spondee_scu_1000,bench_probe_latency,8
spondee_scu_1000,bench_probe_per_cycle,4
spondee_scu_1000,bench_retire_per_cycle,4
spondee_scu_1000,cell_area_um2,1324.88
spondee_scu_1000,core_area_um2,60828.3
spondee_scu_1000,die_area_um2,61404
spondee_scu_1000,excepted_endpoints,4
spondee_scu_1000,exceptions,10
spondee_scu_1000,hold_slack_ns,0.011466
spondee_scu_1000,max_delays_ns,0.6
spondee_scu_1000,period_ns,1
spondee_scu_1000,power_mw,94.5175
spondee_scu_1000,setup_slack_ns,0.026804
spondee_scu_1000,synth_cells,4888
spondee_scu_1000,timed_endpoints,9768
spondee_scu_1000,wire_length_um,91704.3
spondee_scu_900,bench_cycles,6863
spondee_scu_900,bench_elem_per_cycle,4
spondee_scu_900,bench_probe_latency,8
spondee_scu_900,bench_probe_per_cycle,4
spondee_scu_900,bench_retire_per_cycle,4
spondee_scu_900,cell_area_um2,1324.3
spondee_scu_900,core_area_um2,60828.3
spondee_scu_900,die_area_um2,61404
spondee_scu_900,excepted_endpoints,4
spondee_scu_900,exceptions,10
spondee_scu_900,hold_slack_ns,0.011466
spondee_scu_900,max_delays_ns,0.667
spondee_scu_900,period_ns,1.1111
spondee_scu_900,power_mw,87.483
spondee_scu_900,setup_slack_ns,0.099592
spondee_scu_900,synth_cells,4888
spondee_scu_900,timed_endpoints,9768
spondee_scu_900,wire_length_um,91696.7
spondee_scu_b0,bench_cycles,6863
spondee_scu_b0,bench_elem_per_cycle,4
spondee_scu_b0,bench_probe_latency,8
spondee_scu_b0,bench_probe_per_cycle,4
spondee_scu_b0,bench_retire_per_cycle,4
spondee_scu_b0,cell_area_um2,1389.44
spondee_scu_b0,core_area_um2,60828.3
spondee_scu_b0,die_area_um2,61404
spondee_scu_b0,excepted_endpoints,4
spondee_scu_b0,exceptions,10
spondee_scu_b0,hold_slack_ns,0.011466
spondee_scu_b0,max_delays_ns,0.6
spondee_scu_b0,period_ns,1
spondee_scu_b0,power_mw,94.5205
spondee_scu_b0,setup_slack_ns,0.026804
spondee_scu_b0,synth_cells,4888
spondee_scu_b0,timed_endpoints,9768
spondee_scu_b0,wire_length_um,91963.8
spondee_scu_b1,bench_cycles,6863
spondee_scu_b1,bench_elem_per_cycle,4
spondee_scu_b1,bench_probe_latency,8
spondee_scu_b1,bench_probe_per_cycle,4
spondee_scu_b1,bench_retire_per_cycle,4
spondee_scu_b1,cell_area_um2,1389.44
spondee_scu_b1,core_area_um2,60828.3
spondee_scu_b1,die_area_um2,61404
spondee_scu_b1,excepted_endpoints,4
spondee_scu_b1,exceptions,10
spondee_scu_b1,hold_slack_ns,0.01148
spondee_scu_b1,max_delays_ns,0.6
spondee_scu_b1,period_ns,1
spondee_scu_b1,power_mw,94.5214
spondee_scu_b1,setup_slack_ns,0.026661
spondee_scu_b1,synth_cells,4878
spondee_scu_b1,timed_endpoints,9772
spondee_scu_b1,wire_length_um,92068.8
spondee_scu_compact,bench_cycles,6863
spondee_scu_compact,bench_elem_per_cycle,4
spondee_scu_compact,bench_probe_latency,8
spondee_scu_compact,bench_probe_per_cycle,4
spondee_scu_compact,bench_retire_per_cycle,4
spondee_scu_compact,cell_area_um2,1102.07
spondee_scu_compact,core_area_um2,50563.4
spondee_scu_compact,die_area_um2,51067
spondee_scu_compact,excepted_endpoints,4
spondee_scu_compact,exceptions,10
spondee_scu_compact,hold_slack_ns,0.015626
spondee_scu_compact,max_delays_ns,0.667
spondee_scu_compact,period_ns,1.1111
spondee_scu_compact,power_mw,86.8793
spondee_scu_compact,setup_slack_ns,0.103087
spondee_scu_compact,synth_cells,4878
spondee_scu_compact,timed_endpoints,9772
spondee_scu_compact,wire_length_um,87587.6
spondee_scu_rf64,bench_cycles,6863
spondee_scu_rf64,bench_elem_per_cycle,4
spondee_scu_rf64,bench_probe_latency,8
spondee_scu_rf64,bench_probe_per_cycle,4
spondee_scu_rf64,bench_retire_per_cycle,4
spondee_scu_rf64,cell_area_um2,1114.17
spondee_scu_rf64,core_area_um2,64963.8
spondee_scu_rf64,die_area_um2,65536
spondee_scu_rf64,excepted_endpoints,4
spondee_scu_rf64,exceptions,10
spondee_scu_rf64,hold_slack_ns,0.014718
spondee_scu_rf64,max_delays_ns,0.667
spondee_scu_rf64,period_ns,1.1111
spondee_scu_rf64,power_mw,92.9436
spondee_scu_rf64,setup_slack_ns,0.112251
spondee_scu_rf64,synth_cells,4878
spondee_scu_rf64,timed_endpoints,9772
spondee_scu_rf64,wire_length_um,87693.5
