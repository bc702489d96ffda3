name,figure,value
fde,bench_block_cycles,2823
fde,bench_contended_latency_cycles,5661
fde,bench_latency_cycles,2834
fde,bench_line_rate_block_cycles,2894
fde,bench_line_rate_dropped_blocks,0
fde,cell_area_um2,607603
fde,core_area_um2,2.89246e+06
fde,die_area_um2,2.95109e+06
fde,excepted_endpoints,288
fde,exceptions,16
fde,hold_slack_ns,0.12396
fde,max_delays_ns,48.695
fde,period_ns,8.695
fde,power_mw,39.8628
fde,setup_slack_ns,0.946084
fde,synth_cells,35603
fde,timed_endpoints,16790
fde,wire_length_um,2.51195e+06
fde_compact,bench_block_cycles,2823
fde_compact,bench_contended_latency_cycles,5661
fde_compact,bench_latency_cycles,2834
fde_compact,bench_line_rate_block_cycles,2894
fde_compact,bench_line_rate_dropped_blocks,0
fde_compact,cell_area_um2,601813
fde_compact,core_area_um2,2.16716e+06
fde_compact,die_area_um2,2.21795e+06
fde_compact,excepted_endpoints,304
fde_compact,exceptions,16
fde_compact,hold_slack_ns,0.139007
fde_compact,max_delays_ns,48.695
fde_compact,period_ns,8.695
fde_compact,power_mw,34.6014
fde_compact,setup_slack_ns,0.711401
fde_compact,synth_cells,34138
fde_compact,timed_endpoints,16769
fde_compact,wire_length_um,2.40589e+06
fde_compact_eco,bench_block_cycles,2823
fde_compact_eco,bench_contended_latency_cycles,5661
fde_compact_eco,bench_latency_cycles,2834
fde_compact_eco,bench_line_rate_block_cycles,2894
fde_compact_eco,bench_line_rate_dropped_blocks,0
fde_compact_eco,cell_area_um2,601813
fde_compact_eco,core_area_um2,2.16716e+06
fde_compact_eco,die_area_um2,2.21795e+06
fde_compact_eco,excepted_endpoints,312
fde_compact_eco,exceptions,16
fde_compact_eco,hold_slack_ns,0.139086
fde_compact_eco,max_delays_ns,48.695
fde_compact_eco,period_ns,8.695
fde_compact_eco,power_mw,34.607
fde_compact_eco,setup_slack_ns,0.711026
fde_compact_eco,synth_cells,33996
fde_compact_eco,timed_endpoints,16787
fde_compact_eco,wire_length_um,2.41583e+06
fde_eco,bench_block_cycles,2823
fde_eco,bench_contended_latency_cycles,5661
fde_eco,bench_latency_cycles,2834
fde_eco,bench_line_rate_block_cycles,2894
fde_eco,bench_line_rate_dropped_blocks,0
fde_eco,cell_area_um2,610567
fde_eco,core_area_um2,2.89246e+06
fde_eco,die_area_um2,2.95109e+06
fde_eco,excepted_endpoints,296
fde_eco,exceptions,16
fde_eco,hold_slack_ns,0.124884
fde_eco,max_delays_ns,48.695
fde_eco,period_ns,8.695
fde_eco,power_mw,39.9158
fde_eco,setup_slack_ns,0.946081
fde_eco,synth_cells,35570
fde_eco,timed_endpoints,16818
fde_eco,wire_length_um,2.52594e+06
fde_fast,bench_block_cycles,2823
fde_fast,bench_contended_latency_cycles,5661
fde_fast,bench_latency_cycles,2834
fde_fast,bench_line_rate_block_cycles,2894
fde_fast,bench_line_rate_dropped_blocks,0
fde_fast,cell_area_um2,622245
fde_fast,core_area_um2,2.89246e+06
fde_fast,die_area_um2,2.95109e+06
fde_fast,excepted_endpoints,296
fde_fast,exceptions,16
fde_fast,hold_slack_ns,0.142416
fde_fast,max_delays_ns,48.138
fde_fast,period_ns,8.138
fde_fast,power_mw,41.7258
fde_fast,setup_slack_ns,0.554
fde_fast,synth_cells,35651
fde_fast,timed_endpoints,16824
fde_fast,wire_length_um,2.61326e+06
fde_lp,bench_block_cycles,2823
fde_lp,bench_contended_latency_cycles,5661
fde_lp,bench_latency_cycles,2834
fde_lp,bench_line_rate_block_cycles,2894
fde_lp,bench_line_rate_dropped_blocks,0
fde_lp,cell_area_um2,589812
fde_lp,core_area_um2,2.89246e+06
fde_lp,die_area_um2,2.95109e+06
fde_lp,excepted_endpoints,296
fde_lp,exceptions,16
fde_lp,hold_slack_ns,0.143681
fde_lp,max_delays_ns,48.695
fde_lp,period_ns,8.695
fde_lp,power_mw,34.096
fde_lp,setup_slack_ns,0.969204
fde_lp,synth_cells,33640
fde_lp,timed_endpoints,16631
fde_lp,wire_length_um,2.67019e+06
fde_lp_eco,bench_block_cycles,2823
fde_lp_eco,bench_contended_latency_cycles,5661
fde_lp_eco,bench_latency_cycles,2834
fde_lp_eco,bench_line_rate_block_cycles,2894
fde_lp_eco,bench_line_rate_dropped_blocks,0
fde_lp_eco,cell_area_um2,601791
fde_lp_eco,core_area_um2,2.89246e+06
fde_lp_eco,die_area_um2,2.95109e+06
fde_lp_eco,excepted_endpoints,304
fde_lp_eco,exceptions,16
fde_lp_eco,hold_slack_ns,0.143725
fde_lp_eco,max_delays_ns,48.695
fde_lp_eco,period_ns,8.695
fde_lp_eco,power_mw,34.5828
fde_lp_eco,setup_slack_ns,0.511483
fde_lp_eco,synth_cells,34138
fde_lp_eco,timed_endpoints,16669
fde_lp_eco,wire_length_um,2.72841e+06
fde_mbist,bench_block_cycles,2833
fde_mbist,bench_contended_latency_cycles,5680
fde_mbist,bench_latency_cycles,2844
fde_mbist,bench_line_rate_block_cycles,2901
fde_mbist,bench_line_rate_dropped_blocks,0
fde_mbist,bench_mbist_cycles,20485
fde_mbist,cell_area_um2,621884
fde_mbist,core_area_um2,2.04199e+06
fde_mbist,die_area_um2,2.0913e+06
fde_mbist,excepted_endpoints,472
fde_mbist,exceptions,16
fde_mbist,hold_slack_ns,0.143091
fde_mbist,max_delays_ns,48.695
fde_mbist,period_ns,8.695
fde_mbist,power_mw,34.9086
fde_mbist,setup_slack_ns,0.088467
fde_mbist,synth_cells,36095
fde_mbist,timed_endpoints,17303
fde_mbist,wire_length_um,2.36724e+06
fde_six,bench_block_cycles,2833
fde_six,bench_contended_latency_cycles,5680
fde_six,bench_latency_cycles,2844
fde_six,bench_line_rate_block_cycles,2901
fde_six,bench_line_rate_dropped_blocks,0
fde_six,cell_area_um2,576907
fde_six,core_area_um2,2.04199e+06
fde_six,die_area_um2,2.0913e+06
fde_six,excepted_endpoints,312
fde_six,exceptions,16
fde_six,hold_slack_ns,0.126622
fde_six,max_delays_ns,48.695
fde_six,period_ns,8.695
fde_six,power_mw,34.3685
fde_six,setup_slack_ns,0.611787
fde_six,synth_cells,33462
fde_six,timed_endpoints,16091
fde_six,wire_length_um,2.11347e+06
