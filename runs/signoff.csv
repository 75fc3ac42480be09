name,figure,value
iad,bench_cycles,159452
iad,bench_lanes,8
iad,bench_re_cycles_32,4.037
iad,bench_re_cycles_512,64
iad,cell_area_um2,30489.3
iad,core_area_um2,102079
iad,die_area_um2,104934
iad,excepted_endpoints,226
iad,exceptions,12
iad,hold_slack_ns,0.007982
iad,max_delays_ns,0.6896
iad,period_ns,0.6896
iad,power_mw,148.133
iad,re_cycles_32_ratio,1.00925
iad,re_cycles_512_ratio,1
iad,setup_slack_ns,0.010772
iad,slot_detect_us_512,283.872
iad,synth_cells,178758
iad,timed_endpoints,115476
iad,wire_length_um,1.53082e+06
