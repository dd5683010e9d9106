# the clock gating testbench, one simulator run a test
GATING_DESIGN ?= designs/tas.json
GATING_FILES ?= tb/tas_reference_pkg.sv tests/tas_gating_tb.sv tests/tas_gate_watch.sv
GATING_TESTS ?= idle_first_cycle reset_alone definition_while_stopped estimate_into_stopped_slot sram_read_use \
  gates_hold
GATING_SEED ?= 1
GATING_PERIOD ?= 0.8333
GATING_JOBS ?= 2
GATING_TIMEOUT ?= 300
GATING_BUILD = $(CHECKS_BUILD)/gating_bench

.PHONY: gating-bench gating-bench-list gating-bench-runs $(addprefix gating-bench-run-,$(GATING_TESTS))
gating-bench: $(cell_models)
	@rm -rf $(GATING_BUILD)
	@$(checks_make) gating-bench-list
	@$(checks_make) -k -j $(GATING_JOBS) gating-bench-runs || true
	@failed=0; for test in $(GATING_TESTS); do \
	  log=$(GATING_BUILD)/$$test.log; status=$$(cat $(GATING_BUILD)/$$test.exit 2>/dev/null); \
	  simulated=$$(sed -n 's/^summary: .*, \([0-9]*\) ns simulated$$/\1/p' $$log 2>/dev/null); \
	  if [ -f $$log ] && [ "$$status" = 0 ] && [ "$$(tail -1 $$log)" = "BENCH PASS" ] \
	    && ! grep -qE '^ERROR|BENCH FAIL|[Ff]atal' $$log; then result=PASS; else result=FAIL; failed=$$((failed + 1)); fi; \
	  printf '%-28s %6s ns  exit %-4s %s\n' $$test "$${simulated:--}" "$${status:-none}" $$result; \
	done; \
	if [ $$failed = 0 ]; then echo "gating_bench: PASS"; else echo "gating_bench: FAIL, $$failed of $(words $(GATING_TESTS)) runs, logs in $(GATING_BUILD)"; exit 1; fi

# the design's files, then the testbench's with the cell and SRAM models
gating-bench-list:
	@mkdir -p $(GATING_BUILD)
	@{ printf '%s\n' $(SIM_CHECK_OPTIONS) $(cell_models); \
	  python3 -c 'import json; print("\n".join(json.load(open("$(GATING_DESIGN)"))["files"]))'; \
	  printf '%s\n' tb/fakeram_256x128.v $(GATING_FILES); \
	} > $(GATING_BUILD)/bench.f

gating-bench-runs: $(addprefix gating-bench-run-,$(GATING_TESTS))

$(addprefix gating-bench-run-,$(GATING_TESTS)): gating-bench-run-%:
	@timeout $(GATING_TIMEOUT) $(call run_simulation,$(GATING_BUILD)/bench.f,tas_gating_tb,$(GATING_SEED)) \
	  +test=$* +seed=$(GATING_SEED) +period_ns=$(GATING_PERIOD) \
	  > $(GATING_BUILD)/$*.log 2>&1; echo $$? > $(GATING_BUILD)/$*.exit

# Each copy of the RTL has one clock gate's enable cut short by one cycle, and every copy must fail
# some test. The table gives the tests that fail on each.
GATE_TRIALS_BUILD = $(CHECKS_BUILD)/gate_trials

.PHONY: gate-trials gate-trial-run
gate-trials: $(cell_models)
	@rm -rf $(GATE_TRIALS_BUILD)
	@python3 scripts/gate_trials.py --rtl rtl --out $(GATE_TRIALS_BUILD)
	@for trial in $$(python3 scripts/gate_trials.py --list --out $(GATE_TRIALS_BUILD)); do \
	  { printf '%s\n' $(SIM_CHECK_OPTIONS) $(cell_models); \
	    python3 -c 'import json; print("\n".join(json.load(open("$(GATING_DESIGN)"))["files"]))' | sed "s#^rtl/#$(GATE_TRIALS_BUILD)/$$trial/rtl/#"; \
	    printf '%s\n' tb/fakeram_256x128.v $(GATING_FILES); \
	  } > $(GATE_TRIALS_BUILD)/$$trial/bench.f; \
	  for test in $(GATING_TESTS); do echo "TRIAL=$$trial TEST=$$test"; done; \
	done | xargs -P $(GATING_JOBS) -L 1 $(checks_make) gate-trial-run
	@python3 scripts/gate_trials.py --out $(GATE_TRIALS_BUILD) --summary $(GATING_TESTS)

gate-trial-run:
	@timeout $(GATING_TIMEOUT) $(call run_simulation,$(GATE_TRIALS_BUILD)/$(TRIAL)/bench.f,tas_gating_tb,$(GATING_SEED)) \
	  +test=$(TEST) +seed=$(GATING_SEED) +period_ns=$(GATING_PERIOD) \
	  > $(GATE_TRIALS_BUILD)/$(TRIAL)/$(TEST).log 2>&1; echo $$? > $(GATE_TRIALS_BUILD)/$(TRIAL)/$(TEST).exit
