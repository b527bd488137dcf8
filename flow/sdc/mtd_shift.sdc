source /opt/signoff/sdc.tcl

# CLOCKS
set shift_period 50.0
create_clock -name clk_core -period $shift_period [get_ports clk_core]
create_clock -name hclk -period $shift_period [get_ports hclk]
set_clock_uncertainty -setup 0.375 [get_clocks clk_core]
set_clock_uncertainty -setup 0.6 [get_clocks hclk]
set_clock_uncertainty -hold 0.05 [get_clocks {clk_core hclk}]

# MODE
# Scan shift: the test mode opens every clock gate and passes the reset pins straight to the
# registers, and scan_en selects the chains. The resets stay free.
set_case_analysis 1 [get_ports {scan_en scan_mode}]

# DRIVERS, LOADS AND LIMITS
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]
set_max_transition 1.2 [current_design]

# DERATES
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# The macro has a typical view only, so it is derated by 10% in place of 5%.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */sky130_sram_2kbyte_1rw1r_32x512_8]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */sky130_sram_2kbyte_1rw1r_32x512_8]

# PORTS ON CLK_CORE
set port_budget [expr {0.4 * $shift_period}]
set core [at_mean_arrival clk_core]
set core_inputs [get_ports {
  rst_core_n
  in_valid in_data[*] in_cell[*] in_burst[*]
  mapin_valid mapin_data[*] mapin_last mapout_ready
  rpt_ready
  scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]
}]
set core_outputs [get_ports {
  in_ready
  mapout_valid mapout_data[*] mapout_last mapin_ready
  rpt_valid rpt_data[*]
  scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]
}]
set_input_delay {*}$core -max $port_budget $core_inputs
set_input_delay {*}$core -min 0.0 $core_inputs
set_output_delay {*}$core -max $port_budget $core_outputs
set_output_delay {*}$core -min 0.0 $core_outputs

# PORTS ON HCLK
set bus [at_mean_arrival hclk]
set bus_inputs [get_ports {
  hresetn
  ahb_hsel ahb_haddr[*] ahb_htrans[*] ahb_hwrite ahb_hsize[*] ahb_hwdata[*] ahb_hready
  scan_in[7]
}]
set bus_outputs [get_ports {ahb_hreadyout ahb_hresp ahb_hrdata[*] scan_out[7]}]
set_input_delay {*}$bus -max $port_budget $bus_inputs
set_input_delay {*}$bus -min 0.0 $bus_inputs
set_output_delay {*}$bus -max $port_budget $bus_outputs
set_output_delay {*}$bus -min 0.0 $bus_outputs

# CROSSINGS
source flow/sdc/mtd_crossings.sdc
