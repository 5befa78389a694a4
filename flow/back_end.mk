# ====================================================================
# back_end.mk
# Clock tree, routing, finishing and GDS rules
# ====================================================================

.PHONY: cts grid-margin route eco hold finish gds

# Levels whose grid takes second macro straps and rail stacks at the
# macro clock buffers after the tree
GRID_MARGIN_LEVELS := demb demb_fast
ROUTE_INPUT := $(if $(filter $(LEVEL),$(GRID_MARGIN_LEVELS)),4_grid,4_cts)

CTS_FILES    := $(RESULTS)/3_place.odb $(RESULTS)/3_place_scan_chains.txt flow/cts.tcl flow/scan_reorder.tcl $(FLOW_COMMON)
GRID_FILES   := $(RESULTS)/4_cts.odb flow/pdn_margin.tcl $(FLOW_COMMON)
ROUTE_FILES  := $(RESULTS)/$(ROUTE_INPUT).odb flow/route.tcl flow/grid_rules.tcl $(FLOW_COMMON)
ECO_FILES    := $(RESULTS)/5_route.odb flow/eco.tcl $(FLOW_COMMON)
HOLD_FILES   := $(RESULTS)/5_eco.odb flow/extract.tcl flow/hold.tcl tools/pnr_hooks.tcl \
                $(call level_sdc,shift) $(FLOW_COMMON)
FINISH_FILES := $(RESULTS)/5_hold.odb $(RESULTS)/3_place.v flow/finish.tcl $(FLOW_COMMON)
GDS_FILES    := $(RESULTS)/6_final.def flow/stream_gds.py

$(eval $(call content_stamp,cts,$(CTS_FILES)))
$(eval $(call content_stamp,grid,$(GRID_FILES)))
$(eval $(call content_stamp,route,$(ROUTE_FILES)))
$(eval $(call content_stamp,eco,$(ECO_FILES)))
$(eval $(call content_stamp,hold,$(HOLD_FILES)))
$(eval $(call content_stamp,finish,$(FINISH_FILES)))
$(eval $(call content_stamp,gds,$(GDS_FILES)))

# --------------------------------------------------------------------
# Clock tree
# --------------------------------------------------------------------

$(RESULTS)/4_cts.odb $(RESULTS)/4_cts.def &: $(STAMPS)/cts.sha256
	$(PNR) -exit flow/cts.tcl > $(RESULTS)/4_cts.log 2>&1 \
	    || { tail -20 $(RESULTS)/4_cts.log; exit 1; }
	@grep -E "^(macro clock|slvt|wns|tns|hold|fence|supplies):" $(RESULTS)/4_cts.log

# --------------------------------------------------------------------
# Grid margin after the tree
# --------------------------------------------------------------------

$(RESULTS)/4_grid.odb $(RESULTS)/4_grid.def &: $(STAMPS)/grid.sha256
	$(PNR) -exit flow/pdn_margin.tcl > $(RESULTS)/4_grid.log 2>&1 \
	    || { tail -20 $(RESULTS)/4_grid.log; exit 1; }
	@grep -E "^(grid: [0-9]|supplies:)" $(RESULTS)/4_grid.log

# --------------------------------------------------------------------
# Routing
# --------------------------------------------------------------------

$(RESULTS)/5_route.odb $(RESULTS)/5_route.def &: $(STAMPS)/route.sha256
	INPUT_DB=$(RESULTS)/$(ROUTE_INPUT).odb $(PNR) -exit flow/route.tcl > $(RESULTS)/5_route.log 2>&1 \
	    || { tail -20 $(RESULTS)/5_route.log; exit 1; }
	@grep -E "^(overflow|grid|markers|wns|tns|hold|fence|supplies):" $(RESULTS)/5_route.log

# --------------------------------------------------------------------
# Router markers mended on the routed layout
# --------------------------------------------------------------------

$(RESULTS)/5_eco.odb $(RESULTS)/5_eco.def &: $(STAMPS)/eco.sha256
	$(PNR) -exit flow/eco.tcl > $(RESULTS)/5_eco.log 2>&1 \
	    || { tail -20 $(RESULTS)/5_eco.log; exit 1; }
	@grep -E "^(eco|fence|supplies):" $(RESULTS)/5_eco.log

# --------------------------------------------------------------------
# Hold on extracted parasitics
# --------------------------------------------------------------------

# Extraction runs in a session of its own, because it drops the
# router's patches from the database that the repair writes.
$(RESULTS)/5_hold.odb $(RESULTS)/5_hold.def &: $(STAMPS)/hold.sha256
	$(PNR) -exit flow/extract.tcl > $(RESULTS)/5_hold_extract.log 2>&1 \
	    || { tail -20 $(RESULTS)/5_hold_extract.log; exit 1; }
	$(PNR) -exit flow/hold.tcl > $(RESULTS)/5_hold.log 2>&1 \
	    || { tail -20 $(RESULTS)/5_hold.log; exit 1; }
	@grep -E "^(wns|hold|markers|fence|supplies):" $(RESULTS)/5_hold.log

# --------------------------------------------------------------------
# Fill and final views
# --------------------------------------------------------------------

$(RESULTS)/6_final.odb $(RESULTS)/6_final.def $(RESULTS)/6_final.v &: $(STAMPS)/finish.sha256
	INPUT_DB=$(RESULTS)/5_hold.odb $(PNR) -exit flow/finish.tcl > $(RESULTS)/6_final.log 2>&1 \
	    || { tail -20 $(RESULTS)/6_final.log; exit 1; }
	@grep -E "^(clamps|wns|tns|hold|supplies):" $(RESULTS)/6_final.log

$(RESULTS)/6_final.gds: $(STAMPS)/gds.sha256
	python3 flow/stream_gds.py $(RESULTS)/6_final.def $@

cts: $(RESULTS)/4_cts.odb
grid-margin: $(RESULTS)/4_grid.odb
route: $(RESULTS)/5_route.odb
eco: $(RESULTS)/5_eco.odb
hold: $(RESULTS)/5_hold.odb
finish: $(RESULTS)/6_final.odb
gds: $(RESULTS)/6_final.gds
