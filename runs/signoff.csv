name,figure,value
sutlej_mdr,bench_cycles,8372
sutlej_mdr,bench_latency_cycles,42
sutlej_mdr,bench_positions_per_lane_cycle,1
sutlej_mdr,cell_area_um2,12903.7
sutlej_mdr,core_area_um2,48009
sutlej_mdr,die_area_um2,48987.1
sutlej_mdr,excepted_endpoints,0
sutlej_mdr,exceptions,3
sutlej_mdr,hold_slack_ns,0.007498
sutlej_mdr,period_ns,0.7407
sutlej_mdr,power_mw,158.357
sutlej_mdr,setup_slack_ns,0.014058
sutlej_mdr,synth_cells,73823
sutlej_mdr,timed_endpoints,64027
sutlej_mdr,wire_length_um,416502
