include tools/power.mk

POWER_DIR = $(BUILD)/power/$(LAYOUT_STAGE)
IR_DIR = $(BUILD)/ir
POWER_WORKLOADS := full_load quarter_load idle
POWER_RATIOS := idle=15 quarter_load=40
POWER_LIMITS := signoff/dru.limits.toml
POWER_SCOPE := dru_tb.dut

# typical corner; its supply is the power rail's nominal voltage
TT_LIBERTY := $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_SEQ_LVT_TT_nldm_220123.lib
SUPPLY_V = $(shell sed -n 's/^ *voltage_map *( *VDD *, *\([0-9.]*\) *).*/\1/p' $(TT_LIBERTY) | head -1)

# extracted parasitics once the routed stage writes them, else estimates from placement
POWER_SPEF ?= $(wildcard $(FLOW_DIR)/$(LAYOUT_STAGE).spef)

MACRO_LEFS := $(foreach macro,fakeram7_64x256 fakeram_256x128 fakeregfile_32x46 fakeregfile_64x64,$(PLATFORM_DIR)/lef/$(macro).lef)
POWER_SCRIPTS := scripts/power_setup.tcl flow/settings.tcl $(FUNC_SDC)

.PHONY: power power-case ir-map ir-map-case
.SECONDARY: $(foreach workload,$(POWER_WORKLOADS),$(POWER_DIR)/$(workload)/run.log $(POWER_DIR)/$(workload)/activity.saif)

# Workload power. The testbench runs each workload on the layout's netlist once to find the window that it prints,
# then again with activity recorded over that window.

$(POWER_DIR)/netlist.v: $(LAYOUT_NETLIST)
	@mkdir -p $(@D)
	@sed -E 's/\b(\w+_ASAP7_75t_)(L|SL)\b/\1R/g' $< > $@

# the kit's RVT models stand for every Vt, as in the scan check
$(POWER_DIR)/files.f: $(POWER_DIR)/netlist.v $(DESIGN_JSON)
	@{ echo +incdir+tb; printf '%s\n' $(CELL_MODELS) $(MACRO_MODELS) $(POWER_DIR)/netlist.v; \
	  python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["bench"]["files"]))' $(DESIGN_JSON); } > $@

BENCH_FILES := $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["bench"]["files"]))' $(DESIGN_JSON)) \
  $(wildcard tb/*.svh)

$(POWER_DIR)/%/run.log: $(POWER_DIR)/files.f $(BENCH_FILES) $(MACRO_MODELS)
	@mkdir -p $(@D)
	@start=$$(date +%s); $(call sim_netlist,$<,dru_tb,1,+test=$*) > $@ 2>&1; \
	  echo "$*: testbench on the netlist in $$(( $$(date +%s) - start )) s, $$(grep -E '^BENCH (PASS|FAIL)' $@ || echo 'no verdict')"

$(POWER_DIR)/%/activity.saif: $(POWER_DIR)/%/run.log
	@window=$$(python3 scripts/workload_window.py $< $* --unit-ps $(SIM_TICK_PS)) || { echo "$$window"; exit 1; }; \
	  set -- $$window; start=$$(date +%s); \
	  $(call sim_activity,$(POWER_DIR)/files.f,dru_tb,1,+test=$*,$@,$(POWER_SCOPE),$$1,$$2,$(@D)/activity.log) \
	    || { rm -f $@; exit 1; }; \
	  echo "$*: activity from $$1 to $$2 ps in $$(( $$(date +%s) - start )) s"

$(POWER_DIR)/%/power.txt: $(POWER_DIR)/%/activity.saif $(LAYOUT_DB) scripts/workload_power.tcl $(POWER_SCRIPTS)
	@start=$$(date +%s); \
	  WORKLOAD=$* LAYOUT_DEF=$(LAYOUT_DEF) SPEF=$(POWER_SPEF) SDC_FILE=$(FUNC_SDC) SAIF=$< SAIF_SCOPE=$(subst .,/,$(POWER_SCOPE)) \
	  POWER_OUT=$@.new openroad -no_init -exit scripts/workload_power.tcl > $(@D)/power.log 2>&1 \
	    || { grep -E 'Error|ERROR' $(@D)/power.log | tail -5; rm -f $@.new; echo "FAIL power: report_power on $*, see $(@D)/power.log"; exit 1; }; \
	  mv $@.new $@; echo "$*: report_power in $$(( $$(date +%s) - start )) s"

power: $(foreach workload,$(POWER_WORKLOADS),$(POWER_DIR)/$(workload)/power.txt)
	@python3 scripts/power_table.py --limits $(POWER_LIMITS) $(addprefix --ratio ,$(POWER_RATIOS)) \
	  $(foreach workload,$(POWER_WORKLOADS),--workload $(workload) $(POWER_DIR)/$(workload)/run.log $(POWER_DIR)/$(workload)/power.txt) \
	  > $(POWER_DIR)/power.rpt; status=$$?; cat $(POWER_DIR)/power.rpt; exit $$status

# Reports of a layout whose idle power is a fifth of full load, whose idle clock tree parts miss the timer's Clock
# row, and whose quarter-load report lost its power table.
POWER_CASE := tests/cases/power_idle_over

power-case:
	@mkdir -p $(POWER_DIR)
	@if python3 scripts/power_table.py --limits $(POWER_LIMITS) $(addprefix --ratio ,$(POWER_RATIOS)) \
	  $(foreach workload,$(POWER_WORKLOADS),--workload $(workload) $(POWER_CASE)/$(workload)_bench.txt $(POWER_CASE)/$(workload).txt) \
	  > $(POWER_DIR)/power_idle_over.txt; then \
	  cat $(POWER_DIR)/power_idle_over.txt; echo "FAIL: power_table.py passed idle at a fifth of full load"; exit 1; fi
	@grep -q 'FAIL power idle/full_load standard cells: 20.0% (at most 15%)' $(POWER_DIR)/power_idle_over.txt && echo "PASS $@: the expected failure is reported (power idle/full_load standard cells: 20.0% (at most 15%)"
	@grep -q 'FAIL power: quarter_load: .* has no Total row of the power report' $(POWER_DIR)/power_idle_over.txt && echo "PASS $@: the expected failure is reported (power: quarter_load: ... has no Total row of the power report)"
	@grep -q 'FAIL power: idle: clock tree parts add up to 0.400 mW, the Clock row 0.500 mW' $(POWER_DIR)/power_idle_over.txt && echo "PASS $@: the expected failure is reported (power: idle: clock tree parts add up to 0.400 mW, the Clock row 0.500 mW)"

# IR map at 1.25 times full-load power, from the drop files of a sign-off run with the ir check. Static drop is
# linear in current, so its figures are scaled. The bump lattice and pad size are those of the [power] sources,
# and the report fails on a feed point that lies on no pad of its net.
SIGNOFF_RUN ?= $(BUILD)/signoff/full
IR_FEEDS := signoff/dru.toml
IR_BUMPS := --bump-origin 12.5,10 --bump-pitch 50 --pad-um 25
IR_MAP := doc/ir_map.png
IR_INPUTS = $(SIGNOFF_RUN)/ir/VDD.voltage.csv $(SIGNOFF_RUN)/ir/VSS.voltage.csv $(SIGNOFF_RUN)/layout/final.def

ir-map:
	@for file in $(IR_INPUTS); do \
	  [ -f $$file ] || { echo "FAIL ir-map: no $$file; run the sign-off command with the ir check first"; exit 1; }; done
	@mkdir -p $(IR_DIR)
	@python3 scripts/ir_report.py --rail VDD=$(SIGNOFF_RUN)/ir/VDD.voltage.csv --rail VSS=$(SIGNOFF_RUN)/ir/VSS.voltage.csv \
	  --supply $(SUPPLY_V) --limits $(POWER_LIMITS) --source "sign-off run $(SIGNOFF_RUN)" \
	  --def $(SIGNOFF_RUN)/layout/final.def --lef $(MACRO_LEFS) --feeds $(IR_FEEDS) $(IR_BUMPS) \
	  --map-data $(IR_DIR)/ir_map.json > $(IR_DIR)/ir.rpt; status=$$?; cat $(IR_DIR)/ir.rpt; \
	  if [ -f $(IR_DIR)/ir_map.json ]; then \
	    QT_QPA_PLATFORM=offscreen klayout -zz -r scripts/ir_picture.py -rd data=$(IR_DIR)/ir_map.json -rd out=$(IR_MAP) \
	      > $(IR_DIR)/ir_picture.log 2>&1 || { tail -5 $(IR_DIR)/ir_picture.log; exit 1; }; echo "map: $(IR_MAP)"; fi; \
	  exit $$status

# Drop data of a layout whose VDD drop is 20 mV at full load, 3.6% at 1.25 times, and whose VSS file is missing.
# The folder is no sign-off run, so the map must refuse it.
IR_CASE := tests/cases/ir_over

ir-map-case:
	@mkdir -p $(IR_DIR)
	@if python3 scripts/ir_report.py --rail VDD=$(IR_CASE)/VDD.voltage.csv --rail VSS=$(IR_CASE)/VSS.voltage.csv \
	  --supply 0.7 --limits $(POWER_LIMITS) --source $(IR_CASE) > $(IR_DIR)/ir_over.txt; then \
	  cat $(IR_DIR)/ir_over.txt; echo "FAIL: ir_report.py passed a drop over the limit"; exit 1; fi
	@grep -q 'FAIL ir VDD: 3.57% at 1.25 times full load (at most 3.00%' $(IR_DIR)/ir_over.txt && echo "PASS $@: the expected failure is reported (ir VDD: 3.57% at 1.25 times full load (at most 3.00%)"
	@grep -q 'FAIL ir: VSS: .*No such file' $(IR_DIR)/ir_over.txt && echo "PASS $@: the expected failure is reported (ir: VSS: ...No such file)"
	@if $(MAKE) --no-print-directory ir-map SIGNOFF_RUN=$(IR_CASE) > $(IR_DIR)/ir_no_run.txt 2>&1; then \
	  cat $(IR_DIR)/ir_no_run.txt; echo "FAIL: ir-map passed without the sign-off run's drop files"; exit 1; fi
	@grep -q 'FAIL ir-map: no $(IR_CASE)/ir/VDD.voltage.csv' $(IR_DIR)/ir_no_run.txt && echo "PASS $@: the expected failure is reported (ir-map: no IR_CASE/ir/VDD.voltage.csv)"
