# Sparse coherence directory: synthesis and layout of the slice partition and the top

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:
.SUFFIXES:

.DEFAULT_GOAL := all
include tools/tools.mk

BUILD := build
# Exported, since the unit benches read it from the environment
export FLOW_HOME ?= /opt/orfs/flow
export PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
export TMPDIR := /tmp
LIB_DIR := $(PLATFORM_DIR)/lib/NLDM
LEF_DIR := $(PLATFORM_DIR)/lef

# Kit views
# LVT and SLVT cells are mapped; the RVT buffer is only the ports' driver in
# the constraints, and the RVT sequential view carries the instantiated
# clock gate until the scan swap moves it to LVT.
corner_libs = $(foreach vt,LVT SLVT,\
	$(LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_$(1)_nldm_220122.lib.gz \
	$(LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz \
	$(LIB_DIR)/asap7sc7p5t_AO_$(vt)_$(1)_nldm_211120.lib.gz \
	$(LIB_DIR)/asap7sc7p5t_OA_$(vt)_$(1)_nldm_211120.lib.gz \
	$(LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_$(1)_nldm_220123.lib) \
	$(LIB_DIR)/asap7sc7p5t_INVBUF_RVT_$(1)_nldm_220122.lib.gz \
	$(LIB_DIR)/asap7sc7p5t_SEQ_RVT_$(1)_nldm_220123.lib
export SLOW_LIBS := $(call corner_libs,SS)
export FAST_LIBS := $(call corner_libs,FF)
export TECH_LEF := $(LEF_DIR)/asap7_tech_1x_201209.lef
export CELL_LEFS := $(foreach vt,L SL R,$(LEF_DIR)/asap7sc7p5t_28_$(vt)_1x_220121a.lef)

# Cells kept out of the netlist
# DFFHQx4 has no scan twin, and no falling-edge, set/reset or latch cell
# belongs in this design. Flops and clock gates stay LVT. Synthesis also
# leaves out the adder cells: their sum outputs made slow parity trees in the
# SEC-DED decoders at SS, where XOR gates placed 68 ps faster.
NEVER_USE := *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFL* SDFL* DFFASRHQN* DHL* DLL* *_ASAP7_75t_R \
	DFF*_ASAP7_75t_SL SDF*_ASAP7_75t_SL ICG*_ASAP7_75t_SL
SYNTH_DONT_USE := $(NEVER_USE) SDF* ICG* FAx1* HAxp5*
export LAYOUT_DONT_USE := $(NEVER_USE)

# Levels
SLICE_RTL := $(sort $(wildcard rtl/lib/*.sv)) $(sort $(wildcard rtl/slice/*.sv))
TOP_RTL := $(sort $(wildcard rtl/lib/*.sv)) $(sort $(wildcard rtl/top/*.sv)) $(sort $(wildcard rtl/slice/*.sv))
WAYS ?= 10

# Content stamps
# A stage reruns only when the hash of its inputs and settings changes: the
# stamp is rewritten only then, so its date moves only then.
define stamp
@mkdir -p $(@D)
@{ sha256sum $(1); echo '$(2)'; } | sha256sum > $@.new
@cmp -s $@.new $@ && rm $@.new || mv $@.new $@
endef
FORCE:

.PHONY: all synth-slice synth-top floorplan-slice place-slice detail-slice place-top \
	cts-slice route-slice final-slice cts-top route-top final-top gds routed-pictures signoff \
	equiv-slice check-floorplan check-floorplan-slice check-floorplan-top views-slice trial pictures ci \
	clean-slice clean-top FORCE
all: detail-slice

# ---------------------------------------------------------------- slice
SLICE := $(BUILD)/dir_slice
SLICE_MACRO_LIBS := $(LIB_DIR)/fakeram_256x128.lib
SLICE_MACRO_LEFS := $(LEF_DIR)/fakeram_256x128.lef
# Release 1.2's hold recovery; RECOVERY=0 gives release 1.1's flow
RECOVERY ?= 1
RECOVERY_ENV := $(if $(filter 1,$(RECOVERY)),FLOW_RECOVERY=1)
SLICE_LAYOUT_ENV = DESIGN=dir_slice SETTINGS=flow/settings/dir_slice.tcl $(RECOVERY_ENV) \
	SDC_FILE=constraints/dir_slice.func.sdc SDC_SCAN_FREE=1 \
	MACRO_LEFS="$(SLICE_MACRO_LEFS)" MACRO_LIBS="$(SLICE_MACRO_LIBS)" \
	REPORTS=$(SLICE)/reports
SLICE_SDC := constraints/dir_slice.func.sdc constraints/dir_slice.sdc constraints/derates.sdc
SLICE_FLOW := flow/load.tcl flow/scan_order.tcl flow/memory_clocks.tcl flow/settings/dir_slice.tcl $(SLICE_SDC) $(LAYOUT_HOOK)

synth-slice: $(SLICE)/synth/dir_slice.v

# Synthesis of the slice: $(1) netlist, $(2) RTL files
define synthesize_slice
@mkdir -p $(dir $(1))reports && rm -rf $(dir $(1))stages
SYNTH_TOP=dir_slice SYNTH_FILES="$(2)" SYNTH_PARAMS="WAYS=$(WAYS)" SYNTH_BLACKBOX="" \
SYNTH_SDC=constraints/dir_slice.func.sdc SDC_SCAN_FREE=1 SYNTH_THREADS=$(THREADS) \
SYNTH_EFFORT=$(SYNTH_EFFORT) SYNTH_STAGES=$(dir $(1))stages SYNTH_REPORTS=$(dir $(1))reports SYNTH_OUT=$(1) \
MACRO_LIBS="$(SLICE_MACRO_LIBS)" MACRO_LEFS="$(SLICE_MACRO_LEFS)" \
DONT_USE="$(SYNTH_DONT_USE)" $(call synthesize,$(patsubst %/,%,$(dir $(1))))
@grep -h "^cells\|^area\|^worst" $(dir $(1))reports/results.txt
endef

$(SLICE)/stamps/synth.sha: FORCE
	$(call stamp,$(SLICE_RTL) tools/synth.tcl $(SLICE_SDC),$(SLICE_RTL) $(WAYS) $(SYNTH_DONT_USE) $(SYNTH_EFFORT))

$(SLICE)/synth/dir_slice.v: $(SLICE)/stamps/synth.sha
	$(call synthesize_slice,$@,$(SLICE_RTL))

# One layout stage: $(1) level folder, $(2) stage, $(3) script, $(4) input, $(5) environment
define layout_stage
$(1)/stamps/$(2).sha: $(4) FORCE
	$$(call stamp,$(4) $(3) $$($(6)),$(5))

$(1)/$(2).odb: $(1)/stamps/$(2).sha
	@mkdir -p $(1)/logs $(1)/reports
	$(5) $(if $(filter %.odb,$(4)),INPUT_DB=$(4),NETLIST=$(4)) OUTPUT_DB=$$@ \
	$$(call layout,$(3),$(1)/logs/$(2).log)
endef

$(eval $(call layout_stage,$(SLICE),1_floorplan,flow/floorplan.tcl,$(SLICE)/synth/dir_slice.v,$(SLICE_LAYOUT_ENV),SLICE_FLOW))
$(eval $(call layout_stage,$(SLICE),2_scan_swap,flow/scan_swap.tcl,$(SLICE)/1_floorplan.odb,$(SLICE_LAYOUT_ENV),SLICE_FLOW))
$(eval $(call layout_stage,$(SLICE),3_pdn,flow/pdn.tcl,$(SLICE)/2_scan_swap.odb,$(SLICE_LAYOUT_ENV),SLICE_FLOW))
$(eval $(call layout_stage,$(SLICE),4_global_place,flow/global_place.tcl,$(SLICE)/3_pdn.odb,$(SLICE_LAYOUT_ENV),SLICE_FLOW))
$(eval $(call layout_stage,$(SLICE),5_scan_stitch,flow/scan_stitch.tcl,$(SLICE)/4_global_place.odb,$(SLICE_LAYOUT_ENV),SLICE_FLOW))
$(eval $(call layout_stage,$(SLICE),6_detail_place,flow/detail_place.tcl,$(SLICE)/5_scan_stitch.odb,$(SLICE_LAYOUT_ENV),SLICE_FLOW))

floorplan-slice: $(SLICE)/3_pdn.odb
place-slice: $(SLICE)/5_scan_stitch.odb
detail-slice: $(SLICE)/6_detail_place.odb

# From the clock tree on, both corners are timed in one session, and after
# it the SDC reads the clocks as propagated.
SLICE_TREE_ENV = $(SLICE_LAYOUT_ENV) CORNERS="slow fast" FAST_MACRO_LIBS="$(SLICE_MACRO_LIBS)"
SLICE_ROUTE_ENV = $(SLICE_TREE_ENV) CLOCK_TREE_BUILT=1
$(eval $(call layout_stage,$(SLICE),7_clock_tree,flow/clock_tree.tcl,$(SLICE)/6_detail_place.odb,$(SLICE_TREE_ENV),SLICE_FLOW))
$(eval $(call layout_stage,$(SLICE),8_global_route,flow/global_route.tcl,$(SLICE)/7_clock_tree.odb,$(SLICE_ROUTE_ENV),SLICE_FLOW))
$(eval $(call layout_stage,$(SLICE),9_detail_route,flow/detail_route.tcl,$(SLICE)/8_global_route.odb,$(SLICE_ROUTE_ENV),SLICE_FLOW))
$(eval $(call layout_stage,$(SLICE),10_fill,flow/fill.tcl,$(SLICE)/9_detail_route.odb,$(SLICE_ROUTE_ENV),SLICE_FLOW))
$(eval $(call layout_stage,$(SLICE),11_eco,flow/eco.tcl,$(SLICE)/10_fill.odb,$(SLICE_ROUTE_ENV),SLICE_FLOW))
$(eval $(call layout_stage,$(SLICE),final,flow/final.tcl,$(SLICE)/11_eco.odb,$(SLICE_ROUTE_ENV),SLICE_FLOW))

cts-slice: $(SLICE)/7_clock_tree.odb
route-slice: $(SLICE)/9_detail_route.odb
final-slice: $(SLICE)/final.odb

clean-slice:
	rm -rf $(SLICE)

equiv-slice: $(SLICE)/equiv/pass

$(SLICE)/equiv/pass: $(SLICE)/6_detail_place.odb
	$(call equivalence,$(SLICE)/equiv,dir_slice,$(SLICE_RTL),WAYS=$(WAYS),$(SLICE)/6_detail_place.odb,,core_clk,$(SLICE_MACRO_LIBS))
	touch $@

# ---------------------------------------------------------------- top
# The slice is hardened: synthesis keeps it a black box, and layout takes the
# views that the slice's placed database gives.
TOP := $(BUILD)/dir_top
TOP_MACRO_LIBS := $(LIB_DIR)/fakeregfile_128x64.lib $(LIB_DIR)/fakeregfile_64x64.lib
TOP_MACRO_LEFS := $(LEF_DIR)/fakeregfile_128x64.lef $(LEF_DIR)/fakeregfile_64x64.lef
TOP_SDC := constraints/dir_top.func.sdc constraints/dir_top.sdc constraints/derates.sdc
TOP_FLOW := flow/load.tcl flow/scan_order.tcl flow/memory_clocks.tcl flow/settings/dir_top.tcl $(TOP_SDC) $(LAYOUT_HOOK) $(SLICE)/views/dir_slice.lef \
	$(SLICE)/views/dir_slice_SS.lib $(SLICE)/views/dir_slice_FF.lib
TOP_LAYOUT_ENV = DESIGN=dir_top SETTINGS=flow/settings/dir_top.tcl $(RECOVERY_ENV) \
	SDC_FILE=constraints/dir_top.func.sdc SDC_SCAN_FREE=1 \
	MACRO_LEFS="$(TOP_MACRO_LEFS) $(SLICE)/views/dir_slice.lef" \
	MACRO_LIBS="$(TOP_MACRO_LIBS) $(SLICE)/views/dir_slice_SS.lib" \
	REPORTS=$(TOP)/reports

synth-top: $(TOP)/synth/dir_top.v

$(TOP)/stamps/synth.sha: FORCE
	$(call stamp,$(TOP_RTL) tools/synth.tcl $(TOP_SDC),$(TOP_RTL) $(WAYS) $(SYNTH_DONT_USE) $(SYNTH_EFFORT))

$(TOP)/synth/dir_top.v: $(TOP)/stamps/synth.sha
	@mkdir -p $(@D)/reports && rm -rf $(@D)/stages
	SYNTH_TOP=dir_top SYNTH_FILES="$(TOP_RTL)" SYNTH_PARAMS="" SYNTH_BLACKBOX="dir_slice" \
	SYNTH_SDC=constraints/dir_top.func.sdc SDC_SCAN_FREE=1 SYNTH_THREADS=$(THREADS) \
	SYNTH_EFFORT=$(SYNTH_EFFORT) SYNTH_STAGES=$(@D)/stages SYNTH_REPORTS=$(@D)/reports SYNTH_OUT=$@ \
	MACRO_LIBS="$(TOP_MACRO_LIBS)" MACRO_LEFS="$(TOP_MACRO_LEFS)" \
	DONT_USE="$(SYNTH_DONT_USE)" $(call synthesize,$(@D))
	@grep -h "^cells\|^area\|^worst" $(@D)/reports/results.txt

# Views of the routed slice for the top, one corner a session
views-slice: $(SLICE)/views/dir_slice.lef $(foreach corner,SS TT FF,$(SLICE)/views/dir_slice_$(corner).lib)

$(SLICE)/views/dir_slice.lef: $(SLICE)/final.odb flow/slice_views.tcl
	@mkdir -p $(@D)
	$(SLICE_LAYOUT_ENV) INPUT_DB=$< OUTPUT_DB=$(@D)/views.odb VIEW=lef VIEWS=$(@D) SDC_NO_DRIVERS=1 CLOCK_TREE_BUILT=1 \
	$(call layout,flow/slice_views.tcl,$(SLICE)/logs/views_lef.log)

$(SLICE)/views/dir_slice_%.lib: $(SLICE)/final.odb flow/slice_views.tcl
	@mkdir -p $(@D)
	$(SLICE_LAYOUT_ENV) INPUT_DB=$< OUTPUT_DB=$(@D)/views.odb VIEW=$* VIEWS=$(@D) SDC_NO_DRIVERS=1 CLOCK_TREE_BUILT=1 \
	SLOW_LIBS="$(call corner_libs,$*)" \
	$(call layout,flow/slice_views.tcl,$(SLICE)/logs/views_$*.log)

$(eval $(call layout_stage,$(TOP),1_floorplan,flow/floorplan_top.tcl,$(TOP)/synth/dir_top.v,$(TOP_LAYOUT_ENV),TOP_FLOW))
$(eval $(call layout_stage,$(TOP),2_scan_swap,flow/scan_swap.tcl,$(TOP)/1_floorplan.odb,$(TOP_LAYOUT_ENV),TOP_FLOW))
$(eval $(call layout_stage,$(TOP),3_pdn,flow/pdn.tcl,$(TOP)/2_scan_swap.odb,$(TOP_LAYOUT_ENV),TOP_FLOW))
$(eval $(call layout_stage,$(TOP),4_global_place,flow/global_place.tcl,$(TOP)/3_pdn.odb,$(TOP_LAYOUT_ENV),TOP_FLOW))
$(eval $(call layout_stage,$(TOP),5_scan_stitch,flow/scan_stitch.tcl,$(TOP)/4_global_place.odb,$(TOP_LAYOUT_ENV),TOP_FLOW))
$(eval $(call layout_stage,$(TOP),6_detail_place,flow/detail_place.tcl,$(TOP)/5_scan_stitch.odb,$(TOP_LAYOUT_ENV),TOP_FLOW))

# The slice's views are inputs of every top stage, through the floorplan
$(TOP)/stamps/1_floorplan.sha: $(SLICE)/views/dir_slice.lef $(SLICE)/views/dir_slice_SS.lib \
	$(SLICE)/views/dir_slice_FF.lib

place-top: $(TOP)/6_detail_place.odb

TOP_TREE_ENV = $(TOP_LAYOUT_ENV) CORNERS="slow fast" \
	FAST_MACRO_LIBS="$(TOP_MACRO_LIBS) $(SLICE)/views/dir_slice_FF.lib"
TOP_ROUTE_ENV = $(TOP_TREE_ENV) CLOCK_TREE_BUILT=1
$(eval $(call layout_stage,$(TOP),7_clock_tree,flow/clock_tree.tcl,$(TOP)/6_detail_place.odb,$(TOP_TREE_ENV),TOP_FLOW))
$(eval $(call layout_stage,$(TOP),8_global_route,flow/global_route.tcl,$(TOP)/7_clock_tree.odb,$(TOP_ROUTE_ENV),TOP_FLOW))
$(eval $(call layout_stage,$(TOP),9_detail_route,flow/detail_route.tcl,$(TOP)/8_global_route.odb,$(TOP_ROUTE_ENV),TOP_FLOW))
$(eval $(call layout_stage,$(TOP),10_fill,flow/fill.tcl,$(TOP)/9_detail_route.odb,$(TOP_ROUTE_ENV),TOP_FLOW))
$(eval $(call layout_stage,$(TOP),11_eco,flow/eco.tcl,$(TOP)/10_fill.odb,$(TOP_ROUTE_ENV),TOP_FLOW))
$(eval $(call layout_stage,$(TOP),final,flow/final.tcl,$(TOP)/11_eco.odb,$(TOP_ROUTE_ENV),TOP_FLOW))

cts-top: $(TOP)/7_clock_tree.odb
route-top: $(TOP)/9_detail_route.odb
final-top: $(TOP)/final.odb

clean-top:
	rm -rf $(TOP)

# ---------------------------------------------------------------- GDS
# KLayout merges the cells' layouts into the routed DEF with the platform's
# layer map; the cells stay instances. The SRAM macros ship without a layout.
# KLayout reads relative LEF paths from the DEF's folder, so every path is absolute.
CELL_GDS := $(foreach vt,L SL R,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
stream = klayout -zz -r flow/stream_gds.py -rd tech=$(PLATFORM_DIR)/KLayout/asap7.lyt \
	-rd allow_empty="fakeram_* fakeregfile_*" -rd layout_def=$(1) -rd out=$(2) \
	-rd lefs="$(abspath $(TECH_LEF) $(CELL_LEFS) $(3))" -rd layouts="$(abspath $(CELL_GDS) $(4))" > $(5) 2>&1 \
	|| { tail $(5); exit 1; }

gds: $(SLICE)/final.gds $(TOP)/final.gds

$(SLICE)/final.gds: $(SLICE)/final.odb flow/stream_gds.py
	$(call stream,$(SLICE)/final.def,$@,$(SLICE_MACRO_LEFS),,$(SLICE)/logs/gds.log)

$(TOP)/final.gds: $(TOP)/final.odb $(SLICE)/final.gds flow/stream_gds.py
	$(call stream,$(TOP)/final.def,$@,$(TOP_MACRO_LEFS) $(SLICE)/views/dir_slice.lef,$(SLICE)/final.gds,$(TOP)/logs/gds.log)

# Floorplan and scan targets of a placed layout
# Pin edges and layers come from the specification's pin table of the level
check_layout = DEF=$(1) SETTINGS=$(2) MACRO_LEFS="$(3)" PIN_TABLE=doc/specification.rst PIN_SECTION=$(4) \
	$(PICTURE_TOOL) -no_splash -exit scripts/check_floorplan.tcl

check-floorplan: check-floorplan-slice check-floorplan-top
check-floorplan-slice: $(SLICE)/6_detail_place.odb
	$(call check_layout,$(SLICE)/6_detail_place.def,flow/settings/dir_slice.tcl,$(SLICE_MACRO_LEFS),Slice) 2>&1 \
	| tee $(SLICE)/reports/check_floorplan.rpt | { grep -v "^\[INFO\|^Notice" || true; }
check-floorplan-top: $(TOP)/6_detail_place.odb
	$(call check_layout,$(TOP)/6_detail_place.def,flow/settings/dir_top.tcl,$(TOP_MACRO_LEFS) $(SLICE)/views/dir_slice.lef,Top) 2>&1 \
	| tee $(TOP)/reports/check_floorplan.rpt | { grep -v "^\[INFO\|^Notice" || true; }

# ---------------------------------------------------------------- way trial
TRIAL := $(BUILD)/trial
TRIAL_WAYS := 6 8 10

trial: $(TRIAL)/way_trial.csv

$(TRIAL)/ways_%/dir_slice.v: $(SLICE_RTL) tools/synth.tcl $(SLICE_SDC)
	@mkdir -p $(@D)/reports && rm -rf $(@D)/stages
	SYNTH_TOP=dir_slice SYNTH_FILES="$(SLICE_RTL)" SYNTH_PARAMS="WAYS=$*" SYNTH_BLACKBOX="" \
	SYNTH_SDC=constraints/dir_slice.func.sdc SDC_SCAN_FREE=1 SYNTH_THREADS=$(THREADS) \
	SYNTH_EFFORT=$(SYNTH_EFFORT) SYNTH_STAGES=$(@D)/stages SYNTH_REPORTS=$(@D)/reports SYNTH_OUT=$@ \
	MACRO_LIBS="$(SLICE_MACRO_LIBS)" MACRO_LEFS="$(SLICE_MACRO_LEFS)" \
	DONT_USE="$(SYNTH_DONT_USE)" $(call synthesize,$(@D))

$(TRIAL)/way_trial.csv: $(foreach ways,$(TRIAL_WAYS),$(TRIAL)/ways_$(ways)/dir_slice.v) tools/trial_counts.tcl
	tclsh tools/trial_counts.tcl $@ $(foreach ways,$(TRIAL_WAYS),$(ways):$(TRIAL)/ways_$(ways)/reports/cells.txt)
	@column -s, -t $@

# Pictures for the records, drawn by OpenROAD from the DEF
picture = QT_QPA_PLATFORM=offscreen DEF=$(1) PICTURE=$(abspath $(2)) PICTURE_WIDTH=$(4) MACRO_LEFS="$(3)" \
	$(PICTURE_TOOL) -no_splash -exit scripts/picture.tcl > $(BUILD)/$(notdir $(2)).log 2>&1 \
	&& test -s $(2) || { tail $(BUILD)/$(notdir $(2)).log; exit 1; }

pictures: $(SLICE)/6_detail_place.odb $(TOP)/6_detail_place.odb
	$(call picture,$(SLICE)/6_detail_place.def,runs/dir_slice_placed.png,$(SLICE_MACRO_LEFS),800)
	$(call picture,$(TOP)/6_detail_place.def,runs/dir_top_placed.png,$(TOP_MACRO_LEFS) $(SLICE)/views/dir_slice.lef,800)

routed-pictures: $(SLICE)/final.odb $(TOP)/final.odb
	$(call picture,$(SLICE)/final.def,runs/dir_slice_routed.png,$(SLICE_MACRO_LEFS),520)
	$(call picture,$(TOP)/final.def,runs/dir_top_routed.png,$(TOP_MACRO_LEFS) $(SLICE)/views/dir_slice.lef,640)

# ---------------------------------------------------------------- own checks
# Scan shift through every chain of the placed netlists, the slice's netlist
# linked into the top; make signoff runs it on the routed ones (CHECK_STAGE=final)
.PHONY: scan-shift xcheck unit
CHECK_STAGE ?= 6_detail_place
# The revision whose layouts the own checks read: base, or an ECO revision
# (final only). The final layouts of each revision are those with the spare
# cells (eco/spares.mk).
VARIANT ?= base
LEVELS_base := $(BUILD)
LEVELS_eco940 := $(BUILD)/eco940
LEVELS_bin1000 := $(BUILD)/bin1000
SPARES := $(BUILD)/spares
CHECK_LEVELS := $(if $(filter final,$(CHECK_STAGE)),$(SPARES)/$(VARIANT),$(LEVELS_$(VARIANT)))
CHECK_SLICE := $(CHECK_LEVELS)/dir_slice
CHECK_TOP := $(CHECK_LEVELS)/dir_top
scan-shift: $(CHECK_SLICE)/$(CHECK_STAGE).odb $(CHECK_TOP)/$(CHECK_STAGE).odb
	@mkdir -p $(BUILD)/scan_shift
	python3 scripts/scan_shift.py --work $(BUILD)/scan_shift --threads 4 \
	--cells $(PLATFORM_DIR)/verilog/stdcell \
	$(foreach macro,$(SLICE_MACRO_LIBS) $(TOP_MACRO_LIBS),--model models/$(basename $(notdir $(macro))).sv) \
	$(CHECK_SLICE)/$(CHECK_STAGE).v $(CHECK_TOP)/$(CHECK_STAGE).v | tee $(BUILD)/scan_shift/scan_shift-$(VARIANT).rpt

# No control output unknown after reset: RTL of both levels and the placed slice
xcheck: $(CHECK_SLICE)/$(CHECK_STAGE).odb
	tests/xcheck/run.sh $(BUILD)/xcheck $(CHECK_SLICE)/$(CHECK_STAGE).v

# Unit benches of the library, the slice, the engine and the top's crossings
unit:
	BUILD_DIR=$(BUILD)/unit/lib tests/unit/lib/run.sh
	BUILD_DIR=$(BUILD)/unit/slice tests/unit/slice/run.sh
	BUILD_DIR=$(BUILD)/unit/engine tests/unit/engine/run.sh
	BUILD_DIR=$(BUILD)/unit/top tests/unit/top/run.sh

# ---------------------------------------------------------------- continuous integration
# The unit benches, the slice's flow through placement, its equivalence with
# the RTL, the floorplan and unknown-value checks, and on both levels
# sign-off's source checks (with coverage and mutants) and its early checks.
# Each sign-off run is a target of its own with its own folder, so that
# make -k ci runs them all and still fails if one does.
SIGNOFF := signoff
SIGNOFF_JOBS := 12
CI_SIGNOFF := ci-source-slice ci-source-top ci-early-slice ci-early-top
.PHONY: $(CI_SIGNOFF)
.NOTPARALLEL: ci
ci: unit script-tests place-slice equiv-slice check-floorplan-slice xcheck $(TOP)/synth/dir_top.v $(CI_SIGNOFF)

# The project's own scripts on good and bad inputs. The DRC window count
# needs a Python with the layout viewer's module (KLAYOUT_PYTHON) and runs
# outside CI. The floorplan check's test takes the placed slice as its good
# layout, so in CI it places the slice ahead of place-slice.
.PHONY: script-tests drc-windows-test floorplan-test
KLAYOUT_PYTHON ?= $(or $(PYTHON_EXE),python3)
script-tests: floorplan-test
	bash tests/handoff/run.sh $(BUILD)/tests/handoff
	bash tests/eco_touched/run.sh
	bash tests/scan_chains/run.sh
	bash tests/power_split/run.sh $(BUILD)/tests/power_split
floorplan-test: $(SLICE)/6_detail_place.odb
	bash tests/floorplan/run.sh $(BUILD)/tests/floorplan $(SLICE)/6_detail_place.def
# Scan chains of the routed DEFs, walked from scan_in to scan_out, the timing
# ECOs' chains against the base's, and each revision's chains with spares
# against its layout without them. At the top a slice's chain counts as its
# flops alone.
.PHONY: scan-chains
scan-chains:
	python3 scripts/def_chains.py $(BUILD)/dir_slice/final.def
	python3 scripts/def_chains.py $(BUILD)/dir_top/final.def $(BUILD)/dir_slice/final.def
	$(foreach revision,$(ECO_REVISIONS),\
	python3 scripts/compare_chains.py $(BUILD)/dir_slice/final.def $(LEVELS_$(revision))/dir_slice/final.def && \
	python3 scripts/compare_chains.py $(BUILD)/dir_top/final.def $(LEVELS_$(revision))/dir_top/final.def \
	  $(BUILD)/dir_slice/final.def $(LEVELS_$(revision))/dir_slice/final.def &&) true
	$(foreach revision,$(REVISIONS),\
	python3 scripts/def_chains.py $(SPARES)/$(revision)/dir_slice/final.def && \
	python3 scripts/def_chains.py $(SPARES)/$(revision)/dir_top/final.def $(SPARES)/$(revision)/dir_slice/final.def && \
	python3 scripts/compare_chains.py $(LEVELS_$(revision))/dir_slice/final.def $(SPARES)/$(revision)/dir_slice/final.def && \
	python3 scripts/compare_chains.py $(LEVELS_$(revision))/dir_top/final.def $(SPARES)/$(revision)/dir_top/final.def \
	  $(LEVELS_$(revision))/dir_slice/final.def $(SPARES)/$(revision)/dir_slice/final.def &&) true

drc-windows-test:
	PYTHON_EXE=$(KLAYOUT_PYTHON) bash tests/drc_windows/run.sh $(BUILD)/tests/drc_windows

$(CI_SIGNOFF): place-slice equiv-slice check-floorplan-slice $(TOP)/synth/dir_top.v
ci-source-slice:
	$(SIGNOFF) run signoff/dir_slice.toml -j $(SIGNOFF_JOBS) --only lock,design,bench,coverage,mutants --out $(BUILD)/signoff/ci_source_slice
ci-source-top:
	$(SIGNOFF) run signoff/dir_top.toml -j $(SIGNOFF_JOBS) --only lock,design,bench,coverage,mutants --out $(BUILD)/signoff/ci_source_top
ci-early-slice:
	$(SIGNOFF) run signoff/dir_slice.toml -j $(SIGNOFF_JOBS) --early $(SLICE)/6_detail_place.def --out $(BUILD)/signoff/ci_early_slice
ci-early-top:
	$(SIGNOFF) run signoff/dir_top.toml -j $(SIGNOFF_JOBS) --early $(TOP)/synth/dir_top.v --out $(BUILD)/signoff/ci_early_top

# Revisions of the release. BIN1000=0 leaves out the 1.0 GHz revision and
# gives release 1.2's two.
BIN1000 ?= 1
REVISIONS := base eco940 $(if $(filter 1,$(BIN1000)),bin1000)
ECO_REVISIONS := $(filter-out base,$(REVISIONS))

include scripts/checks.mk
include eco/eco.mk
include eco/bin1000.mk
include eco/spares.mk
include scripts/handoff.mk

# ---------------------------------------------------------------- sign-off
# Both levels of every revision to GDS, the whole sign-off of each level, one
# at a time, then the project's own checks on the routed layouts, the ECOs'
# proofs and counts, the spare islands' report, counts and pins, the trial of
# a metal-only change, the chain walk, and the hand-off views. Every step runs, and the target
# fails if any of them failed.
SIGNOFF_OWN_CHECKS := scan-shift xcheck clock-insertion flat-timing level-figures hold-buffers power-split
signoff: gds views-slice $(ECO_REVISIONS) spares
	@failed=""; \
	for revision in $(REVISIONS); do \
	  for level in dir_slice dir_top; do \
	    $(SIGNOFF) run signoff/$$level.toml -D variant=$$revision -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) \
	      --out $(BUILD)/signoff/$$level-$$revision || failed="$$failed $$level-$$revision"; \
	  done; \
	  for check in $(SIGNOFF_OWN_CHECKS); do \
	    $(MAKE) --no-print-directory $$check CHECK_STAGE=final VARIANT=$$revision || failed="$$failed $$check-$$revision"; \
	  done; \
	done; \
	for step in $(foreach revision,$(ECO_REVISIONS),equiv-$(revision) touched-$(revision)) \
	    $(foreach revision,$(REVISIONS),equiv-spares-$(revision) touched-spares-$(revision) spare-report-$(revision) \
	      spare-lef-pins-$(revision)) spare-tests \
	    $(if $(filter bin1000,$(REVISIONS)),metal-trial metal-only-check metal-only-test trial-timing) \
	    scan-chains handoff; do \
	  $(MAKE) --no-print-directory $$step || failed="$$failed $$step"; \
	done; \
	if [ -n "$$failed" ]; then echo "make signoff: failed:$$failed"; exit 1; fi; \
	echo "make signoff: every step passed"

# The Murphi models of the protocol and the slice pipeline (outside CI)
.PHONY: model
model:
	$(MAKE) -C model model

# Proof that the slice's tree-bit clock mutant equals the slice at its ports
# (about half an hour on one thread, outside CI)
.PHONY: plru-proof
plru-proof:
	bash tests/plru/run.sh $(BUILD)/plru_proof
