# 940 MHz revision: timing ECO rounds on the base layouts, included by
# the Makefile. Each round reads the routed database of the step before and
# writes its own; the base's folders are only read.

.PHONY: eco940 eco940-slice eco940-top views-slice-eco940 equiv-eco940 touched-eco940
ECO := $(BUILD)/eco940
ECO_SLICE := $(ECO)/dir_slice
ECO_TOP := $(ECO)/dir_top
ECO_SLICE_SDC := constraints/dir_slice.func940.sdc $(SLICE_SDC)
ECO_TOP_SDC := constraints/dir_top.func940.sdc $(TOP_SDC)

# Each round may swap 3% of the base's logic instances, and its hold floor
# is the 5 ps that the flow keeps on extracted parasitics.

# ---------------------------------------------------------------- slice
# Round 1 swaps LVT cells to SLVT on the paths from the SRAM read ports
# through the ECC decoders to the hit registers, up to 50 ps of extracted
# slack, the base's margin at 900 MHz.
ECO_SLICE_ENV = $(SLICE_ROUTE_ENV) SDC_FILE=constraints/dir_slice.func940.sdc REPORTS=$(ECO_SLICE)/reports
ECO_SLICE_FLOW := flow/load.tcl flow/settings/dir_slice.tcl $(ECO_SLICE_SDC)
ECO_SLICE_ROUND1 = $(ECO_SLICE_ENV) REPORT_TAG=round1 ROUND_TARGET_PS=50 ROUND_SWAP_SHARE_PCT=3 ROUND_HOLD_FLOOR_PS=5

$(eval $(call layout_stage,$(ECO_SLICE),1_vt_swap,eco/vt_swap.tcl,$(SLICE)/final.odb,$(ECO_SLICE_ROUND1),ECO_SLICE_FLOW))
$(eval $(call layout_stage,$(ECO_SLICE),final,flow/final.tcl,$(ECO_SLICE)/1_vt_swap.odb,$(ECO_SLICE_ENV),ECO_SLICE_FLOW))

$(ECO_SLICE)/final.gds: $(ECO_SLICE)/final.odb flow/stream_gds.py
	$(call stream,$(ECO_SLICE)/final.def,$@,$(SLICE_MACRO_LEFS),,$(ECO_SLICE)/logs/gds.log)

# Views for the top's rounds, one corner a session, from the 940 MHz SDC
views-slice-eco940: $(ECO_SLICE)/views/dir_slice.lef $(foreach corner,SS TT FF,$(ECO_SLICE)/views/dir_slice_$(corner).lib)

$(ECO_SLICE)/views/dir_slice.lef: $(ECO_SLICE)/final.odb flow/slice_views.tcl
	@mkdir -p $(@D)
	$(SLICE_LAYOUT_ENV) SDC_FILE=constraints/dir_slice.func940.sdc REPORTS=$(ECO_SLICE)/reports \
	INPUT_DB=$< OUTPUT_DB=$(@D)/views.odb VIEW=lef VIEWS=$(@D) SDC_NO_DRIVERS=1 CLOCK_TREE_BUILT=1 \
	$(call layout,flow/slice_views.tcl,$(ECO_SLICE)/logs/views_lef.log)

$(ECO_SLICE)/views/dir_slice_%.lib: $(ECO_SLICE)/final.odb flow/slice_views.tcl
	@mkdir -p $(@D)
	$(SLICE_LAYOUT_ENV) SDC_FILE=constraints/dir_slice.func940.sdc REPORTS=$(ECO_SLICE)/reports \
	INPUT_DB=$< OUTPUT_DB=$(@D)/views.odb VIEW=$* VIEWS=$(@D) SDC_NO_DRIVERS=1 CLOCK_TREE_BUILT=1 \
	SLOW_LIBS="$(call corner_libs,$*)" \
	$(call layout,flow/slice_views.tcl,$(ECO_SLICE)/logs/views_$*.log)

eco940-slice: $(ECO_SLICE)/final.gds views-slice-eco940

# ---------------------------------------------------------------- top
# The top's rounds time the slices by their 940 MHz views. Round 1 swaps LVT
# cells to SLVT on the recall engine's paths from the context's pending bits
# to the completion's candidate index, up to 50 ps of extracted slack.
ECO_VIEWS := $(ECO_SLICE)/views
ECO_TOP_ENV = DESIGN=dir_top SETTINGS=flow/settings/dir_top.tcl \
	SDC_FILE=constraints/dir_top.func940.sdc SDC_SCAN_FREE=1 \
	MACRO_LEFS="$(TOP_MACRO_LEFS) $(ECO_VIEWS)/dir_slice.lef" \
	MACRO_LIBS="$(TOP_MACRO_LIBS) $(ECO_VIEWS)/dir_slice_SS.lib" \
	FAST_MACRO_LIBS="$(TOP_MACRO_LIBS) $(ECO_VIEWS)/dir_slice_FF.lib" \
	CORNERS="slow fast" CLOCK_TREE_BUILT=1 REPORTS=$(ECO_TOP)/reports
ECO_TOP_FLOW := flow/load.tcl flow/settings/dir_top.tcl $(ECO_TOP_SDC) $(ECO_VIEWS)/dir_slice.lef \
	$(ECO_VIEWS)/dir_slice_SS.lib $(ECO_VIEWS)/dir_slice_FF.lib
ECO_TOP_ROUND1 = $(ECO_TOP_ENV) REPORT_TAG=round1 ROUND_TARGET_PS=50 ROUND_SWAP_SHARE_PCT=3 ROUND_HOLD_FLOOR_PS=5

$(eval $(call layout_stage,$(ECO_TOP),1_vt_swap,eco/vt_swap.tcl,$(TOP)/final.odb,$(ECO_TOP_ROUND1),ECO_TOP_FLOW))
$(eval $(call layout_stage,$(ECO_TOP),final,flow/final.tcl,$(ECO_TOP)/1_vt_swap.odb,$(ECO_TOP_ENV),ECO_TOP_FLOW))

# The slice's views are inputs of the round, as of every top stage
$(ECO_TOP)/stamps/1_vt_swap.sha: $(ECO_VIEWS)/dir_slice.lef $(ECO_VIEWS)/dir_slice_SS.lib $(ECO_VIEWS)/dir_slice_FF.lib

$(ECO_TOP)/final.gds: $(ECO_TOP)/final.odb $(ECO_SLICE)/final.gds flow/stream_gds.py
	$(call stream,$(ECO_TOP)/final.def,$@,$(TOP_MACRO_LEFS) $(ECO_VIEWS)/dir_slice.lef,$(ECO_SLICE)/final.gds,$(ECO_TOP)/logs/gds.log)

eco940-top: $(ECO_TOP)/final.gds
eco940: eco940-slice eco940-top

# ---------------------------------------------------------------- proofs and counts
# Each level's final ECO netlist against the RTL. At the top the
# slices are black boxes, given by their view.
ECO_TOP_OWN_RTL := $(sort $(wildcard rtl/lib/*.sv)) $(sort $(wildcard rtl/top/*.sv))
equiv-eco940: $(ECO_SLICE)/equiv/pass $(ECO_TOP)/equiv/pass

$(ECO_SLICE)/equiv/pass: $(ECO_SLICE)/final.odb
	$(call equivalence,$(ECO_SLICE)/equiv,dir_slice,$(SLICE_RTL),WAYS=$(WAYS),$<,,core_clk,$(SLICE_MACRO_LIBS))
	touch $@

$(ECO_TOP)/equiv/pass: $(ECO_TOP)/final.odb
	$(call equivalence,$(ECO_TOP)/equiv,dir_top,$(ECO_TOP_OWN_RTL),,$<,$(TOP)/synth/stages,core_clk link_clk,$(TOP_MACRO_LIBS) $(abspath $(ECO_VIEWS)/dir_slice_SS.lib))
	touch $@

# Instances each level's ECO touched, against the base
touched-eco940: $(ECO_SLICE)/final.odb $(ECO_TOP)/final.odb
	python3 scripts/eco_touched.py $(SLICE)/final.def $(ECO_SLICE)/final.def --max-share 3 | tee $(ECO_SLICE)/reports/touched.txt
	python3 scripts/eco_touched.py $(TOP)/final.def $(ECO_TOP)/final.def --max-share 3 | tee $(ECO_TOP)/reports/touched.txt
