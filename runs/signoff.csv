name,figure,value
erdenet_chip,bench_frame_cycles,130156
erdenet_chip,bench_mbist_cycles,10594
erdenet_chip,cell_area_um2,511234
erdenet_chip,core_area_um2,7.28708e+06
erdenet_chip,die_area_um2,1.17101e+07
erdenet_chip,excepted_endpoints,8527
erdenet_chip,exceptions,31
erdenet_chip,hold_slack_ns,0.011285
erdenet_chip,max_delays_ns,9.7
erdenet_chip,period_ns,9.708
erdenet_chip,power_mw,154.897
erdenet_chip,setup_slack_ns,0.236343
erdenet_chip,synth_cells,17835
erdenet_chip,timed_endpoints,55867
erdenet_chip,wire_length_um,2.69349e+06
viterbi_engine,bench_cycles,14842
viterbi_engine,cell_area_um2,437109
viterbi_engine,core_area_um2,947852
viterbi_engine,die_area_um2,990000
viterbi_engine,excepted_endpoints,0
viterbi_engine,exceptions,6
viterbi_engine,hold_slack_ns,0.051989
viterbi_engine,period_ns,9.708
viterbi_engine,power_mw,51.8213
viterbi_engine,setup_slack_ns,0.035535
viterbi_engine,synth_cells,23942
viterbi_engine,timed_endpoints,36820
viterbi_engine,wire_length_um,1.55418e+06
