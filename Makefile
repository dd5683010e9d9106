SHELL := /bin/bash
.DELETE_ON_ERROR:
.DEFAULT_GOAL := ci

PYTHON ?= python3

include flow/tas_tile/tile.mk
include flow/tas/tas.mk
include scripts/checks.mk
include scripts/bench_seeds.mk
include scripts/gating_bench.mk
include scripts/handoff.mk
include scripts/power.mk
include scripts/idle_power.mk
include scripts/stage_power.mk

# model and generated files
.PHONY: model-test check-generated
model-test:
	$(PYTHON) model/test_model.py

check-generated:
	rm -rf build/generated
	mkdir -p build/generated/rtl build/generated/tests/cases
	$(PYTHON) model/gen_tables.py build/generated
	$(PYTHON) model/gen_cases.py --out build/generated/tests/cases
	for file in rtl/tas_log_rom.v rtl/tas_map_rom.v; do cmp build/generated/$$file $$file; done
	for file in build/generated/tests/cases/*.memh; do cmp $$file tests/cases/$$(basename $$file); done

# sign-off command, by level
SIGNOFF_OUT = build/signoff

.PHONY: function-tile function-top early-tile early-top signoff-tile signoff-top
function-tile:
	signoff run signoff/tas_tile.toml --only $(FUNCTION_CHECKS) --out $(SIGNOFF_OUT)/tile_function

# the top's sign-off configuration includes the bump feed points that the grid stage writes
function-top: $(TAS_BUILD)/7_grid.odb
	signoff run signoff/tas.toml --only $(TOP_FUNCTION_CHECKS) --out $(SIGNOFF_OUT)/top_function

FUNCTION_CHECKS ?= lock,design,bench,coverage,mutants
TOP_FUNCTION_CHECKS ?= $(FUNCTION_CHECKS),faults

early-tile: $(TILE_BUILD)/7_global.odb
	signoff run signoff/tas_tile.toml --early $(TILE_BUILD)/7_global.def --out $(SIGNOFF_OUT)/tile_early

early-top: $(TAS_BUILD)/8_global.odb $(tas_views)
	signoff run signoff/tas.toml --early $(TAS_BUILD)/8_global.def --out $(SIGNOFF_OUT)/top_early

signoff-tile:
	signoff run signoff/tas_tile.toml --out $(SIGNOFF_OUT)/tas_tile

signoff-top: signoff-tile
	signoff run signoff/tas.toml --out $(SIGNOFF_OUT)/tas

# commands and the Python module that make signoff needs, checked before an hour of layout
.PHONY: prerequisites
prerequisites: tools-present
	@for command in signoff openroad yosys verilator klayout patch; do \
	  command -v $$command >/dev/null || { echo "missing command: $$command"; exit 1; }; done
	@$(HANDOFF_PYTHON) -c 'import klayout.db' 2>/dev/null || \
	  { echo "missing Python module klayout for $(HANDOFF_PYTHON)"; exit 1; }

# every level from a clean checkout to GDS, the sign-off command on each, the project's own
# checks of what the command does not judge, and the hand-off views read back
.PHONY: signoff
signoff: prerequisites
	$(MAKE) tile-final tile-views tas-final
	$(MAKE) -k signoff-top checks tas-handoff
	$(MAKE) handoff-check

# continuous integration
.PHONY: ci
ci: model-test check-generated function-tile tile-ci early-tile tas-ci early-top function-top gating-bench
