# ====================================================================
# netsim.mk
# Netlist simulations: scan shift, reset and power cycle
# ====================================================================

# --------------------------------------------------------------------
# Inputs
# --------------------------------------------------------------------

NETSIM_STAGE  ?= 3_place
NETSIM_SEED   ?= 1
NETSIM_DIR    ?= $(TOOL_RESULTS)/netsim/$(NETSIM_STAGE)
NETSIM_SOURCE := $(TOOL_RESULTS)/$(NETSIM_STAGE).v
NETSIM_LAYOUT := $(TOOL_RESULTS)/$(NETSIM_STAGE).def
NETSIM_CHAINS := $(TOOL_RESULTS)/$(if $(filter 3_place,$(NETSIM_STAGE)),3_place_scan_chains.txt,scan_chains.txt)
NETSIM_TOOL   := tests/netsim/netlist_domains.py

NETSIM_RUN = $(SIM) -f tests/netsim/cells.f -nospecify --seed $(NETSIM_SEED)

# Simulator of the power benches. At level demb_fast poppy slowed on
# them to about ten clk_eng cycles a minute, at cycles that changed with
# its thread count and with an open waveform dump (README.rst, section
# 7), so Icarus Verilog stands in there. Its runs need no seed.
NETSIM_POWER_SIM_demb_fast := icarus
NETSIM_POWER_SIM ?= $(or $(NETSIM_POWER_SIM_$(LEVEL)),poppy)

# Cases of the level under test
NETSIM_CASES ?= tests/cases

# Faults that each bench must find on a copy of the netlist
NETSIM_CUT_LINK   ?= $(shell awk '/^chain 9 /{found = 1; next} found && /^  /{count++; if (count == 800) {print $$1; exit}}' $(NETSIM_CHAINS) 2>/dev/null)
NETSIM_CUT_RESET  ?= u_seq.ack_register$$_SDFF_PP0_
NETSIM_OPEN_CLAMP ?= u_clamp.g_bit[44].u_and
NETSIM_ROOT_GATE  ?= u_dsp_gate.u_icg

.PHONY: netsim netsim-scan netsim-reset netsim-power netsim-loss netsim-faults \
        netsim-fault-scan netsim-fault-reset netsim-fault-power netsim-fault-clock

netsim: netsim-scan netsim-reset netsim-power netsim-loss netsim-faults

# --------------------------------------------------------------------
# Netlist for the kit's models
# --------------------------------------------------------------------

# The kit ships models of its RVT cells only. LVT and SLVT cells have
# the same function, so the copy names the RVT model for each.
$(NETSIM_DIR)/demb.v: $(NETSIM_SOURCE)
	@mkdir -p $(@D)
	sed -E 's/^( [A-Za-z0-9]+_ASAP7_75t_)(L|SL) /\1R /' $< > $@

$(NETSIM_DIR)/domains.svh: $(NETSIM_SOURCE) $(NETSIM_LAYOUT) $(NETSIM_TOOL)
	@mkdir -p $(@D)
	python3 $(NETSIM_TOOL) nets $(NETSIM_SOURCE) $(NETSIM_LAYOUT) $@

# Icarus reads the kit's models from its own list, made from cells.f
$(NETSIM_DIR)/cells.icarus: tests/netsim/cells.f
	@mkdir -p $(@D)
	sed -E -e '/^(\/\/|--timescale)/d' -e 's/^-v /-l /' -e 's|\$$\{FLOW_HOME\}|$(FLOW_HOME)|' $< > $@

# --------------------------------------------------------------------
# Benches
# --------------------------------------------------------------------

# One run of a bench: $(1) log name, $(2) netlist, $(3) bench, $(4) top,
# $(5) plusargs. The power bench runs in NETSIM_POWER_SIM.
netsim_poppy  = $(NETSIM_RUN) +incdir+$(NETSIM_DIR) $(2) $(3) --top $(4) $(5)
netsim_icarus = { iverilog -g2012 -gno-specify -o $(NETSIM_DIR)/$(1).vvp -s $(4) -I $(NETSIM_DIR) \
                    -c $(NETSIM_DIR)/cells.icarus $(2) $(3) && vvp -n $(NETSIM_DIR)/$(1).vvp $(5); }
netsim_sim    = $(if $(and $(filter power_tb,$(4)),$(filter icarus,$(NETSIM_POWER_SIM))),$(netsim_icarus),$(netsim_poppy))

# $(1) log name, $(2) netlist, $(3) bench, $(4) top, $(5) plusargs
define netsim_bench
	@start=$$(date +%s); \
	$(call netsim_sim,$(1),$(2),$(3),$(4),$(5)) > $(NETSIM_DIR)/$(1).log 2>&1; \
	status=$$?; \
	grep -E "^(NETSIM|reset |chain |power |rail |record |always-on flops|pwr_ack)" $(NETSIM_DIR)/$(1).log | head -40; \
	echo "$(1): exit $$status, $$(( $$(date +%s) - start )) s"; \
	test $$status -eq 0 && grep -q "^NETSIM PASS" $(NETSIM_DIR)/$(1).log
endef

# A fault counts as found only by the failure named in $(6)
# $(1) log name, $(2) netlist, $(3) bench, $(4) top, $(5) plusargs, $(6) failure
define netsim_fault
	@start=$$(date +%s); \
	$(call netsim_sim,$(1),$(2),$(3),$(4),$(5)) > $(NETSIM_DIR)/$(1).log 2>&1; \
	status=$$?; \
	grep -m 4 "^NETSIM FAIL" $(NETSIM_DIR)/$(1).log; \
	echo "$(1): exit $$status, $$(( $$(date +%s) - start )) s"; \
	test $$status -ne 0 && grep -q "^NETSIM FAIL.*$(6)" $(NETSIM_DIR)/$(1).log \
	    || { echo "$(1): the fault was not found"; exit 1; }
endef

netsim-scan: $(NETSIM_DIR)/demb.v
	$(call netsim_bench,scan,$<,tests/netsim/scan_tb.sv,scan_tb,+chains=$(NETSIM_CHAINS))

netsim-reset: $(NETSIM_DIR)/demb.v
	$(call netsim_bench,reset,$<,tests/netsim/reset_tb.sv,reset_tb,)

netsim-power: $(NETSIM_DIR)/demb.v $(NETSIM_DIR)/domains.svh $(NETSIM_DIR)/cells.icarus
	$(call netsim_bench,power_cycle,$<,tests/netsim/power_tb.sv,power_tb,+test=cycle +cases=$(NETSIM_CASES))

netsim-loss: $(NETSIM_DIR)/demb.v $(NETSIM_DIR)/domains.svh $(NETSIM_DIR)/cells.icarus
	$(call netsim_bench,power_loss,$<,tests/netsim/power_tb.sv,power_tb,+test=loss +cases=$(NETSIM_CASES))

# --------------------------------------------------------------------
# Fault copies
# --------------------------------------------------------------------

$(NETSIM_DIR)/cut_link.v: $(NETSIM_DIR)/demb.v
	python3 $(NETSIM_TOOL) fault $< $@ '$(NETSIM_CUT_LINK)' SI

$(NETSIM_DIR)/cut_reset.v: $(NETSIM_DIR)/demb.v
	python3 $(NETSIM_TOOL) fault $< $@ '$(NETSIM_CUT_RESET)' D

$(NETSIM_DIR)/open_clamp.v: $(NETSIM_DIR)/demb.v
	python3 $(NETSIM_TOOL) fault $< $@ '$(NETSIM_OPEN_CLAMP)' B --short-to A

# The enable of the DSP root clock gate is tied high, so the DSP clock
# runs while the DSP is off.
$(NETSIM_DIR)/clock_on.v: $(NETSIM_DIR)/demb.v
	awk -v gate='\\$(NETSIM_ROOT_GATE) ' ' \
	    index($$0, gate) { inside = 1 } \
	    inside && /\.ENA\(/ { changed += sub(/\.ENA\([^)]*\)/, ".ENA(1\047b1)") } \
	    inside && /;/ { inside = 0 } \
	    { print } \
	    END { if (changed != 1) { print "clock gate $(NETSIM_ROOT_GATE) not found" > "/dev/stderr"; exit 1 } }' \
	    $< > $@

netsim-fault-scan: $(NETSIM_DIR)/cut_link.v
	$(call netsim_fault,fault_scan,$<,tests/netsim/scan_tb.sv,scan_tb,+chains=$(NETSIM_CHAINS),chain 9 )

netsim-fault-reset: $(NETSIM_DIR)/cut_reset.v
	$(call netsim_fault,fault_reset,$<,tests/netsim/reset_tb.sv,reset_tb,,pwr_ack unknown)

netsim-fault-power: $(NETSIM_DIR)/open_clamp.v $(NETSIM_DIR)/domains.svh $(NETSIM_DIR)/cells.icarus
	$(call netsim_fault,fault_power,$<,tests/netsim/power_tb.sv,power_tb,+test=cycle +first_fault +cases=$(NETSIM_CASES),always-on flop)

netsim-fault-clock: $(NETSIM_DIR)/clock_on.v $(NETSIM_DIR)/domains.svh $(NETSIM_DIR)/cells.icarus
	$(call netsim_fault,fault_clock,$<,tests/netsim/power_tb.sv,power_tb,+test=cycle +first_fault +cases=$(NETSIM_CASES),DSP clock rose in off cycle)

netsim-faults: netsim-fault-scan netsim-fault-reset netsim-fault-power netsim-fault-clock

# --------------------------------------------------------------------
# Testbench on the hand-off netlist
# --------------------------------------------------------------------

# One basic record on the DSP path, then idle input: the shortest run
# of the testbench that carries samples through the transforms
NETSIM_HANDOFF_TEST ?= idle_end
NETSIM_HANDOFF_TB   ?= tb/demb_tb.sv
NETSIM_STUCK_FLOP   ?= u_dsp.u_out.res_data[3]

.PHONY: netsim-handoff netsim-handoff-negative

# $(1) log name, $(2) netlist, $(3) test of the exit status and log
define netsim_handoff
	@start=$$(date +%s); \
	$(NETSIM_RUN) $(2) $(NETSIM_HANDOFF_TB) --top demb_tb +test=$(NETSIM_HANDOFF_TEST) > $(NETSIM_DIR)/$(1).log 2>&1; \
	status=$$?; \
	grep -E "^(BENCH|run |slowest status)" $(NETSIM_DIR)/$(1).log | head -8; \
	echo "$(1): exit $$status, $$(( $$(date +%s) - start )) s"; \
	$(3)
endef

netsim-handoff: $(NETSIM_DIR)/demb.v
	$(call netsim_handoff,handoff,$<,test $$status -eq 0 && grep -q "^BENCH PASS" $(NETSIM_DIR)/handoff.log)

# The data input of one output-stage flop is tied low, so its result
# bit sticks at 0. The bench must report a result mismatch.
$(NETSIM_DIR)/stuck_result.v: $(NETSIM_DIR)/demb.v
	awk -v flop='\\$(NETSIM_STUCK_FLOP)$$' ' \
	    index($$0, flop) { inside = 1 } \
	    inside && /\.D\(/ { changed += sub(/\.D\([^)]*\)/, ".D(1\047b0)") } \
	    inside && /;/ { inside = 0 } \
	    { print } \
	    END { if (changed != 1) { print "flop $(NETSIM_STUCK_FLOP) not found" > "/dev/stderr"; exit 1 } }' \
	    $< > $@

netsim-handoff-negative: $(NETSIM_DIR)/stuck_result.v
	$(call netsim_handoff,handoff_negative,$<,test $$status -ne 0 && grep -q "^BENCH FAIL.*expected" $(NETSIM_DIR)/handoff_negative.log \
	    || { echo "handoff_negative: the stuck result bit was not found"; exit 1; })
