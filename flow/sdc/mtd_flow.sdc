source flow/sdc/mtd_func.sdc

# TEST INPUTS
# The flow leaves scan_en and scan_mode free, so that their nets are buffered like any other
# and the scan shift paths get hold repair. Sign-off holds them by case analysis in each mode.
set test_inputs [get_ports {scan_en scan_mode}]
unset_case_analysis $test_inputs
set_input_delay {*}$core 0.0 $test_inputs
set_input_delay {*}$bus 0.0 -add_delay $test_inputs

# Their setup budget is the shift mode's, 30 ns after the port in a 50 ns period, and not a
# functional period: each is static while clk_core runs at 12.5 ns. Hold stays checked.
set_max_delay 30.0 -from $test_inputs

# Each test input reaches registers of both clocks. It is timed against each register's own
# clock only, because the two clocks have no phase relation and the inputs are static in a mode.
set_false_path -from [get_clocks clk_core] -through $test_inputs -to [get_clocks hclk]
# Same, from the fabric clock to the core clock.
set_false_path -from [get_clocks hclk] -through $test_inputs -to [get_clocks clk_core]

# CORE RESET IN SHIFT
# In shift mode the core reset is timed as a clk_core input, and its removal at the reset
# synchronizer's first stage failed there by 1.4 ns at ss. The flow times it so in every mode,
# so that hold repair puts delay cells on that path too.
unset_path_exceptions -hold -from [get_ports rst_core_n]
set_input_delay {*}$core -min 0.0 [get_ports rst_core_n]
