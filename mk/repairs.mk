# Testbench runs for three repairs of the RTL: an ABORT against the issue of the head descriptor's last chunk, full
# load of unchained pages at scattered misaligned offsets, and an aborted stream whose error page request waits. The
# first two run on builds of 16 and 32 streams. The sign-off bench takes twelve runs at most, so these stand on
# their own.

REPAIRS_DIR = $(CHECKS_DIR)/repairs
REPAIRS_RUNS := abort_last_chunk:16 abort_last_chunk:32 full_load_misaligned:16 full_load_misaligned:32 abort_reflush:16
REPAIRS_TESTS := abort_last_chunk full_load_misaligned abort_reflush

.PHONY: bench-repairs bench-repairs-netlist

# A run passes only if its log ends with BENCH PASS, so a crash or a time-out fails it.
repairs_verdict = if tail -1 $$log | grep -q '^BENCH PASS'; then verdict=PASS; else verdict=FAIL; failed=1; fi; \
  echo "$$verdict bench repairs: $$name, $$seconds s, $$log"; \
  grep -v '%Error' $$log | grep -E 'cycles per 4 KB|points pass|reads after the stream' | sed 's/^/  /'; \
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
