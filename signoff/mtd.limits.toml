kind = "block"
kit = "sky130hd"
cells = 74000                  # twice the 37,000 cells estimated; synthesis may reach 1.5 times this

[limits]
ir_drop_pct = 3.0

[routing]
top_layer = "met4"
top_supply_layer = "met5"

[timing]
max_slew_ns = 1.2

# CLOCKS
[[timing.clock]]
name = "clk_core"
modes = ["func"]
period_ns = 12.5
uncertainty_ns = [0.05, 0.375]

[[timing.clock]]
name = "hclk"
modes = ["func"]
period_ns = 20.0
uncertainty_ns = [0.05, 0.6]

[[timing.clock]]
name = "clk_core"
modes = ["shift"]
period_ns = 50.0
uncertainty_ns = [0.05, 0.375]

[[timing.clock]]
name = "hclk"
modes = ["shift"]
period_ns = 50.0
uncertainty_ns = [0.05, 0.6]

# PORTS, FUNCTIONAL MODE
[[timing.port]]
name = ["in_*"]
modes = ["func"]
input_ns = [0.0, 5.6]
output_ns = [0.0, 5.6]
against = "mean"

[[timing.port]]
name = ["mapin_*", "mapout_*"]
modes = ["func"]
input_ns = [0.0, 6.8]
output_ns = [0.0, 6.8]
against = "mean"

[[timing.port]]
name = ["rpt_*"]
modes = ["func"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]
against = "mean"

[[timing.port]]
name = ["ahb_*"]
modes = ["func"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]
against = "mean"

[[timing.port]]
name = ["scan_*"]
modes = ["func"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]
against = "mean"

# PORTS, SCAN SHIFT
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]
against = "mean"

# DRIVERS AND LOADS
[[timing.port]]
name = ["*"]
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 20.0

[power]
macro_mw.sky130_sram_2kbyte_1rw1r_32x512_8 = 6.0

# GOALS
[[goal]]
figure = "bench_cycles_per_cell"
max = 16.0

[[goal]]
figure = "bench_latency_cycles"
max = 36.0

[[goal]]
figure = "macro_area_um2"
min = 2276000.0

# Outline at RTL freeze: 48% utilization of the frozen netlist (492,850 um2 of cells with
# scan flops, 2,276,300 um2 of macros, core 3,303,100 um2, 5.5 um from core to die edge)
[[goal]]
figure = "die_area_um2"
max = 3345000.0
