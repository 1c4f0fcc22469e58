name,figure,value
kasai_nc,bench_egress_latency_cycles,4
kasai_nc,bench_ingress_latency_cycles,5
kasai_nc,cell_area_um2,1648.75
kasai_nc,core_area_um2,254716
kasai_nc,die_area_um2,255922
kasai_nc,excepted_endpoints,1146
kasai_nc,exceptions,8
kasai_nc,hold_slack_ns,0.012634
kasai_nc,max_delays_ns,8
kasai_nc,period_ns,0.68
kasai_nc,power_mw,353.035
kasai_nc,setup_slack_ns,0.010746
kasai_nc,synth_cells,7224
kasai_nc,timed_endpoints,7884
kasai_nc,wire_length_um,304825
neuron_core,bench_dense_updates_per_cycle,8
neuron_core,bench_lanes,8
neuron_core,bench_random_updates_per_cycle,6
neuron_core,cell_area_um2,6569.02
neuron_core,core_area_um2,25533
neuron_core,dense_updates_per_lane,1
neuron_core,die_area_um2,26325
neuron_core,excepted_endpoints,2750
neuron_core,exceptions,14
neuron_core,hold_slack_ns,0.010483
neuron_core,max_delays_ns,7.18
neuron_core,period_ns,0.68
neuron_core,power_mw,43.5515
neuron_core,random_updates_per_lane,0.75
neuron_core,setup_slack_ns,0.014811
neuron_core,synth_cells,33137
neuron_core,timed_endpoints,40954
neuron_core,wire_length_um,462629
