name,figure,value
vdsp_lane,bench_cycles,3976
vdsp_lane,bench_lane_bytes,32
vdsp_lane,bench_macs_per_cycle,125.5
vdsp_lane,bench_sad_pairs_per_cycle,126.65
vdsp_lane,cell_area_um2,15161.2
vdsp_lane,core_area_um2,28714.4
vdsp_lane,die_area_um2,29482.9
vdsp_lane,excepted_endpoints,12
vdsp_lane,exceptions,4
vdsp_lane,hold_slack_ns,0.002205
vdsp_lane,period_ns,0.8695
vdsp_lane,power_mw,140.631
vdsp_lane,setup_slack_ns,0.041676
vdsp_lane,synth_cells,76801
vdsp_lane,timed_endpoints,75460
vdsp_lane,wire_length_um,950988
