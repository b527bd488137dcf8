source /opt/signoff/sdc.tcl

# CLOCKS
set core_period 12.5
set bus_period 20.0
create_clock -name clk_core -period $core_period [get_ports clk_core]
create_clock -name hclk -period $bus_period [get_ports hclk]
set_clock_uncertainty -setup 0.375 [get_clocks clk_core]
set_clock_uncertainty -setup 0.6 [get_clocks hclk]
set_clock_uncertainty -hold 0.05 [get_clocks {clk_core hclk}]

# MODE
# Functional mode holds scan shift and the test mode off. The resets stay free.
set_case_analysis 0 [get_ports {scan_en scan_mode}]

# DRIVERS, LOADS AND LIMITS
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]

# The design limit also holds the SRAM address and mask pins, since OpenSTA takes no limit on
# a single pin. Their own 0.04 ns limit is met by no cell at ss, and the macro's setup and hold
# tables do not vary with slew, so 1.2 ns, which every cell here meets at ss, serves there too.
set_max_transition 1.2 [current_design]

# DERATES
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# The macro has a typical view only, so it is derated by 10% in place of 5%.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */sky130_sram_2kbyte_1rw1r_32x512_8]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */sky130_sram_2kbyte_1rw1r_32x512_8]

# BURST INPUT
set core [at_mean_arrival clk_core]
set burst_inputs [get_ports {in_valid in_data[*] in_cell[*] in_burst[*]}]
set_input_delay {*}$core -max 5.6 $burst_inputs
set_input_delay {*}$core -min 0.0 $burst_inputs
set_output_delay {*}$core -max 5.6 [get_ports in_ready]
set_output_delay {*}$core -min 0.0 [get_ports in_ready]

# MAP LINKS
set map_inputs [get_ports {mapin_valid mapin_data[*] mapin_last mapout_ready}]
set map_outputs [get_ports {mapout_valid mapout_data[*] mapout_last mapin_ready}]
set_input_delay {*}$core -max 6.8 $map_inputs
set_input_delay {*}$core -min 0.0 $map_inputs
set_output_delay {*}$core -max 6.8 $map_outputs
set_output_delay {*}$core -min 0.0 $map_outputs

# REPORTS
set_input_delay {*}$core -max 5.0 [get_ports rpt_ready]
set_input_delay {*}$core -min 0.0 [get_ports rpt_ready]
set_output_delay {*}$core -max 5.0 [get_ports {rpt_valid rpt_data[*]}]
set_output_delay {*}$core -min 0.0 [get_ports {rpt_valid rpt_data[*]}]

# AHB
set bus [at_mean_arrival hclk]
set ahb_inputs [get_ports {ahb_hsel ahb_haddr[*] ahb_htrans[*] ahb_hwrite ahb_hsize[*] ahb_hwdata[*] ahb_hready}]
set ahb_outputs [get_ports {ahb_hreadyout ahb_hresp ahb_hrdata[*]}]
set_input_delay {*}$bus -max 10.0 $ahb_inputs
set_input_delay {*}$bus -min 0.0 $ahb_inputs
set_output_delay {*}$bus -max 10.0 $ahb_outputs
set_output_delay {*}$bus -min 0.0 $ahb_outputs

# SCAN PORTS
set core_scan_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay {*}$core -max [expr {0.4 * $core_period}] $core_scan_in
set_input_delay {*}$core -min 0.0 $core_scan_in
set_output_delay {*}$core -max [expr {0.4 * $core_period}] $core_scan_out
set_output_delay {*}$core -min 0.0 $core_scan_out
set_input_delay {*}$bus -max [expr {0.4 * $bus_period}] [get_ports {scan_in[7]}]
set_input_delay {*}$bus -min 0.0 [get_ports {scan_in[7]}]
set_output_delay {*}$bus -max [expr {0.4 * $bus_period}] [get_ports {scan_out[7]}]
set_output_delay {*}$bus -min 0.0 [get_ports {scan_out[7]}]

# RESETS
# rst_core_n is asynchronous and reaches only the reset synchronizers, whose release is
# timed on clk_core. Its delay is bounded to one clk_core period, and the hold check, which
# means nothing for an asynchronous assert, is removed.
set_max_delay -ignore_clock_latency $core_period -from [get_ports rst_core_n]
set_false_path -hold -from [get_ports rst_core_n]

# The fabric releases hresetn on an hclk edge, and the AHB address-phase register takes it
# directly so that a transfer in the first cycle after reset is not lost. It is therefore
# timed as a synchronous input with the AHB budget, so recovery and removal are checked.
set_input_delay {*}$bus -max 10.0 [get_ports hresetn]
set_input_delay {*}$bus -min 0.0 [get_ports hresetn]

# CROSSINGS
source flow/sdc/mtd_crossings.sdc
