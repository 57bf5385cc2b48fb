name,figure,value
ilkn_lane,bench_cycles,12198
ilkn_lane,bench_payload_gbps,188.07
ilkn_lane,bench_payload_gbps_7_lanes,164.95
ilkn_lane,bench_payload_gbps_7_lanes_beats_per_cycle,0.606
ilkn_lane,bench_payload_gbps_beats_per_cycle,0.691
ilkn_lane,bench_short_payload_gbps,147.48
ilkn_lane,bench_short_payload_gbps_beats_per_cycle,0.952
ilkn_lane,cell_area_um2,2060.2
ilkn_lane,core_area_um2,3246.32
ilkn_lane,die_area_um2,3545.86
ilkn_lane,excepted_endpoints,358
ilkn_lane,exceptions,16
ilkn_lane,hold_slack_ns,0.002055
ilkn_lane,max_delays_ns,0.5
ilkn_lane,period_ns,0.941176
ilkn_lane,power_mw,4.61218
ilkn_lane,setup_slack_ns,0.009628
ilkn_lane,synth_cells,9708
ilkn_lane,timed_endpoints,12602
ilkn_lane,wire_length_um,63805.4
ilkn_rx,bench_cycles,12198
ilkn_rx,bench_payload_gbps,188.07
ilkn_rx,bench_payload_gbps_7_lanes,164.95
ilkn_rx,bench_payload_gbps_7_lanes_beats_per_cycle,0.606
ilkn_rx,bench_payload_gbps_beats_per_cycle,0.691
ilkn_rx,bench_short_payload_gbps,147.48
ilkn_rx,bench_short_payload_gbps_beats_per_cycle,0.952
ilkn_rx,cell_area_um2,11730.2
ilkn_rx,core_area_um2,115786
ilkn_rx,die_area_um2,117334
ilkn_rx,excepted_endpoints,176
ilkn_rx,exceptions,17
ilkn_rx,hold_slack_ns,0.002704
ilkn_rx,max_delays_ns,0.5
ilkn_rx,period_ns,0.941176
ilkn_rx,power_mw,140.112
ilkn_rx,setup_slack_ns,-0.018571
ilkn_rx,synth_cells,61386
ilkn_rx,timed_endpoints,50065
ilkn_rx,wire_length_um,1.26495e+06
