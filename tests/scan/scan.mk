SCAN_DB ?= build/pnr/final.odb
SCAN_DIR ?= build/scan
SCAN_REPORT ?= $(dir $(SCAN_DB))reports/5_scan_chains.rpt
SCAN_TIMEOUT ?= 1200
OPENROAD ?= openroad
PYTHON ?= python3
IVERILOG ?= iverilog
VVP ?= vvp

SCAN_CELL_MODELS = $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/verilog

.PHONY: scan-sim

# SCAN SHIFT SIMULATION
# Each step prints SCAN FAIL when it stops the run, so the run ends with one verdict line.
scan-sim:
	@mkdir -p $(SCAN_DIR)
	@rm -f $(addprefix $(SCAN_DIR)/,mtd.v chains.svh scan.vvp netlist.log trace.log compile.log sim.log)
	@test -f $(SCAN_CELL_MODELS)/sky130_fd_sc_hd.v || { echo "SCAN FAIL no cell models in $(SCAN_CELL_MODELS)"; exit 1; }
	@test -f $(SCAN_DB) || { echo "SCAN FAIL no database $(SCAN_DB)"; exit 1; }

# Netlist
	SCAN_DB=$(SCAN_DB) SCAN_NETLIST=$(SCAN_DIR)/mtd.v $(OPENROAD) -exit -no_init -threads 2 \
	  -log $(SCAN_DIR)/netlist.log tests/scan/write_netlist.tcl > /dev/null \
	  || { echo "SCAN FAIL write_verilog on $(SCAN_DB), see $(SCAN_DIR)/netlist.log"; exit 1; }
	@test -s $(SCAN_DIR)/mtd.v || { echo "SCAN FAIL no netlist written"; exit 1; }

# Chains
	$(PYTHON) tests/scan/trace_chains.py $(SCAN_DIR)/mtd.v \
	  --models $(SCAN_CELL_MODELS)/sky130_fd_sc_hd.v tests/scan/sram_stub.v \
	  $(if $(SCAN_REPORT),--report $(SCAN_REPORT)) --out $(SCAN_DIR)/chains.svh 2>&1 | tee $(SCAN_DIR)/trace.log \
	  || { grep -q '^SCAN ' $(SCAN_DIR)/trace.log || echo "SCAN FAIL chain trace stopped, see $(SCAN_DIR)/trace.log"; exit 1; }

# Flop outputs change 1 ns after the clock while the clock tree has no delay, so that no
# flop takes its neighbour's new value on the same edge.
	$(IVERILOG) -g2012 -DFUNCTIONAL '-DUNIT_DELAY=#1' -s mtd_scan_tb -I $(SCAN_DIR) -o $(SCAN_DIR)/scan.vvp \
	  tests/scan/mtd_scan_tb.sv $(SCAN_DIR)/mtd.v tests/scan/sram_stub.v \
	  -l $(SCAN_CELL_MODELS)/primitives.v -l $(SCAN_CELL_MODELS)/sky130_fd_sc_hd.v \
	  > $(SCAN_DIR)/compile.log 2>&1 \
	  || { cat $(SCAN_DIR)/compile.log; echo "SCAN FAIL compile, see $(SCAN_DIR)/compile.log"; exit 1; }

# Shift
	@status=0; \
	timeout $(SCAN_TIMEOUT) $(VVP) -n $(SCAN_DIR)/scan.vvp > $(SCAN_DIR)/sim.log 2>&1 || status=$$?; \
	grep -v '^SCAN ' $(SCAN_DIR)/sim.log || true; \
	verdict=$$(grep '^SCAN ' $(SCAN_DIR)/sim.log || true); \
	if [ $$status -ne 0 ]; then echo "SCAN FAIL simulation exit status $$status (124 is the $(SCAN_TIMEOUT) s time-out)"; exit 1; fi; \
	if [ "$$(printf '%s' "$$verdict" | grep -c '^SCAN \(PASS$$\|FAIL\)')" -ne 1 ]; then echo "SCAN FAIL simulation gave no single result"; exit 1; fi; \
	echo "$$verdict"; \
	test "$$verdict" = "SCAN PASS"
