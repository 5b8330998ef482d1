name,figure,value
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
