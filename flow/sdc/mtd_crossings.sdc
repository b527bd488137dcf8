# clk_core and hclk are asynchronous. Every path between them ends at the first stage of an
# mtd_sync, or starts at a held register of the configuration stream or the counter
# snapshot. Each is bounded to 12.5 ns, one clk_core period. A synchronizer input then
# settles within a cycle of either clock, and held data lands at least a destination cycle
# before the synchronized request or acknowledge can load it. Hold checks between the two
# clocks mean nothing, so they are removed on exactly these paths.
set crossing_bound 12.5

# SYNCHRONIZER FIRST STAGES
set sync_inputs [get_pins */u_*_sync/stage1_q*/D]

# Stream and snapshot requests from hclk into clk_core.
set_max_delay -ignore_clock_latency $crossing_bound -from [get_clocks hclk] -to $sync_inputs
# Same paths, hold between unrelated clocks.
set_false_path -hold -from [get_clocks hclk] -to $sync_inputs

# Acknowledges and core status from clk_core into hclk.
set_max_delay -ignore_clock_latency $crossing_bound -from [get_clocks clk_core] -to $sync_inputs
# Same paths, hold between unrelated clocks.
set_false_path -hold -from [get_clocks clk_core] -to $sync_inputs

# HELD DATA
set stream_held [get_cells u_cfg_cdc/cfg_held_*]
set snapshot_held [get_cells u_cfg_cdc/snapshot_count*]

# Stream word held on hclk, taken on clk_core once its request is synchronized.
set_max_delay -ignore_clock_latency $crossing_bound -from $stream_held -to [get_clocks clk_core]
# Same paths, hold between unrelated clocks.
set_false_path -hold -from $stream_held -to [get_clocks clk_core]

# Counter snapshot held on clk_core, taken on hclk once its acknowledge is synchronized.
set_max_delay -ignore_clock_latency $crossing_bound -from $snapshot_held -to [get_clocks hclk]
# Same paths, hold between unrelated clocks.
set_false_path -hold -from $snapshot_held -to [get_clocks hclk]
