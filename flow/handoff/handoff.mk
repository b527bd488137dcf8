PNR_DIR ?= build/pnr
TECH_SETUP ?= build/tech/setup.tcl
PNR_RC ?= flow/tech/layer_rc.tcl
OPENROAD ?= openroad
STA ?= sta
PYTHON_EXE ?= python3

HANDOFF_DIR ?= build/handoff
HANDOFF_ODB ?= $(PNR_DIR)/final.odb
HANDOFF_GDS ?= $(PNR_DIR)/mtd.gds
HANDOFF_THREADS ?= 2
KLAYOUT_TECH ?= $(FLOW_HOME)/platforms/sky130hd/sky130hd.lyt
CELL_GDS ?= $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/gds/sky130_fd_sc_hd.gds

# Set to placement only to try the timing views on a database that has no routing yet.
HANDOFF_PARASITICS ?= extracted

# EXTRACTION RULES
# The platform's rules file holds one corner, the nominal one, so the kit's max and min rules
# give the RC extremes.
RCX_RULES_MAX ?= $(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.max.calibre
RCX_RULES_MIN ?= $(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.min.calibre
RCX_RULES_NOM ?= $(FLOW_HOME)/platforms/sky130hd/rcx_patterns.rules

HANDOFF_LOGS = $(HANDOFF_DIR)/logs
HANDOFF_RUN = HANDOFF_ODB=$(HANDOFF_ODB) TECH_SETUP=$(TECH_SETUP) HANDOFF_PARASITICS=$(HANDOFF_PARASITICS) \
	RC_FILE=$(PNR_RC) $(OPENROAD) -no_init -no_splash -threads $(HANDOFF_THREADS) -exit
HANDOFF_SDCS = flow/sdc/mtd_func.sdc flow/sdc/mtd_shift.sdc flow/sdc/mtd_crossings.sdc
handoff_spef = $(if $(filter extracted,$(HANDOFF_PARASITICS)),$(HANDOFF_DIR)/mtd_$(1).spef)

HANDOFF_VIEWS = \
	$(HANDOFF_DIR)/mtd.gds \
	$(HANDOFF_DIR)/mtd.lef \
	$(HANDOFF_DIR)/mtd.v \
	$(HANDOFF_DIR)/mtd_pg.v \
	$(HANDOFF_DIR)/mtd_slow.lib \
	$(HANDOFF_DIR)/mtd_fast.lib \
	$(HANDOFF_DIR)/mtd_typical.lib \
	$(call handoff_spef,max) \
	$(call handoff_spef,min) \
	$(call handoff_spef,nom) \
	$(HANDOFF_DIR)/mtd_func.sdc \
	$(HANDOFF_DIR)/mtd_shift.sdc

# Each view is read once by the tool that uses it, so that a broken view fails here and not at
# the top level.
HANDOFF_CHECKS = $(HANDOFF_DIR)/checks
HANDOFF_LIBERTY = $(HANDOFF_DIR)/mtd_slow.lib $(HANDOFF_DIR)/mtd_fast.lib $(HANDOFF_DIR)/mtd_typical.lib
HANDOFF_READBACK = \
	$(HANDOFF_CHECKS)/pins.ok \
	$(HANDOFF_CHECKS)/pins_pg.ok \
	$(HANDOFF_CHECKS)/timing_slow.ok \
	$(HANDOFF_CHECKS)/timing_fast.ok \
	$(HANDOFF_CHECKS)/timing_typical.ok \
	$(HANDOFF_CHECKS)/timing_shift.ok

.PHONY: gds handoff layout-picture pin-table

gds: $(HANDOFF_GDS)

layout-picture: $(PNR_DIR)/layout.png

handoff: $(HANDOFF_VIEWS) $(HANDOFF_READBACK)
	@missing=0; \
	for view in $(HANDOFF_VIEWS); do \
	  if [ ! -s $$view ]; then echo "handoff: $$view is missing or empty"; missing=1; fi; \
	done; \
	if [ $$missing -ne 0 ]; then exit 1; fi
	@ls -l $(HANDOFF_VIEWS)
	@cat $(HANDOFF_READBACK)

# GDS
$(HANDOFF_GDS): $(HANDOFF_ODB) flow/handoff/gds.tcl flow/handoff/stream.py $(TECH_SETUP) $(KLAYOUT_TECH) $(CELL_GDS)
	@mkdir -p $(HANDOFF_LOGS) $(@D)
	STREAM_DIR=$(HANDOFF_DIR)/stream GDS=$@ KLAYOUT_TECH=$(KLAYOUT_TECH) CELL_GDS=$(CELL_GDS) PYTHON_EXE=$(PYTHON_EXE) \
	  $(HANDOFF_RUN) -log $(HANDOFF_LOGS)/gds.log flow/handoff/gds.tcl

$(HANDOFF_DIR)/mtd.gds: $(HANDOFF_GDS)
	cp $< $@

# ABSTRACT AND NETLISTS
$(HANDOFF_DIR)/mtd.lef: $(HANDOFF_ODB) flow/handoff/abstract.tcl
	@mkdir -p $(HANDOFF_LOGS)
	LEF=$@ $(HANDOFF_RUN) -log $(HANDOFF_LOGS)/abstract.log flow/handoff/abstract.tcl

$(HANDOFF_DIR)/mtd.v $(HANDOFF_DIR)/mtd_pg.v &: $(HANDOFF_ODB) flow/handoff/netlist.tcl
	@mkdir -p $(HANDOFF_LOGS)
	NETLIST=$(HANDOFF_DIR)/mtd.v PG_NETLIST=$(HANDOFF_DIR)/mtd_pg.v \
	  $(HANDOFF_RUN) -log $(HANDOFF_LOGS)/netlist.log flow/handoff/netlist.tcl

# PARASITICS
define handoff_extraction
$(HANDOFF_DIR)/mtd_$(1).spef: $(HANDOFF_ODB) flow/handoff/extract.tcl scripts/parasitics_procs.tcl $(2)
	@mkdir -p $(HANDOFF_LOGS)
	RC_CORNER=$(1) RCX_RULES=$(2) SPEF=$$@ $$(HANDOFF_RUN) -log $(HANDOFF_LOGS)/extract_$(1).log flow/handoff/extract.tcl
endef
$(eval $(call handoff_extraction,max,$(RCX_RULES_MAX)))
$(eval $(call handoff_extraction,min,$(RCX_RULES_MIN)))
$(eval $(call handoff_extraction,nom,$(RCX_RULES_NOM)))

# TIMING MODELS
# The models are of the functional mode, each corner with its own RC corner.
define handoff_model
$(HANDOFF_DIR)/mtd_$(1).lib: $(HANDOFF_ODB) flow/handoff/timing_model.tcl $(TECH_SETUP) $(HANDOFF_SDCS) $(call handoff_spef,$(2))
	@mkdir -p $(HANDOFF_LOGS)
	CORNER=$(1) SPEF=$(HANDOFF_DIR)/mtd_$(2).spef SDC=flow/sdc/mtd_func.sdc WORK_DIR=$(HANDOFF_DIR)/work LIB=$$@ \
	  $$(HANDOFF_RUN) -log $(HANDOFF_LOGS)/timing_model_$(1).log flow/handoff/timing_model.tcl
endef
$(eval $(call handoff_model,slow,max))
$(eval $(call handoff_model,fast,min))
$(eval $(call handoff_model,typical,nom))

# CONSTRAINTS
define handoff_constraints
$(HANDOFF_DIR)/mtd_$(1).sdc: $(HANDOFF_ODB) flow/handoff/constraints.tcl $(TECH_SETUP) $(HANDOFF_SDCS) $(call handoff_spef,max) $(call handoff_spef,min)
	@mkdir -p $(HANDOFF_LOGS)
	SDC=flow/sdc/mtd_$(1).sdc SLOW_SPEF=$(HANDOFF_DIR)/mtd_max.spef FAST_SPEF=$(HANDOFF_DIR)/mtd_min.spef HANDOFF_SDC=$$@ \
	  $$(HANDOFF_RUN) -log $(HANDOFF_LOGS)/constraints_$(1).log flow/handoff/constraints.tcl
endef
$(eval $(call handoff_constraints,func))
$(eval $(call handoff_constraints,shift))

# READ-BACK
$(HANDOFF_CHECKS)/pins.ok: $(HANDOFF_DIR)/mtd.lef $(HANDOFF_LIBERTY) $(HANDOFF_DIR)/mtd.v flow/handoff/check_pins.tcl $(TECH_SETUP)
	@rm -f $@
	@mkdir -p $(@D) $(HANDOFF_LOGS)
	LEF=$(HANDOFF_DIR)/mtd.lef LIBERTY_FILES="$(HANDOFF_LIBERTY)" NETLIST=$(HANDOFF_DIR)/mtd.v NETLIST_SUPPLIES=0 \
	  TECH_SETUP=$(TECH_SETUP) $(OPENROAD) -no_init -no_splash -threads $(HANDOFF_THREADS) -exit \
	  -log $(HANDOFF_LOGS)/check_pins.log flow/handoff/check_pins.tcl
	grep "^PINS PASS" $(HANDOFF_LOGS)/check_pins.log > $@

$(HANDOFF_CHECKS)/pins_pg.ok: $(HANDOFF_DIR)/mtd.lef $(HANDOFF_DIR)/mtd_pg.v flow/handoff/check_pins.tcl $(TECH_SETUP)
	@rm -f $@
	@mkdir -p $(@D) $(HANDOFF_LOGS)
	LEF=$(HANDOFF_DIR)/mtd.lef LIBERTY_FILES="" NETLIST=$(HANDOFF_DIR)/mtd_pg.v NETLIST_SUPPLIES=1 \
	  TECH_SETUP=$(TECH_SETUP) $(OPENROAD) -no_init -no_splash -threads $(HANDOFF_THREADS) -exit \
	  -log $(HANDOFF_LOGS)/check_pins_pg.log flow/handoff/check_pins.tcl
	grep "^PINS PASS" $(HANDOFF_LOGS)/check_pins_pg.log > $@

# The netlist and the SPEF of each RC corner are read with the cell libraries of the matching
# corner, then the mode's SDC, and one path is reported.
define handoff_timing_check
$(HANDOFF_CHECKS)/timing_$(1).ok: $(HANDOFF_DIR)/mtd.v $(call handoff_spef,$(3)) $(HANDOFF_DIR)/mtd_$(4).sdc flow/handoff/check_timing.tcl $(TECH_SETUP)
	@rm -f $$@
	@mkdir -p $$(@D) $(HANDOFF_LOGS)
	CORNER=$(2) PARASITICS=$(HANDOFF_PARASITICS) SPEF=$(HANDOFF_DIR)/mtd_$(3).spef NETLIST=$(HANDOFF_DIR)/mtd.v \
	  SDC=$(HANDOFF_DIR)/mtd_$(4).sdc TECH_SETUP=$(TECH_SETUP) \
	  $(STA) -no_init -no_splash -threads $(HANDOFF_THREADS) -exit flow/handoff/check_timing.tcl \
	  > $(HANDOFF_LOGS)/check_timing_$(1).log 2>&1 || { tail -n 30 $(HANDOFF_LOGS)/check_timing_$(1).log; exit 1; }
	grep "^TIMING PASS" $(HANDOFF_LOGS)/check_timing_$(1).log > $$@
endef
$(eval $(call handoff_timing_check,slow,slow,max,func))
$(eval $(call handoff_timing_check,fast,fast,min,func))
$(eval $(call handoff_timing_check,typical,typical,nom,func))
$(eval $(call handoff_timing_check,shift,slow,max,shift))

# PIN TABLE
# The pins by edge as an RST table for the integration notes.
PIN_TABLE_DB ?= $(HANDOFF_ODB)

pin-table: $(PIN_TABLE_DB) flow/handoff/pin_table.tcl
	@mkdir -p $(HANDOFF_DIR)
	PIN_DB=$(PIN_TABLE_DB) $(OPENROAD) -no_init -no_splash -threads 1 -exit flow/handoff/pin_table.tcl \
	  > $(HANDOFF_DIR)/pin_table.rst || { tail -n 5 $(HANDOFF_DIR)/pin_table.rst; exit 1; }
	@cat $(HANDOFF_DIR)/pin_table.rst

# LAYOUT PICTURE
KLAYOUT_LAYERS ?= $(PDK_ROOT)/sky130A/libs.tech/klayout/tech/sky130A.lyp

$(PNR_DIR)/layout.png: $(HANDOFF_GDS) flow/handoff/layout_picture.py
	$(PYTHON_EXE) flow/handoff/layout_picture.py $(HANDOFF_GDS) $(KLAYOUT_LAYERS) $@ 1000
