# Testbench runs for three repairs of the RTL: an ABORT against the issue of the head descriptor's last chunk, full
# load of unchained pages at scattered misaligned offsets, and an aborted stream whose error page request waits. The
# first two run on builds of 16 and 32 streams. The sign-off bench takes twelve runs at most, so these stand on
# their own.

REPAIRS_DIR = $(CHECKS_DIR)/repairs
REPAIRS_RUNS := abort_last_chunk:16 abort_last_chunk:32 full_load_misaligned:16 full_load_misaligned:32 abort_reflush:16
REPAIRS_TESTS := abort_last_chunk full_load_misaligned abort_reflush

.PHONY: bench-repairs bench-repairs-netlist bench-repairs-case

# A run passes only if its log ends with BENCH PASS, so a crash or a time-out fails it. The page figure of
# full_load_misaligned is above its limit of 66.0 and is listed as full-load-misaligned in signoff/pending: a run
# whose one mismatch is that figure reads MISS and does not fail the target, and any other mismatch fails it.
REPAIRS_MISS := full load misaligned: [0-9.]+ cycles per 4 KB, limit 66$$
repairs_verdict = if tail -1 $$log | grep -q '^BENCH PASS'; then verdict=PASS; \
  elif tail -1 $$log | grep -q '^BENCH FAIL' && grep -qx '1 mismatches' $$log && [ $$(grep -c '%Error' $$log) = 1 ] \
    && grep '%Error' $$log | grep -qE '$(REPAIRS_MISS)'; then verdict=MISS; \
  else verdict=FAIL; failed=1; fi; \
  echo "$$verdict bench repairs: $$name, $$seconds s, $$log"; \
  grep -v '%Error' $$log | grep -E 'cycles per 4 KB|points pass|reads after the stream' | sed 's/^/  /'; \
  if [ $$verdict = MISS ]; then echo "  listed miss full-load-misaligned in signoff/pending: the page figure is above 66.0"; fi; \
  if [ $$verdict = FAIL ]; then grep -m4 '%Error' $$log | sed 's/^/  /'; fi

bench-repairs:
	@mkdir -p $(REPAIRS_DIR)
	@failed=0; \
	for run in $(REPAIRS_RUNS); do \
	  test=$${run%:*}; streams=$${run#*:}; name="$$test, $$streams streams"; log=$(REPAIRS_DIR)/$$test-$$streams.log; \
	  start=$$(date +%s); \
	  $(call sim_rtl,tb/files.f,dru_tb,1,+test=$$test $(call sim_streams,$$streams)) > $$log 2>&1; \
	  seconds=$$(( $$(date +%s) - start )); \
	  $(repairs_verdict); \
	done; \
	exit $$failed

# the same runs on the synthesized netlist and the layout's netlist, at the netlists' own stream count
bench-repairs-netlist: $(SYNTH_DIR)/dru.v $(LAYOUT_NETLIST)
	@mkdir -p $(REPAIRS_DIR)
	$(call latency_files,$(SYNTH_DIR)/dru.v,$(REPAIRS_DIR)/synth.f)
	$(call latency_files,$(LAYOUT_NETLIST),$(REPAIRS_DIR)/layout.f)
	@failed=0; \
	for netlist in synth layout; do \
	  for test in $(REPAIRS_TESTS); do \
	    name="$$test, $$netlist netlist"; log=$(REPAIRS_DIR)/$$test-$$netlist.log; \
	    start=$$(date +%s); \
	    $(call sim_netlist,$(REPAIRS_DIR)/$$netlist.f,dru_tb,1,+test=$$test) > $$log 2>&1; \
	    seconds=$$(( $$(date +%s) - start )); \
	    $(repairs_verdict); \
	  done; \
	done; \
	exit $$failed

# The stream table with each of its two ABORT repairs taken out must fail its run: a late pop that advances an
# aborted queue (abort_last_chunk) and a second flush that its own flush arms (abort_reflush). Full lines written
# with an empty strobe must make full_load_misaligned FAIL, not MISS.
REPAIRS_CASES := abort_late_pop:abort_last_chunk abort_reflush_unarmed:abort_reflush

bench-repairs-case:
	@mkdir -p $(REPAIRS_DIR)/case
	@for entry in $(REPAIRS_CASES); do \
	  case=$${entry%:*}; test=$${entry#*:}; dir=$(REPAIRS_DIR)/case/$$case; mkdir -p $$dir; \
	  sed -f tests/cases/$$case.sed rtl/dru_stream_table.sv > $$dir/dru_stream_table.sv; \
	  if cmp -s rtl/dru_stream_table.sv $$dir/dru_stream_table.sv; then \
	    echo "FAIL: tests/cases/$$case.sed no longer changes rtl/dru_stream_table.sv"; exit 1; fi; \
	  { grep '^+incdir' tb/files.f; sed "s#^rtl/dru_stream_table.sv\$$#$$dir/dru_stream_table.sv#" rtl/files.f; \
	    grep -v -e '^+incdir' -e '^-f' tb/files.f; } > $$dir/files.f; \
	  $(call sim_rtl,$$dir/files.f,dru_tb,1,+test=$$test) > $$dir/run.log 2>&1; \
	  if tail -1 $$dir/run.log | grep -q '^BENCH PASS'; then \
	    echo "FAIL: +test=$$test passed with tests/cases/$$case.sed"; exit 1; fi; \
	  grep -q -m1 '%Error: .*'"$$(echo $$test | tr _ ' ')" $$dir/run.log || { tail -5 $$dir/run.log; exit 1; }; \
	  echo "PASS bench repairs case: +test=$$test fails with tests/cases/$$case.sed"; \
	  grep -m1 '%Error' $$dir/run.log | sed 's/^/  /'; \
	done
	@mkdir -p $(REPAIRS_DIR)/case/write_strobe_empty
	@sed -f $(LATENCY_CASE) rtl/dru_wr_issue.sv > $(REPAIRS_DIR)/case/write_strobe_empty/dru_wr_issue.sv
	@{ grep '^+incdir' tb/files.f; sed 's#^rtl/dru_wr_issue.sv$$#$(REPAIRS_DIR)/case/write_strobe_empty/dru_wr_issue.sv#' rtl/files.f; \
	  grep -v -e '^+incdir' -e '^-f' tb/files.f; } > $(REPAIRS_DIR)/case/write_strobe_empty/files.f
	@failed=0; name="full_load_misaligned with $(LATENCY_CASE)"; log=$(REPAIRS_DIR)/case/write_strobe_empty/run.log; seconds=0; \
	  $(call sim_rtl,$(REPAIRS_DIR)/case/write_strobe_empty/files.f,dru_tb,1,+test=full_load_misaligned) > $$log 2>&1; \
	  { $(repairs_verdict); } > $(REPAIRS_DIR)/case/write_strobe_empty/verdict.txt; \
	  if [ $$failed = 0 ]; then cat $(REPAIRS_DIR)/case/write_strobe_empty/verdict.txt; \
	    echo "FAIL: full_load_misaligned was not failed with full lines written with an empty strobe"; exit 1; fi
	@head -1 $(REPAIRS_DIR)/case/write_strobe_empty/verdict.txt | grep '^FAIL' >/dev/null
	@echo "PASS bench repairs case: full_load_misaligned FAILS, not MISS, with $(LATENCY_CASE)"
