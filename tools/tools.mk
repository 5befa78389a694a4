# ====================================================================
# tools.mk
# Tool commands, synthesis and equivalence rules
# ====================================================================

# --------------------------------------------------------------------
# Tools
# --------------------------------------------------------------------

TOOL_THREADS ?= 4

SYNTH := gatesyn
PNR   := laypnr -threads $(TOOL_THREADS)
SIM   := poppy sim --threads $(TOOL_THREADS)
EQUIV := eqcheck

TOOL_RESULTS ?= build/$(LEVEL)
TOOL_LIB_DIR := $(FLOW_HOME)/platforms/asap7/lib/NLDM
TOOL_MACROS  := fakeram_256x128 fakeram_256x64 fakeregfile_128x64 fakeregfile_64x64

# Slow corner, every flavour, macros last
TOOL_SLOW_LIBS := $(foreach vt,RVT LVT SLVT,$(foreach group,INVBUF SIMPLE AO OA SEQ, \
                    $(wildcard $(TOOL_LIB_DIR)/asap7sc7p5t_$(group)_$(vt)_SS_nldm_*))) \
                  $(foreach macro,$(TOOL_MACROS),$(TOOL_LIB_DIR)/$(macro).lib)

tool_comma := ,
tool_space := $(subst x,,x x)

.PHONY: synth equivalence tools-force

# --------------------------------------------------------------------
# Synthesis
# --------------------------------------------------------------------

# The netlist is rebuilt when the content of an input changes, not its
# date, so a fresh checkout does not resynthesize a current netlist.
TOOL_SYNTH_INPUTS := $(sort $(wildcard rtl/*.v)) $(call level_sdc,func) \
                     constraints/demb_common.tcl flow/levels/$(LEVEL).tcl tools/synth.tcl

$(TOOL_RESULTS)/1_synth.inputs: tools-force
	@mkdir -p $(@D)
	@sha256sum $(TOOL_SYNTH_INPUTS) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(TOOL_RESULTS)/1_synth.v: $(TOOL_RESULTS)/1_synth.inputs
	$(SYNTH) tools/synth.tcl $(TOOL_RESULTS) > $(TOOL_RESULTS)/1_synth.log 2>&1 \
	    || { tail -20 $(TOOL_RESULTS)/1_synth.log; exit 1; }
	@grep -E "FLOW-04[0-2]" $(TOOL_RESULTS)/1_synth.log
	@cat $(TOOL_RESULTS)/1_synth_units.txt

synth: $(TOOL_RESULTS)/1_synth.v

# --------------------------------------------------------------------
# Equivalence of the placed netlist with the RTL
# --------------------------------------------------------------------

# The checker refuses paths through links (build is one) and inputs in
# its own folder, so it runs in the real folder with its inputs in in/.
# The scan outputs are taken off both designs and scan_en is held low,
# so the scan chains are compared in functional mode only.
TOOL_EQUIV_DIR := $(TOOL_RESULTS)/eqcheck

equivalence: $(TOOL_RESULTS)/3_place.v $(TOOL_RESULTS)/1_synth.v
	rm -rf $(TOOL_EQUIV_DIR)
	mkdir -p $(TOOL_EQUIV_DIR)/in
	$(SYNTH) ref --top demb $(addprefix --lib ,$(TOOL_SLOW_LIBS)) --remove-port scan_out \
	    --findings $(TOOL_EQUIV_DIR)/in/ref.findings -o $(TOOL_EQUIV_DIR)/in/ref.v $(sort $(wildcard rtl/*.v)) \
	    > $(TOOL_EQUIV_DIR)/ref.log 2>&1
	perl -0pe 's/,\s*scan_out\s*\)/)/; s/\boutput\s+\[11:0\]\s+scan_out;/wire [11:0] scan_out;/' \
	    $(TOOL_RESULTS)/3_place.v > $(TOOL_EQUIV_DIR)/in/net.v
	cp -r $(TOOL_RESULTS)/1_synth_stages $(TOOL_EQUIV_DIR)/in/stages
	{ echo "input_paths:"; \
	  echo "  - ['in/ref.v', 'in/ref.v.boxes']"; \
	  echo "  - ['in/net.v', 'in/ref.v.boxes']"; \
	  echo "verilog_design1_top: 'demb'"; \
	  echo "verilog_design2_top: 'demb'"; \
	  echo "liberty_files: [$(subst $(tool_space),$(tool_comma) ,$(strip $(TOOL_SLOW_LIBS)))]"; \
	  echo "mode: replace"; \
	  echo "golden_x: free"; \
	  echo "coarse_cells: true"; \
	  echo "clock: ['clk_eng', 'clk_wfm']"; \
	  echo "control_rule: off"; \
	  echo "constants: {scan_en: 0}"; \
	  echo "ignored_cells: [TAPCELL_ASAP7_75t_R]"; \
	  echo "hints: ['in/stages']"; \
	  echo "threads: $(TOOL_THREADS)"; \
	  echo "budget_wall_s: 1800"; \
	  echo "log_file: eqcheck.log"; \
	} > $(TOOL_EQUIV_DIR)/job.yaml
	cd $$(realpath $(TOOL_EQUIV_DIR)) && $(EQUIV) --config job.yaml > eqcheck.out 2>&1 \
	    || { tail -20 eqcheck.out; exit 1; }
	tail -3 $(TOOL_EQUIV_DIR)/eqcheck.out
