# Spare-cell islands in both levels of every revision, on the routed layouts
# of the flow and the timing ECO rounds, included by the Makefile.

SPARE_ISLANDS_dir_slice := 40
SPARE_ISLANDS_dir_top := 60
# Farthest that a register may stand from the centre of a full island, um
SPARE_BOUND_UM := 24
SPARE_SLICE_SDC_base := constraints/dir_slice.func.sdc
SPARE_SLICE_SDC_eco940 := constraints/dir_slice.func940.sdc
SPARE_SLICE_SDC_bin1000 := constraints/dir_slice.func1000.sdc
SPARE_TOP_SDC_base := constraints/dir_top.func.sdc
SPARE_TOP_SDC_eco940 := constraints/dir_top.func940.sdc
SPARE_TOP_SDC_bin1000 := constraints/dir_top.func1000.sdc

# Islands of each level, at sites that are free in every revision
$(SPARES)/sites/dir_slice.tcl: $(foreach revision,$(REVISIONS),$(LEVELS_$(revision))/dir_slice/final.odb) eco/spare_sites.py
	@mkdir -p $(@D)
	python3 eco/spare_sites.py --level dir_slice --islands $(SPARE_ISLANDS_dir_slice) \
	  $(foreach revision,$(REVISIONS),--def $(LEVELS_$(revision))/dir_slice/final.def) \
	  $(foreach lef,$(CELL_LEFS) $(SLICE_MACRO_LEFS),--lef $(lef)) --tcl $@ --report $(@D)/dir_slice.txt

$(SPARES)/sites/dir_top.tcl: $(foreach revision,$(REVISIONS),$(LEVELS_$(revision))/dir_top/final.odb \
		$(LEVELS_$(revision))/dir_slice/views/dir_slice.lef) eco/spare_sites.py
	@mkdir -p $(@D)
	python3 eco/spare_sites.py --level dir_top --islands $(SPARE_ISLANDS_dir_top) \
	  $(foreach revision,$(REVISIONS),--def $(LEVELS_$(revision))/dir_top/final.def) \
	  $(foreach lef,$(CELL_LEFS) $(TOP_MACRO_LEFS) $(SLICE)/views/dir_slice.lef,--lef $(lef)) \
	  --tcl $@ --report $(@D)/dir_top.txt

# One revision: $(1) revision
define spare_revision
SPARE_SLICE_ENV_$(1) = $$(SLICE_ROUTE_ENV) SDC_FILE=$$(SPARE_SLICE_SDC_$(1)) REPORTS=$(SPARES)/$(1)/dir_slice/reports
SPARE_SLICE_FLOW_$(1) := flow/load.tcl flow/settings/dir_slice.tcl $$(SPARE_SLICE_SDC_$(1)) $(SLICE_SDC) \
	$(SPARES)/sites/dir_slice.tcl
$(SPARES)/$(1)/dir_slice/stamps/1_spares.sha: $(SPARES)/sites/dir_slice.tcl
$$(eval $$(call layout_stage,$(SPARES)/$(1)/dir_slice,1_spares,eco/spares.tcl,$(LEVELS_$(1))/dir_slice/final.odb,\
	$$(SPARE_SLICE_ENV_$(1)) SPARE_SITES=$(SPARES)/sites/dir_slice.tcl,SPARE_SLICE_FLOW_$(1)))
$$(eval $$(call layout_stage,$(SPARES)/$(1)/dir_slice,final,eco/spares_final.tcl,$(SPARES)/$(1)/dir_slice/1_spares.odb,\
	$$(SPARE_SLICE_ENV_$(1)),SPARE_SLICE_FLOW_$(1)))

$(SPARES)/$(1)/dir_slice/final.gds: $(SPARES)/$(1)/dir_slice/final.odb flow/stream_gds.py
	$$(call stream,$(SPARES)/$(1)/dir_slice/final.def,$$@,$(SLICE_MACRO_LEFS),,$(SPARES)/$(1)/dir_slice/logs/gds.log)

# Views for the top, one corner a session, from the revision's SDC
$(SPARES)/$(1)/dir_slice/views/dir_slice.lef: $(SPARES)/$(1)/dir_slice/final.odb flow/slice_views.tcl
	@mkdir -p $$(@D)
	$$(SLICE_LAYOUT_ENV) SDC_FILE=$$(SPARE_SLICE_SDC_$(1)) REPORTS=$(SPARES)/$(1)/dir_slice/reports \
	INPUT_DB=$$< OUTPUT_DB=$$(@D)/views.odb VIEW=lef VIEWS=$$(@D) SDC_NO_DRIVERS=1 CLOCK_TREE_BUILT=1 \
	$$(call layout,flow/slice_views.tcl,$(SPARES)/$(1)/dir_slice/logs/views_lef.log)

$(SPARES)/$(1)/dir_slice/views/dir_slice_%.lib: $(SPARES)/$(1)/dir_slice/final.odb flow/slice_views.tcl
	@mkdir -p $$(@D)
	$$(SLICE_LAYOUT_ENV) SDC_FILE=$$(SPARE_SLICE_SDC_$(1)) REPORTS=$(SPARES)/$(1)/dir_slice/reports \
	INPUT_DB=$$< OUTPUT_DB=$$(@D)/views_$$*.odb VIEW=$$* VIEWS=$$(@D) SDC_NO_DRIVERS=1 CLOCK_TREE_BUILT=1 \
	SLOW_LIBS="$$(call corner_libs,$$*)" \
	$$(call layout,flow/slice_views.tcl,$(SPARES)/$(1)/dir_slice/logs/views_$$*.log)

# The top on its routed layout, timed with the slice's new views
SPARE_VIEWS_$(1) := $(SPARES)/$(1)/dir_slice/views
SPARE_TOP_ENV_$(1) = DESIGN=dir_top SETTINGS=flow/settings/dir_top.tcl \
	SDC_FILE=$$(SPARE_TOP_SDC_$(1)) SDC_SCAN_FREE=1 \
	MACRO_LEFS="$(TOP_MACRO_LEFS) $$(SPARE_VIEWS_$(1))/dir_slice.lef" \
	MACRO_LIBS="$(TOP_MACRO_LIBS) $$(SPARE_VIEWS_$(1))/dir_slice_SS.lib" \
	FAST_MACRO_LIBS="$(TOP_MACRO_LIBS) $$(SPARE_VIEWS_$(1))/dir_slice_FF.lib" \
	CORNERS="slow fast" CLOCK_TREE_BUILT=1 REPORTS=$(SPARES)/$(1)/dir_top/reports
SPARE_TOP_FLOW_$(1) := flow/load.tcl flow/settings/dir_top.tcl $$(SPARE_TOP_SDC_$(1)) $(TOP_SDC) \
	$(SPARES)/sites/dir_top.tcl $$(SPARE_VIEWS_$(1))/dir_slice.lef \
	$$(SPARE_VIEWS_$(1))/dir_slice_SS.lib $$(SPARE_VIEWS_$(1))/dir_slice_FF.lib
$(SPARES)/$(1)/dir_top/stamps/1_spares.sha: $(SPARES)/sites/dir_top.tcl $$(SPARE_VIEWS_$(1))/dir_slice.lef \
	$$(SPARE_VIEWS_$(1))/dir_slice_SS.lib $$(SPARE_VIEWS_$(1))/dir_slice_FF.lib
$$(eval $$(call layout_stage,$(SPARES)/$(1)/dir_top,1_spares,eco/spares.tcl,$(LEVELS_$(1))/dir_top/final.odb,\
	$$(SPARE_TOP_ENV_$(1)) SPARE_SITES=$(SPARES)/sites/dir_top.tcl,SPARE_TOP_FLOW_$(1)))
$$(eval $$(call layout_stage,$(SPARES)/$(1)/dir_top,final,eco/spares_final.tcl,$(SPARES)/$(1)/dir_top/1_spares.odb,\
	$$(SPARE_TOP_ENV_$(1)),SPARE_TOP_FLOW_$(1)))

$(SPARES)/$(1)/dir_top/final.gds: $(SPARES)/$(1)/dir_top/final.odb $(SPARES)/$(1)/dir_slice/final.gds \
		$$(SPARE_VIEWS_$(1))/dir_slice.lef flow/stream_gds.py
	$$(call stream,$(SPARES)/$(1)/dir_top/final.def,$$@,$(TOP_MACRO_LEFS) $$(SPARE_VIEWS_$(1))/dir_slice.lef,\
	  $(SPARES)/$(1)/dir_slice/final.gds,$(SPARES)/$(1)/dir_top/logs/gds.log)

# Each level's netlist with its spares against the RTL
$(SPARES)/$(1)/dir_slice/equiv/pass: $(SPARES)/$(1)/dir_slice/final.odb
	$$(call equivalence,$(SPARES)/$(1)/dir_slice/equiv,dir_slice,$(SLICE_RTL),WAYS=$(WAYS),$$<,,core_clk,$(SLICE_MACRO_LIBS))
	touch $$@

$(SPARES)/$(1)/dir_top/equiv/pass: $(SPARES)/$(1)/dir_top/final.odb
	$$(call equivalence,$(SPARES)/$(1)/dir_top/equiv,dir_top,$(ECO_TOP_OWN_RTL),,$$<,$(TOP)/synth/stages,core_clk link_clk,\
	  $(TOP_MACRO_LIBS) $$(abspath $$(SPARE_VIEWS_$(1))/dir_slice_SS.lib))
	touch $$@

# The slice's pins as the top sees them, against the abstract without spares
spare-lef-pins-$(1): $$(SPARE_VIEWS_$(1))/dir_slice.lef
	awk '/^ *PIN /,/^ *END /' $(LEVELS_$(1))/dir_slice/views/dir_slice.lef > $(SPARES)/$(1)/dir_slice/reports/pins_before.lef
	awk '/^ *PIN /,/^ *END /' $$< > $(SPARES)/$(1)/dir_slice/reports/pins_after.lef
	test -s $(SPARES)/$(1)/dir_slice/reports/pins_before.lef
	cmp $(SPARES)/$(1)/dir_slice/reports/pins_before.lef $(SPARES)/$(1)/dir_slice/reports/pins_after.lef
	@echo "spare-lef-pins-$(1): $$$$(grep -c '^ *PIN ' $$<) pins, unchanged"

.PHONY: spares-$(1) equiv-spares-$(1) touched-spares-$(1) spare-report-$(1) views-spares-$(1) spare-lef-pins-$(1)
views-spares-$(1): $$(SPARE_VIEWS_$(1))/dir_slice.lef $(foreach corner,SS TT FF,$$(SPARE_VIEWS_$(1))/dir_slice_$(corner).lib)
spares-$(1): $(SPARES)/$(1)/dir_slice/final.gds $(SPARES)/$(1)/dir_top/final.gds views-spares-$(1)
equiv-spares-$(1): $(SPARES)/$(1)/dir_slice/equiv/pass $(SPARES)/$(1)/dir_top/equiv/pass

# What the insertion changed against the revision's layouts without spares
touched-spares-$(1): $(SPARES)/$(1)/dir_slice/final.odb $(SPARES)/$(1)/dir_top/final.odb
	python3 scripts/spare_touched.py $(LEVELS_$(1))/dir_slice/final.def $(SPARES)/$(1)/dir_slice/final.def \
	  --report $(SPARES)/$(1)/dir_slice/reports/touched.txt
	python3 scripts/spare_touched.py $(LEVELS_$(1))/dir_top/final.def $(SPARES)/$(1)/dir_top/final.def \
	  --report $(SPARES)/$(1)/dir_top/reports/touched.txt

spare-report-$(1): $(SPARES)/$(1)/dir_slice/final.odb $(SPARES)/$(1)/dir_top/final.odb
	python3 scripts/spare_report.py $(SPARES)/$(1)/dir_slice/final.def --units dir_slice --bound-um $(SPARE_BOUND_UM) \
	  --report $(SPARES)/$(1)/dir_slice/reports/spares.txt
	python3 scripts/spare_report.py $(SPARES)/$(1)/dir_top/final.def --units dir_top --bound-um $(SPARE_BOUND_UM) \
	  --report $(SPARES)/$(1)/dir_top/reports/spares.txt
endef

$(foreach revision,$(REVISIONS),$(eval $(call spare_revision,$(revision))))

.PHONY: spares equiv-spares touched-spares spare-report
spares: $(foreach revision,$(REVISIONS),spares-$(revision))
equiv-spares: $(foreach revision,$(REVISIONS),equiv-spares-$(revision))
touched-spares: $(foreach revision,$(REVISIONS),touched-spares-$(revision))
spare-report: $(foreach revision,$(REVISIONS),spare-report-$(revision))

# Trial of a metal-only change on a scratch copy of the 1.0 GHz slice with
# its spares, recorded and not shipped
TRIAL := $(BUILD)/trial/bin1000/dir_slice
TRIAL_ENV = $(SPARE_SLICE_ENV_bin1000) REPORTS=$(TRIAL)/reports
TRIAL_FLOW := $(SPARE_SLICE_FLOW_bin1000)
$(eval $(call layout_stage,$(TRIAL),1_metal,eco/metal_trial.tcl,$(SPARES)/bin1000/dir_slice/final.odb,\
	$(TRIAL_ENV) TRIAL_REACH_UM=$(SPARE_BOUND_UM),TRIAL_FLOW))
$(eval $(call layout_stage,$(TRIAL),final,eco/spares_final.tcl,$(TRIAL)/1_metal.odb,$(TRIAL_ENV),TRIAL_FLOW))

$(TRIAL)/final.gds: $(TRIAL)/final.odb flow/stream_gds.py
	$(call stream,$(TRIAL)/final.def,$@,$(SLICE_MACRO_LEFS),,$(TRIAL)/logs/gds.log)

$(TRIAL)/equiv/pass: $(TRIAL)/final.odb
	$(call equivalence,$(TRIAL)/equiv,dir_slice,$(SLICE_RTL),WAYS=$(WAYS),$<,,core_clk,$(SLICE_MACRO_LIBS))
	touch $@

.PHONY: metal-trial
metal-trial: $(TRIAL)/final.gds $(TRIAL)/equiv/pass

# The trial against the 1.0 GHz slice with its spares, unless told two other
# layouts of one level and revision
METAL_BEFORE ?= $(SPARES)/bin1000/dir_slice
METAL_AFTER ?= $(TRIAL)
.PHONY: metal-only-check metal-only-test spare-tests spare-pictures trial-timing trial-drc
metal-only-check: $(METAL_BEFORE)/final.gds $(METAL_AFTER)/final.gds
	@mkdir -p $(METAL_AFTER)/reports
	$(KLAYOUT_PYTHON) scripts/metal_only.py --before-def $(METAL_BEFORE)/final.def --before-gds $(METAL_BEFORE)/final.gds \
	  --after-def $(METAL_AFTER)/final.def --after-gds $(METAL_AFTER)/final.gds --report $(METAL_AFTER)/reports/metal_only.txt

# The check on a moved cell, a changed master, a removed filler and broken inputs
metal-only-test: $(SPARES)/bin1000/dir_slice/final.gds
	PYTHON_EXE=$(KLAYOUT_PYTHON) bash tests/metal_only/run.sh $(BUILD)/tests/metal_only \
	  $(SPARES)/bin1000/dir_slice/final.def $(SPARES)/bin1000/dir_slice/final.gds

# The report, count and picture scripts on each level's base layout and on faults put into copies
spare-tests: $(SPARES)/base/dir_slice/final.gds $(SPARES)/base/dir_top/final.gds
	SPARE_BOUND_UM=$(SPARE_BOUND_UM) bash tests/spares/run.sh $(BUILD)/tests/spares_slice \
	  $(SPARES)/base/dir_slice/final.def $(BUILD)/dir_slice/final.def
	SPARE_BOUND_UM=$(SPARE_BOUND_UM) bash tests/spares/run.sh $(BUILD)/tests/spares_top \
	  $(SPARES)/base/dir_top/final.def $(BUILD)/dir_top/final.def

# Islands of each level, for the run record
spare-pictures: $(SPARES)/bin1000/dir_slice/final.gds $(SPARES)/bin1000/dir_top/final.gds
	klayout -zz -r scripts/spare_picture.py -rd gds=$(SPARES)/bin1000/dir_slice/final.gds \
	  -rd layout_def=$(SPARES)/bin1000/dir_slice/final.def -rd out=runs/dir_slice_spares.png -rd width=900
	klayout -zz -r scripts/spare_picture.py -rd gds=$(SPARES)/bin1000/dir_top/final.gds \
	  -rd layout_def=$(SPARES)/bin1000/dir_top/final.def -rd out=runs/dir_top_spares.png -rd width=900

# Sign-off's timing and frozen checks of the trial, in a folder of their own
trial-timing: $(TRIAL)/final.gds
	$(SIGNOFF) run signoff/dir_slice.toml -D variant=trial -j $(SIGNOFF_JOBS) --only timing,frozen \
	  --out $(BUILD)/signoff/dir_slice-trial

# The kit's DRC deck on the windows of the nets that the trial rerouted,
# against the same windows before it
trial-drc: $(TRIAL)/final.gds
	$(KLAYOUT_PYTHON) scripts/window_drc.py --before-gds $(SPARES)/bin1000/dir_slice/final.gds --after-gds $(TRIAL)/final.gds \
	  --after-def $(TRIAL)/final.def --nets $(TRIAL)/reports/trial_nets.txt \
	  --deck $(PLATFORM_DIR)/drc/asap7.lydrc --work $(TRIAL)/window_drc | tee $(TRIAL)/reports/window_drc.txt; \
	  exit $${PIPESTATUS[0]}
