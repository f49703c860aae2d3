name,figure,value
rxe-a0,bench_broken_rule_reads_of_new_ring,1
rxe-a0,bench_cycles,113638
rxe-a0,bench_cycles_per_beat,1
rxe-a0,bench_cycles_per_beat_1500,1
rxe-a0,bench_cycles_per_beat_lane0,1
rxe-a0,bench_cycles_per_beat_mix,1
rxe-a0,bench_cycles_per_packet,1.999
rxe-a0,bench_cycles_per_packet_three_beats,2
rxe-a0,bench_first_write_latency,6
rxe-a0,bench_held_responses_per_id,127
rxe-a0,bench_late_doorbell_after_idle_cycles,1501
rxe-a0,bench_late_doorbell_before_commit_cycles,472
rxe-a0,bench_master0_beat_share,0.498
rxe-a0,bench_peak_pending_descriptors,520
rxe-a0,bench_refill_dropped,0
rxe-a0,bench_socket_frames_per_read_latency,15.25
rxe-a0,bench_traffic_end_ns,35312.1
rxe-a0,bench_traffic_start_ns,17299
rxe-a0,cell_area_um2,23332
rxe-a0,core_area_um2,70339.4
rxe-a0,die_area_um2,71522.1
rxe-a0,excepted_endpoints,14346
rxe-a0,exceptions,16
rxe-a0,hold_slack_ns,0.012022
rxe-a0,max_delays_ns,5.7407
rxe-a0,period_ns,0.7407
rxe-a0,power_mw,222.87
rxe-a0,setup_slack_ns,0.025287
rxe-a0,synth_cells,120155
rxe-a0,timed_endpoints,135066
rxe-a0,wire_length_um,1.58207e+06
rxe-b0,bench_broken_rule_reads_of_new_ring,1
rxe-b0,bench_cycles,196543
rxe-b0,bench_cycles_per_beat,1
rxe-b0,bench_cycles_per_beat_1500,1
rxe-b0,bench_cycles_per_beat_mix,1
rxe-b0,bench_cycles_per_packet,1.999
rxe-b0,bench_cycles_per_packet_three_beats,2.617
rxe-b0,bench_first_write_latency,6
rxe-b0,bench_late_doorbell_after_idle_cycles,1501
rxe-b0,bench_late_doorbell_before_commit_cycles,472
rxe-b0,bench_master0_beat_share,0.5
rxe-b0,bench_peak_pending_descriptors,520
rxe-b0,bench_refill_dropped,0
rxe-b0,bench_socket_frames_per_read_latency,15.25
rxe-b0,bench_traffic_end_ns,35312.1
rxe-b0,bench_traffic_start_ns,17299
rxe-b0,cell_area_um2,22946.9
rxe-b0,core_area_um2,70339.4
rxe-b0,die_area_um2,71522.1
rxe-b0,excepted_endpoints,14392
rxe-b0,exceptions,16
rxe-b0,hold_slack_ns,0.00936
rxe-b0,max_delays_ns,5.7407
rxe-b0,period_ns,0.7407
rxe-b0,power_mw,218.206
rxe-b0,setup_slack_ns,0.015219
rxe-b0,synth_cells,119404
rxe-b0,timed_endpoints,134190
rxe-b0,wire_length_um,1.50178e+06
rxe-e1,bench_broken_rule_reads_of_new_ring,1
rxe-e1,bench_cycles,196543
rxe-e1,bench_cycles_per_beat,1
rxe-e1,bench_cycles_per_beat_1500,1
rxe-e1,bench_cycles_per_beat_mix,1
rxe-e1,bench_cycles_per_packet,1.999
rxe-e1,bench_cycles_per_packet_three_beats,2.617
rxe-e1,bench_first_write_latency,6
rxe-e1,bench_late_doorbell_after_idle_cycles,1501
rxe-e1,bench_late_doorbell_before_commit_cycles,472
rxe-e1,bench_master0_beat_share,0.5
rxe-e1,bench_peak_pending_descriptors,520
rxe-e1,bench_refill_dropped,0
rxe-e1,bench_socket_frames_per_read_latency,15.25
rxe-e1,bench_traffic_end_ns,35312.1
rxe-e1,bench_traffic_start_ns,17299
rxe-e1,cell_area_um2,22932.9
rxe-e1,core_area_um2,70339.4
rxe-e1,die_area_um2,71522.1
rxe-e1,excepted_endpoints,14364
rxe-e1,exceptions,16
rxe-e1,hold_slack_ns,0.009363
rxe-e1,max_delays_ns,5.7407
rxe-e1,period_ns,0.7407
rxe-e1,power_mw,218.136
rxe-e1,setup_slack_ns,0.015194
rxe-e1,synth_cells,119428
rxe-e1,timed_endpoints,134134
rxe-e1,wire_length_um,1.49987e+06
