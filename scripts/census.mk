.PHONY: census

# Nets across each cut of the band, the west region and the gaps, by the units that they join,
# counted from the global-route guides.
census: $(PNR_DIR)/reports/census.rpt

$(PNR_DIR)/reports/census.rpt: $(PNR_DIR)/8_grt.odb scripts/census.tcl flow/pnr/procs.tcl
	CENSUS_DB=$< CENSUS_REPORT=$@.partial $(PNR_ENV) $(OPENROAD) -exit -no_init -threads $(PNR_THREADS) \
	  -log $(PNR_DIR)/logs/census.log scripts/census.tcl
	mv $@.partial $@
