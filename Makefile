.DEFAULT_GOAL := place

include tools/flow.mk
include mk/checks.mk
include mk/account.mk
include mk/power.mk
include mk/model.mk
include mk/handoff.mk
include mk/repairs.mk

SIGNOFF_CONFIG := signoff/dru.toml
SIGNOFF_OUT := $(BUILD)/signoff

.PHONY: ci ci-bench ci-mutants ci-early bench signoff check-floorplan check-floorplan-case check-chain-cases picture picture-routed bump-sources

# continuous integration: the README's test command
ci: ci-bench bench-repairs bench-repairs-case ci-mutants ci-flow eq ci-early check-floorplan check-floorplan-case checks check-cases power-case ir-map-case check-views check-views-case

# specification lock, design description, the testbench's runs and their coverage
ci-bench:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage -j 4 --out $(SIGNOFF_OUT)/ci-bench

bench: ci-bench

# mutants of the RTL against every run of the testbench
ci-mutants:
	signoff run $(SIGNOFF_CONFIG) --only mutants -j 8 --out $(SIGNOFF_OUT)/ci-mutants

# constraints and taps of the placed design in every mode and corner
ci-early: $(FLOW_DIR)/8_repair.odb
	signoff run $(SIGNOFF_CONFIG) --early $(FLOW_DIR)/8_repair.def -j 4 --out $(SIGNOFF_OUT)/ci-early

# floorplan and scan targets of the placed design, and the check's own failing case
check-floorplan: $(FLOW_DIR)/8_repair.odb
	python3 scripts/check_floorplan.py --def $(FLOW_DIR)/8_repair.def --floorplan-def $(FLOW_DIR)/1_floorplan.def

# a pin of the read data channel placed on the north edge must fail the pin sides, and a smaller die the frozen outline
check-floorplan-case: check-chain-cases
	@mkdir -p $(BUILD)
	@if python3 scripts/check_floorplan.py --def tests/cases/pin_on_wrong_edge_def.txt --checks outline,pins > $(BUILD)/pin_on_wrong_edge.txt; then \
	  cat $(BUILD)/pin_on_wrong_edge.txt; echo "FAIL: check_floorplan.py passed a pin on the wrong edge"; exit 1; fi
	@grep -q 'FAIL pin sides: .*axi_rvalid on north, expected west' $(BUILD)/pin_on_wrong_edge.txt && echo "PASS $@: the expected failure is reported (pin sides: ...axi_rvalid on north, expected west)"
	@grep -q 'FAIL frozen outline: die 168.912 x 236.520 um' $(BUILD)/pin_on_wrong_edge.txt && echo "PASS $@: the expected failure is reported (frozen outline: die 168.912 x 236.520 um)"

# Sixteen short chains with a lockup latch between two leaves, a reset synchronizer and a held word pass every chain
# check. The same chains cut just after the latch, with a latch after the synchronizer's first stage, with its second
# stage on another leaf net, or with one chain five flops longer, each fail their own check.
CHAIN_CASES_DIR = $(BUILD)/chain_cases
CHAIN_CASE_CHECKS := --checks chains,balance,first-stages --first-stages tests/cases/scan_latch_chains.txt

# DEF case, a line that the failing check must print
define chain_case
	@if python3 scripts/check_floorplan.py --def tests/cases/$(1)_def.txt $(CHAIN_CASE_CHECKS) > $(CHAIN_CASES_DIR)/$(1).txt; then \
	  cat $(CHAIN_CASES_DIR)/$(1).txt; echo "FAIL: check_floorplan.py passed tests/cases/$(1)_def.txt"; exit 1; fi
	@grep '$(2)' $(CHAIN_CASES_DIR)/$(1).txt
endef

check-chain-cases:
	@mkdir -p $(CHAIN_CASES_DIR)
	@python3 scripts/check_floorplan.py --def tests/cases/scan_latch_def.txt $(CHAIN_CASE_CHECKS) > $(CHAIN_CASES_DIR)/scan_latch.txt \
	  || { cat $(CHAIN_CASES_DIR)/scan_latch.txt; echo "FAIL: check_floorplan.py failed chains with a lockup latch"; exit 1; }
	@grep 'PASS scan chains: lengths 2 2 2 1 1 1 1 1 1 1 1 1 1 1 1 1, latches 1 0 ' $(CHAIN_CASES_DIR)/scan_latch.txt
	@grep -E '^PASS (chain balance|first stages)' $(CHAIN_CASES_DIR)/scan_latch.txt | wc -l | grep -qx 2
	$(call chain_case,scan_cut_after_latch,FAIL scan chains: .*chain 0 breaks after latch scan_lockup_0_1)
	$(call chain_case,latch_after_first_stage,FAIL first stages: .*latch scan_lockup_1_1 follows first stage u_core_reset_sync.stage1)
	@grep -q 'PASS scan chains: .*latches 1 1 0 ' $(CHAIN_CASES_DIR)/latch_after_first_stage.txt
	$(call chain_case,chains_unbalanced,FAIL chain balance: core chains of 1 to 6 flops)
	@sed -f tests/cases/sync_leaf_step.sed tests/cases/scan_latch_def.txt > $(CHAIN_CASES_DIR)/sync_leaf_step_def.txt
	@if cmp -s tests/cases/scan_latch_def.txt $(CHAIN_CASES_DIR)/sync_leaf_step_def.txt; then \
	  echo "FAIL: tests/cases/sync_leaf_step.sed no longer changes tests/cases/scan_latch_def.txt"; exit 1; fi
	@if python3 scripts/check_floorplan.py --def $(CHAIN_CASES_DIR)/sync_leaf_step_def.txt $(CHAIN_CASE_CHECKS) \
	  > $(CHAIN_CASES_DIR)/sync_leaf_step.txt; then \
	  cat $(CHAIN_CASES_DIR)/sync_leaf_step.txt; echo "FAIL: check_floorplan.py passed a tree step after a first stage"; exit 1; fi
	@grep -o 'u_core_reset_sync.stage2.* follows first stage .* on clock net clknet_leaf_2_core_clk, not clknet_leaf_1_core_clk' \
	  $(CHAIN_CASES_DIR)/sync_leaf_step.txt

# Every check of the sign-off command on the final layout, its GDS and the hand-off views, then the own checks.
# SIGNOFF_FLAGS takes --record, or --release once the record is committed; sign-off refuses both in one run. The
# record and release runs of a release use the same job count, 8, within the machine's memory.
SIGNOFF_FLAGS ?=
SIGNOFF_JOBS ?= 8

signoff: $(GDS) $(HANDOFF_VIEWS)
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) --out $(SIGNOFF_OUT)/full; verdict=$$?; \
	  $(MAKE) -k handoff checks hold-cells-tree cell-account power ir-map check-views LAYOUT_STAGE=$(FINAL_STAGE) && exit $$verdict

# routed layout with its supply straps, for the README, outside CI
FINAL_STAGE ?= 12_eco

picture-routed: $(GDS)
	QT_QPA_PLATFORM=offscreen klayout -zz -r scripts/routed_picture.py -rd gds=$(GDS) -rd out=doc/layout_routed.png \
	  > $(FLOW_DIR)/picture_routed.log 2>&1 || { tail -20 $(FLOW_DIR)/picture_routed.log; exit 1; }

# feed points of the bump pads on the grid's M9 straps, for [power] in the sign-off configuration
bump-sources: $(FLOW_DIR)/3_pdn.odb
	python3 scripts/bump_sources.py --def $(FLOW_DIR)/3_pdn.def

# layout and congestion pictures for the documents, outside CI
picture: $(FLOW_DIR)/9_groute.odb
	QT_QPA_PLATFORM=offscreen DEF=$(FLOW_DIR)/8_repair.def CONGESTION_CSV=$(FLOW_DIR)/reports/congestion.csv \
	  LAYOUT_PNG=doc/layout.png CONGESTION_PNG=doc/congestion.png \
	  openroad -no_init -exit scripts/layout_picture.tcl > $(FLOW_DIR)/picture.log 2>&1 || { tail -20 $(FLOW_DIR)/picture.log; exit 1; }

# input pins within 20 ps of the slew limit on the routed layout, by net, from which flow/far_loads.txt is kept
FAR_LOADS_DIR = $(BUILD)/far_loads
.PHONY: far-loads
far-loads: $(FLOW_DIR)/11_route.odb
	@mkdir -p $(FAR_LOADS_DIR)
	@echo "flow/far_loads.tcl > $(FAR_LOADS_DIR)/far_loads.log"
	@FAR_LOADS_LEFS="$(GDS_LEFS)" FAR_LOADS_DEF=$(FLOW_DIR)/11_route.def FAR_LOADS_OUT=$(FAR_LOADS_DIR)/far_loads.rpt \
	  openroad -no_init -no_splash -threads 4 -exit flow/far_loads.tcl > $(FAR_LOADS_DIR)/far_loads.log 2>&1 \
	  || { tail -20 $(FAR_LOADS_DIR)/far_loads.log; exit 1; }
	@grep '^far loads:' $(FAR_LOADS_DIR)/far_loads.log
	@cat $(FAR_LOADS_DIR)/far_loads.rpt
