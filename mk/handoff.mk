# Hand-off views of the routed block. They are built from the stage that sign-off reads and never from an
# earlier one: a missing stage stops the build.

FINAL_STAGE ?= 12_eco
STAGE = $(FLOW_DIR)/$(FINAL_STAGE)
STAGE_FILES = $(STAGE).odb $(STAGE).def $(STAGE).v $(STAGE).spef
HANDOFF_DIR := $(BUILD)/handoff
HANDOFF_CORNERS := ss tt ff
corner_ss := slow
corner_tt := typical
corner_ff := fast

# files that sign-off judges, and its bump feed points
READ_SIGNOFF = import tomllib; config = tomllib.load(open("$(SIGNOFF_CONFIG)", "rb")); build = config["vars"]["build"];
SIGNOFF_DEF = $(shell python3 -c '$(READ_SIGNOFF) print(config["files"]["def"].replace("$$build", build))')
SIGNOFF_GDS = $(shell python3 -c '$(READ_SIGNOFF) print(config["files"]["gds"].replace("$$build", build))')
BUMPS = $(shell python3 -c '$(READ_SIGNOFF) print(*(f"{net} {layer} {x} {y}" for net, points in config["power"]["sources"].items() for layer, x, y in points))')

# Largest difference allowed between the model's slack and the flat block's at any interface port, corner and
# arc. The model reads its arcs from tables indexed by the port's slew and load, so it may differ from the flat
# timing by interpolation alone, which stays under a picosecond here. 2 ps is a quarter of the hold uncertainty
# that the top adds at the block's ports.
MODEL_TOLERANCE_PS := 2

HANDOFF_COPIES := $(HANDOFF_DIR)/dru.odb $(HANDOFF_DIR)/dru.def $(HANDOFF_DIR)/dru.gds
HANDOFF_SPEFS := $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/dru_$(corner).spef)
HANDOFF_SDCS := $(foreach mode,func shift,$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/dru_$(mode)_$(corner).sdc))
HANDOFF_LIBS := $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/dru_$(corner).lib)
HANDOFF_NETLISTS := $(HANDOFF_DIR)/dru.v $(HANDOFF_DIR)/dru_physical.v
HANDOFF_VIEWS := $(HANDOFF_COPIES) $(HANDOFF_NETLISTS) $(HANDOFF_SPEFS) $(HANDOFF_SDCS) $(HANDOFF_DIR)/dru.lef $(HANDOFF_LIBS)
MODEL_REPORTS := $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/model_$(corner)/compare.rpt)
COMMITTED_VIEWS := views/dru.lef $(foreach corner,$(HANDOFF_CORNERS),views/dru_$(corner).lib)

export HANDOFF_DIR
export MODEL_TOLERANCE_PS

.PHONY: handoff views check-views check-views-case

handoff: $(HANDOFF_VIEWS) $(HANDOFF_DIR)/model_compare.rpt
	@$(VIEW_CHECK) --lef $(HANDOFF_DIR)/dru.lef $(addprefix --liberty ,$(HANDOFF_LIBS))
	@python3 scripts/handoff_manifest.py --dir $(HANDOFF_DIR) --stage $(FINAL_STAGE) --config $(SIGNOFF_CONFIG) --compare $(HANDOFF_DIR)/model_compare.rpt \
	  --committed $(COMMITTED_VIEWS) > doc/handoff.rst.new || grep -q '^Timing models against the flat block' doc/handoff.rst.new \
	  || { echo "FAIL handoff: no manifest"; exit 1; }
	@mv doc/handoff.rst.new doc/handoff.rst
	@echo "manifest: doc/handoff.rst"
	@for view in $(COMMITTED_VIEWS); do cmp -s $$view $(HANDOFF_DIR)/$$(basename $$view) || echo "$$view differs from the one just built: make views"; done
	@if grep '^FAIL' $(HANDOFF_DIR)/model_compare.rpt; then echo "FAIL handoff: a timing model differs from the flat block"; exit 1; fi

# the small views are committed; sign-off compares them with the ones just built
views: $(HANDOFF_DIR)/dru.lef $(HANDOFF_LIBS)
	@mkdir -p views
	cp $^ views/

# Inputs: the stage's files must exist and be the ones that sign-off reads, and the GDS must be no older than
# the stage's DEF. Every later step reads the copies, so that a run of the flow meanwhile can't mix two layouts.
$(HANDOFF_DIR)/inputs.sha: FORCE
	@for file in $(STAGE_FILES) $(SIGNOFF_GDS); do \
	  [ -f $$file ] || { echo "FAIL handoff: $$file is missing; FINAL_STAGE=$(FINAL_STAGE) names no routed stage"; exit 1; }; done
	@[ "$(SIGNOFF_DEF)" = "$(STAGE).def" ] || { echo "FAIL handoff: sign-off reads $(SIGNOFF_DEF), not $(STAGE).def"; exit 1; }
	@[ ! $(SIGNOFF_GDS) -ot $(STAGE).def ] || { echo "FAIL handoff: $(SIGNOFF_GDS) is older than $(STAGE).def"; exit 1; }
	$(call stamp,$(STAGE_FILES) $(SIGNOFF_GDS) $(FUNC_SDC) $(SHIFT_SDC) flow/settings.tcl $(SIGNOFF_CONFIG),$(FINAL_STAGE))

$(HANDOFF_COPIES): $(HANDOFF_DIR)/dru.%: $(HANDOFF_DIR)/inputs.sha
	cp $(if $(filter gds,$*),$(SIGNOFF_GDS),$(STAGE).$*) $@

# Parasitics with sign-off's extraction rules and the platform's via resistances. The kit's rules hold one
# model, so the three corners get the same extraction, as in sign-off. The layout tool's own extraction read
# about 7% more capacitance from the same rules, so OpenROAD extracts.
$(HANDOFF_SPEFS) &: $(HANDOFF_DIR)/dru.def flow/handoff_extract.tcl
	@echo "flow/handoff_extract.tcl > $(HANDOFF_DIR)/extract.log"
	@HANDOFF_LEFS="$(GDS_LEFS)" HANDOFF_DEF=$(HANDOFF_DIR)/dru.def HANDOFF_SPEFS="$(HANDOFF_SPEFS)" \
	  openroad -no_init -no_splash -threads 4 -exit flow/handoff_extract.tcl > $(HANDOFF_DIR)/extract.log 2>&1 \
	  || { tail -20 $(HANDOFF_DIR)/extract.log; exit 1; }

# each mode's constraints as sign-off's timer reads them, one corner a session
$(HANDOFF_DIR)/dru_func_%.sdc $(HANDOFF_DIR)/dru_shift_%.sdc &: $(HANDOFF_DIR)/dru_%.spef flow/handoff_sdc.tcl
	@for mode in func shift; do \
	  log=$(HANDOFF_DIR)/sdc_$${mode}_$*.log; echo "flow/handoff_sdc.tcl $$mode $* > $$log"; \
	  HANDOFF_CORNER=$(corner_$*) HANDOFF_LEFS="$(GDS_LEFS)" HANDOFF_DEF=$(HANDOFF_DIR)/dru.def HANDOFF_SPEF=$< \
	  HANDOFF_SDC=constraints/$$mode.sdc HANDOFF_OUT=$(HANDOFF_DIR)/dru_$${mode}_$*.sdc \
	  openroad -no_init -no_splash -threads 4 -exit flow/handoff_sdc.tcl > $$log 2>&1 || { tail -20 $$log; exit 1; }; \
	done

# netlists and abstract
$(HANDOFF_NETLISTS) $(HANDOFF_DIR)/dru.lef &: $(HANDOFF_DIR)/dru.odb flow/handoff_views.tcl
	@echo "flow/handoff_views.tcl > $(HANDOFF_DIR)/views.log"
	@HANDOFF_DB=$(HANDOFF_DIR)/dru.odb HANDOFF_BUMPS="$(BUMPS)" $(LAYOUT_TOOL) flow/handoff_views.tcl > $(HANDOFF_DIR)/views.log 2>&1 \
	  || { tail -20 $(HANDOFF_DIR)/views.log; exit 1; }

# Timing model of each corner in a session of its own, then the model alone against the flat block's slack.
$(HANDOFF_DIR)/dru_%.lib: $(HANDOFF_DIR)/dru_%.spef $(HANDOFF_DIR)/dru.odb flow/handoff_model.tcl
	@mkdir -p $(HANDOFF_DIR)/model_$*
	@echo "flow/handoff_model.tcl $* > $(HANDOFF_DIR)/model_$*/model.log"
	@HANDOFF_CORNER=$(corner_$*) HANDOFF_DB=$(HANDOFF_DIR)/dru.odb HANDOFF_SPEF=$< MODEL_DIR=$(HANDOFF_DIR)/model_$* \
	  $(LAYOUT_TOOL) flow/handoff_model.tcl > $(HANDOFF_DIR)/model_$*/model.log 2>&1 || { tail -20 $(HANDOFF_DIR)/model_$*/model.log; exit 1; }

# A comparison that finds a difference still writes its report, so that the manifest can give it; the handoff
# target fails on it at the end. One that stops without a report fails here.
$(HANDOFF_DIR)/model_%/compare.rpt: $(HANDOFF_DIR)/dru_%.lib flow/handoff_compare.tcl
	@echo "flow/handoff_compare.tcl $* > $(HANDOFF_DIR)/model_$*/compare.log"
	@rm -f $@
	@HANDOFF_CORNER=$(corner_$*) MODEL_DIR=$(HANDOFF_DIR)/model_$* \
	  $(LAYOUT_TOOL) flow/handoff_compare.tcl > $(HANDOFF_DIR)/model_$*/compare.log 2>&1 || tail -3 $(HANDOFF_DIR)/model_$*/compare.log
	@grep -q 'model against flat at' $@ || { tail -30 $(HANDOFF_DIR)/model_$*/compare.log; echo "FAIL handoff: no comparison at $*"; exit 1; }

$(HANDOFF_DIR)/model_compare.rpt: $(MODEL_REPORTS)
	@cat $^ > $@
	@cat $@

# Pins, directions, bus widths, layers and sides of the committed LEF and Liberty against the RTL's ports.
VIEW_CHECK = python3 scripts/check_views.py --rtl rtl/dru.sv --package rtl/dru_pkg.sv

check-views:
	@$(VIEW_CHECK) --lef views/dru.lef $(addprefix --liberty ,$(filter %.lib,$(COMMITTED_VIEWS)))

# the committed views with a pin moved to the wrong edge, a bus bit dropped and an output turned into an input
VIEW_CASE_DIR = $(BUILD)/checks/bad_views

check-views-case:
	@mkdir -p $(VIEW_CASE_DIR)
	@sed -f tests/cases/bad_views_lef.sed views/dru.lef > $(VIEW_CASE_DIR)/dru.lef
	@sed -f tests/cases/bad_views_lib.sed views/dru_ss.lib > $(VIEW_CASE_DIR)/dru_ss.lib
	@if $(VIEW_CHECK) --lef $(VIEW_CASE_DIR)/dru.lef --liberty $(VIEW_CASE_DIR)/dru_ss.lib > $(VIEW_CASE_DIR)/check.txt; then \
	  cat $(VIEW_CASE_DIR)/check.txt; echo "FAIL: check_views.py passed views with faults"; exit 1; fi
	@grep -q 'FAIL lef sides: axi_rvalid on north, expected west' $(VIEW_CASE_DIR)/check.txt && echo "PASS $@: the expected failure is reported (lef sides: axi_rvalid on north, expected west)"
	@grep -q 'FAIL lef bus widths: xlat_rsp_tag has bits 0 to 2, expected 4 bits' $(VIEW_CASE_DIR)/check.txt && echo "PASS $@: the expected failure is reported (lef bus widths: xlat_rsp_tag has bits 0 to 2, expected 4 bits)"
	@grep -q 'FAIL dru_ss.lib directions: desc_ready is input, expected output' $(VIEW_CASE_DIR)/check.txt && echo "PASS $@: the expected failure is reported (dru_ss.lib directions: desc_ready is input, expected output)"
