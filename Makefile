# ====================================================================
# Makefile
# Cacique-DEMB build from RTL to placed layout
# ====================================================================

# Level demb is the 1.125 GHz grade, level demb_fast the 1.25 GHz
# grade, both from the same sources
LEVELS  := demb demb_fast
LEVEL   ?= demb
RESULTS := build/$(LEVEL)
STAMPS  := $(RESULTS)/stamps

export LEVEL

# A level's mode constraints, and for the fast grade the 1.125 GHz
# files that they read
level_sdc = $(sort constraints/$(LEVEL)_$(1).sdc constraints/demb_$(1).sdc)

include tools/tools.mk
include tools/netsim.mk
include scripts/checks.mk

export LAYOUT_THREADS := $(TOOL_THREADS)

# A stage that fails leaves no result that a later call takes as current
.DELETE_ON_ERROR:

.PHONY: all level-all ci ci-level signoff signoff-level $(addprefix layout-,$(LEVELS)) floorplan place trial-route check-floorplan check-floorplan-negative check-floorplan-spares-negative picture level-pictures bump-currents early content-force \
        check-pins check-pins-negative base-digest check-base-digest check-base-digest-negative check-drop check-drop-negative \
        check-short-gaps check-short-gaps-negative check-cut-enclosure check-cut-enclosure-negative
.DEFAULT_GOAL := all

all:
	for level in $(LEVELS); do $(MAKE) LEVEL=$$level level-all || exit 1; done

level-all: gds check-floorplan signoff/demb.power.toml

# --------------------------------------------------------------------
# Content stamps
# --------------------------------------------------------------------

# A stage is redone when the content of an input changes, not its date.
# Each stamp holds the inputs' hashes and is rewritten only on a change.
define content_stamp
$(STAMPS)/$(1).sha256: content-force $(2)
	@mkdir -p $$(@D)
	@sha256sum $(2) > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi
endef

FLOW_COMMON     := flow/config.tcl flow/levels/$(LEVEL).tcl flow/supplies.tcl $(call level_sdc,func) constraints/demb_common.tcl
FLOORPLAN_FILES := $(RESULTS)/1_synth.v flow/floorplan.tcl flow/pdn.tcl flow/scan_swap.tcl flow/pins.txt $(FLOW_COMMON)
PLACE_FILES     := $(RESULTS)/2_floorplan.odb flow/place.tcl flow/scan_stitch.tcl flow/spares.tcl $(FLOW_COMMON)

$(eval $(call content_stamp,floorplan,$(FLOORPLAN_FILES)))
$(eval $(call content_stamp,place,$(PLACE_FILES)))

include flow/back_end.mk
include flow/views.mk

# --------------------------------------------------------------------
# Floorplan and placement
# --------------------------------------------------------------------

$(RESULTS)/2_floorplan.odb $(RESULTS)/2_floorplan.def &: $(STAMPS)/floorplan.sha256
	$(PNR) -exit flow/floorplan.tcl > $(RESULTS)/2_floorplan.log 2>&1 \
	    || { tail -20 $(RESULTS)/2_floorplan.log; exit 1; }
	@grep -E "^(outline|fence|supplies|utilization|grid):" $(RESULTS)/2_floorplan.log

$(RESULTS)/3_place.odb $(RESULTS)/3_place.def $(RESULTS)/3_place.v $(RESULTS)/3_place_scan_chains.txt &: $(STAMPS)/place.sha256
	$(PNR) -exit flow/place.tcl > $(RESULTS)/3_place.log 2>&1 \
	    || { tail -20 $(RESULTS)/3_place.log; exit 1; }
	@grep -E "^(wns|tns|utilization|overflow|supplies|fence):" $(RESULTS)/3_place.log

floorplan: $(RESULTS)/2_floorplan.odb
place: $(RESULTS)/3_place.odb

# --------------------------------------------------------------------
# Feed points and trial route
# --------------------------------------------------------------------

signoff/demb.power.toml: flow/bumps.csv $(RESULTS)/2_floorplan.def scripts/gen_power_sources.py
	python3 scripts/gen_power_sources.py flow/bumps.csv $(RESULTS)/2_floorplan.def $@

$(RESULTS)/trial_route.log: $(RESULTS)/3_place.odb flow/trial_route.tcl
	$(PNR) -exit flow/trial_route.tcl > $@ 2>&1 || { tail -20 $@; exit 1; }

trial-route: $(RESULTS)/trial_route.log
	@grep -E "^trial route" $<

# --------------------------------------------------------------------
# Checks and pictures
# --------------------------------------------------------------------

check-floorplan: $(RESULTS)/3_place.def
	LAYOUT_DEF=$(RESULTS)/3_place.def $(PNR) -exit scripts/check_floorplan.tcl

# The check must fail on this copy, whose first DSP macro is mirrored
check-floorplan-negative: $(RESULTS)/3_place.def
	sed -E '0,/u_seg.u_overlap.u_macro fakeregfile_128x64 \+ (FIRM|FIXED|PLACED) \( ([0-9]+) ([0-9]+) \) N/s//u_seg.u_overlap.u_macro fakeregfile_128x64 + \1 ( \2 \3 ) FS/' \
	    $< > $(RESULTS)/3_place_flipped.def
	! LAYOUT_DEF=$(RESULTS)/3_place_flipped.def $(PNR) -exit scripts/check_floorplan.tcl

# The check must fail on this copy, whose always-on spares all stand in
# the southwest corner
check-floorplan-spares-negative: $(RESULTS)/3_place.def
	sed -E '/^ *- spare_ao_/s/PLACED \( [0-9]+ [0-9]+ \)/PLACED ( 2160 2160 )/' $< > $(RESULTS)/3_place_spares_moved.def
	LAYOUT_DEF=$(RESULTS)/3_place_spares_moved.def $(PNR) -exit scripts/check_floorplan.tcl \
	    > $(RESULTS)/check_floorplan_spares.log 2>&1; status=$$?; \
	    grep -E '^MISS' $(RESULTS)/check_floorplan_spares.log | head -5; \
	    grep -q '^MISS no always-on spare cluster within 20 um of u_track' $(RESULTS)/check_floorplan_spares.log && test $$status -ne 0

# Every signal pin's shape against the released pins, on the latest
# layout stage
PIN_LAYOUT = $(firstword $(wildcard $(addprefix $(RESULTS)/,6_final.def 3_place.def)))

check-pins:
	python3 scripts/pin_table.py --compare flow/pins.txt $(PIN_LAYOUT)

# The check must fail on this copy, whose clk_wfm pin stands one track
# higher
check-pins-negative:
	perl -0pe 's/(- clk_wfm \+ NET clk_wfm .*?PLACED \( \d+ )(\d+)/$$1 . ($$2 + 48)/se' $(PIN_LAYOUT) > $(RESULTS)/pins_moved.def
	! cmp -s $(PIN_LAYOUT) $(RESULTS)/pins_moved.def
	! python3 scripts/pin_table.py --compare flow/pins.txt $(RESULTS)/pins_moved.def

# --------------------------------------------------------------------
# Base layers
# --------------------------------------------------------------------

# Every cell's name, master, place and orientation, fill included
BASE_DIGEST ?= signoff/$(LEVEL)_base.digest

base-digest: $(RESULTS)/6_final.def
	python3 scripts/base_digest.py write $< $(BASE_DIGEST) --level $(LEVEL) --source "$(DIGEST_SOURCE)"

check-base-digest: $(RESULTS)/6_final.def
	python3 scripts/base_digest.py check $< $(BASE_DIGEST)

# --------------------------------------------------------------------
# Static drop per net
# --------------------------------------------------------------------

DROP_REPORT := build/signoff/$(LEVEL)/report.json

check-drop:
	python3 scripts/check_drop.py $(DROP_REPORT) $(DROP_GOALS_$(LEVEL))

# The check must fail on this copy of the report, which lacks the
# ground net's line
check-drop-negative:
	python3 -c 'import json, sys; report = json.load(open(sys.argv[1])); items = report["checks"]["ir"]["items"]; report["checks"]["ir"]["items"] = [item for item in items if item["name"] != "drop/VSS"]; json.dump(report, open(sys.argv[2], "w"))' \
	    $(DROP_REPORT) $(RESULTS)/report_without_vss.json
	! python3 scripts/check_drop.py $(RESULTS)/report_without_vss.json $(DROP_GOALS_$(LEVEL))

# --------------------------------------------------------------------
# Metal spacing at short edges
# --------------------------------------------------------------------

check-short-gaps: $(RESULTS)/6_final.gds
	python3 scripts/check_short_gaps.py check $<

# The check must fail on this copy, which holds one M3 pad 20 nm beside
# an M3 wire
check-short-gaps-negative: $(RESULTS)/6_final.gds
	python3 scripts/check_short_gaps.py copy-with-gap $< $(RESULTS)/6_final_gap.gds
	python3 scripts/check_short_gaps.py check $(RESULTS)/6_final_gap.gds > $(RESULTS)/short_gaps_negative.log; \
	    status=$$?; grep '^MISS' $(RESULTS)/short_gaps_negative.log; \
	    test $$status -ne 0 && grep -q '^MISS M3.S.2 1 gaps' $(RESULTS)/short_gaps_negative.log

# --------------------------------------------------------------------
# Cut enclosure
# --------------------------------------------------------------------

check-cut-enclosure: $(RESULTS)/6_final.gds
	python3 scripts/check_cut_enclosure.py check $<

# The check must fail on this copy, which holds one V5 cut at the end
# of an M5 strap of the cut's width
check-cut-enclosure-negative: $(RESULTS)/6_final.gds
	python3 scripts/check_cut_enclosure.py copy-with-bare-cut $< $(RESULTS)/6_final_bare_cut.gds
	python3 scripts/check_cut_enclosure.py check $(RESULTS)/6_final_bare_cut.gds > $(RESULTS)/cut_enclosure_negative.log; \
	    status=$$?; grep '^MISS' $(RESULTS)/cut_enclosure_negative.log; \
	    test $$status -ne 0 && grep -q '^MISS V5.M5.EN.1 1 of' $(RESULTS)/cut_enclosure_negative.log

# The check must fail on this copy, whose first tracker cell stands
# one site to the east
check-base-digest-negative: $(RESULTS)/6_final.def
	perl -pe 'if (!$$done && /^\s*- u_track\S* .*PLACED \( (\d+) (\d+) \)/) { my $$x = $$1 + 54; s/PLACED \( \d+ /PLACED ( $$x /; $$done = 1 }' \
	    $< > $(RESULTS)/6_final_moved.def
	! python3 scripts/base_digest.py check $(RESULTS)/6_final_moved.def $(BASE_DIGEST)

picture: $(RESULTS)/6_final.def $(RESULTS)/6_final.gds
	python3 scripts/picture_layout.py $< doc/layout.png
	python3 scripts/picture_layout.py --mark hold $< runs/img/layout_hold.png
	python3 scripts/picture_layout.py --mark spare_ $< runs/img/spares.png
	python3 scripts/picture_gds.py $(RESULTS)/6_final.gds runs/img/layout_straps.png

# The layout picture of a level and its drop maps from the level's last
# sign-off run, red at the 2.4% limit of the 0.63 V supplies (15.12 mV)
IR_NETS := VDD_DSP VDD_AO VSS

level-pictures: $(RESULTS)/6_final.def
	python3 scripts/picture_layout.py $< runs/img/layout_$(LEVEL).png
	for net in $(IR_NETS); do \
	    supply=0.63; test $$net = VSS && supply=0; \
	    python3 scripts/ir_map.py build/signoff/$(LEVEL)/ir/$$net.voltage.csv runs/img/ir_$(LEVEL)_$$net.png \
	        --supply $$supply --die 235.98 159.03 --full-scale 15.12 || exit 1; \
	done

# Current of each bump and the worst path by layer, from the flow's own
# solve of the final grid with the power report of the level's last
# sign-off run. Sign-off gives the drop at each pin, but not the current
# of each bump. The layout tool's own drop analysis reads up to 44% above
# sign-off's on the same inputs, so the open tool solves the grid here.
BREAKDOWN_DIR   := $(RESULTS)/ir_breakdown
BREAKDOWN_POWER := build/signoff/$(LEVEL)/power/instances.tsv
GRID_SOLVER     := openroad -threads $(TOOL_THREADS)

bump-currents: $(addprefix $(BREAKDOWN_DIR)/,$(addsuffix .txt,$(IR_NETS)))
	grep -h -A 30 ' mA from ' $^ | grep -E '^(net|  [A-F][0-9] )'

$(BREAKDOWN_DIR)/%.txt: $(RESULTS)/6_final.def $(BREAKDOWN_POWER) signoff/demb.power.toml scripts/ir_breakdown.tcl scripts/ir_path.py
	@mkdir -p $(BREAKDOWN_DIR)/$*
	LAYOUT_DEF=$< POWER_TSV=$(BREAKDOWN_POWER) FEED_TOML=signoff/demb.power.toml NET=$* OUT_DIR=$(BREAKDOWN_DIR) \
	    $(GRID_SOLVER) -exit scripts/ir_breakdown.tcl > $(BREAKDOWN_DIR)/$*.log 2>&1 || { tail -20 $(BREAKDOWN_DIR)/$*.log; exit 1; }
	python3 scripts/ir_path.py $(BREAKDOWN_DIR)/$*.sp $* --work $(BREAKDOWN_DIR)/$* --bumps flow/bumps.csv \
	    --loads $(BREAKDOWN_DIR)/$*.voltage.csv $(BREAKDOWN_POWER) > $@.new
	mv $@.new $@

early: $(RESULTS)/3_place.def
	signoff run signoff/$(LEVEL).toml --early $(RESULTS)/3_place.def --out build/signoff-early/$(LEVEL)

# --------------------------------------------------------------------
# Continuous integration
# --------------------------------------------------------------------

# The model and its cases, the bench on the RTL of each level, with
# coverage and mutants once since both levels share the RTL, then for
# each level the flow through placement with its own fault checks,
# equivalence of the placed netlist, early sign-off on the placed
# layout, and the floorplan rules.
ci:
	python3 model/selfcheck.py
	python3 model/gen_cases.py --check
	signoff run signoff/demb.toml --only lock,design,bench,coverage,mutants --out build/signoff-ci/demb
	signoff run signoff/demb_fast.toml --only lock,design,bench --out build/signoff-ci/demb_fast
	for level in $(LEVELS); do $(MAKE) LEVEL=$$level ci-level || exit 1; done

ci-level:
	$(MAKE) place
	$(MAKE) check-floorplan check-floorplan-negative check-floorplan-spares-negative check-pins check-pins-negative
	$(MAKE) equivalence
	$(MAKE) early

# --------------------------------------------------------------------
# Sign-off
# --------------------------------------------------------------------

# Every level from the checkout to GDS, the sign-off command, and the
# project's own checks of what the command does not measure. Every step
# runs, and the target fails if any of them failed. LEVELS=demb_fast
# takes one level alone.
OWN_CHECKS := check-floorplan check-pins check-pins-negative check-clocks check-slvt check-coef-read \
              check-hold-cells check-hold-cells-negative \
              check-scan-inputs check-scan-inputs-negative netsim \
              views views-check views-check-negative

# Each level keeps its release's base layers for a metal-only change
OWN_CHECKS += check-base-digest check-base-digest-negative

# Every grade's abstract must fit release 2.0's slot
OWN_CHECKS += views-compare-lef views-compare-lef-negative

# The hand-off UPF must load onto the flat netlist of its views
OWN_CHECKS += check-upf check-upf-negative

# Drop goals per net, read from the sign-off report, which holds every
# net to one figure. Level demb keeps release 2.0's VSS margin.
OWN_CHECKS += check-drop check-drop-negative
DROP_GOALS_demb      := VDD_DSP=2.4 VSS=2.26 VDD_AO=2.4
DROP_GOALS_demb_fast := VDD_DSP=2.0 VSS=2.0 VDD_AO=1.2

# Layout rules over the whole die, where sign-off's DRC reads sample
# windows: spacing at short metal edges, which its layout rules do not
# measure, and cut enclosure by the metals below and above
OWN_CHECKS += check-short-gaps check-short-gaps-negative check-cut-enclosure check-cut-enclosure-negative

# --record renews runs/signoff.csv, --release applies the release bars
SIGNOFF_FLAGS ?=

# The netlist simulations are single-threaded and run side by side
CHECK_JOBS ?= 4

# The levels' layouts are built side by side first, since each stage
# runs on a pinned thread count and gives the same result either way
signoff:
	@status=0; \
	$(MAKE) -j $(words $(LEVELS)) $(addprefix layout-,$(LEVELS)) || status=1; \
	for level in $(LEVELS); do $(MAKE) LEVEL=$$level signoff-level || status=1; done; \
	exit $$status

$(addprefix layout-,$(LEVELS)): layout-%:
	$(MAKE) LEVEL=$* gds

signoff-level: $(RESULTS)/6_final.gds signoff/demb.power.toml
	@status=0; \
	signoff run signoff/$(LEVEL).toml $(SIGNOFF_FLAGS) --out build/signoff/$(LEVEL) || status=1; \
	for check in $(OWN_CHECKS); do $(MAKE) -j $(CHECK_JOBS) $$check NETSIM_STAGE=6_final || status=1; done; \
	exit $$status
