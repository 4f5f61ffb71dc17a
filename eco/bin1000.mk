# 1.0 GHz revision (bin1000), included by the Makefile

.PHONY: read-bin1000
BIN := $(BUILD)/bin1000
BIN_SLICE := $(BIN)/dir_slice
BIN_TOP := $(BIN)/dir_top
BIN_SLICE_SDC := constraints/dir_slice.func1000.sdc $(SLICE_SDC)
BIN_TOP_SDC := constraints/dir_top.func1000.sdc $(TOP_SDC)

# ---------------------------------------------------------------- read
# Release 1.2's routed layouts of both revisions timed at 1.000 ns, each with
# its own slice views; every endpoint within READ_MARGIN_PS is listed by class
READ_MARGIN_PS ?= 20
READ := $(BIN)/read
read_env = REPORTS=$(READ) REPORT_TAG=$(1) READ_MARGIN_PS=$(READ_MARGIN_PS) INPUT_DB=$(2) OUTPUT_DB=$(READ)/unused.odb
read_slice = $(SLICE_ROUTE_ENV) SDC_FILE=constraints/dir_slice.func1000.sdc $(call read_env,$(1),$(2)) \
	$(call layout,eco/read.tcl,$(READ)/$(1).log) && grep '^READ' $(READ)/$(1).log
read_top = DESIGN=dir_top SETTINGS=flow/settings/dir_top.tcl SDC_FILE=constraints/dir_top.func1000.sdc SDC_SCAN_FREE=1 \
	MACRO_LEFS="$(TOP_MACRO_LEFS) $(3)/dir_slice.lef" MACRO_LIBS="$(TOP_MACRO_LIBS) $(3)/dir_slice_SS.lib" \
	FAST_MACRO_LIBS="$(TOP_MACRO_LIBS) $(3)/dir_slice_FF.lib" CORNERS="slow fast" CLOCK_TREE_BUILT=1 \
	$(call read_env,$(1),$(2)) $(call layout,eco/read.tcl,$(READ)/$(1).log) && grep '^READ' $(READ)/$(1).log

read-bin1000: $(SLICE)/final.odb $(ECO_SLICE)/final.odb $(TOP)/final.odb $(ECO_TOP)/final.odb
	@mkdir -p $(READ)
	$(call read_slice,slice-base,$(SLICE)/final.odb)
	$(call read_slice,slice-eco940,$(ECO_SLICE)/final.odb)
	$(call read_top,top-base,$(TOP)/final.odb,$(SLICE)/views)
	$(call read_top,top-eco940,$(ECO_TOP)/final.odb,$(ECO_VIEWS))

# ---------------------------------------------------------------- slice
# Round 2 starts from the 940 MHz layout and shares round 1's budget: it
# swaps LVT cells to SLVT on the paths that miss 20 ps of extracted slack at
# 1.000 ns, the SRAM reads through SEC-DED and the tag compare into stage 1.
BIN_SLICE_TARGET_PS ?= 20
BIN_SLICE_ENV = $(SLICE_ROUTE_ENV) SDC_FILE=constraints/dir_slice.func1000.sdc REPORTS=$(BIN_SLICE)/reports
BIN_SLICE_FLOW := flow/load.tcl flow/settings/dir_slice.tcl $(BIN_SLICE_SDC) $(ECO_SLICE)/reports/round1_swaps.txt
BIN_SLICE_ROUND2 = $(BIN_SLICE_ENV) REPORT_TAG=round2 ROUND_TARGET_PS=$(BIN_SLICE_TARGET_PS) ROUND_SWAP_SHARE_PCT=3 ROUND_HOLD_FLOOR_PS=5 \
	ROUND_EARLIER_SWAPS=$(ECO_SLICE)/reports/round1_swaps.txt

$(eval $(call layout_stage,$(BIN_SLICE),2_vt_swap,eco/vt_swap.tcl,$(ECO_SLICE)/final.odb,$(BIN_SLICE_ROUND2),BIN_SLICE_FLOW))
$(eval $(call layout_stage,$(BIN_SLICE),final,flow/final.tcl,$(BIN_SLICE)/2_vt_swap.odb,$(BIN_SLICE_ENV),BIN_SLICE_FLOW))

$(BIN_SLICE)/final.gds: $(BIN_SLICE)/final.odb flow/stream_gds.py
	$(call stream,$(BIN_SLICE)/final.def,$@,$(SLICE_MACRO_LEFS),,$(BIN_SLICE)/logs/gds.log)

# Views for the top's round, one corner a session, from the 1.0 GHz SDC
.PHONY: views-slice-bin1000 bin1000-slice
views-slice-bin1000: $(BIN_SLICE)/views/dir_slice.lef $(foreach corner,SS TT FF,$(BIN_SLICE)/views/dir_slice_$(corner).lib)

$(BIN_SLICE)/views/dir_slice.lef: $(BIN_SLICE)/final.odb flow/slice_views.tcl
	@mkdir -p $(@D)
	$(SLICE_LAYOUT_ENV) SDC_FILE=constraints/dir_slice.func1000.sdc REPORTS=$(BIN_SLICE)/reports \
	INPUT_DB=$< OUTPUT_DB=$(@D)/views.odb VIEW=lef VIEWS=$(@D) SDC_NO_DRIVERS=1 CLOCK_TREE_BUILT=1 \
	$(call layout,flow/slice_views.tcl,$(BIN_SLICE)/logs/views_lef.log)

$(BIN_SLICE)/views/dir_slice_%.lib: $(BIN_SLICE)/final.odb flow/slice_views.tcl
	@mkdir -p $(@D)
	$(SLICE_LAYOUT_ENV) SDC_FILE=constraints/dir_slice.func1000.sdc REPORTS=$(BIN_SLICE)/reports \
	INPUT_DB=$< OUTPUT_DB=$(@D)/views.odb VIEW=$* VIEWS=$(@D) SDC_NO_DRIVERS=1 CLOCK_TREE_BUILT=1 \
	SLOW_LIBS="$(call corner_libs,$*)" \
	$(call layout,flow/slice_views.tcl,$(BIN_SLICE)/logs/views_$*.log)

bin1000-slice: $(BIN_SLICE)/final.gds views-slice-bin1000

# ---------------------------------------------------------------- top
# The top's round times the slices by their 1.0 GHz views and starts from the
# 940 MHz layout. Round 2 swaps LVT cells to SLVT on the recall engine's
# paths from the context's pending bits to the completion's candidate index,
# up to 20 ps of extracted slack.
BIN_VIEWS := $(BIN_SLICE)/views
BIN_TOP_ENV = DESIGN=dir_top SETTINGS=flow/settings/dir_top.tcl \
	SDC_FILE=constraints/dir_top.func1000.sdc SDC_SCAN_FREE=1 \
	MACRO_LEFS="$(TOP_MACRO_LEFS) $(BIN_VIEWS)/dir_slice.lef" \
	MACRO_LIBS="$(TOP_MACRO_LIBS) $(BIN_VIEWS)/dir_slice_SS.lib" \
	FAST_MACRO_LIBS="$(TOP_MACRO_LIBS) $(BIN_VIEWS)/dir_slice_FF.lib" \
	CORNERS="slow fast" CLOCK_TREE_BUILT=1 REPORTS=$(BIN_TOP)/reports
BIN_TOP_FLOW := flow/load.tcl flow/settings/dir_top.tcl $(BIN_TOP_SDC) $(BIN_VIEWS)/dir_slice.lef \
	$(BIN_VIEWS)/dir_slice_SS.lib $(BIN_VIEWS)/dir_slice_FF.lib $(ECO_TOP)/reports/round1_swaps.txt
BIN_TOP_TARGET_PS ?= 20
BIN_TOP_ROUND2 = $(BIN_TOP_ENV) REPORT_TAG=round2 ROUND_TARGET_PS=$(BIN_TOP_TARGET_PS) ROUND_SWAP_SHARE_PCT=3 \
	ROUND_HOLD_FLOOR_PS=5 ROUND_EARLIER_SWAPS=$(ECO_TOP)/reports/round1_swaps.txt

$(eval $(call layout_stage,$(BIN_TOP),2_vt_swap,eco/vt_swap.tcl,$(ECO_TOP)/final.odb,$(BIN_TOP_ROUND2),BIN_TOP_FLOW))
$(eval $(call layout_stage,$(BIN_TOP),final,flow/final.tcl,$(BIN_TOP)/2_vt_swap.odb,$(BIN_TOP_ENV),BIN_TOP_FLOW))

# The slice's views are inputs of the round, as of every top stage
$(BIN_TOP)/stamps/2_vt_swap.sha: $(BIN_VIEWS)/dir_slice.lef $(BIN_VIEWS)/dir_slice_SS.lib $(BIN_VIEWS)/dir_slice_FF.lib

$(BIN_TOP)/final.gds: $(BIN_TOP)/final.odb $(BIN_SLICE)/final.gds flow/stream_gds.py
	$(call stream,$(BIN_TOP)/final.def,$@,$(TOP_MACRO_LEFS) $(BIN_VIEWS)/dir_slice.lef,$(BIN_SLICE)/final.gds,$(BIN_TOP)/logs/gds.log)

.PHONY: bin1000 bin1000-top equiv-bin1000 touched-bin1000
bin1000-top: $(BIN_TOP)/final.gds
bin1000: bin1000-slice bin1000-top

# ---------------------------------------------------------------- proofs and counts
# Each level's final netlist against the RTL, and the instances that both
# rounds touched against the base
equiv-bin1000: $(BIN_SLICE)/equiv/pass $(BIN_TOP)/equiv/pass

$(BIN_SLICE)/equiv/pass: $(BIN_SLICE)/final.odb
	$(call equivalence,$(BIN_SLICE)/equiv,dir_slice,$(SLICE_RTL),WAYS=$(WAYS),$<,,core_clk,$(SLICE_MACRO_LIBS))
	touch $@

$(BIN_TOP)/equiv/pass: $(BIN_TOP)/final.odb
	$(call equivalence,$(BIN_TOP)/equiv,dir_top,$(ECO_TOP_OWN_RTL),,$<,$(TOP)/synth/stages,core_clk link_clk,$(TOP_MACRO_LIBS) $(abspath $(BIN_VIEWS)/dir_slice_SS.lib))
	touch $@

touched-bin1000: $(BIN_SLICE)/final.odb $(BIN_TOP)/final.odb
	python3 scripts/eco_touched.py $(SLICE)/final.def $(BIN_SLICE)/final.def --max-share 3 | tee $(BIN_SLICE)/reports/touched.txt
	python3 scripts/eco_touched.py $(TOP)/final.def $(BIN_TOP)/final.def --max-share 3 | tee $(BIN_TOP)/reports/touched.txt
