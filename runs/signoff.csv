name,figure,value
dprx,bench_payload_bits_per_cycle,121.97
dprx,cell_area_um2,9057.24
dprx,core_area_um2,26534.8
dprx,die_area_um2,29511
dprx,excepted_endpoints,210
dprx,exceptions,11
dprx,hold_slack_ns,0.001826
dprx,max_delays_ns,0.8888
dprx,period_ns,0.8888
dprx,power_mw,139.057
dprx,setup_slack_ns,0.038882
dprx,synth_cells,66632
dprx,timed_endpoints,35273
dprx,wire_length_um,378855
dprx_eco1,bench_payload_bits_per_cycle,121.97
dprx_eco1,cell_area_um2,9106.26
dprx_eco1,core_area_um2,26534.8
dprx_eco1,die_area_um2,29511
dprx_eco1,excepted_endpoints,210
dprx_eco1,exceptions,11
dprx_eco1,hold_slack_ns,0.002515
dprx_eco1,max_delays_ns,0.8888
dprx_eco1,period_ns,0.8888
dprx_eco1,power_mw,139.057
dprx_eco1,setup_slack_ns,0.03443
dprx_eco1,synth_cells,67063
dprx_eco1,timed_endpoints,35321
dprx_eco1,wire_length_um,383353
dprx_p4,bench_payload_bits_per_cycle,121.91
dprx_p4,cell_area_um2,11478.9
dprx_p4,core_area_um2,33756.5
dprx_p4,die_area_um2,37102.7
dprx_p4,excepted_endpoints,402
dprx_p4,exceptions,11
dprx_p4,hold_slack_ns,0.001575
dprx_p4,max_delays_ns,0.8888
dprx_p4,period_ns,0.8888
dprx_p4,power_mw,175.544
dprx_p4,setup_slack_ns,0.026952
dprx_p4,synth_cells,85188
dprx_p4,timed_endpoints,46733
dprx_p4,wire_length_um,482272
dprx_p4_eco1,bench_payload_bits_per_cycle,121.91
dprx_p4_eco1,cell_area_um2,11561.6
dprx_p4_eco1,core_area_um2,33756.5
dprx_p4_eco1,die_area_um2,37102.7
dprx_p4_eco1,excepted_endpoints,402
dprx_p4_eco1,exceptions,11
dprx_p4_eco1,hold_slack_ns,0.00313
dprx_p4_eco1,max_delays_ns,0.8888
dprx_p4_eco1,period_ns,0.8888
dprx_p4_eco1,power_mw,175.674
dprx_p4_eco1,setup_slack_ns,0.025863
dprx_p4_eco1,synth_cells,86293
dprx_p4_eco1,timed_endpoints,46805
dprx_p4_eco1,wire_length_um,493966
