name,figure,value
dorris_iq,bench_dispatch_to_issue_cycles,5
dorris_iq,bench_peak_ipc,8
dorris_iq,bench_sustained_upc,4
dorris_iq,bench_writeback_collisions,0
dorris_iq,cell_area_um2,9088.95
dorris_iq,core_area_um2,26948.5
dorris_iq,die_area_um2,28385.5
dorris_iq,excepted_endpoints,0
dorris_iq,exceptions,2
dorris_iq,hold_slack_ns,0.008496
dorris_iq,period_ns,1.25
dorris_iq,power_mw,38.6781
dorris_iq,setup_slack_ns,0.036233
dorris_iq,synth_cells,59749
dorris_iq,timed_endpoints,28466
dorris_iq,wire_length_um,524335
