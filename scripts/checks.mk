# Own checks of the routed levels, included by the Makefile
.PHONY: clock-insertion flat-timing level-figures power-split
OWN_CHECKS := $(BUILD)/own_checks
SLICE_SIGNOFF = $(BUILD)/signoff/dir_slice-$(VARIANT)
TOP_SIGNOFF = $(BUILD)/signoff/dir_top-$(VARIANT)
SLICE_NETLIST ?= $(SLICE_SIGNOFF)/layout/final.v
TOP_NETLIST ?= $(TOP_SIGNOFF)/layout/final.v
SLICE_SPEF ?= $(SLICE_SIGNOFF)/parasitics/CORNER.spef
TOP_SPEF ?= $(TOP_SIGNOFF)/parasitics/CORNER.spef
SLICE_FINAL_DEF ?= $(CHECK_SLICE)/final.def
TOP_FINAL_DEF ?= $(CHECK_TOP)/final.def
# Functional mode of each revision, as its constraints are named
FUNC_MODE_base := func
FUNC_MODE_eco940 := func940
FUNC_MODE_bin1000 := func1000
flat_check = @mkdir -p $(OWN_CHECKS)/$(1)-$(VARIANT) && \
	SLICE_NETLIST=$(SLICE_NETLIST) TOP_NETLIST=$(TOP_NETLIST) SLICE_SPEF=$(SLICE_SPEF) TOP_SPEF=$(TOP_SPEF) \
	MACRO_LIBS="$(SLICE_MACRO_LIBS) $(TOP_MACRO_LIBS)" WORK=$(OWN_CHECKS)/$(1)-$(VARIANT) \
	FLAT_FUNC_SDC=dir_top.$(FUNC_MODE_$(VARIANT)).sdc \
	$(LAYOUT_TOOL) -threads 4 -no_splash -no_init -exit scripts/$(1).tcl 2>&1 \
	| tee $(OWN_CHECKS)/$(1)-$(VARIANT)/run.log | grep -E '^(PASS|FAIL) |passed, '

# Insertion and skew from the top's clock ports, flat across the slices
clock-insertion:
	$(call flat_check,clock_insertion)

# Flat setup and hold in every mode and corner
flat-timing:
	$(call flat_check,flat_timing)

# Slice utilization, SLVT share at every level, IR split between the levels
level-figures:
	@mkdir -p $(OWN_CHECKS)
	python3 scripts/level_figures.py --slice-def $(SLICE_FINAL_DEF) --top-def $(TOP_FINAL_DEF) \
	$(foreach lef,$(TECH_LEF) $(CELL_LEFS) $(SLICE_MACRO_LEFS) $(TOP_MACRO_LEFS) $(SLICE)/views/dir_slice.lef,--lef $(lef)) \
	--slice-report $(SLICE_SIGNOFF)/report.json --top-report $(TOP_SIGNOFF)/report.json --revision $(VARIANT) \
	| tee $(OWN_CHECKS)/level_figures-$(VARIANT).rpt

# Hold buffers of the routed layouts, each chain classed by the paths that it
# serves, at FF on the flow's own extraction
.PHONY: hold-buffers hold-buffers-slice hold-buffers-top
hold_buffers = @mkdir -p $(OWN_CHECKS)/hold_buffers-$(1)-$(VARIANT) && \
	DESIGN=$(1) NETLIST=$(2)/final.v SPEF=$(2)/final.spef LIBS="$(FAST_LIBS) $(3)" \
	SDC_FILE=constraints/$(1).$(FUNC_MODE_$(VARIANT)).sdc \
	WORK=$(OWN_CHECKS)/hold_buffers-$(1)-$(VARIANT) sta -no_init -exit scripts/hold_buffers.tcl 2>&1 \
	| tee $(OWN_CHECKS)/hold_buffers-$(1)-$(VARIANT).rpt | grep -E '^(PASS|FAIL)|^total|worst hold'
hold-buffers: hold-buffers-slice hold-buffers-top
hold-buffers-slice:
	$(call hold_buffers,dir_slice,$(CHECK_SLICE),$(SLICE_MACRO_LIBS))
hold-buffers-top:
	$(call hold_buffers,dir_top,$(CHECK_TOP),$(TOP_MACRO_LIBS) $(CHECK_SLICE)/views/dir_slice_FF.lib)

# Sign-off power of both levels by group and kind. The Liberty views are only
# the buffers', inverters', clock gates' and flops', which the clock trace
# needs, so the run stays short.
POWER_LIBS = $(foreach lib,$(call corner_libs,TT),$(if $(findstring _INVBUF_,$(lib))$(findstring _SEQ_,$(lib)),$(lib)))
power_split = python3 scripts/power_split.py $(1) $(foreach clock,$(3),--clock $(clock)) \
	$(foreach lib,$(POWER_LIBS),--liberty $(lib)) $(foreach lef,$(CELL_LEFS),--lef $(lef)) \
	--config signoff/$(2).limits.toml --config signoff/$(2).$(VARIANT).toml \
	--json $(OWN_CHECKS)/power_split-$(VARIANT)-$(2).json $(4)
power-split:
	@mkdir -p $(OWN_CHECKS)
	@( $(call power_split,$(SLICE_SIGNOFF),dir_slice,core_clk); status=$$?; echo; \
	$(call power_split,$(TOP_SIGNOFF),dir_top,core_clk link_clk,--block dir_slice=$(SLICE_SIGNOFF)) || status=1; \
	exit $$status ) | tee $(OWN_CHECKS)/power_split-$(VARIANT).rpt

# Hold slack of the flow's last repair, on the global-route stage's own
# estimate at FF, against sign-off's FF extraction on the same endpoints
.PHONY: hold-agreement hold-agreement-slice hold-agreement-top
hold_agreement = @mkdir -p $(OWN_CHECKS)/hold_agreement && \
	DESIGN=$(1) DB=$(2)/8_global_route.odb LIBS="$(FAST_LIBS) $(4)" SDC_FILE=constraints/$(1).func.sdc \
	OUT=$(OWN_CHECKS)/hold_agreement/$(1)-$(VARIANT)-stage.tsv \
	$(LAYOUT_TOOL) -threads 4 -no_splash -no_init -exit scripts/hold_endpoints.tcl 2>&1 | grep -E '^(PASS|FAIL)' && \
	DESIGN=$(1) NETLIST=$(3)/layout/final.v SPEF=$(3)/parasitics/FF.spef LIBS="$(FAST_LIBS) $(4)" SDC_FILE=constraints/$(1).func.sdc \
	OUT=$(OWN_CHECKS)/hold_agreement/$(1)-$(VARIANT)-signoff.tsv \
	sta -no_init -exit scripts/hold_endpoints.tcl 2>&1 | grep -E '^(PASS|FAIL)' && \
	python3 scripts/hold_agreement.py $(OWN_CHECKS)/hold_agreement/$(1)-$(VARIANT)-stage.tsv \
	$(OWN_CHECKS)/hold_agreement/$(1)-$(VARIANT)-signoff.tsv | tee $(OWN_CHECKS)/hold_agreement/$(1)-$(VARIANT).rpt
hold-agreement: hold-agreement-slice hold-agreement-top
hold-agreement-slice:
	$(call hold_agreement,dir_slice,$(CHECK_SLICE),$(SLICE_SIGNOFF),$(SLICE_MACRO_LIBS))
hold-agreement-top:
	$(call hold_agreement,dir_top,$(CHECK_TOP),$(TOP_SIGNOFF),$(TOP_MACRO_LIBS) $(SLICE)/views/dir_slice_FF.lib)
