# ====================================================================
# eco.mk
# Level demb_eco1: patched sources, metal-only change and checks
# ====================================================================

ECO_RESULTS := build/eco1
ECO_SOURCE  := $(ECO_RESULTS)/src
ECO_SYNTH   := $(ECO_RESULTS)/synth
ECO_TABLE   := eco/change.tsv
PYTHON_EXE  ?= python3

# Applied in this order to a copy of the checkout's sources
ECO_PATCHES := $(wildcard eco/rtl.patch eco/model.patch eco/tb.patch)

.PHONY: eco-source eco-synth eco1 eco1-gds eco-mask-list eco-table-negative eco1-checks \
        eco1-check-floorplan eco1-signoff eco-mask-list-negative views-eco1

-include eco/tests.mk

# --------------------------------------------------------------------
# Patched copy of the sources
# --------------------------------------------------------------------

# The copy is remade when a source or a patch changes its content. Its
# cases are written again by its own, patched model. The constraints
# go with it, since synthesis reads them from its working folder.
ECO_SOURCE_FILES := $(sort $(wildcard rtl/*.v model/*.py tb/* tests/cases/*/*.hex constraints/*)) $(ECO_PATCHES)

$(eval $(call content_stamp,eco_source,$(ECO_SOURCE_FILES)))

$(ECO_SOURCE)/ready: $(STAMPS)/eco_source.sha256
	rm -rf $(ECO_SOURCE)
	mkdir -p $(ECO_SOURCE)/tests
	cp -r rtl model tb constraints $(ECO_SOURCE)/
	cp -r tests/cases $(ECO_SOURCE)/tests/
	for patch in $(ECO_PATCHES); do \
	    patch -d $(ECO_SOURCE) -p1 --no-backup-if-mismatch --forward < $$patch || exit 1; \
	done
	python3 $(ECO_SOURCE)/model/gen_cases.py
	touch $@

eco-source: $(ECO_SOURCE)/ready

# --------------------------------------------------------------------
# Reference netlist
# --------------------------------------------------------------------

# The patched RTL through the base's own synthesis script, unchanged
$(ECO_SYNTH)/1_synth.v: $(ECO_SOURCE)/ready tools/synth.tcl
	@mkdir -p $(ECO_SYNTH)
	cd $(ECO_SOURCE) && $(SYNTH) $(CURDIR)/tools/synth.tcl $(CURDIR)/$(ECO_SYNTH) > $(CURDIR)/$(ECO_SYNTH)/1_synth.log 2>&1 \
	    || { tail -20 $(CURDIR)/$(ECO_SYNTH)/1_synth.log; exit 1; }
	@cat $(ECO_SYNTH)/1_synth_units.txt

eco-synth: $(ECO_SYNTH)/1_synth.v

# --------------------------------------------------------------------
# Metal-only change on the base's final layout
# --------------------------------------------------------------------

# The base's final layout of this build must match the recorded base
# layers before anything is wired. Spares are checked against the
# table, wired in the database, the touched nets routed in a scratch
# session with every other net held, and their wires spliced back.
ECO_FILES := $(RESULTS)/6_final.odb $(RESULTS)/6_final.def $(BASE_DIGEST) $(ECO_TABLE) \
             eco/connect.tcl eco/route.tcl eco/splice.py eco/finish.tcl flow/config.tcl \
             constraints/demb_func.sdc constraints/demb_common.tcl

$(eval $(call content_stamp,eco1,$(ECO_FILES)))

ECO_OUTPUTS := $(ECO_RESULTS)/6_final.odb $(ECO_RESULTS)/6_final.def $(ECO_RESULTS)/6_final.v \
               $(ECO_RESULTS)/6_final.spef $(ECO_RESULTS)/scan_chains.txt

$(ECO_OUTPUTS) &: $(STAMPS)/eco1.sha256
	@mkdir -p $(ECO_RESULTS)
	python3 scripts/base_digest.py check $(RESULTS)/6_final.def $(BASE_DIGEST) > $(ECO_RESULTS)/eco_digest.log 2>&1 \
	    || { cat $(ECO_RESULTS)/eco_digest.log; echo "eco: the base layout is not the released base, nothing changed"; exit 1; }
	@tail -1 $(ECO_RESULTS)/eco_digest.log
	ECO_DIR=$(ECO_RESULTS) $(PNR) -exit eco/connect.tcl > $(ECO_RESULTS)/eco_connect.log 2>&1 \
	    || { grep -E "^ECO" $(ECO_RESULTS)/eco_connect.log; tail -5 $(ECO_RESULTS)/eco_connect.log; exit 1; }
	@grep -E "^eco: [0-9]" $(ECO_RESULTS)/eco_connect.log
	ECO_DIR=$(ECO_RESULTS) $(PNR) -exit eco/route.tcl > $(ECO_RESULTS)/eco_route.log 2>&1 \
	    || { grep -E "^ECO" $(ECO_RESULTS)/eco_route.log; tail -5 $(ECO_RESULTS)/eco_route.log; exit 1; }
	@grep -E "^eco: [0-9]" $(ECO_RESULTS)/eco_route.log
	python3 eco/splice.py $(ECO_RESULTS)/eco_connected.def $(ECO_RESULTS)/eco_scratch.def \
	    $(ECO_RESULTS)/eco_nets.txt $(ECO_RESULTS)/eco_routed.def
	ECO_DIR=$(ECO_RESULTS) $(PNR) -exit eco/finish.tcl > $(ECO_RESULTS)/eco_finish.log 2>&1 \
	    || { grep -E "^ECO" $(ECO_RESULTS)/eco_finish.log; tail -5 $(ECO_RESULTS)/eco_finish.log; exit 1; }
	@grep -E "^(eco|wns|hold):" $(ECO_RESULTS)/eco_finish.log
	cp $(RESULTS)/scan_chains.txt $(ECO_RESULTS)/scan_chains.txt

$(ECO_RESULTS)/6_final.gds: $(ECO_RESULTS)/6_final.def flow/stream_gds.py
	python3 flow/stream_gds.py $< $@

eco1: $(ECO_OUTPUTS) $(ECO_RESULTS)/6_final.gds

# The same session on a table whose NAND3 is named as a NAND2 must stop
# before any wiring, naming that spare
eco-table-negative: $(RESULTS)/6_final.odb
	@mkdir -p $(ECO_RESULTS)/table_negative
	sed -E 's/^(spare +spare_ao_17_nand3 +)NAND3xp33_ASAP7_75t_R/\1NAND2xp5_ASAP7_75t_R  /' $(ECO_TABLE) \
	    > $(ECO_RESULTS)/table_negative/change.tsv
	ECO_DIR=$(ECO_RESULTS)/table_negative ECO_TABLE=$(ECO_RESULTS)/table_negative/change.tsv \
	    $(PNR) -exit eco/connect.tcl > $(ECO_RESULTS)/table_negative/connect.log 2>&1; status=$$?; \
	    grep -E "^ECO" $(ECO_RESULTS)/table_negative/connect.log; \
	    test $$status -ne 0 \
	    && grep -q "^ECO FAULT spare spare_ao_17_nand3: master is NAND3xp33_ASAP7_75t_R, not NAND2xp5_ASAP7_75t_R" $(ECO_RESULTS)/table_negative/connect.log \
	    && test ! -e $(ECO_RESULTS)/table_negative/eco_connected.def

# --------------------------------------------------------------------
# Mask list
# --------------------------------------------------------------------

# GDS layers whose shapes differ between the base and the change. Any
# layer outside the signal metals and their vias fails.
$(ECO_RESULTS)/mask_list.txt: $(RESULTS)/6_final.gds $(ECO_RESULTS)/6_final.gds scripts/mask_list.py
	$(PYTHON_EXE) scripts/mask_list.py $(RESULTS)/6_final.gds $(ECO_RESULTS)/6_final.gds --out $@.new \
	    > $(ECO_RESULTS)/mask_list.log 2>&1; status=$$?; cat $(ECO_RESULTS)/mask_list.log; \
	    test $$status -eq 0 && mv $@.new $@

eco-mask-list: $(ECO_RESULTS)/mask_list.txt

# --------------------------------------------------------------------
# Own checks on this level's own layout, netlist, parasitics and cases
# --------------------------------------------------------------------

ECO_CHECK_VARS := CHECK_RESULTS=$(ECO_RESULTS) CHECK_DIR=build/checks-eco1 TOOL_RESULTS=$(ECO_RESULTS) \
                  NETSIM_STAGE=6_final NETSIM_DIR=build/netsim-eco1 NETSIM_CASES=$(ECO_SOURCE)/tests/cases \
                  NETSIM_HANDOFF_TB=$(ECO_SOURCE)/tb/demb_tb.sv

eco1-check-floorplan: $(ECO_RESULTS)/6_final.def
	LAYOUT_DEF=$< SPARE_TABLE=$(ECO_TABLE) $(PNR) -exit scripts/check_floorplan.tcl

ECO_OWN_CHECKS := eco1-check-floorplan check-clocks check-slvt check-coef-read netsim

# Checks of the change itself: its cases, bench, table and mask list,
# each with the copy on which it must fail
ECO_CHANGE_CHECKS := eco-case-diff eco-case-diff-negative eco-bench eco-bench-base-negative \
                     eco-table-negative eco-mask-list eco-mask-list-negative

# Every step runs, and the target fails if any of them failed
eco1-checks: eco1 eco-source
	@status=0; \
	for check in $(ECO_CHANGE_CHECKS); do $(MAKE) $$check || status=1; done; \
	for check in $(ECO_OWN_CHECKS); do $(MAKE) -j $(CHECK_JOBS) $$check $(ECO_CHECK_VARS) || status=1; done; \
	exit $$status

# --------------------------------------------------------------------
# Sign-off of the level
# --------------------------------------------------------------------

eco1-signoff: eco1 eco-synth eco-source
	signoff run signoff/demb_eco1.toml $(SIGNOFF_FLAGS) --out build/signoff/demb_eco1

# The list must fail on a copy of the change with one M8 box added,
# naming M8
eco-mask-list-negative: $(RESULTS)/6_final.gds $(ECO_RESULTS)/6_final.gds scripts/mask_list.py
	@mkdir -p $(ECO_RESULTS)/mask_negative
	$(PYTHON_EXE) tests/eco/gds_add_shape.py $(ECO_RESULTS)/6_final.gds $(ECO_RESULTS)/mask_negative/6_final.gds 80/0 100.0,100.0,100.5,100.1
	$(PYTHON_EXE) scripts/mask_list.py $(RESULTS)/6_final.gds $(ECO_RESULTS)/mask_negative/6_final.gds \
	    --out $(ECO_RESULTS)/mask_negative/mask_list.txt > $(ECO_RESULTS)/mask_negative/mask_list.log 2>&1; status=$$?; \
	    grep -E "FAIL" $(ECO_RESULTS)/mask_negative/mask_list.log; \
	    test $$status -eq 1 && grep -q "^FAIL.*80/0" $(ECO_RESULTS)/mask_negative/mask_list.txt

# --------------------------------------------------------------------
# Hand-off views of the block as it ships after the change
# --------------------------------------------------------------------

ECO_VIEWS_VARS := VIEWS_RESULTS=$(ECO_RESULTS) VIEWS_DIR=build/views-eco1 VIEWS_WORK=build/views-eco1-work \
                  VIEWS_NETSIM="$(MAKE) netsim-handoff $(ECO_CHECK_VARS)"

views-eco1: eco1 eco-source
	$(MAKE) views views-check $(ECO_VIEWS_VARS)
