# Synthesis, layout and equivalence tools of this project, and how each is run

THREADS := 8

# gatesyn
SYNTH_TOOL := gatesyn
SYNTH_EFFORT ?= medium
synthesize = $(SYNTH_TOOL) --run-record $(1)/run.json tools/synth.tcl > $(1)/synth.log 2>&1

# laypnr, with OpenROAD's commands
LAYOUT_TOOL := laypnr
# The hook holds laypnr's own options for the layout scripts
LAYOUT_HOOK := tools/hooks/layout.tcl
layout = LAYOUT_HOOK=$(LAYOUT_HOOK) $(LAYOUT_TOOL) -threads $(THREADS) -no_splash -no_init -exit -log $(2) $(1) > /dev/null 2>&1 \
	|| { tail -30 $(2); exit 1; }; tools/check_log.sh $(2)

# OpenROAD for pictures, which laypnr does not draw
PICTURE_TOOL := openroad

# eqcheck
EQUIV_TOOL := eqcheck

# Equivalence of a layout's netlist with the RTL: $(1) work folder, $(2) top,
# $(3) RTL files, or a netlist of library cells, $(4) parameters, $(5) layout
# database, $(6) synthesis stages (none for a netlist), $(7) clocks, $(8) macro
# views. Scan outputs are taken off both sides and scan_en is held low.
# eqcheck refuses paths through a symbolic link, so it runs in the real folder.
define equivalence
rm -rf $(1) && mkdir -p $(1)/in
$(SYNTH_TOOL) ref --top $(2) $(foreach lib,$(SLOW_LIBS) $(8),--lib $(lib)) $(foreach parameter,$(4),-G $(parameter)) \
	--remove-port scan_out --findings $(1)/in/findings.txt -o $(1)/in/ref.v $(3) > $(1)/ref.log 2>&1 || { tail -20 $(1)/ref.log; exit 1; }
INPUT_DB=$(5) OUTPUT_NETLIST=$(1)/in/net.v $(LAYOUT_TOOL) -no_splash -no_init -exit -log $(1)/netlist.log tools/eqcheck_netlist.tcl > /dev/null 2>&1 \
	|| { tail -20 $(1)/netlist.log; exit 1; }
$(if $(6),cp -r $(6) $(1)/in/stages)
{ echo "input_paths:"; \
  echo "  - ['in/ref.v', 'in/ref.v.boxes']"; \
  echo "  - ['in/net.v', 'in/ref.v.boxes']"; \
  echo "verilog_design1_top: '$(2)'"; \
  echo "verilog_design2_top: '$(2)'"; \
  echo "liberty_files: [$(subst $(eval) ,$(comma) ,$(foreach lib,$(SLOW_LIBS) $(8),'$(lib)'))]"; \
  echo "mode: replace"; \
  echo "golden_x: free"; \
  echo "coarse_cells: true"; \
  echo "clock: [$(subst $(eval) ,$(comma) ,$(7))]"; \
  $(if $(word 2,$(7)),echo "control_rule: off";) \
  echo "constants: {scan_en: 0}"; \
  $(if $(6),echo "hints: ['in/stages']";) \
  echo "threads: $(THREADS)"; \
  echo "budget_wall_s: 3600"; \
  echo "report_json: 'report.json'"; } > $(1)/job.yaml
cd $$(realpath $(1)) && $(EQUIV_TOOL) --config job.yaml > eqcheck.log 2>&1; status=$$?; \
	tail -5 eqcheck.log; exit $$status
endef
comma := ,

# The equivalence target under the checker's own name
.PHONY: eqcheck-slice
eqcheck-slice: equiv-slice
