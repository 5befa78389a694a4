# ====================================================================
# checks.mk
# Own sign-off checks: clocks, SLVT share, coefficient read
# ====================================================================

CHECK_RESULTS ?= $(RESULTS)
CHECK_DIR     ?= $(RESULTS)/checks
CHECK_THREADS ?= 4
CHECK_MODES   ?= func bypass shift

STA_SHELL := openroad -threads $(CHECK_THREADS) -no_init -exit
STA_ALONE := sta -threads $(CHECK_THREADS) -no_init -exit

# Latest layout stage that exists, looked up when a recipe runs, so a
# layout built earlier in the same make call is found
CHECK_LAYOUT_DEF = $(firstword $(wildcard $(addprefix $(CHECK_RESULTS)/,6_final.def 5_route.def 4_cts.def 3_place.def)))
CHECK_NETLIST    = $(firstword $(wildcard $(addprefix $(CHECK_RESULTS)/,6_final.v 5_route.v 4_cts.v 3_place.v)))
CHECK_SPEF       = $(firstword $(wildcard $(CHECK_RESULTS)/6_final.spef))
CHECK_PLACED_DEF = $(CHECK_RESULTS)/3_place.def

CLOCK_LINES := ^(FIGURE|MISS|clock |latest|earliest|macro clock|worst|no clock|check_)
SLVT_LINES  := ^(FIGURE|MISS|netlist|  )
HOLD_LINES  := ^(FIGURE|MISS|netlist|  )
COEF_LINES  := ^(FIGURE|MISS|u_coef|  |check_)

# Runs one check, keeps its log and shows its result lines
define run_check
	@mkdir -p $(CHECK_DIR)
	@echo "$(1): $(2)"
	@$(4) > $(CHECK_DIR)/$(1).log 2>&1; status=$$?; \
	    grep -E '$(3)' $(CHECK_DIR)/$(1).log; \
	    exit $$status
endef

.PHONY: check-clocks check-slvt check-coef-read check-hold-cells \
        check-clocks-negative check-slvt-negative check-coef-read-negative check-hold-cells-negative \
        $(addprefix check-clocks-,$(CHECK_MODES))

# --------------------------------------------------------------------
# Clock insertion, skew and clock-path slew
# --------------------------------------------------------------------

check-clocks: $(addprefix check-clocks-,$(CHECK_MODES))

$(addprefix check-clocks-,$(CHECK_MODES)): check-clocks-%:
	$(call run_check,clocks_$*,$(CHECK_LAYOUT_DEF),$(CLOCK_LINES), \
	    LAYOUT_DEF=$(CHECK_LAYOUT_DEF) LAYOUT_SPEF=$(CHECK_SPEF) CLOCK_MODE=$* \
	    CLOCK_SDC=constraints/$(LEVEL)_$*.sdc CHECK_DIR=$(CHECK_DIR) \
	    $(STA_SHELL) scripts/check_clocks.tcl)

# The placed layout has no tree yet, so the check must fail on it
check-clocks-negative:
	@mkdir -p $(CHECK_DIR)
	LAYOUT_DEF=$(CHECK_PLACED_DEF) CLOCK_MODE=func CLOCK_SDC=constraints/$(LEVEL)_func.sdc CHECK_DIR=$(CHECK_DIR) \
	    $(STA_SHELL) scripts/check_clocks.tcl > $(CHECK_DIR)/clocks_negative.log 2>&1; status=$$?; \
	    grep -E '^MISS' $(CHECK_DIR)/clocks_negative.log; \
	    grep -q '^MISS clock tree of clk_eng is not built' $(CHECK_DIR)/clocks_negative.log && test $$status -ne 0

# --------------------------------------------------------------------
# SLVT share
# --------------------------------------------------------------------

check-slvt:
	$(call run_check,slvt,$(CHECK_NETLIST),$(SLVT_LINES),python3 scripts/check_slvt.py $(CHECK_NETLIST))

# The check must fail on this copy, whose RVT cells are all made SLVT
check-slvt-negative:
	@mkdir -p $(CHECK_DIR)
	sed -E 's/_ASAP7_75t_R /_ASAP7_75t_SL /' $(CHECK_NETLIST) > $(CHECK_DIR)/slvt_negative.v
	! python3 scripts/check_slvt.py $(CHECK_DIR)/slvt_negative.v

# --------------------------------------------------------------------
# Hold repair cells
# --------------------------------------------------------------------

check-hold-cells:
	$(call run_check,hold_cells,$(CHECK_NETLIST),$(HOLD_LINES),python3 scripts/check_hold_cells.py $(CHECK_NETLIST))

# The check must fail on this copy, in which every hold cell of the
# netlist appears three times under new names
check-hold-cells-negative:
	@mkdir -p $(CHECK_DIR)
	perl -ne 'print; $$cell = "" if /^\s*\S+\s+hold\d+\s*\(/; $$cell .= $$_ if defined $$cell; if (defined $$cell && /;\s*$$/) { for $$copy (1, 2) { ($$text = $$cell) =~ s/\bhold(\d+)\b/hold$${1}0$$copy/; print $$text } undef $$cell }' \
	    $(CHECK_NETLIST) > $(CHECK_DIR)/hold_cells_negative.v
	! python3 scripts/check_hold_cells.py $(CHECK_DIR)/hold_cells_negative.v

# --------------------------------------------------------------------
# Coefficient read
# --------------------------------------------------------------------

check-coef-read:
	$(call run_check,coef_read,$(CHECK_NETLIST),$(COEF_LINES), \
	    LAYOUT_NETLIST=$(CHECK_NETLIST) $(STA_ALONE) scripts/check_coef_read.tcl)

# The check must fail on this copy, where the first address bit of
# set 0 passes six more buffers, so its chain out has at least eight
# cells with the clamp and the address select
check-coef-read-negative:
	@mkdir -p $(CHECK_DIR)
	perl -0pe 'my $$net; \
	    s/(\\u_coef\.u_set0\.u_macro\s.*?\.addr_in\(\{)(\S+ ?)/$$net = $$2; "$$1negative_address5 "/se; \
	    s/\nendmodule/"\n" . join("", map { " BUFx2_ASAP7_75t_R negative_buffer$$_ (.A(" . ($$_ ? "negative_address" . ($$_ - 1) : $$net) . "), .Y(negative_address$$_));\n" } 0 .. 5) . "endmodule"/e' \
	    $(CHECK_NETLIST) > $(CHECK_DIR)/coef_read_negative.v
	LAYOUT_NETLIST=$(CHECK_DIR)/coef_read_negative.v $(STA_ALONE) scripts/check_coef_read.tcl \
	    > $(CHECK_DIR)/coef_read_negative.log 2>&1; status=$$?; \
	    grep -E '^(FIGURE|MISS)' $(CHECK_DIR)/coef_read_negative.log; \
	    awk '/^FIGURE coef_read_gates_out/ { found = ($$3 >= 8) } END { exit !found }' $(CHECK_DIR)/coef_read_negative.log \
	    && test $$status -ne 0
