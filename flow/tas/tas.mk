include flow/common/platform.mk
include tools/tools.mk

TAS_BUILD = build/tas
TAS_FLOW = flow/tas
TAS_SOURCES ?= rtl/tas.v
TAS_LIBRARY_DIRS ?= rtl
TAS_SDC = constraints/tas_func.sdc

# views of the hardened tile, taken from its placed database
TAS_TILE_DB ?= build/tas_tile/10_clock.odb
TAS_TILE_SDC = constraints/tas_tile_func.sdc
TAS_VIEW_DIR = $(TAS_BUILD)/tile
TAS_TILE_LEF = $(TAS_VIEW_DIR)/tas_tile.lef
TAS_TILE_LIB_SLOW = $(TAS_VIEW_DIR)/tas_tile_slow.lib
TAS_TILE_LIB_TYPICAL = $(TAS_VIEW_DIR)/tas_tile_typical.lib
TAS_TILE_LIB_FAST = $(TAS_VIEW_DIR)/tas_tile_fast.lib

tas_views = $(TAS_TILE_LEF) $(TAS_TILE_LIB_SLOW) $(TAS_TILE_LIB_TYPICAL) $(TAS_TILE_LIB_FAST)
$(tas_views): export FLOW_COMMON = flow/common
$(tas_views): export TAS_TILE_DB := $(TAS_TILE_DB)
$(tas_views): export TAS_TILE_SDC := $(TAS_TILE_SDC)
$(tas_views): export TAS_VIEW_DIR := $(TAS_VIEW_DIR)
$(tas_views): export FLOW_LIBS_SLOW = $(call corner_libs,SS)
$(TAS_TILE_LIB_SLOW) $(TAS_TILE_LEF) &: export FLOW_CORNERS = slow
$(TAS_TILE_LIB_SLOW) $(TAS_TILE_LEF) &: $(TAS_TILE_DB) $(call content,$(TAS_FLOW)/views.tcl $(TAS_TILE_SDC))
	$(call run_layout,$(TAS_FLOW)/views.tcl)
$(TAS_TILE_LIB_TYPICAL): export FLOW_CORNERS = typical
$(TAS_TILE_LIB_FAST): export FLOW_CORNERS = fast
$(TAS_TILE_LIB_TYPICAL) $(TAS_TILE_LIB_FAST): $(TAS_TILE_DB) $(call content,$(TAS_FLOW)/views.tcl $(TAS_TILE_SDC))
	$(call run_layout,$(TAS_FLOW)/views.tcl)

# SRAM views, typical only
TAS_SRAM_LEF = $(PLATFORM_DIR)/lef/fakeram_256x128.lef
TAS_SRAM_LIB = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib

# synthesis of the top's own logic, with the tiles as black boxes
tas_synth = $(TAS_BUILD)/1_synth.v
$(tas_synth): export SYNTH_TOP = tas
$(tas_synth): export SYNTH_SOURCES = $(TAS_SOURCES)
$(tas_synth): export SYNTH_LIBRARY_DIRS = $(TAS_LIBRARY_DIRS)
$(tas_synth): export SYNTH_BLACKBOXES = tas_tile
$(tas_synth): export SYNTH_EXTRA_LIBS = $(TAS_SRAM_LIB) $(TAS_TILE_LIB_SLOW)
$(tas_synth): export SYNTH_SDC = $(TAS_SDC)
$(tas_synth): export SYNTH_SDC_DIRS = /opt/signoff
$(tas_synth): export SYNTH_STAGES = $(TAS_BUILD)/synth_stages
$(tas_synth): export SYNTH_REPORTS = $(TAS_BUILD)/reports
$(tas_synth): $(TAS_TILE_LIB_SLOW) $(call content,$(TAS_SOURCES) $(wildcard $(addsuffix /*.v,$(TAS_LIBRARY_DIRS))) $(TAS_SDC) tools/synth.tcl)
	rm -rf $(TAS_BUILD)/synth_stages
	$(run_synthesis)
	tclsh flow/common/flavours.tcl $@ > $(TAS_BUILD)/reports/synth_flavours.txt
	@cat $(TAS_BUILD)/reports/synth_flavours.txt

# layout stages, each from the database of the one before
$(TAS_BUILD)/%.odb: export FLOW_COMMON = flow/common
$(TAS_BUILD)/%.odb: export TAS_FLOW := $(TAS_FLOW)
$(TAS_BUILD)/%.odb: export FLOW_SDC = $(TAS_SDC)
$(TAS_BUILD)/%.odb: export FLOW_NETLIST = $(tas_synth)
$(TAS_BUILD)/%.odb: export FLOW_STAGE_OUT = $@
$(TAS_BUILD)/%.odb: export FLOW_STAGE_IN = $<
$(TAS_BUILD)/%.odb: export FLOW_LIBS_SLOW = $(call corner_libs,SS) $(TAS_SRAM_LIB) $(TAS_TILE_LIB_SLOW)
$(TAS_BUILD)/%.odb: export TAS_MACRO_LEFS = $(TAS_SRAM_LEF) $(TAS_TILE_LEF)
$(TAS_BUILD)/%.odb: export FLOW_SIGNAL_LAYERS = M2-M7
$(TAS_BUILD)/%.odb: export FLOW_CLOCK_LAYERS = M4-M7

tas_stage_deps = flow/common/platform.tcl flow/common/load.tcl flow/common/stage.tcl \
  flow/common/rc.tcl flow/common/checks.tcl $(TAS_SDC) $(TAS_FLOW)/geometry.tcl

$(TAS_BUILD)/2_setup.odb: $(tas_synth) $(TAS_TILE_LEF) $(call content,$(TAS_FLOW)/setup.tcl $(tas_stage_deps))
	$(call run_layout,$(TAS_FLOW)/setup.tcl)
$(TAS_BUILD)/3_floorplan.odb: $(TAS_BUILD)/2_setup.odb $(call content,$(TAS_FLOW)/floorplan.tcl $(tas_stage_deps))
	$(call run_layout,$(TAS_FLOW)/floorplan.tcl)
$(TAS_BUILD)/4_macros.odb: $(TAS_BUILD)/3_floorplan.odb $(call content,$(TAS_FLOW)/macros.tcl $(tas_stage_deps))
	$(call run_layout,$(TAS_FLOW)/macros.tcl)
$(TAS_BUILD)/5_scan.odb: $(TAS_BUILD)/4_macros.odb $(call content,$(TAS_FLOW)/scan.tcl flow/common/scan.tcl)
	$(call run_layout,$(TAS_FLOW)/scan.tcl)
$(TAS_BUILD)/6_pins.odb: $(TAS_BUILD)/5_scan.odb $(call content,$(TAS_FLOW)/pins.tcl $(tas_stage_deps))
	$(call run_layout,$(TAS_FLOW)/pins.tcl)
$(TAS_BUILD)/7_grid.odb: $(TAS_BUILD)/6_pins.odb $(call content,$(TAS_FLOW)/grid.tcl $(TAS_FLOW)/bumps.tcl $(tas_stage_deps))
	$(call run_layout,$(TAS_FLOW)/grid.tcl)
$(TAS_BUILD)/8_global.odb: $(TAS_BUILD)/7_grid.odb $(call content,$(TAS_FLOW)/place.tcl $(TAS_FLOW)/chains.tcl flow/common/scan.tcl $(tas_stage_deps))
	$(call run_layout,$(TAS_FLOW)/place.tcl)
$(TAS_BUILD)/9_placed.odb: $(TAS_BUILD)/8_global.odb $(call content,$(TAS_FLOW)/detail.tcl $(tas_stage_deps))
	$(call run_layout,$(TAS_FLOW)/detail.tcl)

.PHONY: tas-views tas-synth tas-floorplan tas-global tas-placed tas-check tas-early tas-ci
tas-views: $(tas_views)
tas-synth: $(tas_synth)
tas-floorplan: $(TAS_BUILD)/7_grid.odb
tas-global: $(TAS_BUILD)/8_global.odb
tas-placed: $(TAS_BUILD)/9_placed.odb

# floorplan and scan targets on the placed top and the placed tile
tas_check_lefs = $(FLOW_CELL_LEFS) $(TAS_SRAM_LEF) $(TAS_TILE_LEF)
tas-check: $(TAS_BUILD)/9_placed.odb
	python3 scripts/check_floorplan.py --top $(TAS_BUILD)/9_placed.def \
	  --tile $(basename $(TAS_TILE_DB)).def $(addprefix --lef ,$(tas_check_lefs)) --flow flow

tas-early: $(TAS_BUILD)/9_placed.odb
	signoff run signoff/tas.toml --early $(TAS_BUILD)/9_placed.def --out build/signoff/tas_early

# Continuous integration runs the top through legal placement, which takes seconds, because
# the keep-outs are judged on legal places.
tas-ci: tas-check
