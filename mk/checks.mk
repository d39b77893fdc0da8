include tools/sim.mk

CHECKS_DIR := $(BUILD)/checks

# the layout that the checks read; a later stage can be named on the command line
LAYOUT_STAGE ?= 8_repair
LAYOUT_DB = $(FLOW_DIR)/$(LAYOUT_STAGE).odb
LAYOUT_DEF = $(FLOW_DIR)/$(LAYOUT_STAGE).def
LAYOUT_NETLIST = $(CHECKS_DIR)/$(LAYOUT_STAGE).v

# The tree stage restitches the chains and reports them with their latches for itself and the later stages.
TREE_STAGES := 10_cts 11_route 12_eco
TREE_LAYOUT = $(filter $(LAYOUT_STAGE),$(TREE_STAGES))
SCAN_REPORT = $(FLOW_DIR)/$(if $(TREE_LAYOUT),scan_chains_tree.txt,scan_chains.txt)

CELL_MODELS = $(wildcard $(PLATFORM_DIR)/verilog/stdcell/asap7sc7p5t_*_RVT_TT_*.v) \
  $(PLATFORM_DIR)/verilog/stdcell/empty.v
MACRO_MODELS := $(foreach macro,fakeram7_64x256 fakeram_256x128 fakeregfile_32x46 fakeregfile_64x64,model/macros/$(macro).sv)

.PHONY: checks check-cases check-gating check-gating-case check-vt check-vt-case \
  check-reset-x check-reset-x-case check-scan check-scan-case sram-enable-case

checks: check-gating check-vt check-reset-x check-scan bench-latency bench-idle-gates bench-repairs-netlist hold-cells \
  $(if $(TREE_LAYOUT),check-chains check-scan-latch-case)

check-cases: check-gating-case check-vt-case check-reset-x-case check-scan-case sram-enable-case bench-latency-case \
  bench-latency-gate-case bench-idle-gates-case hold-cells-case hold-cells-port-case scan-stitch-case cell-account-case

# clock gating coverage of the flip-flops

check-gating: $(LAYOUT_DB)
	@python3 scripts/check_gating.py --def $(LAYOUT_DEF) --platform $(PLATFORM_DIR)

# two of four flops behind a gate, the others on the port clock through a buffer
check-gating-case:
	@mkdir -p $(CHECKS_DIR)
	@if python3 scripts/check_gating.py --def tests/cases/ungated_flops_def.txt --platform $(PLATFORM_DIR) \
	  > $(CHECKS_DIR)/ungated_flops.txt; then \
	  cat $(CHECKS_DIR)/ungated_flops.txt; echo "FAIL: check_gating.py passed a layout with half its flops ungated"; exit 1; fi
	@grep -A1 '^ungated' $(CHECKS_DIR)/ungated_flops.txt | grep -q 'u_stage .* 2 .*port core_clk'
	@grep -q 'FAIL clock gating: 50.0% of 4' $(CHECKS_DIR)/ungated_flops.txt && echo "PASS $@: the expected failure is reported (clock gating: 50.0% of 4)"

# share of SLVT cells

check-vt: $(LAYOUT_DB)
	@python3 scripts/check_vt.py --def $(LAYOUT_DEF) --platform $(PLATFORM_DIR)

# two SLVT cells of four, taps aside
check-vt-case:
	@mkdir -p $(CHECKS_DIR)
	@if python3 scripts/check_vt.py --def tests/cases/slvt_over_limit_def.txt --platform $(PLATFORM_DIR) \
	  > $(CHECKS_DIR)/slvt_over_limit.txt; then \
	  cat $(CHECKS_DIR)/slvt_over_limit.txt; echo "FAIL: check_vt.py passed 50% SLVT"; exit 1; fi
	@grep -q 'FAIL vt mix: SLVT 50.0% of 4 cells' $(CHECKS_DIR)/slvt_over_limit.txt && echo "PASS $@: the expected failure is reported (vt mix: SLVT 50.0% of 4 cells)"

# Four-state reset of the RTL from an unknown start: both resets held for their minimum length, then
# released with idle inputs.

RESET_X_DIR = $(CHECKS_DIR)/reset_x

check-reset-x:
	@mkdir -p $(RESET_X_DIR)
	@$(call sim_rtl,tests/reset_x.f,reset_x_tb,1) > $(RESET_X_DIR)/run.log 2>&1; status=$$?; \
	  grep -E '^ +[0-9]+ |held for|unknown at the end' $(RESET_X_DIR)/run.log | head -20; \
	  if [ $$status -ne 0 ] || ! grep 'PASS reset x' $(RESET_X_DIR)/run.log; then \
	    grep -E 'ERROR|FAIL' $(RESET_X_DIR)/run.log | head -10; echo "FAIL reset x: see $(RESET_X_DIR)/run.log"; exit 1; fi

# core_rst_n released after one cycle leaves the core's ready and valid outputs unknown
check-reset-x-case:
	@mkdir -p $(RESET_X_DIR)
	@if $(call sim_rtl,tests/reset_x.f,reset_x_tb,1,+core_reset_cycles=1) > $(RESET_X_DIR)/short_reset.log 2>&1; then \
	  grep -E 'PASS|FAIL' $(RESET_X_DIR)/short_reset.log; echo "FAIL: the reset check passed a one-cycle core reset"; exit 1; fi
	@grep -q 'desc_ready is x after reset' $(RESET_X_DIR)/short_reset.log
	@grep -q 'FAIL reset x' $(RESET_X_DIR)/short_reset.log && echo "PASS $@: the expected failure is reported (reset x)"

# Scan shift through all 16 chains of the layout's netlist, with the kit's cell models.

SCAN_DIR = $(CHECKS_DIR)/scan
SCAN_CUT_DIR = $(CHECKS_DIR)/scan_cut
SCAN_CUT ?= 5:700

$(LAYOUT_NETLIST): $(LAYOUT_DB) scripts/write_netlist.tcl
	@mkdir -p $(@D)
	@LAYOUT_DB=$(LAYOUT_DB) NETLIST_OUT=$@ $(LAYOUT_TOOL) scripts/write_netlist.tcl > $(CHECKS_DIR)/write_netlist.log 2>&1 \
	  || { tail -20 $(CHECKS_DIR)/write_netlist.log; rm -f $@; exit 1; }

# folder, netlist options of scan_netlist.py
define scan_prepare
	@mkdir -p $(1)
	@python3 scripts/scan_netlist.py --netlist $(LAYOUT_NETLIST) --report $(SCAN_REPORT) --out $(1) $(2) \
	  > $(1)/prepare.log 2>&1 || { cat $(1)/prepare.log; exit 1; }
	@printf '%s\n' +incdir+$(1) $(CELL_MODELS) $(MACRO_MODELS) $(1)/netlist.v tests/scan_shift_tb.sv > $(1)/files.f
endef

check-scan: $(LAYOUT_NETLIST)
	$(call scan_prepare,$(SCAN_DIR))
	@$(call sim_netlist,$(SCAN_DIR)/files.f,scan_shift_tb,1) > $(SCAN_DIR)/run.log 2>&1; status=$$?; \
	  grep -E '^chain' $(SCAN_DIR)/run.log; \
	  if [ $$status -ne 0 ] || ! grep 'PASS scan shift' $(SCAN_DIR)/run.log; then \
	    grep -E 'ERROR|FAIL' $(SCAN_DIR)/run.log | head -10; echo "FAIL scan shift: see $(SCAN_DIR)/run.log"; exit 1; fi

# one link of chain 5 cut: its scan output turns unknown
check-scan-case: $(LAYOUT_NETLIST)
	$(call scan_prepare,$(SCAN_CUT_DIR),--cut $(SCAN_CUT))
	@grep '^cut:' $(SCAN_CUT_DIR)/prepare.log
	@if $(call sim_netlist,$(SCAN_CUT_DIR)/files.f,scan_shift_tb,1) > $(SCAN_CUT_DIR)/run.log 2>&1; then \
	  grep -E 'PASS|FAIL' $(SCAN_CUT_DIR)/run.log; echo "FAIL: the scan check passed a cut chain"; exit 1; fi
	@grep -E '^chain +5: length' $(SCAN_CUT_DIR)/run.log
	@grep -q 'FAIL scan shift: 1 of 16 chains' $(SCAN_CUT_DIR)/run.log && echo "PASS $@: the expected failure is reported (scan shift: 1 of 16 chains)"

# The output of the first lockup latch left open, on SCAN_LATCH_CHAIN or else the first chain with a latch: that
# chain's output turns unknown. A netlist without a latch fails here.
SCAN_LATCH_DIR = $(CHECKS_DIR)/scan_latch_cut
SCAN_LATCH_CHAIN ?=

.PHONY: check-chains check-scan-latch-case scan-report hold-cells hold-cells-tree hold-cells-case hold-cells-port-case

check-scan-latch-case: $(LAYOUT_NETLIST)
	$(call scan_prepare,$(SCAN_LATCH_DIR),--cut-after-latch $(SCAN_LATCH_CHAIN))
	@grep '^cut:' $(SCAN_LATCH_DIR)/prepare.log
	@if $(call sim_netlist,$(SCAN_LATCH_DIR)/files.f,scan_shift_tb,1) > $(SCAN_LATCH_DIR)/run.log 2>&1; then \
	  grep -E 'PASS|FAIL' $(SCAN_LATCH_DIR)/run.log; echo "FAIL: the scan check passed a chain cut after its lockup latch"; exit 1; fi
	@chain=$$(sed -n 's/^cut: .* of chain \([0-9]*\), left open$$/\1/p' $(SCAN_LATCH_DIR)/prepare.log); \
	  grep -E "^chain +$$chain: length" $(SCAN_LATCH_DIR)/run.log && grep -q 'FAIL scan shift: 1 of 16 chains' $(SCAN_LATCH_DIR)/run.log && \
	  echo "PASS $@: the shift fails on chain $$chain only, as expected (1 of 16 chains broken)"

# The stitching of the tree stage with a hold aim that no link meets: a latch would then follow a synchronizer's
# first stage, and the stage must stop with an error before it writes anything. It runs in a folder of its own
# that sees only the placed database.
SCAN_STITCH_DIR = $(FLOW_DIR)/stitch_case

.PHONY: scan-stitch-case

scan-stitch-case: $(FLOW_DIR)/8_repair.odb
	@rm -rf $(SCAN_STITCH_DIR) && mkdir -p $(SCAN_STITCH_DIR)
	@ln -s $(abspath $(FLOW_DIR)/8_repair.odb) $(SCAN_STITCH_DIR)/8_repair.odb
	@if FLOW_DIR=$(SCAN_STITCH_DIR) SCAN_LATCH_AIM=1000 $(LAYOUT_TOOL) flow/cts.tcl > $(SCAN_STITCH_DIR)/cts.log 2>&1; then \
	  echo "FAIL: the tree stage stitched chains with a latch after a first stage"; exit 1; fi
	@grep -m1 'scan: a latch would follow synchronizer first stage' $(SCAN_STITCH_DIR)/cts.log | cut -c1-160
	@if [ -e $(SCAN_STITCH_DIR)/10_cts.odb ]; then echo "FAIL: the failed tree stage wrote its database"; exit 1; fi
	@echo "PASS scan stitch case: the stitching stops before a latch after a first stage"

# Chain order of the layout. From the tree stage on, the chains follow the tree, and their balance and the
# first-stage rule are checked as well.
TREE_CHAIN_CHECKS := ,balance,first-stages

check-chains: $(LAYOUT_DB)
	@python3 scripts/check_floorplan.py --def $(LAYOUT_DEF) --checks chains$(if $(TREE_LAYOUT),$(TREE_CHAIN_CHECKS)) \
	  --first-stages $(SCAN_REPORT)

# Chains of a routed layout with their scan wire and worst link hold slack at shift FF, for the run records
SCAN_CHAIN_REPORT = $(FLOW_DIR)/reports/scan_chains_$(LAYOUT_STAGE).rpt

scan-report: $(LAYOUT_DB)
	@mkdir -p $(CHECKS_DIR) $(FLOW_DIR)/reports
	@LAYOUT_DEF=$(LAYOUT_DEF) SPEF=$(FLOW_DIR)/$(LAYOUT_STAGE).spef SDC_FILE=$(SHIFT_SDC) CHAIN_REPORT=$(SCAN_CHAIN_REPORT) \
	  openroad -no_init -exit scripts/scan_report.tcl > $(CHECKS_DIR)/scan_report.log 2>&1; status=$$?; \
	  grep -E '^(FAIL|Error)' $(CHECKS_DIR)/scan_report.log; \
	  if [ $$status -ne 0 ] || ! grep -q '^scan report: ' $(CHECKS_DIR)/scan_report.log; then \
	    echo "FAIL scan report: see $(CHECKS_DIR)/scan_report.log"; exit 1; fi
	@cat $(SCAN_CHAIN_REPORT)

# Hold cells of the layout's netlist by the kind of end that they delay. A cell that reaches no end fails.

HOLD_CELLS = $(CHECKS_DIR)/hold_cells_$(LAYOUT_STAGE).txt

hold-cells: $(LAYOUT_NETLIST)
	@python3 scripts/hold_cells.py $(LAYOUT_NETLIST) > $(HOLD_CELLS); status=$$?; cat $(HOLD_CELLS); exit $$status

# the tree stage's hold cells, beside the final layout's in make signoff
hold-cells-tree:
	@$(MAKE) --no-print-directory hold-cells LAYOUT_STAGE=10_cts

# one delay cell left on a flop's output with nothing to drive
hold-cells-case:
	@mkdir -p $(CHECKS_DIR)
	@if python3 scripts/hold_cells.py tests/cases/hold_no_end.v > $(CHECKS_DIR)/hold_no_end.txt; then \
	  cat $(CHECKS_DIR)/hold_no_end.txt; echo "FAIL: hold_cells.py passed a delay cell that reaches no end"; exit 1; fi
	@grep -E '^no end +1$$' $(CHECKS_DIR)/hold_no_end.txt
	@grep -q 'FAIL hold cells: 1 reach no end, such as hold5' $(CHECKS_DIR)/hold_no_end.txt && echo "PASS $@: the expected failure is reported (hold cells: 1 reach no end, such as hold5)"

# A hold cell behind an input port's buffer is a port cell. The count of release 1.2, which walked back through
# hold cells only, filed it as a register path; the case shows both.
hold-cells-port-case:
	@mkdir -p $(CHECKS_DIR)
	@python3 scripts/hold_cells.py tests/cases/hold_behind_port_buffer.v > $(CHECKS_DIR)/hold_port_buffer.txt
	@python3 scripts/hold_cells.py --hold-cells-only tests/cases/hold_behind_port_buffer.v > $(CHECKS_DIR)/hold_port_buffer_old.txt
	@if ! grep -q -E '^port input +1$$' $(CHECKS_DIR)/hold_port_buffer.txt || \
	  ! grep -q -E '^register to register +1$$' $(CHECKS_DIR)/hold_port_buffer.txt; then \
	  cat $(CHECKS_DIR)/hold_port_buffer.txt; echo "FAIL: hold_cells.py files a cell behind a port buffer as a register path"; exit 1; fi
	@if ! grep -q -E '^register to register +2$$' $(CHECKS_DIR)/hold_port_buffer_old.txt; then \
	  cat $(CHECKS_DIR)/hold_port_buffer_old.txt; echo "FAIL: the walk through hold cells only no longer shows the misfiled cell"; exit 1; fi
	@echo "PASS $@: port_hold_1 behind input1 is a port cell (walked through hold cells only it was a register cell)"

# Macro enables. With u_stage_0 enabled in every cycle, the testbench's idle run must fail on that macro's count.

SRAM_ENABLE_DIR = $(CHECKS_DIR)/sram_enable
SRAM_ENABLE_CASE := tests/cases/stage_enable_stuck.sed

sram-enable-case:
	@mkdir -p $(SRAM_ENABLE_DIR)
	@sed -f $(SRAM_ENABLE_CASE) rtl/dru_stage.sv > $(SRAM_ENABLE_DIR)/dru_stage.sv
	@if cmp -s rtl/dru_stage.sv $(SRAM_ENABLE_DIR)/dru_stage.sv; then \
	  echo "FAIL: $(SRAM_ENABLE_CASE) no longer changes rtl/dru_stage.sv"; exit 1; fi
	@{ grep '^+incdir' tb/files.f; sed 's#^rtl/dru_stage.sv$$#$(SRAM_ENABLE_DIR)/dru_stage.sv#' rtl/files.f; \
	  grep -v -e '^+incdir' -e '^-f' tb/files.f; } > $(SRAM_ENABLE_DIR)/files.f
	@$(call sim_rtl,$(SRAM_ENABLE_DIR)/files.f,dru_tb,1,+test=idle) > $(SRAM_ENABLE_DIR)/run.log 2>&1; \
	  grep -E '^macro .*u_stage_0' $(SRAM_ENABLE_DIR)/run.log; \
	  if ! grep -q '^BENCH FAIL' $(SRAM_ENABLE_DIR)/run.log; then \
	    grep -E 'BENCH|rror' $(SRAM_ENABLE_DIR)/run.log | head -5; \
	    echo "FAIL: the idle run passed with u_stage_0 enabled in every cycle"; exit 1; fi
	@grep -E 'idle: [^ ]*u_stage_0[^ ]* enabled [1-9][0-9]* times after core_rst_n rose' $(SRAM_ENABLE_DIR)/run.log

# The testbench's full-load and quarter-load runs at the least peer latencies that its models take, on RTL, the
# synthesized netlist and the layout's netlist. A response then comes one cycle after its request, which the capture
# registers' gates must allow for. The sign-off bench takes twelve runs at most, so these runs stand on their own.

LATENCY_DIR = $(CHECKS_DIR)/latency
LATENCY_ARGS := +test=full_load +rd_latency=0 +wr_latency=0 +xlat_latency=0
LATENCY_QUARTER_ARGS := +test=quarter_load +rd_latency=0 +wr_latency=0 +xlat_latency=0
LATENCY_CASE := tests/cases/write_strobe_empty.sed
LATENCY_GATE_CASE := tests/cases/response_gate_late.sed

.PHONY: bench-latency bench-latency-case bench-latency-gate-case gate-enables

# the kit's RVT models stand for every Vt, as in the power runs
define latency_files
	@sed -E 's/\b(\w+_ASAP7_75t_)(L|SL)\b/\1R/g' $(1) > $(2:.f=.v)
	@{ grep '^+incdir' tb/files.f; printf '%s\n' $(CELL_MODELS) $(MACRO_MODELS) $(2:.f=.v); \
	  grep -v -e '^+incdir' -e '^-f' -e '^model/macros/' tb/files.f; } > $(2)
endef

define latency_verdict
	@grep -E '^BENCH|cycles per 4 KB' $(1) | head -3; \
	  if ! tail -1 $(1) | grep -q '^BENCH PASS'; then echo "FAIL bench latency: $(2), see $(1)"; exit 1; fi
endef

bench-latency: $(SYNTH_DIR)/dru.v $(LAYOUT_NETLIST)
	@mkdir -p $(LATENCY_DIR)
	@$(call sim_rtl,tb/files.f,dru_tb,1,$(LATENCY_ARGS)) > $(LATENCY_DIR)/rtl.log 2>&1; true
	$(call latency_verdict,$(LATENCY_DIR)/rtl.log,RTL)
	@$(call sim_rtl,tb/files.f,dru_tb,1,$(LATENCY_QUARTER_ARGS)) > $(LATENCY_DIR)/rtl_quarter.log 2>&1; true
	$(call latency_verdict,$(LATENCY_DIR)/rtl_quarter.log,RTL at quarter load)
	$(call latency_files,$(SYNTH_DIR)/dru.v,$(LATENCY_DIR)/synth.f)
	@$(call sim_netlist,$(LATENCY_DIR)/synth.f,dru_tb,1,$(LATENCY_ARGS)) > $(LATENCY_DIR)/synth.log 2>&1; true
	$(call latency_verdict,$(LATENCY_DIR)/synth.log,synthesized netlist)
	@$(call sim_netlist,$(LATENCY_DIR)/synth.f,dru_tb,1,$(LATENCY_QUARTER_ARGS)) > $(LATENCY_DIR)/synth_quarter.log 2>&1; true
	$(call latency_verdict,$(LATENCY_DIR)/synth_quarter.log,synthesized netlist at quarter load)
	$(call latency_files,$(LAYOUT_NETLIST),$(LATENCY_DIR)/layout.f)
	@$(call sim_netlist,$(LATENCY_DIR)/layout.f,dru_tb,1,$(LATENCY_ARGS)) > $(LATENCY_DIR)/layout.log 2>&1; true
	$(call latency_verdict,$(LATENCY_DIR)/layout.log,$(LAYOUT_STAGE) netlist)
	@$(call sim_netlist,$(LATENCY_DIR)/layout.f,dru_tb,1,$(LATENCY_QUARTER_ARGS)) > $(LATENCY_DIR)/layout_quarter.log 2>&1; true
	$(call latency_verdict,$(LATENCY_DIR)/layout_quarter.log,$(LAYOUT_STAGE) netlist at quarter load)
	@echo "PASS bench latency: full and quarter load on RTL, synthesized and $(LAYOUT_STAGE) netlists"

# Full lines written with an empty strobe must fail the run.
bench-latency-case:
	@mkdir -p $(LATENCY_DIR)/case
	@sed -f $(LATENCY_CASE) rtl/dru_wr_issue.sv > $(LATENCY_DIR)/case/dru_wr_issue.sv
	@if cmp -s rtl/dru_wr_issue.sv $(LATENCY_DIR)/case/dru_wr_issue.sv; then \
	  echo "FAIL: $(LATENCY_CASE) no longer changes rtl/dru_wr_issue.sv"; exit 1; fi
	@{ grep '^+incdir' tb/files.f; sed 's#^rtl/dru_wr_issue.sv$$#$(LATENCY_DIR)/case/dru_wr_issue.sv#' rtl/files.f; \
	  grep -v -e '^+incdir' -e '^-f' tb/files.f; } > $(LATENCY_DIR)/case/files.f
	@$(call sim_rtl,$(LATENCY_DIR)/case/files.f,dru_tb,1,$(LATENCY_ARGS)) > $(LATENCY_DIR)/case/least.log 2>&1; true
	@if tail -1 $(LATENCY_DIR)/case/least.log | grep -q '^BENCH PASS'; then \
	  echo "FAIL: the least-latency run passed lines written with an empty strobe"; exit 1; fi
	@grep -q -m1 -E 'BENCH FAIL|rror' $(LATENCY_DIR)/case/least.log
	@echo "PASS bench latency case: the run fails on the broken strobe"

# B capture behind a gate opened by a register of the outstanding count. A response in the cycle after its write
# then finds the gate shut and the write never retires, which the runs of the sign-off bench do not show.
bench-latency-gate-case:
	@mkdir -p $(LATENCY_DIR)/gate_case
	@sed -f $(LATENCY_GATE_CASE) rtl/dru_wr_issue.sv > $(LATENCY_DIR)/gate_case/dru_wr_issue.sv
	@if cmp -s rtl/dru_wr_issue.sv $(LATENCY_DIR)/gate_case/dru_wr_issue.sv; then \
	  echo "FAIL: $(LATENCY_GATE_CASE) no longer changes rtl/dru_wr_issue.sv"; exit 1; fi
	@{ grep '^+incdir' tb/files.f; sed 's#^rtl/dru_wr_issue.sv$$#$(LATENCY_DIR)/gate_case/dru_wr_issue.sv#' rtl/files.f; \
	  grep -v -e '^+incdir' -e '^-f' tb/files.f; } > $(LATENCY_DIR)/gate_case/files.f
	@$(call sim_rtl,$(LATENCY_DIR)/gate_case/files.f,dru_tb,1,$(LATENCY_ARGS)) > $(LATENCY_DIR)/gate_case/least.log 2>&1; true
	@if tail -1 $(LATENCY_DIR)/gate_case/least.log | grep -q '^BENCH PASS'; then \
	  echo "FAIL: the least-latency run passed with the B capture gate opening one edge late"; exit 1; fi
	@grep -m1 -E 'full load end: stream [0-9]+ status .* busy 1' $(LATENCY_DIR)/gate_case/least.log
	@echo "PASS bench latency gate case: the run fails with the B capture gate opening one edge late"

# Root clock gates at idle, on RTL, the synthesized netlist and the layout's netlist. A monitor bound into the
# testbench counts the edges that each root gate passes in the idle run after reset, and the status reads and
# commands at the control port. The read and write roots must stay shut, and the control root may open only for
# the register accesses. The sign-off bench may not look inside the block, so this check stands on its own.

IDLE_GATES_DIR = $(CHECKS_DIR)/idle_gates
IDLE_GATES_MONITOR := tests/idle_gates.sv

.PHONY: bench-idle-gates bench-idle-gates-case

# log, name
define idle_gates_verdict
	@grep -E '^BENCH|idle gates' $(1); \
	  if ! grep -q '^BENCH PASS' $(1) || ! grep -q '^PASS idle gates' $(1); then echo "FAIL bench idle gates: $(2), see $(1)"; exit 1; fi
endef

bench-idle-gates: $(SYNTH_DIR)/dru.v $(LAYOUT_NETLIST)
	@mkdir -p $(IDLE_GATES_DIR)
	@{ cat tb/files.f; echo $(IDLE_GATES_MONITOR); } > $(IDLE_GATES_DIR)/rtl.f
	@$(call sim_rtl,$(IDLE_GATES_DIR)/rtl.f,dru_tb,1,+test=idle) > $(IDLE_GATES_DIR)/rtl.log 2>&1; true
	$(call idle_gates_verdict,$(IDLE_GATES_DIR)/rtl.log,RTL)
	$(call latency_files,$(SYNTH_DIR)/dru.v,$(IDLE_GATES_DIR)/synth.f)
	@echo $(IDLE_GATES_MONITOR) >> $(IDLE_GATES_DIR)/synth.f
	@$(call sim_netlist,$(IDLE_GATES_DIR)/synth.f,dru_tb,1,+test=idle $(sim_flat_netlist)) > $(IDLE_GATES_DIR)/synth.log 2>&1; true
	$(call idle_gates_verdict,$(IDLE_GATES_DIR)/synth.log,synthesized netlist)
	$(call latency_files,$(LAYOUT_NETLIST),$(IDLE_GATES_DIR)/layout.f)
	@echo $(IDLE_GATES_MONITOR) >> $(IDLE_GATES_DIR)/layout.f
	@$(call sim_netlist,$(IDLE_GATES_DIR)/layout.f,dru_tb,1,+test=idle $(sim_flat_netlist)) > $(IDLE_GATES_DIR)/layout.log 2>&1; true
	$(call idle_gates_verdict,$(IDLE_GATES_DIR)/layout.log,$(LAYOUT_STAGE) netlist)
	@echo "PASS bench idle gates: RTL, synthesized and $(LAYOUT_STAGE) netlists"

# Two mutants that the sign-off bench leaves alive, since no port shows them: a scheduler that always holds a
# choice of stream 9, and a checkpoint unit whose busy flag is inverted. Each keeps the control root open at idle,
# and the check must fail on its bound.
IDLE_GATES_CASES := sched_candidate_stuck:dru_sched ckpt_busy_inverted:dru_ckpt

bench-idle-gates-case:
	@for entry in $(IDLE_GATES_CASES); do \
	  case=$${entry%%:*}; unit=$${entry#*:}; dir=$(IDLE_GATES_DIR)/case/$$case; mkdir -p $$dir; \
	  sed -f tests/cases/$$case.sed rtl/$$unit.sv > $$dir/$$unit.sv; \
	  if cmp -s rtl/$$unit.sv $$dir/$$unit.sv; then \
	    echo "FAIL: tests/cases/$$case.sed no longer changes rtl/$$unit.sv"; exit 1; fi; \
	  { grep '^+incdir' tb/files.f; sed "s#^rtl/$$unit.sv\$$#$$dir/$$unit.sv#" rtl/files.f; \
	    grep -v -e '^+incdir' -e '^-f' tb/files.f; echo $(IDLE_GATES_MONITOR); } > $$dir/files.f; \
	  $(call sim_rtl,$$dir/files.f,dru_tb,1,+test=idle) > $$dir/run.log 2>&1; \
	  if grep -q '^PASS idle gates' $$dir/run.log; then \
	    grep 'idle gates' $$dir/run.log; echo "FAIL: the idle gate check passed with tests/cases/$$case.sed"; exit 1; fi; \
	  grep -E '^FAIL idle gates \(control root over its bound\):' $$dir/run.log || { tail -5 $$dir/run.log; exit 1; }; \
	  echo "PASS bench idle gates case: the control root is held open at idle with tests/cases/$$case.sed on rtl/$$unit.sv"; \
	done

# Setup slack into the enable of every root and stage gate, listed for the record of each layout.
gate-enables: $(LAYOUT_DB)
	@mkdir -p $(CHECKS_DIR)
	@LAYOUT_DEF=$(LAYOUT_DEF) SPEF=$(FLOW_DIR)/$(LAYOUT_STAGE).spef SDC_FILE=$(FUNC_SDC) \
	  openroad -no_init -exit scripts/gate_enables.tcl > $(CHECKS_DIR)/gate_enables.log 2>&1; \
	  grep -E '_gate.u_icg|gate enables' $(CHECKS_DIR)/gate_enables.log; grep -q '^gate enables: [0-9]* gates timed' $(CHECKS_DIR)/gate_enables.log
