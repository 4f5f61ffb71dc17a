# Own checks of the routed levels, included by the Makefile
.PHONY: clock-insertion flat-timing level-figures
OWN_CHECKS := $(BUILD)/own_checks
SLICE_SIGNOFF = $(BUILD)/signoff/dir_slice-$(VARIANT)
TOP_SIGNOFF = $(BUILD)/signoff/dir_top-$(VARIANT)
SLICE_NETLIST ?= $(SLICE_SIGNOFF)/layout/final.v
TOP_NETLIST ?= $(TOP_SIGNOFF)/layout/final.v
SLICE_SPEF ?= $(SLICE_SIGNOFF)/parasitics/CORNER.spef
TOP_SPEF ?= $(TOP_SIGNOFF)/parasitics/CORNER.spef
SLICE_FINAL_DEF ?= $(CHECK_SLICE)/final.def
TOP_FINAL_DEF ?= $(CHECK_TOP)/final.def
FLAT_FUNC_SDC_base := dir_top.func.sdc
FLAT_FUNC_SDC_eco940 := dir_top.func940.sdc
flat_check = @mkdir -p $(OWN_CHECKS)/$(1)-$(VARIANT) && \
	SLICE_NETLIST=$(SLICE_NETLIST) TOP_NETLIST=$(TOP_NETLIST) SLICE_SPEF=$(SLICE_SPEF) TOP_SPEF=$(TOP_SPEF) \
	MACRO_LIBS="$(SLICE_MACRO_LIBS) $(TOP_MACRO_LIBS)" WORK=$(OWN_CHECKS)/$(1)-$(VARIANT) \
	FLAT_FUNC_SDC=$(FLAT_FUNC_SDC_$(VARIANT)) \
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
