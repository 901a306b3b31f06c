name,figure,value
dorris_iq,bench_dispatch_to_issue_cycles,5
dorris_iq,bench_peak_ipc,8
dorris_iq,bench_sustained_upc,4
dorris_iq,bench_writeback_collisions,0
dorris_iq,cell_area_um2,9090.94
dorris_iq,core_area_um2,26948.5
dorris_iq,die_area_um2,28385.5
dorris_iq,excepted_endpoints,0
dorris_iq,exceptions,2
dorris_iq,hold_slack_ns,0.007471
dorris_iq,period_ns,1.25
dorris_iq,power_mw,38.8148
dorris_iq,setup_slack_ns,0.038629
dorris_iq,synth_cells,59749
dorris_iq,timed_endpoints,28466
dorris_iq,wire_length_um,524054
