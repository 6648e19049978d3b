name,figure,value
kangaroo_csi,bench_cycles,74685
kangaroo_csi,bench_latency_cycles,18340
kangaroo_csi,bench_report_cycles,18483
kangaroo_csi,cell_area_um2,17264.2
kangaroo_csi,core_area_um2,42447.6
kangaroo_csi,die_area_um2,43697.7
kangaroo_csi,excepted_endpoints,4
kangaroo_csi,exceptions,5
kangaroo_csi,hold_slack_ns,0.004648
kangaroo_csi,max_delays_ns,0.5
kangaroo_csi,period_ns,1
kangaroo_csi,power_mw,57.5368
kangaroo_csi,setup_slack_ns,0.023808
kangaroo_csi,synth_cells,102733
kangaroo_csi,timed_endpoints,100680
kangaroo_csi,wire_length_um,654623
kangaroo_csi-1200,bench_cycles,74685
kangaroo_csi-1200,bench_latency_cycles,18340
kangaroo_csi-1200,bench_report_cycles,18483
kangaroo_csi-1200,cell_area_um2,17792.8
kangaroo_csi-1200,core_area_um2,42447.6
kangaroo_csi-1200,die_area_um2,43697.7
kangaroo_csi-1200,excepted_endpoints,7
kangaroo_csi-1200,exceptions,6
kangaroo_csi-1200,hold_slack_ns,0.016687
kangaroo_csi-1200,logic_power_mw,29.0633
kangaroo_csi-1200,max_delays_ns,1.303
kangaroo_csi-1200,period_ns,0.833
kangaroo_csi-1200,power_mw,62.6961
kangaroo_csi-1200,setup_slack_ns,0.018756
kangaroo_csi-1200,synth_cells,104467
kangaroo_csi-1200,timed_endpoints,100791
kangaroo_csi-1200,wire_length_um,708827
kangaroo_csi-area,bench_cycles,75297
kangaroo_csi-area,bench_latency_cycles,18460
kangaroo_csi-area,bench_report_cycles,18693
kangaroo_csi-area,cell_area_um2,14577.3
kangaroo_csi-area,core_area_um2,36955.1
kangaroo_csi-area,die_area_um2,37791.4
kangaroo_csi-area,excepted_endpoints,7
kangaroo_csi-area,exceptions,6
kangaroo_csi-area,hold_slack_ns,0.016894
kangaroo_csi-area,logic_power_mw,23.1501
kangaroo_csi-area,max_delays_ns,1.47
kangaroo_csi-area,period_ns,1
kangaroo_csi-area,power_mw,51.1609
kangaroo_csi-area,setup_slack_ns,0.03649
kangaroo_csi-area,synth_cells,86064
kangaroo_csi-area,timed_endpoints,82709
kangaroo_csi-area,wire_length_um,588833
kangaroo_csi-eco,bench_cycles,74685
kangaroo_csi-eco,bench_latency_cycles,18340
kangaroo_csi-eco,bench_report_cycles,18483
kangaroo_csi-eco,cell_area_um2,17264.5
kangaroo_csi-eco,core_area_um2,42447.6
kangaroo_csi-eco,die_area_um2,43697.7
kangaroo_csi-eco,excepted_endpoints,7
kangaroo_csi-eco,exceptions,6
kangaroo_csi-eco,hold_slack_ns,0.011912
kangaroo_csi-eco,max_delays_ns,1.47
kangaroo_csi-eco,period_ns,1
kangaroo_csi-eco,power_mw,57.5369
kangaroo_csi-eco,setup_slack_ns,0.023808
kangaroo_csi-eco,synth_cells,102640
kangaroo_csi-eco,timed_endpoints,100680
kangaroo_csi-eco,wire_length_um,654726
kangaroo_csi-lp,bench_cycles,74685
kangaroo_csi-lp,bench_latency_cycles,18340
kangaroo_csi-lp,bench_report_cycles,18483
kangaroo_csi-lp,cell_area_um2,17595.1
kangaroo_csi-lp,core_area_um2,42447.6
kangaroo_csi-lp,die_area_um2,43697.7
kangaroo_csi-lp,excepted_endpoints,7
kangaroo_csi-lp,exceptions,6
kangaroo_csi-lp,hold_slack_ns,0.016782
kangaroo_csi-lp,logic_power_mw,23.4547
kangaroo_csi-lp,max_delays_ns,1.47
kangaroo_csi-lp,period_ns,1
kangaroo_csi-lp,power_mw,51.4786
kangaroo_csi-lp,setup_slack_ns,0.016947
kangaroo_csi-lp,synth_cells,104686
kangaroo_csi-lp,timed_endpoints,100752
kangaroo_csi-lp,wire_length_um,660942
