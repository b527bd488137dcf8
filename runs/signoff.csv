name,figure,value
mtd,bench_cycles_per_cell,16
mtd,bench_latency_cycles,32
mtd,cell_area_um2,591072
mtd,core_area_um2,3.68478e+06
mtd,die_area_um2,3.72725e+06
mtd,excepted_endpoints,1398
mtd,exceptions,12
mtd,hold_slack_ns,0.017
mtd,max_delays_ns,12.5
mtd,period_ns,12.5
mtd,power_mw,146.732
mtd,setup_slack_ns,-0.709916
mtd,synth_cells,54089
mtd,timed_endpoints,42909
mtd,wire_length_um,3.037e+06
