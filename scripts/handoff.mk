# Hand-off views of each revision, included by the Makefile

.PHONY: handoff
REVISIONS ?= base eco940
HANDOFF := $(BUILD)/handoff
HANDOFF_THREADS := 4
HANDOFF_CORNERS := SS TT FF
HANDOFF_MODES := func shift
HANDOFF_LEVELS := dir_slice dir_top
HANDOFF_TIMER := sta -threads $(HANDOFF_THREADS) -no_splash -no_init -exit
HANDOFF_READER := openroad -threads $(HANDOFF_THREADS) -no_splash -no_init -exit
HANDOFF_VIEWER := klayout -zz -r

# The hand-off timing must repeat the sign-off run's worst slack at every
# corner within this many ps. Sign-off picks the port budgets' reference
# register at each corner on its own, while the hand-off SDC holds one for
# all corners, and on the base slice that moved the fast corner by 1.2 ps.
HANDOFF_SLACK_TOLERANCE := 2.0

# The kit ships its SRAMs as abstracts only, so their GDS cells stay empty.
HANDOFF_NO_LAYOUT := fakeram_* fakeregfile_*

# Inputs of each revision
handoff_build.base := $(SPARES)/base
handoff_build.eco940 := $(SPARES)/eco940
handoff_build.bin1000 := $(SPARES)/bin1000
handoff_func.base := func
handoff_func.eco940 := func940
handoff_func.bin1000 := func1000
handoff_stage.base := spare cells on the final stage of the layout flow
handoff_stage.eco940 := spare cells on the final round of the timing ECO
handoff_stage.bin1000 := spare cells on round 2 of the timing ECO

handoff_inputs = $(foreach level,$(HANDOFF_LEVELS),$(handoff_build.$(1))/$(level)/final.odb \
	$(handoff_build.$(1))/$(level)/final.gds) $(handoff_build.$(1))/dir_slice/views/dir_slice.lef \
	$(foreach corner,$(HANDOFF_CORNERS),$(handoff_build.$(1))/dir_slice/views/dir_slice_$(corner).lib)

# The top is laid out against its revision's slice views.
handoff_env = $(if $(filter dir_slice,$(2)),$(SLICE_ROUTE_ENV),\
	$(subst $(SLICE)/views/,$(handoff_build.$(1))/dir_slice/views/,$(TOP_ROUTE_ENV)))
handoff_macro_libs = $(if $(filter dir_slice,$(2)),$(SLICE_MACRO_LIBS),$(TOP_MACRO_LIBS))
handoff_macro_lefs = $(if $(filter dir_slice,$(2)),$(SLICE_MACRO_LEFS),$(TOP_MACRO_LEFS) $(HANDOFF)/$(1)/dir_slice/dir_slice.lef)
handoff_sdc_source = constraints/$(2).$(if $(filter func,$(3)),$(handoff_func.$(1)),$(3)).sdc
handoff_slice_views = $(if $(filter dir_top,$(2)),$(handoff_build.$(1))/dir_slice/views/dir_slice.lef \
	$(foreach corner,$(HANDOFF_CORNERS),$(handoff_build.$(1))/dir_slice/views/dir_slice_$(corner).lib))

# A read-back passes only on its own PASS line; its log is kept either way.
handoff_read = $(1) > $(2) 2>&1; status=$$?; grep -E '^(PASS|FAIL|fail:) ' $(2); \
	if [ $$status -ne 0 ] || ! grep -q '^PASS ' $(2); then echo "read-back failed: $(2)"; exit 1; fi; \
	grep '^PASS ' $(2) > $@

# The hand-off sessions keep to their own thread count, without passing it on
# to the layout stages that they depend on.
$(HANDOFF)/%: private THREADS := $(HANDOFF_THREADS)

# One revision: its inputs first, so that a missing one is named, then its views
define handoff_revision
.PHONY: handoff-$(1)
handoff: handoff-$(1)
handoff-$(1):
	@$$(MAKE) -f $$(firstword $$(MAKEFILE_LIST)) --no-print-directory $$(call handoff_inputs,$(1)) || { \
	  echo "make handoff: the inputs of revision $(1) could not be made, and these are missing:"; \
	  for file in $$(call handoff_inputs,$(1)); do test -e $$$$file || echo "  $$$$file"; done; exit 1; }
	@$$(MAKE) -f $$(firstword $$(MAKEFILE_LIST)) --no-print-directory $(HANDOFF)/$(1)/manifest.json
endef

# One level of a revision: $(1) revision, $(2) level
define handoff_level
handoff_files.$(1) += $(2)/$(2).odb $(2)/$(2).def $(2)/$(2).gds $(2)/$(2).v $(2)/$(2).pg.v \
	$(foreach corner,$(HANDOFF_CORNERS),$(2)/$(2)_$(corner).spef) \
	$(foreach mode,$(HANDOFF_MODES),$(2)/$(2).$(mode).sdc)
handoff_checks.$(1) += checks/$(2).gds.pass checks/$(2).pg.pass $(foreach corner,$(HANDOFF_CORNERS),checks/$(2)_$(corner).spef.pass) \
	$(foreach mode,$(HANDOFF_MODES),checks/$(2).$(mode).sdc.pass checks/$(2).$(mode).timing.pass)
handoff_runs.$(1) += --run $(2) $(BUILD)/signoff/$(2)-$(1)/report.json
handoff_entries.$(1) += \
	--entry $(2)/$(2).odb $(2) '$(handoff_stage.$(1))' $(handoff_build.$(1))/$(2)/final.odb \
	--entry $(2)/$(2).def $(2) '$(handoff_stage.$(1))' $(handoff_build.$(1))/$(2)/final.def \
	--entry $(2)/$(2).gds $(2) 'GDS merge, flow/stream_gds.py' $(handoff_build.$(1))/$(2)/final.gds \
	--entry $(2)/$(2).v $(2) 'hand-off netlist session, scripts/handoff_netlist.tcl' $(handoff_build.$(1))/$(2)/final.odb \
	--entry $(2)/$(2).pg.v $(2) 'hand-off netlist session, scripts/handoff_netlist.tcl' $(handoff_build.$(1))/$(2)/final.odb \
	$(foreach corner,$(HANDOFF_CORNERS),--entry $(2)/$(2)_$(corner).spef $(2) \
	  'sign-off run $(2)-$(1)' $(BUILD)/signoff/$(2)-$(1)/parasitics/$(corner).spef) \
	$(foreach mode,$(HANDOFF_MODES),--entry $(2)/$(2).$(mode).sdc $(2) \
	  'hand-off timing session, scripts/handoff_sdc.tcl' $(call handoff_sdc_source,$(1),$(2),$(mode))) \
	--entry checks/$(2).gds.pass $(2) 'GDS read-back, scripts/handoff_gds.py' $(2)/$(2).gds \
	--entry checks/$(2).pg.pass $(2) 'LVS netlist read-back, scripts/handoff_pg_netlist.tcl' $(2)/$(2).pg.v \
	$(foreach corner,$(HANDOFF_CORNERS),--entry checks/$(2)_$(corner).spef.pass $(2) \
	  'SPEF provenance, scripts/handoff_check.py' $(BUILD)/signoff/$(2)-$(1)/report.json) \
	$(foreach mode,$(HANDOFF_MODES),--entry checks/$(2).$(mode).sdc.pass $(2) \
	  'SDC check, scripts/handoff_check.py' $(2)/$(2).$(mode).sdc \
	  --entry checks/$(2).$(mode).timing.pass $(2) 'timing read-back, scripts/handoff_timing.tcl' $(2)/$(2).v)

$(HANDOFF)/$(1)/$(2)/$(2).odb: $(handoff_build.$(1))/$(2)/final.odb
	@mkdir -p $$(@D)
	cp $$< $$@

$(HANDOFF)/$(1)/$(2)/$(2).def: $(handoff_build.$(1))/$(2)/final.odb
	@mkdir -p $$(@D)
	cp $(handoff_build.$(1))/$(2)/final.def $$@

$(HANDOFF)/$(1)/$(2)/$(2).gds: $(handoff_build.$(1))/$(2)/final.gds
	@mkdir -p $$(@D)
	cp $$< $$@

$(HANDOFF)/$(1)/$(2)/$(2).v $(HANDOFF)/$(1)/$(2)/$(2).pg.v &: $(handoff_build.$(1))/$(2)/final.odb \
		scripts/handoff_netlist.tcl $(call handoff_slice_views,$(1),$(2))
	@mkdir -p $$(@D) $(HANDOFF)/$(1)/logs
	$(call handoff_env,$(1),$(2)) INPUT_DB=$(handoff_build.$(1))/$(2)/final.odb \
	OUTPUT_NETLIST=$(HANDOFF)/$(1)/$(2)/$(2).v OUTPUT_PG_NETLIST=$(HANDOFF)/$(1)/$(2)/$(2).pg.v \
	$$(call layout,scripts/handoff_netlist.tcl,$(HANDOFF)/$(1)/logs/$(2).netlist.log)

# Parasitics come from the level's sign-off run, which must have read this
# very layout, and at the top these very slice views.
$(HANDOFF)/$(1)/$(2)/$(2)_%.spef $(HANDOFF)/$(1)/checks/$(2)_%.spef.pass &: \
		$(handoff_build.$(1))/$(2)/final.odb scripts/handoff_check.py \
		$(wildcard $(BUILD)/signoff/$(2)-$(1)/report.json $(BUILD)/signoff/$(2)-$(1)/parasitics/*.spef) \
		$(call handoff_slice_views,$(1),$(2))
	@mkdir -p $$(@D) $(HANDOFF)/$(1)/logs $(HANDOFF)/$(1)/checks
	python3 scripts/handoff_check.py spef --report $(BUILD)/signoff/$(2)-$(1)/report.json --design $(2) \
	--def $(handoff_build.$(1))/$(2)/final.def $(addprefix --view ,$(call handoff_slice_views,$(1),$(2))) \
	--spef $(BUILD)/signoff/$(2)-$(1)/parasitics/$$*.spef --to $(HANDOFF)/$(1)/$(2)/$(2)_$$*.spef > $(HANDOFF)/$(1)/logs/$(2)_$$*.spef.log 2>&1 \
	|| { cat $(HANDOFF)/$(1)/logs/$(2)_$$*.spef.log; exit 1; }
	grep '^PASS ' $(HANDOFF)/$(1)/logs/$(2)_$$*.spef.log > $(HANDOFF)/$(1)/checks/$(2)_$$*.spef.pass

$(HANDOFF)/$(1)/checks/$(2).gds.pass: $(HANDOFF)/$(1)/$(2)/$(2).gds $(HANDOFF)/$(1)/$(2)/$(2).def \
		scripts/handoff_gds.py
	@mkdir -p $$(@D) $(HANDOFF)/$(1)/logs
	@$$(call handoff_read,$(HANDOFF_VIEWER) scripts/handoff_gds.py -rd gds=$$< \
	-rd layout_def=$(HANDOFF)/$(1)/$(2)/$(2).def -rd top=$(2) -rd no_layout="$(HANDOFF_NO_LAYOUT)" \
	$(if $(filter dir_top,$(2)),-rd layouts=dir_slice),$(HANDOFF)/$(1)/logs/$(2).gds.log)

$(HANDOFF)/$(1)/checks/$(2).pg.pass: $(HANDOFF)/$(1)/$(2)/$(2).pg.v $(HANDOFF)/$(1)/$(2)/$(2).def \
		$(call handoff_macro_lefs,$(1),$(2)) scripts/handoff_pg_netlist.tcl
	@mkdir -p $$(@D) $(HANDOFF)/$(1)/logs
	@$$(call handoff_read,DESIGN=$(2) TECH_LEF=$(TECH_LEF) CELL_LEFS="$(CELL_LEFS)" \
	MACRO_LEFS="$(call handoff_macro_lefs,$(1),$(2))" NETLIST=$$< DEF=$(HANDOFF)/$(1)/$(2)/$(2).def \
	$(HANDOFF_READER) scripts/handoff_pg_netlist.tcl,$(HANDOFF)/$(1)/logs/$(2).pg.log)

$(foreach mode,$(HANDOFF_MODES),$(eval $(call handoff_mode,$(1),$(2),$(mode))))
endef

# One mode of a level: $(1) revision, $(2) level, $(3) mode
define handoff_mode
$(HANDOFF)/$(1)/$(2)/$(2).$(3).sdc $(HANDOFF)/$(1)/checks/$(2).$(3).sdc.pass &: \
		$(handoff_build.$(1))/$(2)/final.odb scripts/handoff_sdc.tcl \
		$(call handoff_sdc_source,$(1),$(2),$(3)) constraints/$(2).sdc constraints/derates.sdc \
		scripts/handoff_check.py $(call handoff_slice_views,$(1),$(2))
	@mkdir -p $$(@D) $(HANDOFF)/$(1)/logs $(HANDOFF)/$(1)/checks
	$(call handoff_env,$(1),$(2)) INPUT_DB=$(handoff_build.$(1))/$(2)/final.odb \
	SDC_FILE=$(call handoff_sdc_source,$(1),$(2),$(3)) OUTPUT_SDC=$(HANDOFF)/$(1)/$(2)/$(2).$(3).sdc \
	$$(call layout,scripts/handoff_sdc.tcl,$(HANDOFF)/$(1)/logs/$(2).$(3).sdc.log)
	python3 scripts/handoff_check.py sdc $(HANDOFF)/$(1)/$(2)/$(2).$(3).sdc > $(HANDOFF)/$(1)/logs/$(2).$(3).sdc_check.log 2>&1 \
	|| { cat $(HANDOFF)/$(1)/logs/$(2).$(3).sdc_check.log; exit 1; }
	grep '^PASS ' $(HANDOFF)/$(1)/logs/$(2).$(3).sdc_check.log > $(HANDOFF)/$(1)/checks/$(2).$(3).sdc.pass

$(HANDOFF)/$(1)/checks/$(2).$(3).timing.pass: $(HANDOFF)/$(1)/$(2)/$(2).v $(HANDOFF)/$(1)/$(2)/$(2).$(3).sdc \
		$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/$(1)/$(2)/$(2)_$(corner).spef) \
		$(if $(filter dir_top,$(2)),$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/$(1)/dir_slice/dir_slice_$(corner).lib)) \
		$(wildcard $(BUILD)/signoff/$(2)-$(1)/report.json) scripts/handoff_timing.tcl
	@mkdir -p $$(@D) $(HANDOFF)/$(1)/logs
	@$$(call handoff_read,WORK=$(BUILD)/handoff-work/$(1) DESIGN=$(2) MODE=$(3) NETLIST=$(HANDOFF)/$(1)/$(2)/$(2).v SDC=$(HANDOFF)/$(1)/$(2)/$(2).$(3).sdc \
	SPEF=$(HANDOFF)/$(1)/$(2)/$(2)_CORNER.spef SIGNOFF_REPORT=$(BUILD)/signoff/$(2)-$(1)/report.json \
	SLACK_TOLERANCE=$(HANDOFF_SLACK_TOLERANCE) \
	$(foreach corner,$(HANDOFF_CORNERS),LIBS_$(corner)="$(call corner_libs,$(corner)) $(call handoff_macro_libs,$(1),$(2)) \
	  $(if $(filter dir_top,$(2)),$(HANDOFF)/$(1)/dir_slice/dir_slice_$(corner).lib)") \
	$(HANDOFF_TIMER) scripts/handoff_timing.tcl,$(HANDOFF)/$(1)/logs/$(2).$(3).timing.log)
endef

# The slice abstract of a revision, and its read-back
define handoff_abstract
handoff_files.$(1) += dir_slice/dir_slice.lef $(foreach corner,$(HANDOFF_CORNERS),dir_slice/dir_slice_$(corner).lib)
handoff_checks.$(1) += checks/dir_slice.abstract.pass
handoff_entries.$(1) += \
	--entry dir_slice/dir_slice.lef dir_slice 'views-slice, flow/slice_views.tcl' \
	  $(handoff_build.$(1))/dir_slice/views/dir_slice.lef \
	$(foreach corner,$(HANDOFF_CORNERS),--entry dir_slice/dir_slice_$(corner).lib dir_slice \
	  'views-slice, flow/slice_views.tcl, one corner a session' $(handoff_build.$(1))/dir_slice/views/dir_slice_$(corner).lib) \
	--entry checks/dir_slice.abstract.pass dir_slice 'abstract read-back, scripts/handoff_abstract.tcl' dir_slice/dir_slice.lef

$(HANDOFF)/$(1)/dir_slice/dir_slice.lef: $(handoff_build.$(1))/dir_slice/views/dir_slice.lef
	@mkdir -p $$(@D)
	cp $$< $$@

$(HANDOFF)/$(1)/dir_slice/dir_slice_%.lib: $(handoff_build.$(1))/dir_slice/views/dir_slice_%.lib
	@mkdir -p $$(@D)
	cp $$< $$@

$(HANDOFF)/$(1)/checks/dir_slice.abstract.pass: $(HANDOFF)/$(1)/dir_slice/dir_slice.lef \
		$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/$(1)/dir_slice/dir_slice_$(corner).lib) \
		$(HANDOFF)/$(1)/dir_slice/dir_slice.def scripts/handoff_abstract.tcl
	@mkdir -p $$(@D) $(HANDOFF)/$(1)/logs
	@$$(call handoff_read,DESIGN=dir_slice TECH_LEF=$(TECH_LEF) LEF=$$< DEF=$(HANDOFF)/$(1)/dir_slice/dir_slice.def \
	CORNERS="$(HANDOFF_CORNERS)" LIB=$(HANDOFF)/$(1)/dir_slice/dir_slice_CORNER.lib \
	$(HANDOFF_READER) scripts/handoff_abstract.tcl,$(HANDOFF)/$(1)/logs/dir_slice.abstract.log)
endef

# The manifest comes last, once every view is made and read back.
define handoff_manifest
$(HANDOFF)/$(1)/manifest.json: $(addprefix $(HANDOFF)/$(1)/,$(handoff_files.$(1)) $(handoff_checks.$(1))) \
		scripts/handoff_manifest.py
	python3 scripts/handoff_manifest.py --revision $(1) --root $(HANDOFF)/$(1) $(handoff_runs.$(1)) \
	$(handoff_entries.$(1)) --out $$@
endef

# The checks themselves, on good and bad inputs
.PHONY: handoff-test
handoff-test:
	tests/handoff/run.sh $(HANDOFF)/test

$(foreach revision,$(REVISIONS),\
	$(eval $(call handoff_revision,$(revision)))\
	$(foreach level,$(HANDOFF_LEVELS),$(eval $(call handoff_level,$(revision),$(level))))\
	$(eval $(call handoff_abstract,$(revision)))\
	$(eval $(call handoff_manifest,$(revision))))
