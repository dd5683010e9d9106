include flow/common/platform.mk
include tools/tools.mk

TAS_BUILD = build/tas
TAS_FLOW = flow/tas
TAS_SOURCES ?= rtl/tas.v
TAS_LIBRARY_DIRS ?= rtl
TAS_SDC = constraints/tas_func.sdc

# Views of the hardened tile, from its routed database. With TAS_VIEW_DIR = $(TAS_BUILD)/tile
# they are written here from TAS_TILE_DB instead, so that the top can start before the tile
# is routed.
TAS_VIEW_DIR = build/tas_tile/views
TAS_TILE_DB ?= build/tas_tile/10_clock.odb
TAS_TILE_SDC = constraints/tas_tile_func.sdc
TAS_TILE_LEF = $(TAS_VIEW_DIR)/tas_tile.lef
TAS_TILE_LIB_SLOW = $(TAS_VIEW_DIR)/tas_tile_slow.lib
TAS_TILE_LIB_TYPICAL = $(TAS_VIEW_DIR)/tas_tile_typical.lib
TAS_TILE_LIB_FAST = $(TAS_VIEW_DIR)/tas_tile_fast.lib

tas_views = $(TAS_TILE_LEF) $(TAS_TILE_LIB_SLOW) $(TAS_TILE_LIB_TYPICAL) $(TAS_TILE_LIB_FAST)
ifeq ($(TAS_VIEW_DIR),$(TAS_BUILD)/tile)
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
endif

# SRAM views, typical only
TAS_SRAM_LEF = $(PLATFORM_DIR)/lef/fakeram_256x128.lef
TAS_SRAM_LIB = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib

# A session with two corners takes each library name once, so the fast corner reads a
# run-time copy of the one view under a library name of its own.
TAS_SRAM_LIB_FAST = $(TAS_BUILD)/sram/fakeram_256x128_fast.lib
$(TAS_SRAM_LIB_FAST): $(TAS_SRAM_LIB)
	mkdir -p $(@D)
	sed 's/^library(fakeram_256x128)/library(fakeram_256x128_fast)/' $< > $@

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
$(TAS_BUILD)/6_pins.odb: $(TAS_BUILD)/5_scan.odb $(call content,$(TAS_FLOW)/pins.tcl $(TAS_FLOW)/pins_release_1_1.txt $(tas_stage_deps))
	$(call run_layout,$(TAS_FLOW)/pins.tcl)
$(TAS_BUILD)/7_grid.odb: $(TAS_BUILD)/6_pins.odb $(call content,$(TAS_FLOW)/grid.tcl $(TAS_FLOW)/bumps.tcl $(tas_stage_deps))
	$(call run_layout,$(TAS_FLOW)/grid.tcl)
$(TAS_BUILD)/8_global.odb: $(TAS_BUILD)/7_grid.odb $(call content,$(TAS_FLOW)/place.tcl $(TAS_FLOW)/chains.tcl flow/common/scan.tcl flow/common/spares.tcl $(tas_stage_deps))
	$(call run_layout,$(TAS_FLOW)/place.tcl)
$(TAS_BUILD)/9_placed.odb: $(TAS_BUILD)/8_global.odb $(call content,$(TAS_FLOW)/detail.tcl $(tas_stage_deps))
	$(call run_layout,$(TAS_FLOW)/detail.tcl)

# Setup and hold are repaired at both corners from the tree on, and the constraints are read
# with the port budgets counted from the tree.
tas_routed_stages = 10_clock 11_route 12_eco 13_fill final
tas_routed_deps = $(TAS_FLOW)/parasitics.tcl
$(foreach stage,$(tas_routed_stages),$(TAS_BUILD)/$(stage).odb): private export FLOW_CORNERS = slow fast
$(foreach stage,$(tas_routed_stages),$(TAS_BUILD)/$(stage).odb): private export FLOW_LIBS_FAST = $(call corner_libs,FF) $(TAS_SRAM_LIB_FAST) $(TAS_TILE_LIB_FAST)
$(foreach stage,$(wordlist 2,9,$(tas_routed_stages)),$(TAS_BUILD)/$(stage).odb): private export FLOW_CLOCK_TREE_BUILT = 1

$(TAS_BUILD)/10_clock.odb: $(TAS_BUILD)/9_placed.odb $(TAS_TILE_LIB_FAST) $(TAS_SRAM_LIB_FAST) $(call content,$(TAS_FLOW)/clock.tcl $(TAS_FLOW)/balance.tcl $(tas_stage_deps))
	$(call run_layout,$(TAS_FLOW)/clock.tcl)
$(TAS_BUILD)/11_route.odb: $(TAS_BUILD)/10_clock.odb $(call content,$(TAS_FLOW)/route.tcl $(tas_routed_deps) $(tas_stage_deps))
	$(call run_layout,$(TAS_FLOW)/route.tcl)
$(TAS_BUILD)/12_eco.odb: $(TAS_BUILD)/11_route.odb $(call content,$(TAS_FLOW)/eco.tcl $(TAS_FLOW)/balance.tcl $(tas_routed_deps) $(tas_stage_deps))
	$(call run_layout,$(TAS_FLOW)/eco.tcl)
$(TAS_BUILD)/13_fill.odb: $(TAS_BUILD)/12_eco.odb $(call content,$(TAS_FLOW)/fill.tcl $(tas_stage_deps))
	$(call run_layout,$(TAS_FLOW)/fill.tcl)
$(TAS_BUILD)/final.odb: $(TAS_BUILD)/13_fill.odb $(call content,$(TAS_FLOW)/final.tcl $(tas_routed_deps) $(tas_stage_deps))
	$(call run_layout,$(TAS_FLOW)/final.tcl)

# GDS of the top, from the kit's cell layouts and the tile's own, where it has one yet
TAS_TILE_GDS = build/tas_tile/final.gds
tas_gds_files = $(foreach tag,$(FLOW_VT_TAGS),$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(tag)_220121a.gds) \
  $(wildcard $(TAS_TILE_GDS))
$(TAS_BUILD)/final.gds: $(TAS_BUILD)/final.odb $(wildcard $(TAS_TILE_GDS)) $(call content,$(TAS_FLOW)/gds.py)
	klayout -zz -r $(TAS_FLOW)/gds.py -rd kit_technology=$(PLATFORM_DIR)/KLayout/asap7.lyt \
	  -rd "lef_files=$(FLOW_TECH_LEF) $(FLOW_CELL_LEFS) $(TAS_SRAM_LEF) $(TAS_TILE_LEF)" \
	  -rd "gds_files=$(tas_gds_files)" -rd def_file=$(TAS_BUILD)/final.def -rd out_file=$@ \
	  > $(TAS_BUILD)/final_gds.log 2>&1 || { tail -20 $(TAS_BUILD)/final_gds.log; exit 1; }
	@grep "^gds:" $(TAS_BUILD)/final_gds.log

# picture of the routed top
$(TAS_BUILD)/final.png: export TAS_MACRO_LEFS = $(TAS_SRAM_LEF) $(TAS_TILE_LEF)
$(TAS_BUILD)/final.png: $(TAS_BUILD)/final.odb $(call content,$(TAS_FLOW)/picture.tcl)
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(TAS_BUILD)/final.def PICTURE_PNG=$@ \
	  openroad -exit -no_init -no_splash -threads $(FLOW_THREADS) $(TAS_FLOW)/picture.tcl \
	  > $(TAS_BUILD)/final_png.log 2>&1 || { tail -20 $(TAS_BUILD)/final_png.log; exit 1; }

# the east mouth of the middle channel, where the east strip meets the channel, at any stage
TAS_MOUTH_AREA = 385 88 431.19 117
$(TAS_BUILD)/%_mouth.png: export TAS_MACRO_LEFS = $(TAS_SRAM_LEF) $(TAS_TILE_LEF)
$(TAS_BUILD)/%_mouth.png: $(TAS_BUILD)/%.odb $(call content,$(TAS_FLOW)/picture.tcl)
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(TAS_BUILD)/$*.def PICTURE_PNG=$@ PICTURE_AREA="$(TAS_MOUTH_AREA)" \
	  openroad -exit -no_init -no_splash -threads $(FLOW_THREADS) $(TAS_FLOW)/picture.tcl \
	  > $(TAS_BUILD)/$*_mouth_png.log 2>&1 || { tail -20 $(TAS_BUILD)/$*_mouth_png.log; exit 1; }

.PHONY: tas-views tas-synth tas-floorplan tas-global tas-placed tas-clock tas-route tas-final tas-check tas-early tas-ci
tas-views: $(tas_views)
tas-synth: $(tas_synth)
tas-floorplan: $(TAS_BUILD)/7_grid.odb
tas-global: $(TAS_BUILD)/8_global.odb
tas-placed: $(TAS_BUILD)/9_placed.odb
tas-clock: $(TAS_BUILD)/10_clock.odb
tas-route: $(TAS_BUILD)/11_route.odb
tas-final: $(TAS_BUILD)/final.odb $(TAS_BUILD)/final.gds $(TAS_BUILD)/final.png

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

include $(TAS_FLOW)/handoff.mk
