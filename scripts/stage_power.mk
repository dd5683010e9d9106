include flow/common/platform.mk
include tools/tools.mk

# Workload power of the clock stage of both levels, with placement parasitics and the built
# tree, at the typical corner. The tile runs the workload as the tile's netlist under the top's
# RTL and takes the activity of u_tile0. The top runs its own netlist with the tiles as RTL.
# For another build, name its databases and the tile's typical view, for example release 2.2's:
#   make stage-power STAGE_OUT=build/stage_power_2_2 \
#     STAGE_TILE_DB=<build>/tas_tile/10_clock.odb STAGE_TOP_DB=<build>/tas/10_clock.odb \
#     STAGE_TILE_LIB=<build>/tas_tile/views/tas_tile_typical.lib
STAGE_OUT ?= build/stage_power
STAGE_TILE_DB ?= build/tas_tile/10_clock.odb
STAGE_TOP_DB ?= build/tas/10_clock.odb
STAGE_TILE_LIB ?= $(TAS_TILE_LIB_TYPICAL)
STAGE_SEED ?= 1
STAGE_SIM_TIMEOUT ?= 3600
STAGE_MIN_SHARE ?= 95

# the workload as the sign-off command runs it
STAGE_PLUSARGS = +test=workload +period_ns=0.8333
STAGE_CORE_PERIOD_PS = 833.3
STAGE_BUS_PERIOD_PS = 2500

# every SRAM counted as active, as in the sign-off limits
STAGE_SRAMS = 8
STAGE_SRAM_ALLOWANCE_MW = 6.0
STAGE_TILES = 8

stage_make = $(MAKE) -s --no-print-directory -f $(firstword $(MAKEFILE_LIST))
stage_json_files = $(PYTHON) -c 'import json, sys; print(" ".join(f for f in json.load(open("$(1)"))["files"] if f not in sys.argv[1:]))' $(2)

.PHONY: stage-power stage-power-tile stage-power-top stage-power-check stage-power-trial \
  stage-power-netlist stage-power-sim stage-power-analysis
stage-power:
	@rm -f $(STAGE_OUT)/summary.txt
	@$(stage_make) stage-power-tile && $(stage_make) stage-power-top; $(stage_make) stage-power-check

stage-power-tile:
	@$(stage_make) stage-power-netlist STAGE_LEVEL=tile STAGE_DB=$(STAGE_TILE_DB)
	@$(stage_make) stage-power-sim STAGE_LEVEL=tile STAGE_SCOPE=tas_tb.dut.u_tile0 \
	  STAGE_RTL="$$($(call stage_json_files,designs/tas.json,rtl/tas_tile.v))"
	@$(stage_make) stage-power-analysis STAGE_LEVEL=tile STAGE_DB=$(STAGE_TILE_DB) STAGE_SCOPE=tas_tb/dut/u_tile0 \
	  STAGE_SDC=constraints/tas_tile_func.sdc STAGE_LIBS="$(FLOW_LIBS_TYPICAL)"

stage-power-top:
	@$(stage_make) stage-power-netlist STAGE_LEVEL=top STAGE_DB=$(STAGE_TOP_DB)
	@$(stage_make) stage-power-sim STAGE_LEVEL=top STAGE_SCOPE=tas_tb.dut \
	  STAGE_RTL="$$($(call stage_json_files,designs/tas_tile.json))"
	@$(stage_make) stage-power-analysis STAGE_LEVEL=top STAGE_DB=$(STAGE_TOP_DB) STAGE_SCOPE=tas_tb/dut \
	  STAGE_SDC=constraints/tas_func.sdc STAGE_LIBS="$(FLOW_LIBS_TYPICAL) $(CHECK_SRAM_LIB) $(STAGE_TILE_LIB)"

# netlist of the level's stage database
stage-power-netlist: export STAGE_DB := $(STAGE_DB)
stage-power-netlist: export STAGE_NETLIST = $(STAGE_OUT)/$(STAGE_LEVEL)/netlist.v
stage-power-netlist:
	@mkdir -p $(STAGE_OUT)/$(STAGE_LEVEL)
	@rm -f $(STAGE_NETLIST) $(STAGE_OUT)/$(STAGE_LEVEL)/*.rpt $(STAGE_OUT)/$(STAGE_LEVEL)/workload.saif
	@[ -s $(STAGE_DB) ] || { echo "stage power: FAIL, no $(STAGE_DB)"; exit 1; }
	$(call run_timing,scripts/stage_netlist.tcl,$(STAGE_OUT)/$(STAGE_LEVEL)/netlist.log)
	@grep -q "^module $(if $(filter tile,$(STAGE_LEVEL)),tas_tile,tas) " $(STAGE_NETLIST) \
	  || { echo "stage power: FAIL, $(STAGE_NETLIST) does not hold the $(STAGE_LEVEL)"; exit 1; }

# The workload from an unknown start, with the cell and SRAM models. The netlist keeps the
# spare tie cells, whose outputs are open, and the cell models serve them.
stage_dir = $(STAGE_OUT)/$(STAGE_LEVEL)
stage-power-sim: $(cell_models)
	$(call physical_cells,$(stage_dir)/netlist.v,$(stage_dir)/physical.v)
	printf '%s\n' $(SIM_CHECK_OPTIONS) $(cell_models) $(stage_dir)/physical.v tb/fakeram_256x128.v \
	  $(stage_dir)/netlist.v $(STAGE_RTL) tb/tas_reference_pkg.sv tb/tas_tb.sv > $(stage_dir)/bench.f
	/usr/bin/time -f '$(STAGE_LEVEL) simulation: %e s, %M kB' -o $(stage_dir)/bench.time timeout $(STAGE_SIM_TIMEOUT) \
	  $(call run_activity,$(stage_dir)/bench.f,tas_tb,$(STAGE_SEED),$(stage_dir)/workload.saif,$(STAGE_SCOPE),0) \
	  $(STAGE_PLUSARGS) > $(stage_dir)/bench.log 2>&1 \
	  || { tail -20 $(stage_dir)/bench.log; cat $(stage_dir)/bench.time; echo "stage power: FAIL, $(STAGE_LEVEL) bench"; exit 1; }
	@grep -E '^test |^summary: .*simulated' $(stage_dir)/bench.log; cat $(stage_dir)/bench.time
	@grep -qx 'BENCH PASS' $(stage_dir)/bench.log && [ -s $(stage_dir)/workload.saif ] \
	  || { grep -E '^ERROR' $(stage_dir)/bench.log | head; echo "stage power: FAIL, $(STAGE_LEVEL) bench"; exit 1; }

# power of the stage database with the run's activity
stage-power-analysis: export STAGE_LEVEL := $(STAGE_LEVEL)
stage-power-analysis: export STAGE_DB := $(STAGE_DB)
stage-power-analysis: export STAGE_SDC := $(STAGE_SDC)
stage-power-analysis: export STAGE_LIBS := $(STAGE_LIBS)
stage-power-analysis: export STAGE_SAIF = $(stage_dir)/workload.saif
stage-power-analysis: export STAGE_SAIF_SCOPE = $(STAGE_SCOPE)
stage-power-analysis: export STAGE_REPORT = $(stage_dir)/power.rpt
stage-power-analysis: export STAGE_INSTANCES = $(stage_dir)/instances.rpt
stage-power-analysis: export FLOW_COMMON = flow/common
stage-power-analysis:
	$(call run_timing,scripts/stage_power.tcl,$(stage_dir)/analysis.log)

stage_check = $(PYTHON) scripts/stage_power.py --tiles $(STAGE_TILES) --srams $(STAGE_SRAMS) \
  --sram-allowance-mw $(STAGE_SRAM_ALLOWANCE_MW) --min-share $(STAGE_MIN_SHARE) \
  --core-period-ps $(STAGE_CORE_PERIOD_PS) --bus-period-ps $(STAGE_BUS_PERIOD_PS)

stage-power-check:
	@cat $(STAGE_OUT)/tile/bench.time $(STAGE_OUT)/top/bench.time 2>/dev/null || true
	$(stage_check) --tile $(STAGE_OUT)/tile/power.rpt --top $(STAGE_OUT)/top/power.rpt \
	  --tile-instances $(STAGE_OUT)/tile/instances.rpt --top-instances $(STAGE_OUT)/top/instances.rpt \
	  --summary $(STAGE_OUT)/summary.txt

# the check seen to fail on a missing, a cut and a garbled report, on a share below the bound
# and on a group that no longer adds up
stage-power-trial:
	@mkdir -p $(STAGE_OUT)/trial
	@rm -f $(STAGE_OUT)/trial/missing.rpt
	@head -n 20 $(STAGE_OUT)/top/power.rpt > $(STAGE_OUT)/trial/cut.rpt
	@sed '/^Sequential /s/[0-9]\.[0-9]*e-[0-9]*/n\/a/' $(STAGE_OUT)/top/power.rpt > $(STAGE_OUT)/trial/garbled.rpt
	@sed 's/^\(activity share *\)[0-9.]*/\194.00/' $(STAGE_OUT)/top/power.rpt > $(STAGE_OUT)/trial/share.rpt
	@sed '/^Clock /s/\([0-9]\)e-/\1e+/' $(STAGE_OUT)/top/power.rpt > $(STAGE_OUT)/trial/sum.rpt
	@status=0; for copy in missing cut garbled share sum; do \
	  if $(stage_check) --tile $(STAGE_OUT)/tile/power.rpt --top $(STAGE_OUT)/trial/$$copy.rpt; then \
	    echo "stage_power trial: FAIL, the $$copy copy passed"; status=1; fi; \
	done; \
	if [ $$status = 0 ]; then echo "stage_power trial: PASS, every copy failed"; else exit 1; fi
