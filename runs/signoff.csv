name,figure,value
iad,bench_cycles,1.25614e+06
iad,bench_lanes,1
iad,bench_re_cycles_32,32
iad,bench_re_cycles_512,512
iad,cell_area_um2,18304.1
iad,core_area_um2,82301.2
iad,die_area_um2,84867.3
iad,excepted_endpoints,226
iad,exceptions,12
iad,hold_slack_ns,0.004486
iad,max_delays_ns,0.6896
iad,period_ns,0.6896
iad,power_mw,103.404
iad,re_cycles_32_ratio,1
iad,re_cycles_512_ratio,1
iad,setup_slack_ns,0.010174
iad,synth_cells,105963
iad,timed_endpoints,82086
iad,wire_length_um,1.01448e+06
