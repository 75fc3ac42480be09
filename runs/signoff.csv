name,figure,value
iad,bench_cycles,1.2564e+06
iad,bench_lanes,1
iad,bench_re_cycles_32,32
iad,bench_re_cycles_512,512
iad,cell_area_um2,16829.5
iad,core_area_um2,82301.2
iad,die_area_um2,84867.3
iad,excepted_endpoints,228
iad,exceptions,12
iad,hold_slack_ns,0.010893
iad,max_delays_ns,0.6896
iad,period_ns,0.6896
iad,power_mw,103.57
iad,re_cycles_32_ratio,1
iad,re_cycles_512_ratio,1
iad,setup_slack_ns,0.003115
iad,synth_cells,96506
iad,timed_endpoints,76503
iad,wire_length_um,977950
