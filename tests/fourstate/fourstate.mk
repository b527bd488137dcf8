FOURSTATE_DIR ?= build/fourstate
FOURSTATE_RTL ?= rtl
FOURSTATE_TIMEOUT ?= 300
IVERILOG ?= iverilog
VVP ?= vvp

FOURSTATE_SRAM_MODEL = $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/verilog/sky130_sram_2kbyte_1rw1r_32x512_8.v
FOURSTATE_CELL_MODELS = $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/verilog

.PHONY: fourstate

# FOUR-STATE SIMULATION
# The kit's SRAM model declares its memory after the processes that print it, which Icarus
# does not accept. The run uses a copy under build/ with that one declaration moved up.
fourstate:
	test -n "$(PDK_ROOT)"
	test -f $(FOURSTATE_SRAM_MODEL)
	test -f $(FOURSTATE_CELL_MODELS)/sky130_fd_sc_hd.v
	mkdir -p $(FOURSTATE_DIR)
	sed -e '/^reg \[DATA_WIDTH-1:0\] *mem \[0:RAM_DEPTH-1\];/d' \
	    -e '/^ *reg  *csb0_reg;/i reg [DATA_WIDTH-1:0]    mem [0:RAM_DEPTH-1];' \
	    $(FOURSTATE_SRAM_MODEL) > $(FOURSTATE_DIR)/sram_model.v
	test $$(grep -c 'mem \[0:RAM_DEPTH-1\];' $(FOURSTATE_DIR)/sram_model.v) -eq 1
	$(IVERILOG) -g2012 -DFUNCTIONAL -DUNIT_DELAY= -s mtd_fourstate_tb -o $(FOURSTATE_DIR)/mtd_fourstate.vvp \
	  tests/fourstate/mtd_fourstate_tb.sv $(patsubst rtl/%,$(FOURSTATE_RTL)/%,$(RTL_FILES)) \
	  $(FOURSTATE_DIR)/sram_model.v \
	  -l $(FOURSTATE_CELL_MODELS)/primitives.v -l $(FOURSTATE_CELL_MODELS)/sky130_fd_sc_hd.v \
	  > $(FOURSTATE_DIR)/compile.log 2>&1 || { cat $(FOURSTATE_DIR)/compile.log; exit 1; }
	timeout $(FOURSTATE_TIMEOUT) $(VVP) -n $(FOURSTATE_DIR)/mtd_fourstate.vvp | tee $(FOURSTATE_DIR)/sim.log
	test $$(grep -c '^FOURSTATE \(PASS\|FAIL\)' $(FOURSTATE_DIR)/sim.log) -eq 1
	grep -q '^FOURSTATE PASS' $(FOURSTATE_DIR)/sim.log
