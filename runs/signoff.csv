name,figure,value
beam_partition,bench_angle_cycles,16399
beam_partition,bench_turnaround_cycles,32481
beam_partition,cell_area_um2,228128
beam_partition,core_area_um2,536603
beam_partition,die_area_um2,894835
beam_partition,excepted_endpoints,2624
beam_partition,exceptions,13
beam_partition,hold_slack_ns,0.067272
beam_partition,max_delays_ns,8
beam_partition,period_ns,8.333
beam_partition,power_mw,9.62564
beam_partition,setup_slack_ns,0.108502
beam_partition,synth_cells,10106
beam_partition,timed_endpoints,16326
beam_partition,wire_length_um,668288
imaging_engine,bench_angle_cycles,16399
imaging_engine,bench_turnaround_cycles,32481
imaging_engine,cell_area_um2,1.14431e+06
imaging_engine,core_area_um2,6.82785e+06
imaging_engine,die_area_um2,6.8702e+06
imaging_engine,excepted_endpoints,18902
imaging_engine,exceptions,12
imaging_engine,hold_slack_ns,0.024595
imaging_engine,max_delays_ns,14.8
imaging_engine,period_ns,8.333
imaging_engine,power_mw,68.5639
imaging_engine,setup_slack_ns,0.135119
imaging_engine,synth_cells,43946
imaging_engine,timed_endpoints,62344
imaging_engine,wire_length_um,4.71898e+06
