# Way retirement, a functional ECO on release 1.3's routed slice of each
# revision. The top's layouts stay release 1.3's. The Makefile no longer
# includes this file, since the flow synthesizes the way retirement with the
# slice; it runs at commit ebb2158.

RETIRE_START_base := $(SLICE)
RETIRE_START_eco940 := $(ECO_SLICE)
RETIRE_START_bin1000 := $(BIN_SLICE)
RETIRE_TOP_base := $(TOP)
RETIRE_TOP_eco940 := $(ECO_TOP)
RETIRE_TOP_bin1000 := $(BIN_TOP)
RETIRE_SDC_base := constraints/dir_slice.func.sdc
RETIRE_SDC_eco940 := constraints/dir_slice.func940.sdc
RETIRE_SDC_bin1000 := constraints/dir_slice.func1000.sdc
# Setup slack that the repair aims for on the flow's extraction: the flat
# reading lost 2.8 ps against the slice's own in release 1.3.
RETIRE_SETUP_MARGIN_PS ?= 5

# Synthesis of the changed RTL: the netlist that sign-off compares with the
# patched layouts
$(RETIRE_SYNTH)/stamps/synth.sha: FORCE
	$(call stamp,$(SLICE_RTL) tools/synth.tcl $(SLICE_SDC),$(SLICE_RTL) $(WAYS) $(SYNTH_DONT_USE) $(SYNTH_EFFORT))

$(RETIRE_SYNTH)/dir_slice.v: $(RETIRE_SYNTH)/stamps/synth.sha
	$(call synthesize_slice,$@,$(SLICE_RTL))

.PHONY: retire-synth
retire-synth: $(RETIRE_SYNTH)/dir_slice.v

# One revision: $(1) revision
define retire_revision
RETIRE_$(1) := $(RETIRE)/$(1)/dir_slice
RETIRE_ENV_$(1) = $$(SLICE_ROUTE_ENV) SDC_FILE=$$(RETIRE_SDC_$(1)) REPORTS=$(RETIRE)/$(1)/dir_slice/reports
RETIRE_FLOW_$(1) := flow/load.tcl flow/settings/dir_slice.tcl $$(RETIRE_SDC_$(1)) $(SLICE_SDC) \
	$(RETIRE)/$(1)/dir_slice/patch.tcl

$(RETIRE)/$(1)/dir_slice/patch.tcl: $$(RETIRE_START_$(1))/final.odb eco/retire_patch.py
	@mkdir -p $$(@D)/reports
	python3 eco/retire_patch.py --netlist $$(RETIRE_START_$(1))/final.v --liberty $(SLOW_LIBS) \
	  --tcl $$@ --report $$(@D)/reports/patch.txt

$(RETIRE)/$(1)/dir_slice/stamps/1_retire.sha: $(RETIRE)/$(1)/dir_slice/patch.tcl
$$(eval $$(call layout_stage,$(RETIRE)/$(1)/dir_slice,1_retire,eco/retire.tcl,$$(RETIRE_START_$(1))/final.odb,\
	$$(RETIRE_ENV_$(1)) PATCH_TCL=$(RETIRE)/$(1)/dir_slice/patch.tcl,RETIRE_FLOW_$(1)))
$$(eval $$(call layout_stage,$(RETIRE)/$(1)/dir_slice,2_repair,eco/retire_repair.tcl,$(RETIRE)/$(1)/dir_slice/1_retire.odb,\
	$$(RETIRE_ENV_$(1)) REPORT_TAG=repair REPAIR_SETUP_MARGIN_PS=$(RETIRE_SETUP_MARGIN_PS),RETIRE_FLOW_$(1)))
$$(eval $$(call layout_stage,$(RETIRE)/$(1)/dir_slice,final,flow/final.tcl,$(RETIRE)/$(1)/dir_slice/2_repair.odb,\
	$$(RETIRE_ENV_$(1)),RETIRE_FLOW_$(1)))

$(RETIRE)/$(1)/dir_slice/final.gds: $(RETIRE)/$(1)/dir_slice/final.odb flow/stream_gds.py
	$$(call stream,$(RETIRE)/$(1)/dir_slice/final.def,$$@,$(SLICE_MACRO_LEFS),,$(RETIRE)/$(1)/dir_slice/logs/gds.log)

# The patched netlist against the changed RTL
$(RETIRE)/$(1)/dir_slice/equiv/pass: $(RETIRE)/$(1)/dir_slice/final.odb
	$$(call equivalence,$(RETIRE)/$(1)/dir_slice/equiv,dir_slice,$(SLICE_RTL),WAYS=$(WAYS),$$<,,core_clk,$(SLICE_MACRO_LIBS))
	touch $$@

# Views for the top, one corner a session, from the revision's SDC
$(RETIRE)/$(1)/dir_slice/views/dir_slice.lef: $(RETIRE)/$(1)/dir_slice/final.odb flow/slice_views.tcl
	@mkdir -p $$(@D)
	$$(SLICE_LAYOUT_ENV) SDC_FILE=$$(RETIRE_SDC_$(1)) REPORTS=$(RETIRE)/$(1)/dir_slice/reports \
	INPUT_DB=$$< OUTPUT_DB=$$(@D)/views.odb VIEW=lef VIEWS=$$(@D) SDC_NO_DRIVERS=1 CLOCK_TREE_BUILT=1 \
	$$(call layout,flow/slice_views.tcl,$(RETIRE)/$(1)/dir_slice/logs/views_lef.log)

$(RETIRE)/$(1)/dir_slice/views/dir_slice_%.lib: $(RETIRE)/$(1)/dir_slice/final.odb flow/slice_views.tcl
	@mkdir -p $$(@D)
	$$(SLICE_LAYOUT_ENV) SDC_FILE=$$(RETIRE_SDC_$(1)) REPORTS=$(RETIRE)/$(1)/dir_slice/reports \
	INPUT_DB=$$< OUTPUT_DB=$$(@D)/views_$$*.odb VIEW=$$* VIEWS=$$(@D) SDC_NO_DRIVERS=1 CLOCK_TREE_BUILT=1 \
	SLOW_LIBS="$$(call corner_libs,$$*)" \
	$$(call layout,flow/slice_views.tcl,$(RETIRE)/$(1)/dir_slice/logs/views_$$*.log)

# The top keeps release 1.3's layout of the revision. Its GDS holds the
# patched slice.
$(RETIRE)/$(1)/dir_top/final.%: $$(RETIRE_TOP_$(1))/final.%
	@mkdir -p $$(@D)
	cp $$< $$@

$(RETIRE)/$(1)/dir_top/final.gds: $(RETIRE)/$(1)/dir_top/final.def $(RETIRE)/$(1)/dir_slice/final.gds \
		$(RETIRE)/$(1)/dir_slice/views/dir_slice.lef flow/stream_gds.py
	@mkdir -p $(RETIRE)/$(1)/dir_top/logs
	$$(call stream,$(RETIRE)/$(1)/dir_top/final.def,$$@,$(TOP_MACRO_LEFS) $(RETIRE)/$(1)/dir_slice/views/dir_slice.lef,\
	  $(RETIRE)/$(1)/dir_slice/final.gds,$(RETIRE)/$(1)/dir_top/logs/gds.log)

# Flops that the patch adds to and removes from the scan chains, for the
# chain walk
$(RETIRE)/$(1)/dir_slice/reports/flops_added.txt: $(RETIRE)/$(1)/dir_slice/patch.tcl
	sed -n 's/^patch_flop {\(.*\)}$$$$/\1/p' $$< > $$@
$(RETIRE)/$(1)/dir_slice/reports/flops_removed.txt: $(RETIRE)/$(1)/dir_slice/patch.tcl
	sed -n 's/^patch_remove {\(.*\)}$$$$/\1/p' $$< > $$@

.PHONY: retire-$(1) equiv-retire-$(1) touched-retire-$(1) views-retire-$(1)
views-retire-$(1): $(RETIRE)/$(1)/dir_slice/views/dir_slice.lef \
	$(foreach corner,SS TT FF,$(RETIRE)/$(1)/dir_slice/views/dir_slice_$(corner).lib)
retire-$(1): $(RETIRE)/$(1)/dir_slice/final.gds views-retire-$(1) \
	$(foreach kind,odb def v spef gds,$(RETIRE)/$(1)/dir_top/final.$(kind)) \
	$(RETIRE)/$(1)/dir_slice/reports/flops_added.txt $(RETIRE)/$(1)/dir_slice/reports/flops_removed.txt
equiv-retire-$(1): $(RETIRE)/$(1)/dir_slice/equiv/pass

# Instances that the patch and its repair touched against release 1.3's
# layout of the revision
touched-retire-$(1): $(RETIRE)/$(1)/dir_slice/final.odb
	python3 scripts/eco_touched.py $$(RETIRE_START_$(1))/final.def $(RETIRE)/$(1)/dir_slice/final.def --max-share 3 \
	  | tee $(RETIRE)/$(1)/dir_slice/reports/touched.txt
endef

$(foreach revision,$(REVISIONS),$(eval $(call retire_revision,$(revision))))

.PHONY: retire equiv-retire touched-retire
retire: $(foreach revision,$(REVISIONS),retire-$(revision)) $(RETIRE_SYNTH)/dir_slice.v
equiv-retire: $(foreach revision,$(REVISIONS),equiv-retire-$(revision))
touched-retire: $(foreach revision,$(REVISIONS),touched-retire-$(revision))

# Where the patch lies in the 1.0 GHz slice, for the run record
.PHONY: retire-picture
retire-picture: $(RETIRE)/bin1000/dir_slice/final.gds $(RETIRE)/bin1000/dir_slice/reports/flops_added.txt
	klayout -zz -r scripts/retire_picture.py -rd gds=$(RETIRE)/bin1000/dir_slice/final.gds \
	  -rd layout_def=$(RETIRE)/bin1000/dir_slice/final.def -rd flops=$(RETIRE)/bin1000/dir_slice/reports/flops_added.txt \
	  -rd out=runs/dir_slice_retire.png -rd width=900
