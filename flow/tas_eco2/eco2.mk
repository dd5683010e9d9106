# ECO 2: dec_snr limited to 254, as a metal-only fix on the routed top of release 2.1
ECO2_BUILD = build/tas_eco2
ECO2_SOURCE = $(ECO2_BUILD)/source
ECO2_FLOW = flow/tas_eco2

# patched copies of the released RTL, testbench, model and cases
eco2_patches = $(sort $(wildcard eco/*.patch))
eco2_released = $(wildcard rtl/*.v tb/*.sv tb/*.v model/*.py tests/cases/*)
$(ECO2_SOURCE)/applied: $(call content,$(eco2_patches) $(eco2_released))
	rm -rf $(ECO2_SOURCE)
	mkdir -p $(ECO2_SOURCE)
	cp -r rtl tb model tests $(ECO2_SOURCE)/
	for patch in $(eco2_patches); do patch -d $(ECO2_SOURCE) -p1 -s --no-backup-if-mismatch < $$patch || exit 1; done
	touch $@

# synthesis of the patched top, as for release 2.1, for the equivalence checks only
eco2_synth = $(ECO2_BUILD)/1_synth.v
$(eco2_synth): export SYNTH_TOP = tas
$(eco2_synth): export SYNTH_SOURCES = $(ECO2_SOURCE)/rtl/tas.v
$(eco2_synth): export SYNTH_LIBRARY_DIRS = $(ECO2_SOURCE)/rtl
$(eco2_synth): export SYNTH_BLACKBOXES = tas_tile
$(eco2_synth): export SYNTH_EXTRA_LIBS = $(TAS_SRAM_LIB) $(TAS_TILE_LIB_SLOW)
$(eco2_synth): export SYNTH_SDC = $(TAS_SDC)
$(eco2_synth): export SYNTH_SDC_DIRS = /opt/signoff
$(eco2_synth): export SYNTH_STAGES = $(ECO2_BUILD)/synth_stages
$(eco2_synth): export SYNTH_REPORTS = $(ECO2_BUILD)/reports
$(eco2_synth): $(TAS_TILE_LIB_SLOW) $(call content,eco/rtl.patch $(wildcard rtl/*.v) $(TAS_SDC) tools/synth.tcl) | $(ECO2_SOURCE)/applied
	rm -rf $(ECO2_BUILD)/synth_stages
	$(run_synthesis)

.PHONY: eco2-source eco2-synth function-eco2 signoff-eco2
eco2-source: $(ECO2_SOURCE)/applied
eco2-synth: $(eco2_synth)

# The top's coverage and mutant checks run here in place of the released top's, whose RTL
# and testbench are frozen.
ECO2_FUNCTION_CHECKS ?= lock,design,bench,coverage,mutants,faults
function-eco2: $(ECO2_SOURCE)/applied $(TAS_BUILD)/7_grid.odb
	signoff run signoff/tas_eco2.toml --only $(ECO2_FUNCTION_CHECKS) --out $(SIGNOFF_OUT)/eco2_function

signoff-eco2:
	signoff run signoff/tas_eco2.toml --out $(SIGNOFF_OUT)/tas_eco2
