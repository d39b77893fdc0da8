# Testbench runs for three repairs of the RTL: an ABORT against the issue of the head descriptor's last chunk, full
# load of unchained pages at scattered misaligned offsets, and an aborted stream whose error page request waits. The
# first two run on builds of 16 and 32 streams. The follow runs put the chunks that follow a page cut inside a line
# against translation faults, read errors, ABORT and DISABLE, on both builds. Full load and the follow cases are run
# again with source and destination 1 to 63 bytes apart, so that the middle chunk of a page lies inside one line. The
# priority wait run, on both builds, puts partial first lines of small descriptors against six aligned streams at line
# rate and bounds the later full lines written ahead of each. The sign-off bench takes twelve runs at most, so these
# stand on their own.

REPAIRS_DIR = $(CHECKS_DIR)/repairs
REPAIRS_RUNS := abort_last_chunk:16 abort_last_chunk:32 full_load_misaligned:16 full_load_misaligned:32 abort_reflush:16 \
  follow_faults:16 follow_faults:32 follow_errors:16 follow_errors:32 follow_abort:16 follow_abort:32 \
  follow_disable:16 follow_disable:32 full_load_near:16 full_load_near:32 follow_near:16 follow_near:32 \
  prio_wait:16 prio_wait:32
REPAIRS_TESTS := abort_last_chunk full_load_misaligned abort_reflush

.PHONY: bench-repairs bench-repairs-netlist bench-repairs-case

# A run passes only if its log ends with BENCH PASS, so a crash or a time-out fails it.
repairs_verdict = if tail -1 $$log | grep -q '^BENCH PASS'; then verdict=PASS; else verdict=FAIL; failed=1; fi; \
  echo "$$verdict bench repairs: $$name, $$seconds s, $$log"; \
  grep -v '%Error' $$log | grep -E 'cycles per 4 KB|points pass|reads after the stream|^follow .*(streams|points)|^prio wait: .*later lines' | sed 's/^/  /'; \
  if [ $$verdict = FAIL ]; then grep -m4 '%Error' $$log | sed 's/^/  /'; fi

bench-repairs:
	@mkdir -p $(REPAIRS_DIR)
	@failed=0; \
	for run in $(REPAIRS_RUNS); do \
	  test=$${run%:*}; streams=$${run#*:}; name="$$test, $$streams streams"; log=$(REPAIRS_DIR)/$$test-$$streams.log; \
	  start=$$(date +%s); \
	  $(call sim_rtl,tb/files.f,dru_tb,1,+test=$$test $(call sim_streams,$$streams) $(sim_repair_runs)) > $$log 2>&1; \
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
	    $(call sim_netlist,$(REPAIRS_DIR)/$$netlist.f,dru_tb,1,+test=$$test $(sim_repair_runs)) > $$log 2>&1; \
	    seconds=$$(( $$(date +%s) - start )); \
	    $(repairs_verdict); \
	  done; \
	done; \
	exit $$failed

# Each repair taken out must fail its run: a late pop that advances an aborted queue (abort_last_chunk), a second
# flush that its own flush arms (abort_reflush), and a splitter that never forms the next chunk at once, so that
# under full load other streams' chunks come between the two chunks at a page cut, their shared source line is read
# twice and their shared destination line leaves the aligner in two parts (full_load_misaligned, by its page figure). Full lines written with an empty strobe must fail full_load_misaligned too. The follow runs must fail
# with an aligner that does not start a continuing chunk at the carried line, or that joins a destination line when
# the following chunk was dropped by its fault, and with a following chunk formed after DISABLE. The near follow run
# must fail with an aligner that waits for a source line of its own for a chunk inside the carried line, and with a
# joined line that ends two chunks but sends one chunk done, so that the stream never pauses at its fault. The
# priority wait run must fail when an urgent priority line takes the write port only while the candidate queue holds
# at most one line.
REPAIRS_CASES := abort_late_pop:abort_last_chunk:dru_stream_table abort_reflush_unarmed:abort_reflush:dru_stream_table \
  split_no_follow:full_load_misaligned:dru_splitter align_cont_unskipped:follow_faults:dru_align \
  join_unqueued:follow_faults:dru_align follow_disabled:follow_disable:dru_stream_table \
  carried_line_read:follow_near:dru_align joined_one_done:follow_near:dru_align \
  prio_unforced:prio_wait:dru_wr_issue

bench-repairs-case:
	@mkdir -p $(REPAIRS_DIR)/case
	@for entry in $(REPAIRS_CASES); do \
	  case=$${entry%%:*}; rest=$${entry#*:}; test=$${rest%:*}; unit=$${rest#*:}; \
	  dir=$(REPAIRS_DIR)/case/$$case; mkdir -p $$dir; \
	  sed -f tests/cases/$$case.sed rtl/$$unit.sv > $$dir/$$unit.sv; \
	  if cmp -s rtl/$$unit.sv $$dir/$$unit.sv; then \
	    echo "FAIL: tests/cases/$$case.sed no longer changes rtl/$$unit.sv"; exit 1; fi; \
	  { grep '^+incdir' tb/files.f; sed "s#^rtl/$$unit.sv\$$#$$dir/$$unit.sv#" rtl/files.f; \
	    grep -v -e '^+incdir' -e '^-f' tb/files.f; } > $$dir/files.f; \
	  $(call sim_rtl,$$dir/files.f,dru_tb,1,+test=$$test $(sim_repair_runs)) > $$dir/run.log 2>&1; \
	  if tail -1 $$dir/run.log | grep -q '^BENCH PASS'; then \
	    echo "FAIL: +test=$$test passed with tests/cases/$$case.sed"; exit 1; fi; \
	  grep -q -m1 '%Error: .*'"$$(echo $$test | tr _ ' ')" $$dir/run.log || { tail -5 $$dir/run.log; exit 1; }; \
	  echo "PASS bench repairs case: +test=$$test fails with tests/cases/$$case.sed on rtl/$$unit.sv"; \
	  grep -m1 '%Error' $$dir/run.log | sed 's/^/  /'; \
	done
	@mkdir -p $(REPAIRS_DIR)/case/write_strobe_empty
	@sed -f $(LATENCY_CASE) rtl/dru_wr_issue.sv > $(REPAIRS_DIR)/case/write_strobe_empty/dru_wr_issue.sv
	@{ grep '^+incdir' tb/files.f; sed 's#^rtl/dru_wr_issue.sv$$#$(REPAIRS_DIR)/case/write_strobe_empty/dru_wr_issue.sv#' rtl/files.f; \
	  grep -v -e '^+incdir' -e '^-f' tb/files.f; } > $(REPAIRS_DIR)/case/write_strobe_empty/files.f
	@failed=0; name="full_load_misaligned with $(LATENCY_CASE)"; log=$(REPAIRS_DIR)/case/write_strobe_empty/run.log; seconds=0; \
	  $(call sim_rtl,$(REPAIRS_DIR)/case/write_strobe_empty/files.f,dru_tb,1,+test=full_load_misaligned $(sim_repair_runs)) > $$log 2>&1; \
	  { $(repairs_verdict); } > $(REPAIRS_DIR)/case/write_strobe_empty/verdict.txt; \
	  if [ $$failed = 0 ]; then cat $(REPAIRS_DIR)/case/write_strobe_empty/verdict.txt; \
	    echo "FAIL: full_load_misaligned was not failed with full lines written with an empty strobe"; exit 1; fi
	@head -1 $(REPAIRS_DIR)/case/write_strobe_empty/verdict.txt | grep '^FAIL' >/dev/null
	@echo "PASS bench repairs case: full_load_misaligned fails with $(LATENCY_CASE)"

# The page request sink matches a fault request with a fault response of its page after the last match, so that a
# fault that raised no request does not read as out of order; a fault queue that sends its newest fault first must
# still fail prq_backpressure on that order.
	@mkdir -p $(REPAIRS_DIR)/case/fault_queue_newest
	@sed -f tests/cases/fault_queue_newest.sed rtl/dru_fault.sv > $(REPAIRS_DIR)/case/fault_queue_newest/dru_fault.sv
	@if cmp -s rtl/dru_fault.sv $(REPAIRS_DIR)/case/fault_queue_newest/dru_fault.sv; then \
	  echo "FAIL: tests/cases/fault_queue_newest.sed no longer changes rtl/dru_fault.sv"; exit 1; fi
	@{ grep '^+incdir' tb/files.f; sed 's#^rtl/dru_fault.sv$$#$(REPAIRS_DIR)/case/fault_queue_newest/dru_fault.sv#' rtl/files.f; \
	  grep -v -e '^+incdir' -e '^-f' tb/files.f; } > $(REPAIRS_DIR)/case/fault_queue_newest/files.f
	@$(call sim_rtl,$(REPAIRS_DIR)/case/fault_queue_newest/files.f,dru_tb,1,+test=prq_backpressure) \
	  > $(REPAIRS_DIR)/case/fault_queue_newest/run.log 2>&1; \
	  if tail -1 $(REPAIRS_DIR)/case/fault_queue_newest/run.log | grep -q '^BENCH PASS'; then \
	    echo "FAIL: +test=prq_backpressure passed with tests/cases/fault_queue_newest.sed"; exit 1; fi; \
	  grep -q -m1 '%Error: .*page request out of fault order' $(REPAIRS_DIR)/case/fault_queue_newest/run.log \
	    || { tail -5 $(REPAIRS_DIR)/case/fault_queue_newest/run.log; echo "FAIL: no out-of-order page request reported"; exit 1; }
	@echo "PASS bench repairs case: +test=prq_backpressure fails with tests/cases/fault_queue_newest.sed on rtl/dru_fault.sv"
	@grep -m1 '%Error: .*page request out of fault order' $(REPAIRS_DIR)/case/fault_queue_newest/run.log | sed 's/^/  /'
