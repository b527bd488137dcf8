CELLS_DB ?= build/pnr/final.odb
CELLS_NETLIST ?= build/synth/mtd.v
CELLS_DIR ?= build/cells
CELLS_LOG ?= $(CELLS_DIR)/$(basename $(notdir $(CELLS_DB))).log
TECH_SETUP ?= build/tech/setup.tcl
OPENROAD ?= openroad

.PHONY: check-cells

# APPROVED CELLS
check-cells:
	@mkdir -p $(CELLS_DIR)
	@rm -f $(CELLS_LOG)
	CELLS_DB=$(CELLS_DB) CELLS_NETLIST=$(CELLS_NETLIST) TECH_SETUP=$(TECH_SETUP) \
	  timeout 600 $(OPENROAD) -exit -no_init -no_splash -threads 2 -log $(CELLS_LOG) scripts/check_cells.tcl
	@tail -1 $(CELLS_LOG) | grep -qx 'CELLS PASS'
