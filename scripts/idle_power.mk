include flow/common/platform.mk
include tools/tools.mk

# routed views of both levels, the main build's unless named
# The kit has one set of extraction rules, so each level's own extraction serves the typical
# corner.
IDLE_TOP_NETLIST ?= build/tas/final.v
IDLE_TILE_NETLIST ?= build/tas_tile/final.v
IDLE_TOP_SPEF ?= build/tas/final.spef
IDLE_TILE_SPEF ?= build/tas_tile/final.spef
IDLE_OUT ?= build/idle_power

# bound of the idle logic power and the share of pins with activity
IDLE_BOUND_MW ?= 6.0
IDLE_MIN_SHARE ?= 95

# The window opens at a fixed time, which the simulator needs before the run. The traffic
# ends near 5.2 us, and the bench fails if it runs into the window.
IDLE_WINDOW_START_NS ?= 6000
IDLE_WINDOW_NS ?= 2100
IDLE_SEED ?= 1
IDLE_CORE_PERIOD_PS = 833.3
IDLE_BUS_PERIOD_PS = 2500
IDLE_SIM_TIMEOUT ?= 3600

idle_make = $(MAKE) -s --no-print-directory -f $(firstword $(MAKEFILE_LIST))

.PHONY: idle-power idle-power-sim idle-power-analysis idle-power-check idle-power-trial
idle-power:
	@$(idle_make) idle-power-sim && $(idle_make) idle-power-analysis; $(idle_make) idle-power-check

# traffic and the window, from an unknown start, with the cell and SRAM models
idle-power-sim: $(cell_models)
	@for file in $(IDLE_TOP_NETLIST) $(IDLE_TILE_NETLIST); do \
	  [ -s $$file ] || { echo "idle bench: FAIL, no $$file"; exit 1; }; done
	@mkdir -p $(IDLE_OUT)
	@rm -f $(IDLE_OUT)/window.saif $(IDLE_OUT)/idle_power.rpt
	$(call physical_cells,$(IDLE_TILE_NETLIST) $(IDLE_TOP_NETLIST),$(IDLE_OUT)/physical.v)
	printf '%s\n' $(SIM_CHECK_OPTIONS) $(cell_models) $(IDLE_OUT)/physical.v tb/fakeram_256x128.v \
	  $(IDLE_TILE_NETLIST) $(IDLE_TOP_NETLIST) tests/idle_power_tb.sv > $(IDLE_OUT)/bench.f
	/usr/bin/time -f 'simulation: %e s, %M kB' -o $(IDLE_OUT)/bench.time timeout $(IDLE_SIM_TIMEOUT) \
	  $(call run_activity,$(IDLE_OUT)/bench.f,idle_power_tb,$(IDLE_SEED),$(IDLE_OUT)/window.saif,idle_power_tb.dut,$$(($(IDLE_WINDOW_START_NS) * 1000))) \
	  +seed=$(IDLE_SEED) +window_start_ns=$(IDLE_WINDOW_START_NS) +window_ns=$(IDLE_WINDOW_NS) > $(IDLE_OUT)/bench.log 2>&1 \
	  || { tail -20 $(IDLE_OUT)/bench.log; cat $(IDLE_OUT)/bench.time; echo "idle bench: FAIL"; exit 1; }
	@grep -E '^[0-9.]+ ns:|^idle window' $(IDLE_OUT)/bench.log; cat $(IDLE_OUT)/bench.time
	@grep -qx 'IDLE BENCH PASS' $(IDLE_OUT)/bench.log && [ -s $(IDLE_OUT)/window.saif ] \
	  || { grep -E '^ERROR' $(IDLE_OUT)/bench.log | head; echo "idle bench: FAIL"; exit 1; }

# power of every cell at the typical corner, with each level's parasitics
idle-power-analysis: export IDLE_TOP_NETLIST := $(IDLE_TOP_NETLIST)
idle-power-analysis: export IDLE_TILE_NETLIST := $(IDLE_TILE_NETLIST)
idle-power-analysis: export IDLE_TOP_SPEF := $(IDLE_TOP_SPEF)
idle-power-analysis: export IDLE_TILE_SPEF := $(IDLE_TILE_SPEF)
idle-power-analysis: export IDLE_LIBS = $(FLOW_LIBS_TYPICAL) $(CHECK_SRAM_LIB)
idle-power-analysis: export IDLE_LEFS = $(FLOW_CELL_LEFS) $(CHECK_SRAM_LEF)
idle-power-analysis: export IDLE_SAIF = $(IDLE_OUT)/window.saif
idle-power-analysis: export IDLE_SAIF_SCOPE = idle_power_tb/dut
idle-power-analysis: export IDLE_CORE_PERIOD = $(IDLE_CORE_PERIOD_PS)
idle-power-analysis: export IDLE_BUS_PERIOD = $(IDLE_BUS_PERIOD_PS)
idle-power-analysis: export IDLE_REPORT = $(IDLE_OUT)/idle_power.rpt
idle-power-analysis: export IDLE_INSTANCES = $(IDLE_OUT)/instances.txt
idle-power-analysis:
	@rm -f $(IDLE_REPORT)
	$(call run_timing,scripts/idle_power.tcl,$(IDLE_OUT)/analysis.log)

idle-power-check:
	$(PYTHON) scripts/idle_power.py $(IDLE_OUT)/idle_power.rpt --bound-mw $(IDLE_BOUND_MW) --min-share $(IDLE_MIN_SHARE) \
	  --core-period-ps $(IDLE_CORE_PERIOD_PS) --bus-period-ps $(IDLE_BUS_PERIOD_PS)

# the check seen to fail on a cut and on a corrupted copy of a report that it reads
idle-power-trial:
	@mkdir -p $(IDLE_OUT)/trial
	@head -n 20 $(IDLE_OUT)/idle_power.rpt > $(IDLE_OUT)/trial/cut.rpt
	@sed 's/^\(activity share *\)[0-9]/\1O/' $(IDLE_OUT)/idle_power.rpt > $(IDLE_OUT)/trial/corrupted.rpt
	@status=0; for copy in cut corrupted; do \
	  if $(PYTHON) scripts/idle_power.py $(IDLE_OUT)/trial/$$copy.rpt --bound-mw 1000; then \
	    echo "idle_power trial: FAIL, the $$copy copy passed"; status=1; fi; \
	done; \
	if [ $$status = 0 ]; then echo "idle_power trial: PASS, both copies failed"; else exit 1; fi
