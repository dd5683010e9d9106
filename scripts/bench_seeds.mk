# the crossing tests of the testbench at seeds beyond the sign-off bench's
BENCH_DESIGN ?= designs/tas.json
BENCH_SEED_TESTS ?= fabric_reset core_reset both_resets definitions collisions
BENCH_SEEDS ?= 2 3 4 5 6 7 8 9 10 11 12 13 14 15 16 17
BENCH_PERIOD ?= 0.8333
BENCH_JOBS ?= 8
BENCH_TIMEOUT ?= 600
BENCH_SEEDS_BUILD = $(CHECKS_BUILD)/bench_seeds

bench_seed_runs = $(foreach test,$(BENCH_SEED_TESTS),$(foreach seed,$(BENCH_SEEDS),$(test).$(seed)))

.PHONY: bench-seeds bench-seed-list bench-seed-runs $(addprefix bench-seed-run-,$(bench_seed_runs))
bench-seeds: $(cell_models)
	@rm -rf $(BENCH_SEEDS_BUILD)
	@$(checks_make) bench-seed-list
	@$(checks_make) -k -j $(BENCH_JOBS) bench-seed-runs || true
	@failed=0; for run in $(bench_seed_runs); do \
	  test=$${run%.*}; seed=$${run#*.}; log=$(BENCH_SEEDS_BUILD)/$$run.log; \
	  phase=$$(sed -n 's/^test .* hclk phase \([0-9.]*\) ns$$/\1/p' $$log 2>/dev/null); \
	  simulated=$$(sed -n 's/^summary: \([0-9]*\) ns simulated$$/\1/p' $$log 2>/dev/null); \
	  status=$$(cat $(BENCH_SEEDS_BUILD)/$$run.exit 2>/dev/null); \
	  if [ -f $$log ] && [ "$$status" = 0 ] && [ "$$(tail -1 $$log)" = "BENCH PASS" ] \
	    && ! grep -qE '^ERROR|BENCH FAIL|[Ee]rror:|[Ff]atal' $$log; then result=PASS; else result=FAIL; failed=$$((failed + 1)); fi; \
	  printf '%-13s seed %-3s phase %-6s ns  %6s ns  exit %-4s %s\n' $$test $$seed "$${phase:--}" "$${simulated:--}" "$${status:-none}" $$result; \
	done; \
	if [ $$failed = 0 ]; then echo "bench_seeds: PASS"; else echo "bench_seeds: FAIL, $$failed of $(words $(bench_seed_runs)) runs, logs in $(BENCH_SEEDS_BUILD)"; exit 1; fi

# the design's files, then the testbench's with the cell and SRAM models
bench-seed-list:
	@mkdir -p $(BENCH_SEEDS_BUILD)
	@{ printf '%s\n' $(SIM_CHECK_OPTIONS) $(cell_models); \
	  python3 -c 'import json; print("\n".join(json.load(open("$(BENCH_DESIGN)"))["files"]))'; \
	  printf '%s\n' tb/fakeram_256x128.v; \
	  python3 -c 'import json; print("\n".join(json.load(open("$(BENCH_DESIGN)"))["bench"]["files"]))'; \
	} > $(BENCH_SEEDS_BUILD)/bench.f

bench-seed-runs: $(addprefix bench-seed-run-,$(bench_seed_runs))

# A run that ends in a crash or a time-out leaves its exit status for the summary, so the
# recipe itself never stops the others.
$(addprefix bench-seed-run-,$(bench_seed_runs)): bench-seed-run-%:
	@timeout $(BENCH_TIMEOUT) $(call run_simulation,$(BENCH_SEEDS_BUILD)/bench.f,tas_tb,$(subst .,,$(suffix $*))) \
	  +test=$(basename $*) +seed=$(subst .,,$(suffix $*)) +period_ns=$(BENCH_PERIOD) \
	  > $(BENCH_SEEDS_BUILD)/$*.log 2>&1; echo $$? > $(BENCH_SEEDS_BUILD)/$*.exit
