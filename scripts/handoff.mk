include flow/common/platform.mk
include tools/tools.mk

# the hand-off views, read back as the chip team reads them
HANDOFF_VIEWS ?= $(TAS_HANDOFF)
HANDOFF_CHECK ?= build/handoff_check
HANDOFF_CORNERS = slow typical fast
HANDOFF_MODES = func shift
handoff_make = $(MAKE) -s --no-print-directory -f $(firstword $(MAKEFILE_LIST))
handoff_upper = $(subst slow,SLOW,$(subst typical,TYPICAL,$(subst fast,FAST,$(1))))

HANDOFF_SRAM_LEF = $(PLATFORM_DIR)/lef/fakeram_256x128.lef
HANDOFF_SRAM_LIB = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib
HANDOFF_TILE_VIEWS ?= $(TAS_VIEW_DIR)
HANDOFF_FINAL_DB ?= $(TAS_BUILD)/final.odb

# the Python that has the layout viewer's module
HANDOFF_PYTHON ?= $(or $(PYTHON_EXE),$(PYTHON))

handoff_files = tas.gds tas.lef tas.v tas_tile.v tas_tile.spef $(foreach mode,$(HANDOFF_MODES),tas_$(mode).sdc) \
  $(foreach corner,$(HANDOFF_CORNERS),tas_$(corner).lib tas_$(corner).spef)

.PHONY: handoff-check handoff-check-files handoff-check-netlist handoff-check-liberty handoff-check-gds \
  handoff-check-timing handoff-check-lef handoff-liberty-session handoff-timing-session
handoff-check:
	@failed=""; for view in files lef netlist liberty gds timing; do \
	  $(handoff_make) handoff-check-$$view || failed="$$failed $$view"; done; \
	if [ -n "$$failed" ]; then echo "handoff_check: FAIL in$$failed"; exit 1; fi; echo "handoff_check: PASS"

# every view present, and written after the final database
handoff-check-files:
	@missing=""; for file in $(handoff_files); do \
	  [ -s $(HANDOFF_VIEWS)/$$file ] || { missing="$$missing $$file"; continue; }; \
	  [ $(HANDOFF_VIEWS)/$$file -nt $(HANDOFF_FINAL_DB) ] || missing="$$missing $$file(older than $(HANDOFF_FINAL_DB))"; \
	done; \
	if [ -n "$$missing" ]; then echo "handoff files: FAIL, missing or stale:$$missing"; exit 1; fi; \
	echo "handoff files: PASS, $(words $(handoff_files)) views in $(HANDOFF_VIEWS)"

# the size, pin names, layers, shapes and order of release 1.1, which the top is a drop-in for
handoff-check-lef:
	@mkdir -p $(HANDOFF_CHECK)
	@$(PYTHON) scripts/pin_positions.py $(HANDOFF_VIEWS)/tas.lef --source "the hand-off LEF" \
	  | tail -n +2 > $(HANDOFF_CHECK)/lef_pins.txt
	@tail -n +2 flow/tas/pins_release_1_1.txt | diff - $(HANDOFF_CHECK)/lef_pins.txt > $(HANDOFF_CHECK)/lef_pins.diff \
	  || { head -6 $(HANDOFF_CHECK)/lef_pins.diff; echo "handoff lef: FAIL, differs from release 1.1"; exit 1; }
	@echo "handoff lef: PASS, size and $$(($$(wc -l < $(HANDOFF_CHECK)/lef_pins.txt) - 1)) signal pins as in release 1.1"

# LEF and netlists in the router with the platform's views, one session a mode for its constraints
handoff_netlist_reports = $(foreach mode,$(HANDOFF_MODES),$(HANDOFF_CHECK)/netlist_$(mode).txt)
.PHONY: $(handoff_netlist_reports)
handoff-check-netlist: $(handoff_netlist_reports)
$(handoff_netlist_reports): private FLOW_THREADS = 4
$(handoff_netlist_reports): private export HANDOFF_MODE = $(subst netlist_,,$(basename $(notdir $@)))
$(handoff_netlist_reports): private export HANDOFF_REPORT = $@
$(handoff_netlist_reports): private export HANDOFF_LEF = $(HANDOFF_VIEWS)/tas.lef
$(handoff_netlist_reports): private export HANDOFF_TOP_NETLIST = $(HANDOFF_VIEWS)/tas.v
$(handoff_netlist_reports): private export HANDOFF_TILE_NETLIST = $(HANDOFF_VIEWS)/tas_tile.v
$(handoff_netlist_reports): private export HANDOFF_SDC = $(HANDOFF_VIEWS)/tas_$(HANDOFF_MODE).sdc
$(handoff_netlist_reports): private export HANDOFF_SRAM_LEF := $(HANDOFF_SRAM_LEF)
$(handoff_netlist_reports): private export HANDOFF_LIBS = $(FLOW_LIBS_SLOW) $(HANDOFF_SRAM_LIB)
$(handoff_netlist_reports):
	$(call run_layout,scripts/handoff_layout.tcl)
	@cat $@

# the model of each corner in the timer, against the netlist's ports
handoff-check-liberty:
	@failed=""; for corner in $(HANDOFF_CORNERS); do \
	  $(handoff_make) handoff-liberty-session CORNER=$$corner || failed="$$failed $$corner"; done; \
	if [ -n "$$failed" ]; then echo "handoff liberty: FAIL in$$failed"; exit 1; fi; echo "handoff liberty: PASS"

handoff-liberty-session: export HANDOFF_CORNER = $(CORNER)
handoff-liberty-session: export HANDOFF_LIBERTY = $(HANDOFF_VIEWS)/tas_$(CORNER).lib
handoff-liberty-session: export HANDOFF_PINS = $(HANDOFF_CHECK)/liberty_$(CORNER)_pins.txt
handoff-liberty-session:
	$(call run_timing,scripts/handoff_liberty.tcl,$(HANDOFF_CHECK)/liberty_$(CORNER).log)
	$(PYTHON) scripts/handoff_ports.py --corner $(CORNER) --liberty $(HANDOFF_LIBERTY) --pins $(HANDOFF_PINS) \
	  --netlist $(HANDOFF_VIEWS)/tas.v

# one top cell, with the tile and the SRAM placed eight times each
handoff-check-gds:
	$(HANDOFF_PYTHON) scripts/handoff_gds.py --gds $(HANDOFF_VIEWS)/tas.gds --top tas --tile tas_tile \
	  --sram fakeram_256x128 --count 8

# The model of each corner against its own session and against flat timing. Both sessions
# read the constraints as the model was written from them, without the board driver.
handoff-check-timing:
	@failed=""; for corner in $(HANDOFF_CORNERS); do \
	  $(handoff_make) handoff-timing-session CORNER=$$corner VIEW=model && \
	  $(handoff_make) handoff-timing-session CORNER=$$corner VIEW=flat && \
	  $(PYTHON) scripts/handoff_compare.py --corner $$corner --liberty $(HANDOFF_VIEWS)/tas_$$corner.lib \
	    --model-figures $(HANDOFF_CHECK)/timing_$${corner}_model.txt --flat-figures $(HANDOFF_CHECK)/timing_$${corner}_flat.txt \
	  || failed="$$failed $$corner"; done; \
	if [ -n "$$failed" ]; then echo "handoff timing: FAIL in$$failed"; exit 1; fi; echo "handoff timing: PASS"

handoff-timing-session: export HANDOFF_VIEW = $(VIEW)
handoff-timing-session: export HANDOFF_CORNER = $(CORNER)
handoff-timing-session: export HANDOFF_TOP_NETLIST = $(HANDOFF_VIEWS)/tas.v
handoff-timing-session: export HANDOFF_TILE_NETLIST = $(HANDOFF_VIEWS)/tas_tile.v
handoff-timing-session: export HANDOFF_TOP_SPEF = $(HANDOFF_VIEWS)/tas_$(CORNER).spef
handoff-timing-session: export HANDOFF_TILE_SPEF = $(HANDOFF_VIEWS)/tas_tile.spef
# The models are written from the project's constraints without the port drivers, so the
# comparison reads them so too, not the resolved copy in the views.
handoff-timing-session: export HANDOFF_SDC = constraints/tas_func.sdc
handoff-timing-session: export HANDOFF_FIGURES = $(HANDOFF_CHECK)/timing_$(CORNER)_$(VIEW).txt
handoff-timing-session: export TAS_VIEW = 1
handoff-timing-session: export HANDOFF_LIBS = $(FLOW_LIBS_$(call handoff_upper,$(CORNER))) $(HANDOFF_SRAM_LIB) \
  $(if $(filter model,$(VIEW)),$(HANDOFF_TILE_VIEWS)/tas_tile_$(CORNER).lib)
handoff-timing-session: export HANDOFF_LEFS = $(FLOW_CELL_LEFS) $(HANDOFF_SRAM_LEF) \
  $(if $(filter model,$(VIEW)),$(HANDOFF_TILE_VIEWS)/tas_tile.lef)
handoff-timing-session:
	$(call run_timing,scripts/handoff_timing.tcl,$(HANDOFF_CHECK)/timing_$(CORNER)_$(VIEW).log)
