name,figure,value
update_partition,bench_latency_cycles,30
update_partition,bench_row_interval_cycles,32
update_partition,cell_area_um2,7748.7
update_partition,core_area_um2,17759.9
update_partition,die_area_um2,18341.1
update_partition,excepted_endpoints,0
update_partition,exceptions,1
update_partition,hold_slack_ns,0.006777
update_partition,period_ns,1.111
update_partition,power_mw,72.4666
update_partition,setup_slack_ns,0.036755
update_partition,synth_cells,48827
update_partition,timed_endpoints,44781
update_partition,wire_length_um,273419
