PNR_DIR ?= build/pnr
PNR_NETLIST ?= build/synth/mtd.v
PNR_SDC ?= flow/sdc/mtd_flow.sdc
TECH_SETUP ?= build/tech/setup.tcl
PNR_RC ?= flow/tech/layer_rc.tcl
PNR_THREADS ?= 4
# The detailed router and the ECO rounds take all but one core: they are most of the run.
ROUTE_THREADS ?= 14
ROUTE_ITERATIONS ?= 64
# Most ECO rounds; a round is repeated only while something fails.
ECO_ROUNDS ?= 2
# Leaf buffers of their own for port registers far from their mean clock arrival (7_cts.tcl);
# 0 leaves them on the balanced tree.
PORT_GROUPS ?= 1
# Floorplan: topology (strips or cross), utilization, nets that the band must carry, die aspect
# range and target, unit bounds in placement, the share of the channels open to the placer, and the wiring
# strip beyond the rows on the north and south edges (um).
FLOORPLAN ?= strips
UTILIZATION ?= 0.35
BAND_NETS ?= 680
ASPECT_MIN ?= 1.2
ASPECT_MAX ?= 1.5
ASPECT_TARGET ?= 1.4
UNIT_BOUNDS ?= 0
CHANNEL_OPEN ?= 0
EDGE_MARGIN ?= 0
OPENROAD ?= openroad
PYTHON_EXE ?= python3

PNR_ENV = PNR_DIR=$(PNR_DIR) NETLIST=$(PNR_NETLIST) SDC=$(PNR_SDC) TECH_SETUP=$(TECH_SETUP) RC_FILE=$(PNR_RC) \
	FLOORPLAN=$(FLOORPLAN) UTILIZATION=$(UTILIZATION) BAND_NETS=$(BAND_NETS) ASPECT_MIN=$(ASPECT_MIN) \
	ASPECT_MAX=$(ASPECT_MAX) ASPECT_TARGET=$(ASPECT_TARGET) UNIT_BOUNDS=$(UNIT_BOUNDS) CHANNEL_OPEN=$(CHANNEL_OPEN) \
	EDGE_MARGIN=$(EDGE_MARGIN)
PNR_TECH_FILES = $(wildcard $(dir $(TECH_SETUP))*.lef $(dir $(TECH_SETUP))*.lib)
PNR_COMMON = flow/pnr/procs.tcl flow/pnr/pnr.mk $(TECH_SETUP) $(PNR_TECH_FILES) $(wildcard flow/sdc/*.sdc)
OPENROAD_RUN = $(PNR_ENV) $(OPENROAD) -exit -no_init -threads $(PNR_THREADS)

.PHONY: floorplan place cts grt first-route route eco final check-floorplan check-grt place-picture pnr-always

floorplan: $(PNR_DIR)/4_scan.odb
place: $(PNR_DIR)/6_repair.odb
cts: $(PNR_DIR)/7_cts.odb
grt: $(PNR_DIR)/8_grt.odb
first-route: $(PNR_DIR)/9_first_route.odb
route: $(PNR_DIR)/9_route.odb
eco: $(PNR_DIR)/10_eco.odb
final: $(PNR_DIR)/final.odb

# STAGES
# A stage runs again only when the content of its inputs changes. Its stamp holds their checksum
# and is rewritten only when that differs, so make then sees a newer stamp. The inputs are made
# before the stamp is taken. The thread count is part of the stamp, since results can depend on it.
define pnr_stage
$(PNR_DIR)/$(1).md5: $(2) pnr-always
	@mkdir -p $$(@D)
	@{ echo "$$(PNR_ENV) $(4) threads $(3)"; md5sum flow/pnr/$(1).tcl $$(PNR_COMMON) $(2); } | md5sum > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi

$(PNR_DIR)/$(1).odb: $(PNR_DIR)/$(1).md5
	@mkdir -p $(PNR_DIR)/logs
	$$(PNR_ENV) $(4) $$(OPENROAD) -exit -no_init -threads $(3) -log $(PNR_DIR)/logs/$(1).log flow/pnr/$(1).tcl
endef

$(eval $(call pnr_stage,1_floorplan,$(PNR_NETLIST) $(PNR_SDC),$(PNR_THREADS)))
$(eval $(call pnr_stage,2_macros,$(PNR_DIR)/1_floorplan.odb,$(PNR_THREADS)))
$(eval $(call pnr_stage,3_pdn,$(PNR_DIR)/2_macros.odb,$(PNR_THREADS)))
$(eval $(call pnr_stage,4_scan,$(PNR_DIR)/3_pdn.odb,$(PNR_THREADS)))
$(eval $(call pnr_stage,5_place,$(PNR_DIR)/4_scan.odb $(PNR_SDC) $(PNR_RC) flow/pnr/unit_bounds.tcl,$(PNR_THREADS)))
$(eval $(call pnr_stage,6_repair,$(PNR_DIR)/5_place.odb $(PNR_SDC) $(PNR_RC),$(PNR_THREADS)))
$(eval $(call pnr_stage,7_cts,$(PNR_DIR)/6_repair.odb $(PNR_SDC) $(PNR_RC) flow/pnr/port_groups.tcl flow/pnr/clock_leaves.tcl,$(PNR_THREADS),PORT_GROUPS=$(PORT_GROUPS)))
$(eval $(call pnr_stage,8_grt,$(PNR_DIR)/7_cts.odb $(PNR_SDC) $(PNR_RC),$(PNR_THREADS)))
# The first detailed route is a stage of its own, so that a run stopped in the antenna steps
# starts again from its database.
$(eval $(call pnr_stage,9_first_route,$(PNR_DIR)/8_grt.odb $(PNR_SDC) $(PNR_RC) flow/pnr/macro_crossings.tcl,$(ROUTE_THREADS),ROUTE_ITERATIONS=$(ROUTE_ITERATIONS)))
$(eval $(call pnr_stage,9_route,$(PNR_DIR)/9_first_route.odb $(PNR_SDC) $(PNR_RC) flow/pnr/9_antennas.tcl flow/pnr/router_runs.tcl,$(ROUTE_THREADS),ROUTE_ITERATIONS=$(ROUTE_ITERATIONS)))
$(eval $(call pnr_stage,10_eco,$(PNR_DIR)/9_route.odb $(PNR_SDC) $(PNR_RC) flow/pnr/macro_crossings.tcl flow/pnr/router_runs.tcl flow/handoff/extract.tcl scripts/parasitics_procs.tcl flow/pnr/clock_leaves.tcl,$(ROUTE_THREADS),ROUTE_ITERATIONS=$(ROUTE_ITERATIONS) ECO_ROUNDS=$(ECO_ROUNDS)))

# The routed database after the last ECO round is the one that signoff reads.
$(PNR_DIR)/final.odb: $(PNR_DIR)/10_eco.odb
	cp $< $@.partial
	mv $@.partial $@

# CHECKS AND PICTURE
# The congestion verdict of global route: overflow and the track budgets of the band's west
# mouth and the gaps.
check-grt: $(PNR_DIR)/8_grt.odb
	@tail -n 1 $(PNR_DIR)/reports/8_grt_congestion.rpt
	@tail -n 1 $(PNR_DIR)/reports/8_grt_congestion.rpt | grep -q '^CONGESTION PASS$$'

check-floorplan: $(PNR_DIR)/6_repair.odb
	CHECK_DB=$(PNR_DIR)/6_repair.odb $(OPENROAD) -exit -no_init -threads $(PNR_THREADS) -log $(PNR_DIR)/logs/check_floorplan.log scripts/check_floorplan.tcl

place-picture: $(PNR_DIR)/place.png

$(PNR_DIR)/place.png: $(PNR_DIR)/6_repair.odb flow/pnr/place_picture.tcl flow/pnr/place_picture.py
	$(OPENROAD_RUN) -log $(PNR_DIR)/logs/place_picture.log flow/pnr/place_picture.tcl
	$(PYTHON_EXE) flow/pnr/place_picture.py $(PNR_DIR)/place_shapes.txt $(PNR_DIR)/place.png:800 $(PNR_DIR)/place_large.png:2400
