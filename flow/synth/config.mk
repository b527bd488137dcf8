include build/tech/setup.mk

# DESIGN
export DESIGN_NAME = mtd
export DESIGN_NICKNAME = mtd
export PLATFORM = sky130hd
export VERILOG_FILES = $(RTL_FILES)
export VERILOG_INCLUDE_DIRS = $(RTL_INCLUDE_DIRS)
export VERILOG_TOP_PARAMS = FFT_WIDTH $(FFT_WIDTH)
export SYNTH_HDL_FRONTEND = slang

# ORFS synthesizes again whenever SDC_FILE is newer than its netlist, so it gets a file that
# only sources the functional constraints.
export SDC_FILE = flow/synth/synth.sdc

# One result folder for each width, so that a change of FFT_WIDTH is never served from an older run.
export WORK_HOME = build/synth/orfs
export FLOW_VARIANT = fft$(FFT_WIDTH)
export NUM_CORES = 4

# TECHNOLOGY SET-UP
export DONT_USE_CELLS = $(TECH_DONT_USE_CELLS)
export ADDITIONAL_LEFS = $(TECH_SRAM_LEF)
export ADDITIONAL_LIBS = $(TECH_SRAM_LIB)
export ADDITIONAL_GDS = $(TECH_SRAM_GDS)
export CORNERS = $(TECH_CORNERS)
export SLOW_LIB_FILES = $(TECH_SLOW_LIB_FILES)
export FAST_LIB_FILES = $(TECH_FAST_LIB_FILES)

# SYNTHESIS
export SYNTH_HIERARCHICAL = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0

# Registers keep their RTL names and encodings, so that the netlist pairs with the RTL
# register by register.
export SYNTH_CANONICALIZE_TCL = flow/synth/register_names.tcl

# ORFS looks for the period in SDC_FILE, which names no clock itself.
export ABC_CLOCK_PERIOD_IN_PS = 12500

# The platform's adder map builds carry chains of fa and ha cells, about 1 ns a bit at ss,
# and with it clk_core missed by 7.1 ns before placement. Without the map, and with ABC's
# area script (which maps for delay), it has 4.1 ns of slack there for 1% more cell area,
# though with 58,600 cells in place of 37,000, since the full adders become gates.
export ABC_AREA = 1
export ADDER_MAP_FILE =
