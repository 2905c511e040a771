name,figure,value
row_updater,bench_latency_cycles,30
row_updater,bench_row_interval_cycles,32
row_updater,cell_area_um2,8481.59
row_updater,core_area_um2,96741
row_updater,die_area_um2,99450.3
row_updater,excepted_endpoints,36892
row_updater,exceptions,16
row_updater,hold_slack_ns,0.00457
row_updater,max_delays_ns,13.111
row_updater,period_ns,1.111
row_updater,power_mw,297.247
row_updater,setup_slack_ns,0.027589
row_updater,synth_cells,40729
row_updater,timed_endpoints,70220
row_updater,wire_length_um,499511
row_updater_ctrl_wait,bench_latency_cycles,30
row_updater_ctrl_wait,bench_row_interval_cycles,32
row_updater_ctrl_wait,cell_area_um2,8623.79
row_updater_ctrl_wait,core_area_um2,96741
row_updater_ctrl_wait,die_area_um2,99450.3
row_updater_ctrl_wait,excepted_endpoints,36900
row_updater_ctrl_wait,exceptions,16
row_updater_ctrl_wait,hold_slack_ns,0.003687
row_updater_ctrl_wait,max_delays_ns,13.111
row_updater_ctrl_wait,period_ns,1.111
row_updater_ctrl_wait,power_mw,297.313
row_updater_ctrl_wait,setup_slack_ns,0.035594
row_updater_ctrl_wait,synth_cells,40722
row_updater_ctrl_wait,timed_endpoints,70232
row_updater_ctrl_wait,wire_length_um,501718
row_updater_eco,bench_latency_cycles,30
row_updater_eco,bench_row_interval_cycles,32
row_updater_eco,cell_area_um2,8483.82
row_updater_eco,core_area_um2,96741
row_updater_eco,die_area_um2,99450.3
row_updater_eco,excepted_endpoints,36900
row_updater_eco,exceptions,16
row_updater_eco,hold_slack_ns,0.00457
row_updater_eco,max_delays_ns,13.111
row_updater_eco,period_ns,1.111
row_updater_eco,power_mw,297.248
row_updater_eco,setup_slack_ns,0.034924
row_updater_eco,synth_cells,40802
row_updater_eco,timed_endpoints,70232
row_updater_eco,wire_length_um,499894
row_updater_spares,bench_latency_cycles,30
row_updater_spares,bench_row_interval_cycles,32
row_updater_spares,cell_area_um2,8623.79
row_updater_spares,core_area_um2,96741
row_updater_spares,die_area_um2,99450.3
row_updater_spares,excepted_endpoints,36900
row_updater_spares,exceptions,16
row_updater_spares,hold_slack_ns,0.003687
row_updater_spares,max_delays_ns,13.111
row_updater_spares,period_ns,1.111
row_updater_spares,power_mw,297.313
row_updater_spares,setup_slack_ns,0.035604
row_updater_spares,synth_cells,40802
row_updater_spares,timed_endpoints,70232
row_updater_spares,wire_length_um,501640
update_partition,bench_latency_cycles,30
update_partition,bench_row_interval_cycles,32
update_partition,cell_area_um2,7748.7
update_partition,core_area_um2,17759.9
update_partition,die_area_um2,18341.1
update_partition,excepted_endpoints,0
update_partition,exceptions,1
update_partition,hold_slack_ns,0.006778
update_partition,period_ns,1.111
update_partition,power_mw,72.4666
update_partition,setup_slack_ns,0.036755
update_partition,synth_cells,48827
update_partition,timed_endpoints,44781
update_partition,wire_length_um,273419
update_partition_spares,bench_latency_cycles,30
update_partition_spares,bench_row_interval_cycles,32
update_partition_spares,cell_area_um2,7883.07
update_partition_spares,core_area_um2,17759.9
update_partition_spares,die_area_um2,18341.1
update_partition_spares,excepted_endpoints,0
update_partition_spares,exceptions,1
update_partition_spares,hold_slack_ns,0.006621
update_partition_spares,period_ns,1.111
update_partition_spares,power_mw,72.4798
update_partition_spares,setup_slack_ns,0.036894
update_partition_spares,synth_cells,48827
update_partition_spares,timed_endpoints,44781
update_partition_spares,wire_length_um,275716
