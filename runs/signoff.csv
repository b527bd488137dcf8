name,figure,value
mtd,bench_cycles_per_cell,16
mtd,bench_latency_cycles,32
mtd,cell_area_um2,631971
mtd,core_area_um2,3.70277e+06
mtd,die_area_um2,3.74536e+06
mtd,excepted_endpoints,1398
mtd,exceptions,12
mtd,hold_slack_ns,-0.005788
mtd,max_delays_ns,12.5
mtd,period_ns,12.5
mtd,power_mw,148.147
mtd,setup_slack_ns,0.154252
mtd,synth_cells,54766
mtd,timed_endpoints,43643
mtd,wire_length_um,3.2842e+06
