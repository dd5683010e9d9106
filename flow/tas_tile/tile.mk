include flow/common/platform.mk
include tools/tools.mk

TILE_BUILD = build/tas_tile
TILE_SOURCES ?= rtl/tas_tile.v
TILE_LIBRARY_DIRS ?= rtl
TILE_PARAMETERS ?=
TILE_SDC = constraints/tas_tile_func.sdc
TILE_SYNTH_SDC = constraints/tas_tile_synth.sdc
TILE_SHIFT_SDC = constraints/tas_tile_shift.sdc
TILE_FLOW = flow/tas_tile

# synthesis
tile_synth = $(TILE_BUILD)/1_synth.v
$(tile_synth): export SYNTH_TOP = tas_tile
$(tile_synth): export SYNTH_SOURCES = $(TILE_SOURCES)
$(tile_synth): export SYNTH_LIBRARY_DIRS = $(TILE_LIBRARY_DIRS)
$(tile_synth): export SYNTH_PARAMETERS = $(TILE_PARAMETERS)
$(tile_synth): export SYNTH_SDC = $(TILE_SYNTH_SDC)
$(tile_synth): export SYNTH_SDC_DIRS = /opt/signoff
$(tile_synth): export SYNTH_STAGES = $(TILE_BUILD)/synth_stages
$(tile_synth): export SYNTH_REPORTS = $(TILE_BUILD)/reports
# The root gate's enable is timed from the port budgets, and synthesis alone would see it missed.
$(tile_synth): export SYNTH_ROOT_GATES = u_root_gate.u_cell
$(tile_synth): export SYNTH_SLVT_PRICE = 0.1
# The top's settings reach these stages when the top's build asks for the tile, so the
# tile sets every variable that the top sets as well.
$(tile_synth): export SYNTH_BLACKBOXES =
$(tile_synth): export SYNTH_EXTRA_LIBS =
$(tile_synth): $(call content,$(TILE_SOURCES) $(wildcard $(addsuffix /*.v,$(TILE_LIBRARY_DIRS))) $(TILE_SYNTH_SDC) $(TILE_SDC) constraints/tas_tile_budgets.sdc tools/synth.tcl flow/common/platform.mk)
	rm -rf $(TILE_BUILD)/synth_stages
	$(run_synthesis)
	tclsh flow/common/flavours.tcl $@ > $(TILE_BUILD)/reports/synth_flavours.txt
	@cat $(TILE_BUILD)/reports/synth_flavours.txt

# layout stages, each from the database of the one before
$(TILE_BUILD)/%.odb: export FLOW_COMMON = flow/common
$(TILE_BUILD)/%.odb: export FLOW_SDC = $(TILE_SDC)
$(TILE_BUILD)/%.odb: export FLOW_NETLIST = $(TILE_BUILD)/1_synth.v
$(TILE_BUILD)/%.odb: export FLOW_STAGE_OUT = $@
$(TILE_BUILD)/%.odb: export FLOW_STAGE_IN = $<
$(TILE_BUILD)/%.odb: export FLOW_SIGNAL_LAYERS = M2-M6
$(TILE_BUILD)/%.odb: export FLOW_CLOCK_LAYERS = M4-M6
$(TILE_BUILD)/%.odb: export FLOW_LIBS_SLOW = $(call corner_libs,SS)
$(TILE_BUILD)/%.odb: export TAS_MACRO_LEFS =

tile_stage_deps = flow/common/platform.mk flow/common/platform.tcl flow/common/load.tcl \
  flow/common/stage.tcl flow/common/rc.tcl flow/common/checks.tcl flow/common/scan.tcl \
  $(TILE_SDC) constraints/tas_tile_budgets.sdc tools/tools.mk tools/layout_stage.tcl

tile_stages = 2_setup 3_floorplan 4_scan 5_pins 6_grid 7_global 8_repair 9_placed 10_clock
$(foreach stage,$(tile_stages),$(TILE_BUILD)/$(stage).odb): $(call content,$(tile_stage_deps))

$(TILE_BUILD)/2_setup.odb: $(TILE_BUILD)/1_synth.v $(call content,$(TILE_FLOW)/setup.tcl)
	$(call run_layout,$(TILE_FLOW)/setup.tcl)
$(TILE_BUILD)/3_floorplan.odb: $(TILE_BUILD)/2_setup.odb $(call content,$(TILE_FLOW)/floorplan.tcl)
	$(call run_layout,$(TILE_FLOW)/floorplan.tcl)
$(TILE_BUILD)/4_scan.odb: $(TILE_BUILD)/3_floorplan.odb $(call content,$(TILE_FLOW)/scan.tcl flow/common/scan.tcl)
	$(call run_layout,$(TILE_FLOW)/scan.tcl)
$(TILE_BUILD)/5_pins.odb: $(TILE_BUILD)/4_scan.odb $(call content,$(TILE_FLOW)/pins.tcl)
	$(call run_layout,$(TILE_FLOW)/pins.tcl)
$(TILE_BUILD)/6_grid.odb: $(TILE_BUILD)/5_pins.odb $(call content,$(TILE_FLOW)/grid.tcl)
	$(call run_layout,$(TILE_FLOW)/grid.tcl)
$(TILE_BUILD)/7_global.odb: $(TILE_BUILD)/6_grid.odb $(call content,$(TILE_FLOW)/place.tcl flow/common/spares.tcl)
	$(call run_layout,$(TILE_FLOW)/place.tcl)
$(TILE_BUILD)/8_repair.odb: $(TILE_BUILD)/7_global.odb $(call content,$(TILE_FLOW)/repair.tcl)
	$(call run_layout,$(TILE_FLOW)/repair.tcl)
$(TILE_BUILD)/9_placed.odb: $(TILE_BUILD)/8_repair.odb $(call content,$(TILE_FLOW)/detail.tcl)
	$(call run_layout,$(TILE_FLOW)/detail.tcl)

# hold is repaired at the fast corner, so the tree stage reads both
$(TILE_BUILD)/10_clock.odb: private export FLOW_CORNERS = slow fast
$(TILE_BUILD)/10_clock.odb: $(TILE_BUILD)/9_placed.odb $(call content,$(TILE_FLOW)/clock.tcl)
	$(call run_layout,$(TILE_FLOW)/clock.tcl)

# routing stages, timed with the built tree and hold at the fast corner
tile_routed_stages = 11_groute 12_route 13_fill 14_shift 15_eco
$(foreach stage,$(tile_routed_stages),$(TILE_BUILD)/$(stage).odb): private export FLOW_CORNERS = slow fast
$(foreach stage,$(tile_routed_stages),$(TILE_BUILD)/$(stage).odb): private export FLOW_CLOCK_TREE_BUILT = 1
$(foreach stage,$(tile_routed_stages),$(TILE_BUILD)/$(stage).odb): $(call content,$(tile_stage_deps))

$(TILE_BUILD)/11_groute.odb: $(TILE_BUILD)/10_clock.odb $(call content,$(TILE_FLOW)/groute.tcl)
	$(call run_layout,$(TILE_FLOW)/groute.tcl)
$(TILE_BUILD)/12_route.odb: $(TILE_BUILD)/11_groute.odb $(call content,$(TILE_FLOW)/route.tcl)
	$(call run_layout,$(TILE_FLOW)/route.tcl)
$(TILE_BUILD)/13_fill.odb: $(TILE_BUILD)/12_route.odb $(call content,$(TILE_FLOW)/fill.tcl)
	$(call run_layout,$(TILE_FLOW)/fill.tcl)

# The last misses are mended on the routed tile, first hold in scan shift, whose inputs may
# change right at the clock edge, then whatever the functional mode still misses.
$(TILE_BUILD)/14_shift.odb: export FLOW_SDC = $(TILE_SHIFT_SDC)
$(TILE_BUILD)/14_shift.odb: $(TILE_BUILD)/13_fill.odb $(call content,$(TILE_FLOW)/eco.tcl $(TILE_SHIFT_SDC))
	$(call run_layout,$(TILE_FLOW)/eco.tcl)
$(TILE_BUILD)/15_eco.odb: $(TILE_BUILD)/14_shift.odb $(call content,$(TILE_FLOW)/eco.tcl)
	$(call run_layout,$(TILE_FLOW)/eco.tcl)

# final database, DEF and netlist
tile_final = $(TILE_BUILD)/final.odb $(TILE_BUILD)/final.def $(TILE_BUILD)/final.v
$(tile_final) &: private export FLOW_CORNERS = slow fast
$(tile_final) &: private export FLOW_CLOCK_TREE_BUILT = 1
$(tile_final) &: export FLOW_STAGE_OUT = $(TILE_BUILD)/final.odb
$(tile_final) &: export FLOW_STAGE_IN = $(TILE_BUILD)/15_eco.odb
$(tile_final) &: export FLOW_COMMON = flow/common
$(tile_final) &: export FLOW_SDC = $(TILE_SDC)
$(tile_final) &: export FLOW_SIGNAL_LAYERS = M2-M6
$(tile_final) &: export FLOW_CLOCK_LAYERS = M4-M6
$(tile_final) &: export FLOW_LIBS_SLOW = $(call corner_libs,SS)
$(tile_final) &: $(TILE_BUILD)/15_eco.odb $(call content,$(TILE_FLOW)/final.tcl $(tile_stage_deps))
	$(call run_layout,$(TILE_FLOW)/final.tcl)

# GDS from the platform's cell layouts, placed as the DEF has them
$(TILE_BUILD)/final.gds: $(TILE_BUILD)/final.def $(call content,flow/common/merge_gds.py)
	klayout -zz -r flow/common/merge_gds.py -rd design=tas_tile -rd def_file=$< -rd out_file=$@ \
	  -rd lefs="$(FLOW_TECH_LEF) $(FLOW_CELL_LEFS)" -rd cell_gds="$(FLOW_CELL_GDS)" \
	  -rd layer_tech=$(FLOW_LAYER_TECH) > $(basename $@).gds.log 2>&1 || { tail -20 $(basename $@).gds.log; exit 1; }

$(TILE_BUILD)/final.png: $(TILE_BUILD)/final.def $(call content,flow/common/picture.tcl)
	FLOW_PICTURE_DEF=$< FLOW_PICTURE=$@ QT_QPA_PLATFORM=offscreen openroad -no_init -no_splash -threads $(FLOW_THREADS) -exit \
	  flow/common/picture.tcl > $(basename $@).png.log 2>&1 || { tail -20 $(basename $@).png.log; exit 1; }

# hand-off views of the routed tile, one corner a session, from the constraints without drivers.
# Their settings are private: a target's settings pass to the targets that it asks for, and
# TILE_VIEW would take the drivers off the tile's own stages when a view asks for them.
TILE_VIEWS = $(TILE_BUILD)/views
tile_view_files = $(addprefix $(TILE_VIEWS)/,tas_tile.lef tas_tile_slow.lib tas_tile_slow.spef \
  tas_tile_typical.lib tas_tile_typical.spef tas_tile_fast.lib tas_tile_fast.spef)
$(tile_view_files): private export FLOW_COMMON = flow/common
$(tile_view_files): private export FLOW_SDC = $(TILE_SDC)
$(tile_view_files): private export FLOW_STAGE_IN = $(TILE_BUILD)/final.odb
$(tile_view_files): private export FLOW_VIEW_DIR = $(TILE_VIEWS)
$(tile_view_files): private export TILE_VIEW = 1
$(tile_view_files): private export FLOW_LIBS_SLOW = $(call corner_libs,SS)
$(TILE_VIEWS)/tas_tile.lef $(TILE_VIEWS)/tas_tile_slow.lib $(TILE_VIEWS)/tas_tile_slow.spef &: private export FLOW_CORNERS = slow
$(TILE_VIEWS)/tas_tile.lef $(TILE_VIEWS)/tas_tile_slow.lib $(TILE_VIEWS)/tas_tile_slow.spef &: \
  $(TILE_BUILD)/final.odb $(call content,$(TILE_FLOW)/views.tcl $(tile_stage_deps))
	$(call run_layout,$(TILE_FLOW)/views.tcl)
$(TILE_VIEWS)/tas_tile_typical.lib $(TILE_VIEWS)/tas_tile_typical.spef &: private export FLOW_CORNERS = typical
$(TILE_VIEWS)/tas_tile_typical.lib $(TILE_VIEWS)/tas_tile_typical.spef &: \
  $(TILE_BUILD)/final.odb $(call content,$(TILE_FLOW)/views.tcl $(tile_stage_deps))
	$(call run_layout,$(TILE_FLOW)/views.tcl)
$(TILE_VIEWS)/tas_tile_fast.lib $(TILE_VIEWS)/tas_tile_fast.spef &: private export FLOW_CORNERS = fast
$(TILE_VIEWS)/tas_tile_fast.lib $(TILE_VIEWS)/tas_tile_fast.spef &: \
  $(TILE_BUILD)/final.odb $(call content,$(TILE_FLOW)/views.tcl $(tile_stage_deps))
	$(call run_layout,$(TILE_FLOW)/views.tcl)

.PHONY: tile-synth tile-global tile-placed tile-clock tile-groute tile-route tile-final tile-views tile-equiv tile-equiv-global tile-equiv-final tile-early tile-ci
tile-synth: $(TILE_BUILD)/1_synth.v
tile-global: $(TILE_BUILD)/7_global.odb
tile-placed: $(TILE_BUILD)/9_placed.odb
tile-clock: $(TILE_BUILD)/10_clock.odb
tile-groute: $(TILE_BUILD)/11_groute.odb
tile-route: $(TILE_BUILD)/12_route.odb
tile-final: $(TILE_BUILD)/final.odb $(TILE_BUILD)/final.gds $(TILE_BUILD)/final.png
tile-views: $(tile_view_files)

# proof of the synthesized netlist against the RTL, in functional mode
tile-equiv: SYNTH_SOURCES = $(TILE_SOURCES)
tile-equiv: SYNTH_LIBRARY_DIRS = $(TILE_LIBRARY_DIRS)
tile-equiv: SYNTH_PARAMETERS = $(TILE_PARAMETERS)
tile-equiv: $(TILE_BUILD)/1_synth.v
	$(call run_equivalence,$(TILE_BUILD)/equiv,tas_tile,$<,$(TILE_BUILD)/synth_stages,'core_clk',scan_en: 0,)

# the same for the last netlist through global placement, with the chains stitched
tile-equiv-global: SYNTH_SOURCES = $(TILE_SOURCES)
tile-equiv-global: SYNTH_LIBRARY_DIRS = $(TILE_LIBRARY_DIRS)
tile-equiv-global: SYNTH_PARAMETERS = $(TILE_PARAMETERS)
tile-equiv-global: $(TILE_BUILD)/7_global.odb
	$(call run_equivalence,$(TILE_BUILD)/equiv_global,tas_tile,$(TILE_BUILD)/7_global.v,$(TILE_BUILD)/synth_stages,'core_clk',scan_en: 0,scan_out)

# and for the routed netlist, whose every compare point it proves (the sign-off command's
# own comparison settles some of them by random simulation)
tile-equiv-final: SYNTH_SOURCES = $(TILE_SOURCES)
tile-equiv-final: SYNTH_LIBRARY_DIRS = $(TILE_LIBRARY_DIRS)
tile-equiv-final: SYNTH_PARAMETERS = $(TILE_PARAMETERS)
TILE_EQUIV_FINAL_NETLIST ?= $(TILE_BUILD)/final.v
tile-equiv-final: $(TILE_BUILD)/final.odb
	$(call run_equivalence,$(TILE_BUILD)/equiv_final,tas_tile,$(TILE_EQUIV_FINAL_NETLIST),$(TILE_BUILD)/synth_stages,'core_clk',scan_en: 0,scan_out)

tile-early: $(TILE_BUILD)/9_placed.odb
	signoff run signoff/tas_tile.toml --early $(TILE_BUILD)/9_placed.def --out build/signoff/tile_early

# continuous integration: the flow through global placement, then the proof
tile-ci: tile-global tile-equiv-global
