# synthesis and placement with gatesyn and laypnr, from the repository's root

PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
BUILD ?= build
DESIGN_JSON ?= design.json
NUM_STREAMS ?= 16

SYNTH_DIR := $(BUILD)/synth
FLOW_DIR := $(BUILD)/flow
FUNC_SDC := constraints/func.sdc
SHIFT_SDC := constraints/shift.sdc

export PLATFORM_DIR
export FLOW_DIR
export NETLIST := $(SYNTH_DIR)/dru.v
export SDC_FILE := $(FUNC_SDC)
export SHIFT_SDC_FILE := $(SHIFT_SDC)

LAYOUT_TOOL := laypnr -exit
GATESYN := gatesyn

# A stamp holds the hashes of a stage's inputs and settings. It is rewritten only when they change, so a stage
# reruns on a change of content and not on a new date alone.
define stamp
	@mkdir -p $(@D)
	@{ sha256sum $(1); echo '$(2)'; } > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv $@.new $@; echo "inputs changed: $@"; fi
endef

# tool run; on a failure the log's end is shown
define run
	@echo "$(2) > $(3)"
	@$(1) $(2) > $(3) 2>&1 || { tail -30 $(3); exit 1; }
endef

.PHONY: synth floorplan place cts route eco gds groute ci-flow eq flow-clean FORCE

# synthesis

$(SYNTH_DIR)/files.f: $(DESIGN_JSON) FORCE
	@mkdir -p $(@D)
	@python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["files"]))' $(DESIGN_JSON) > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv $@.new $@; fi

$(SYNTH_DIR)/inputs.sha: $(SYNTH_DIR)/files.f FORCE
	$(call stamp,$(SYNTH_DIR)/files.f $$(cat $(SYNTH_DIR)/files.f) tools/synth.tcl $(FUNC_SDC),NUM_STREAMS=$(NUM_STREAMS) $(shell $(GATESYN) --version))

$(SYNTH_DIR)/dru.v: $(SYNTH_DIR)/inputs.sha
	$(call run,$(GATESYN),tools/synth.tcl $(SYNTH_DIR)/files.f $(SYNTH_DIR) $(NUM_STREAMS) $(FUNC_SDC),$(SYNTH_DIR)/synth.log)
	@grep -E 'FLOW-040|^cells|^area|^worst slack|^vt mix' $(SYNTH_DIR)/synth.log

synth: $(SYNTH_DIR)/dru.v

# layout stages: each reads the database of the one before

FLOW_SETTINGS := flow/settings.tcl $(FUNC_SDC)

# stage, previous stamp, previous database, script, further inputs, further settings
define flow_stage
$(FLOW_DIR)/$(1).sha: $(2) $(3) flow/$(4).tcl $(5) $(FLOW_SETTINGS) FORCE
	$$(call stamp,$(2) flow/$(4).tcl $(5) $(FLOW_SETTINGS),$$(strip $$(shell laypnr --version) $(6)))

$(FLOW_DIR)/$(1).odb: $(FLOW_DIR)/$(1).sha
	$$(call run,$(LAYOUT_TOOL),flow/$(4).tcl,$(FLOW_DIR)/$(1).log)
endef

$(eval $(call flow_stage,1_floorplan,$(SYNTH_DIR)/inputs.sha,$(SYNTH_DIR)/dru.v,floorplan))
$(eval $(call flow_stage,2_tapcell,$(FLOW_DIR)/1_floorplan.sha,$(FLOW_DIR)/1_floorplan.odb,tapcell))
$(eval $(call flow_stage,3_pdn,$(FLOW_DIR)/2_tapcell.sha,$(FLOW_DIR)/2_tapcell.odb,pdn))
$(eval $(call flow_stage,4_scan,$(FLOW_DIR)/3_pdn.sha,$(FLOW_DIR)/3_pdn.odb,scan_insert))
$(eval $(call flow_stage,5_global_place,$(FLOW_DIR)/4_scan.sha,$(FLOW_DIR)/4_scan.odb,global_place))
$(eval $(call flow_stage,6_scan_stitch,$(FLOW_DIR)/5_global_place.sha,$(FLOW_DIR)/5_global_place.odb,scan_stitch))
$(eval $(call flow_stage,7_detail_place,$(FLOW_DIR)/6_scan_stitch.sha,$(FLOW_DIR)/6_scan_stitch.odb,detail_place))

# Timing repair at placement. The hook holds the layout tool's own settings that aim the repair at sign-off.
export REPAIR_HOOK := tools/laypnr/repair_aim.tcl
$(eval $(call flow_stage,8_repair,$(FLOW_DIR)/7_detail_place.sha,$(FLOW_DIR)/7_detail_place.odb,repair_place,$(REPAIR_HOOK)))

$(FLOW_DIR)/reports/place_timing.rpt: $(FLOW_DIR)/8_repair.odb flow/report_place.tcl
	$(call run,$(LAYOUT_TOOL),flow/report_place.tcl,$(FLOW_DIR)/report_place.log)
	@grep -E '^(wns|tns|worst slack|cells|vt mix)' $@

floorplan: $(FLOW_DIR)/3_pdn.odb

place: $(FLOW_DIR)/reports/place_timing.rpt

# Clock tree and timing repair at SS and FF. laypnr's tree builder takes a slew aim for the leaves, at SS, and a
# bound on skew.
export CTS_ARGS := -max_slew 55 -max_skew 30

# laypnr pads ends that meet hold narrowly against crosstalk, which sign-off does not time. Every hold repair of
# the flow turns that padding off.
export HOLD_ARGS := -hold_missed_only
$(eval $(call flow_stage,10_cts,$(FLOW_DIR)/8_repair.sha,$(FLOW_DIR)/8_repair.odb,cts,$(SHIFT_SDC) flow/clock_gates.tcl flow/tree_report.tcl flow/scan_restitch.tcl scripts/scan_order.py,$(CTS_ARGS) $(HOLD_ARGS)))

cts: $(FLOW_DIR)/10_cts.odb
	@sed -n '/^after repair/,/^vt mix/p' $(FLOW_DIR)/reports/cts.rpt

# Global and detailed route, fillers, the router's own check and the final netlist; the DEF is what the open tools
# and sign-off read.
export ROUTE_HOOK := tools/laypnr/route_aim.tcl
$(eval $(call flow_stage,11_route,$(FLOW_DIR)/10_cts.sha,$(FLOW_DIR)/10_cts.odb,route,$(SHIFT_SDC) $(ROUTE_HOOK) flow/extract_spef.tcl flow/handoff_extract.tcl,$(HOLD_ARGS)))

route: $(FLOW_DIR)/11_route.odb
	@sed -n '/^extracted/,/^router checker/p' $(FLOW_DIR)/reports/route.rpt

# ECO on the routed layout with its extracted parasitics: setup, hold, slew and load misses that remain, then
# legalization of the changed cells and routing of the nets that they touch. Setup repair there changes only
# cells of failing paths and moves no others.
export ECO_ARGS := -skip_cell_moves -few_cells

# Input port ends near hold, each mode and corner timed alone, for the ECO. The shift lists are timed by laypnr,
# because with scan_en at 1 OpenROAD's timer loses the rising clock behind every clock gate of the kit.
PORT_HOLD_MARGIN := 4
export PORT_HOLD_FILES := $(foreach mode,func shift,$(foreach corner,slow fast,$(FLOW_DIR)/port_hold_$(mode)_$(corner).txt))
port_hold_tool_func := openroad -no_init -exit
port_hold_tool_shift := $(LAYOUT_TOOL)
port_hold_sdc_func := $(FUNC_SDC)
port_hold_sdc_shift := $(SHIFT_SDC)
$(FLOW_DIR)/port_hold_%.txt: $(FLOW_DIR)/11_route.odb flow/port_hold_ends.tcl flow/settings.tcl $(FUNC_SDC) $(SHIFT_SDC)
	@PORT_CORNER=$(word 2,$(subst _, ,$*)) SDC_FILE=$(port_hold_sdc_$(word 1,$(subst _, ,$*))) PORT_HOLD_MARGIN=$(PORT_HOLD_MARGIN) \
	  PORT_HOLD_ENDS=$@.new $(port_hold_tool_$(word 1,$(subst _, ,$*))) flow/port_hold_ends.tcl \
	  > $(FLOW_DIR)/port_hold_$*.log 2>&1 || { tail -5 $(FLOW_DIR)/port_hold_$*.log; exit 1; }
	@mv $@.new $@; grep '^port hold ends' $(FLOW_DIR)/port_hold_$*.log

$(eval $(call flow_stage,12_eco,$(FLOW_DIR)/11_route.sha,$(FLOW_DIR)/11_route.odb,eco,$(SHIFT_SDC) $(ROUTE_HOOK) $(PORT_HOLD_FILES) flow/far_loads.txt flow/tree_report.tcl flow/extract_spef.tcl flow/handoff_extract.tcl,$(HOLD_ARGS) $(ECO_ARGS)))

eco: $(FLOW_DIR)/12_eco.odb
	@sed -n '/^eco:/p;/^after the eco/,/^router checker/p' $(FLOW_DIR)/reports/eco.rpt

# GDS of the final layout with the kit's cell layouts. The SRAMs have no layout in the kit and stay empty cells.
GDS := $(FLOW_DIR)/dru.gds
GDS_LEFS := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef $(PLATFORM_DIR)/lef/asap7sc7p5t_28_L_1x_220121a.lef \
  $(PLATFORM_DIR)/lef/asap7sc7p5t_28_SL_1x_220121a.lef \
  $(foreach macro,fakeram7_64x256 fakeram_256x128 fakeregfile_32x46 fakeregfile_64x64,$(PLATFORM_DIR)/lef/$(macro).lef)
GDS_CELLS := $(PLATFORM_DIR)/gds/asap7sc7p5t_28_L_220121a.gds $(PLATFORM_DIR)/gds/asap7sc7p5t_28_SL_220121a.gds

$(GDS): $(FLOW_DIR)/12_eco.odb scripts/stream_gds.py
	$(call run,klayout,-zz -r scripts/stream_gds.py -rd def_file=$(FLOW_DIR)/12_eco.def -rd out=$@ \
	  -rd lyt=$(PLATFORM_DIR)/KLayout/asap7.lyt -rd lefs="$(GDS_LEFS)" -rd cells="$(GDS_CELLS)" -rd allow_empty='fake.*',$(FLOW_DIR)/13_gds.log)

gds: $(GDS)

# global route of the repaired placement for its congestion map, outside CI
$(eval $(call flow_stage,9_groute,$(FLOW_DIR)/8_repair.sha,$(FLOW_DIR)/8_repair.odb,global_route))

groute: $(FLOW_DIR)/9_groute.odb
	@sed -n '/GRT-0096/,/^Total/p' $(FLOW_DIR)/9_groute.log
	@cat $(FLOW_DIR)/reports/congestion.rpt

# CI: synthesis through global placement, chain stitching, legalization and timing repair, then the flow's own
# checks in both modes. A constraint that names nothing shows as the timer's "not found" or "does nothing" warning.
CHECK_DB := $(FLOW_DIR)/8_repair.odb

ci-flow: $(CHECK_DB)
	@for sdc in $(FUNC_SDC) $(SHIFT_SDC); do \
	  log=$(FLOW_DIR)/check_$$(basename $$sdc .sdc).log; \
	  echo "flow/ci_check.tcl with $$sdc > $$log"; \
	  CHECK_DB=$(CHECK_DB) SDC_FILE=$$sdc $(LAYOUT_TOOL) flow/ci_check.tcl > $$log 2>&1 || { grep -E 'CHECK|Error' $$log; exit 1; }; \
	  if grep -E '\[WARNING STA-[0-9]+\].*(not found|does nothing)' $$log; then echo "CHECK FAIL: $$sdc names objects that do not exist"; exit 1; fi; \
	  grep 'CHECK PASS' $$log; \
	done
	@if grep -E 'SDC-00[0-9]' $(SYNTH_DIR)/synth.log; then echo "CHECK FAIL: synthesis could not apply $(FUNC_SDC)"; exit 1; fi

# Equivalence of the placed netlist with the RTL. eqcheck refuses paths through links and inputs in its own
# folder, so it runs in the build folder's real path with its inputs one level down.
EQ_DIR = $(shell mkdir -p $(BUILD) && realpath $(BUILD))/eq
LIB_DIR := $(PLATFORM_DIR)/lib/NLDM
EQ_LIBERTY := $(foreach vt,LVT SLVT,$(LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib \
  $(LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz $(LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_SS_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_AO_$(vt)_SS_nldm_211120.lib.gz $(LIB_DIR)/asap7sc7p5t_OA_$(vt)_SS_nldm_211120.lib.gz) \
  $(foreach macro,fakeram7_64x256 fakeram_256x128 fakeregfile_32x46 fakeregfile_64x64,$(LIB_DIR)/$(macro).lib)
comma := ,

eq: $(FLOW_DIR)/8_repair.odb
	@rm -rf $(EQ_DIR) && mkdir -p $(EQ_DIR)/in
	EQ_DIR=$(EQ_DIR) $(LAYOUT_TOOL) tools/eqcheck/netlist.tcl > $(EQ_DIR)/netlist.log 2>&1
	$(GATESYN) ref --top dru $(addprefix --lib ,$(EQ_LIBERTY)) -G NUM_STREAMS=$(NUM_STREAMS) --remove-port scan_out \
	  --findings $(EQ_DIR)/in/findings.txt -o $(EQ_DIR)/in/ref.v -f $(SYNTH_DIR)/files.f > $(EQ_DIR)/ref.log 2>&1
	cp -r $(SYNTH_DIR)/stages $(EQ_DIR)/in/stages
	sed "s|@LIBERTY@|$(subst $() ,$(comma) ,$(foreach lib,$(EQ_LIBERTY),'$(lib)'))|" tools/eqcheck/job.yaml > $(EQ_DIR)/job.yaml
	cd $(EQ_DIR) && eqcheck --config job.yaml > run.log 2>&1 || { tail -20 run.log; exit 1; }
	@grep Verdict $(EQ_DIR)/run.log

flow-clean:
	rm -rf $(SYNTH_DIR) $(FLOW_DIR)
