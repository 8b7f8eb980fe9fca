name,figure,value
foglia_ccp,bench_completion_interval,2
foglia_ccp,bench_descriptor_interval,1.135
foglia_ccp,bench_link_latency,26
foglia_ccp,bench_link_latency_second_cycle,27
foglia_ccp,bench_same_flow_interval,4
foglia_ccp,bench_single_bank_interval,2.96
foglia_ccp,cell_area_um2,10309.2
foglia_ccp,core_area_um2,30617.1
foglia_ccp,die_area_um2,32168.8
foglia_ccp,excepted_endpoints,24
foglia_ccp,exceptions,9
foglia_ccp,hold_slack_ns,0.016116
foglia_ccp,max_delays_ns,6.2047
foglia_ccp,period_ns,1.2047
foglia_ccp,power_mw,83.2862
foglia_ccp,setup_slack_ns,0.03693
foglia_ccp,synth_cells,74688
foglia_ccp,timed_endpoints,32636
foglia_ccp,wire_length_um,588475
