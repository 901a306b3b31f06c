name,figure,value
dorris_iq,bench_dispatch_to_issue_cycles,5
dorris_iq,bench_peak_ipc,8
dorris_iq,bench_sustained_upc,4
dorris_iq,bench_throttle_0_upc,4
dorris_iq,bench_throttle_1_upc,2
dorris_iq,bench_throttle_2_upc,1.33
dorris_iq,bench_throttle_3_upc,1
dorris_iq,bench_writeback_collisions,0
dorris_iq,cell_area_um2,9201.04
dorris_iq,core_area_um2,24186.5
dorris_iq,die_area_um2,25548.8
dorris_iq,excepted_endpoints,0
dorris_iq,exceptions,2
dorris_iq,hold_slack_ns,0.010438
dorris_iq,period_ns,1.176
dorris_iq,power_mw,41.4361
dorris_iq,setup_slack_ns,0.011472
dorris_iq,synth_cells,53337
dorris_iq,timed_endpoints,26734
dorris_iq,wire_length_um,515614
dorris_iq-throttle,bench_dispatch_to_issue_cycles,5
dorris_iq-throttle,bench_peak_ipc,8
dorris_iq-throttle,bench_sustained_upc,4
dorris_iq-throttle,bench_throttle_0_upc,4
dorris_iq-throttle,bench_throttle_1_upc,2
dorris_iq-throttle,bench_throttle_2_upc,1.33
dorris_iq-throttle,bench_throttle_3_upc,1
dorris_iq-throttle,bench_writeback_collisions,0
dorris_iq-throttle,cell_area_um2,8798.91
dorris_iq-throttle,core_area_um2,24186.5
dorris_iq-throttle,die_area_um2,25548.8
dorris_iq-throttle,excepted_endpoints,0
dorris_iq-throttle,exceptions,2
dorris_iq-throttle,hold_slack_ns,0.009979
dorris_iq-throttle,period_ns,1.25
dorris_iq-throttle,power_mw,38.1794
dorris_iq-throttle,setup_slack_ns,0.028389
dorris_iq-throttle,synth_cells,50603
dorris_iq-throttle,timed_endpoints,26550
dorris_iq-throttle,wire_length_um,505814
