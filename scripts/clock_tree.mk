CLOCK_TREE_DIR ?= build/clock_work/$(notdir $(PNR_DIR))
CLOCK_TREE_SDC ?= flow/sdc/mtd_func.sdc

# TARGETS
# Clock, corner (slow, fast or both), sinks, figure and limit in ns. Insertion is the latest
# arrival in a group, skew the latest less the earliest. The sinks all are the register and
# macro clock pins, and burst, map, reports, ahb and scan the port registers of an interface.
CLOCK_TARGETS ?= \
	clk_core slow all insertion 4.5 \
	hclk slow all insertion 4.5 \
	clk_core both all skew 1.0 \
	clk_core both macros skew 0.5 \
	clk_core both gates skew 0.5 \
	clk_core both burst skew 0.5 \
	clk_core both map skew 0.5 \
	clk_core both reports skew 0.5 \
	clk_core both scan skew 0.5 \
	hclk both all skew 1.2 \
	hclk both gates skew 0.5 \
	hclk both ahb skew 0.6 \
	hclk both scan skew 0.6

CLOCK_TREE_ENV = PNR_DIR=$(PNR_DIR) TECH_SETUP=$(TECH_SETUP) SDC=$(CLOCK_TREE_SDC) SPEF_MAX=$(SPEF_MAX) \
	SPEF_MIN=$(SPEF_MIN) CLOCK_TREE_DIR=$(CLOCK_TREE_DIR) CLOCK_TARGETS="$(strip $(CLOCK_TARGETS))"

.PHONY: check-clock-tree

# CLOCK TREE
# Each corner is timed in a session of its own, and both run even when the first misses.
check-clock-tree: $(SPEF_MAX) $(SPEF_MIN) $(CLOCK_TREE_SDC) scripts/clock_tree.tcl $(PARASITICS_SCRIPTS)
	@mkdir -p $(CLOCK_TREE_DIR)
	@status=0; \
	for corner in slow fast; do \
	  report=$(CLOCK_TREE_DIR)/clock_tree_$$corner.rpt; \
	  log=$(CLOCK_TREE_DIR)/clock_tree_$$corner.log; \
	  rm -f $$report; \
	  CLOCK_CORNER=$$corner $(CLOCK_TREE_ENV) $(OPENROAD) -exit -no_init -threads $(PNR_THREADS) \
	    scripts/clock_tree.tcl > $$log 2>&1 || status=1; \
	  if [ -f $$report ]; then cat $$report; else tail -n 3 $$log; fi; \
	  tail -n 1 $$report 2> /dev/null | grep -qx 'CLOCK TREE PASS' || status=1; \
	done; \
	exit $$status
