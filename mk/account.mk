# Cells of the final layout by role, adding up to its standard cell count. The stage DEFs and netlists are read
# where they are and never remade, so a finished layout in another BUILD can be counted with ACCOUNT_DIR set to
# a folder outside it.
ACCOUNT_DIR ?= $(CHECKS_DIR)
ACCOUNT_STAGES := 7_detail_place 8_repair 10_cts 11_route 12_eco
ACCOUNT_DEFS = $(foreach stage,$(ACCOUNT_STAGES),$(FLOW_DIR)/$(stage).def)
ACCOUNT_NETLIST = $(FLOW_DIR)/$(lastword $(ACCOUNT_STAGES)).v
CELL_ACCOUNT = $(ACCOUNT_DIR)/cell_account.txt

.PHONY: cell-account cell-account-case

cell-account: $(ACCOUNT_DEFS) $(ACCOUNT_NETLIST)
	@mkdir -p $(ACCOUNT_DIR)
	@python3 scripts/cell_account.py --synth $(SYNTH_DIR)/dru.v --netlist $(ACCOUNT_NETLIST) --defs $(ACCOUNT_DEFS) \
	  --platform $(PLATFORM_DIR) > $(CELL_ACCOUNT); status=$$?; cat $(CELL_ACCOUNT); exit $$status

# A small layout with one cell that neither synthesis nor any stage made must fail, naming that cell, and the
# same layout without it must pass. The case's DEFs are kept as text files and copied under their stage names.
ACCOUNT_CASE = tests/cases/cell_account
ACCOUNT_CASE_DIR = $(ACCOUNT_DIR)/case

define account_case
	python3 scripts/cell_account.py --synth $(ACCOUNT_CASE)_synth.v --netlist $(1)/cell_account_final.v \
	  --defs $(ACCOUNT_CASE_DIR)/cell_account_place.def $(1)/cell_account_final.def --platform $(PLATFORM_DIR)
endef

cell-account-case:
	@rm -rf $(ACCOUNT_CASE_DIR) && mkdir -p $(ACCOUNT_CASE_DIR)/spare $(ACCOUNT_CASE_DIR)/clean
	@cp $(ACCOUNT_CASE)_place_def.txt $(ACCOUNT_CASE_DIR)/cell_account_place.def
	@cp $(ACCOUNT_CASE)_final_def.txt $(ACCOUNT_CASE_DIR)/spare/cell_account_final.def
	@cp $(ACCOUNT_CASE)_final.v $(ACCOUNT_CASE_DIR)/spare/cell_account_final.v
	@grep -v spare_1 $(ACCOUNT_CASE)_final_def.txt > $(ACCOUNT_CASE_DIR)/clean/cell_account_final.def
	@sed '/spare_1/,/;/d' $(ACCOUNT_CASE)_final.v > $(ACCOUNT_CASE_DIR)/clean/cell_account_final.v
	@$(call account_case,$(ACCOUNT_CASE_DIR)/clean) > $(ACCOUNT_CASE_DIR)/without_spare.txt \
	  || { cat $(ACCOUNT_CASE_DIR)/without_spare.txt; echo "FAIL: cell_account.py failed the case layout without its stray cell"; exit 1; }
	@grep -q '^PASS cell account: 11 cells, 2 taps and fillers apart$$' $(ACCOUNT_CASE_DIR)/without_spare.txt \
	  || { cat $(ACCOUNT_CASE_DIR)/without_spare.txt; echo "FAIL: cell_account.py miscounted the case layout"; exit 1; }
	@if $(call account_case,$(ACCOUNT_CASE_DIR)/spare) > $(ACCOUNT_CASE_DIR)/spare.txt; then \
	  cat $(ACCOUNT_CASE_DIR)/spare.txt; echo "FAIL: cell_account.py passed a cell of no role"; exit 1; fi
	@grep -q 'cell account: 1 of 12 cells have no role: spare_1 (AND2x2_ASAP7_75t_L, from cell_account_final)$$' \
	  $(ACCOUNT_CASE_DIR)/spare.txt || { cat $(ACCOUNT_CASE_DIR)/spare.txt; echo "FAIL: cell_account.py did not name spare_1"; exit 1; }
	@echo "PASS cell-account-case: the account fails on spare_1, an AND2 of no role, and passes without it"
