name,figure,value
mdr_lane_back,bench_cycles,4274
mdr_lane_back,bench_latency_cycles,41
mdr_lane_back,bench_positions_per_lane_cycle,1
mdr_lane_back,cell_area_um2,4473.8
mdr_lane_back,core_area_um2,6367.38
mdr_lane_back,die_area_um2,6550.5
mdr_lane_back,excepted_endpoints,0
mdr_lane_back,exceptions,1
mdr_lane_back,hold_slack_ns,0.006783
mdr_lane_back,period_ns,0.7407
mdr_lane_back,power_mw,26.2706
mdr_lane_back,setup_slack_ns,0.018931
mdr_lane_back,synth_cells,27180
mdr_lane_back,timed_endpoints,22727
mdr_lane_back,wire_length_um,95030
sutlej_mdr,bench_cycles,8372
sutlej_mdr,bench_latency_cycles,42
sutlej_mdr,bench_positions_per_lane_cycle,1
sutlej_mdr,cell_area_um2,12759.9
sutlej_mdr,core_area_um2,48009
sutlej_mdr,die_area_um2,48987.1
sutlej_mdr,excepted_endpoints,0
sutlej_mdr,exceptions,2
sutlej_mdr,hold_slack_ns,0.008098
sutlej_mdr,period_ns,0.7407
sutlej_mdr,power_mw,159.105
sutlej_mdr,setup_slack_ns,0.012371
sutlej_mdr,synth_cells,73655
sutlej_mdr,timed_endpoints,78755
sutlej_mdr,wire_length_um,414326
sutlej_mdr_1p5g,bench_cycles,8372
sutlej_mdr_1p5g,bench_latency_cycles,42
sutlej_mdr_1p5g,bench_positions_per_lane_cycle,1
sutlej_mdr_1p5g,cell_area_um2,13252.6
sutlej_mdr_1p5g,core_area_um2,48009
sutlej_mdr_1p5g,die_area_um2,48987.1
sutlej_mdr_1p5g,excepted_endpoints,0
sutlej_mdr_1p5g,exceptions,2
sutlej_mdr_1p5g,hold_slack_ns,0.009525
sutlej_mdr_1p5g,period_ns,0.6667
sutlej_mdr_1p5g,power_mw,181.807
sutlej_mdr_1p5g,setup_slack_ns,0.017676
sutlej_mdr_1p5g,synth_cells,74098
sutlej_mdr_1p5g,timed_endpoints,78775
sutlej_mdr_1p5g,wire_length_um,421393
sutlej_mdr_2lane,bench_cycles,4274
sutlej_mdr_2lane,bench_latency_cycles,41
sutlej_mdr_2lane,bench_positions_per_lane_cycle,1
sutlej_mdr_2lane,cell_area_um2,13563.9
sutlej_mdr_2lane,core_area_um2,63817.8
sutlej_mdr_2lane,die_area_um2,64944.7
sutlej_mdr_2lane,excepted_endpoints,0
sutlej_mdr_2lane,exceptions,2
sutlej_mdr_2lane,hold_slack_ns,0.008114
sutlej_mdr_2lane,period_ns,0.7407
sutlej_mdr_2lane,power_mw,216.493
sutlej_mdr_2lane,setup_slack_ns,0.011078
sutlej_mdr_2lane,synth_cells,72837
sutlej_mdr_2lane,timed_endpoints,88356
sutlej_mdr_2lane,wire_length_um,545320
sutlej_mdr_eco,bench_cycles,8372
sutlej_mdr_eco,bench_latency_cycles,42
sutlej_mdr_eco,bench_positions_per_lane_cycle,1
sutlej_mdr_eco,cell_area_um2,12759.9
sutlej_mdr_eco,core_area_um2,48009
sutlej_mdr_eco,die_area_um2,48987.1
sutlej_mdr_eco,excepted_endpoints,0
sutlej_mdr_eco,exceptions,2
sutlej_mdr_eco,hold_slack_ns,0.008098
sutlej_mdr_eco,period_ns,0.7407
sutlej_mdr_eco,power_mw,159.133
sutlej_mdr_eco,setup_slack_ns,0.012357
sutlej_mdr_eco,synth_cells,74005
sutlej_mdr_eco,timed_endpoints,78763
sutlej_mdr_eco,wire_length_um,415760
sutlej_mdr_eco2,bench_cycles,8372
sutlej_mdr_eco2,bench_latency_cycles,42
sutlej_mdr_eco2,bench_positions_per_lane_cycle,1
sutlej_mdr_eco2,cell_area_um2,12759.9
sutlej_mdr_eco2,core_area_um2,48009
sutlej_mdr_eco2,die_area_um2,48987.1
sutlej_mdr_eco2,excepted_endpoints,0
sutlej_mdr_eco2,exceptions,2
sutlej_mdr_eco2,hold_slack_ns,0.008098
sutlej_mdr_eco2,period_ns,0.7407
sutlej_mdr_eco2,power_mw,159.133
sutlej_mdr_eco2,setup_slack_ns,0.012372
sutlej_mdr_eco2,synth_cells,74005
sutlej_mdr_eco2,timed_endpoints,78775
sutlej_mdr_eco2,wire_length_um,415773
