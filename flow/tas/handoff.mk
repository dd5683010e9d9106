# hand-off views for chip integration, from the final database
TAS_HANDOFF = build/handoff
TAS_HANDOFF_FROM = $(TAS_BUILD)
TAS_HANDOFF_CORNERS = slow typical fast
tas_handoff_timing = $(foreach corner,$(TAS_HANDOFF_CORNERS),$(TAS_HANDOFF)/tas_$(corner).lib $(TAS_HANDOFF)/tas_$(corner).spef)
tas_handoff_views = $(tas_handoff_timing) $(TAS_HANDOFF)/tas.lef

# The views' settings are private, so that TAS_VIEW never reaches the stages they ask for.
# TAS_VIEW takes the board driver off the ports, which the timing model would otherwise
# count into every arc.
$(tas_handoff_views): private export FLOW_COMMON = flow/common
$(tas_handoff_views): private export TAS_FLOW := $(TAS_FLOW)
$(tas_handoff_views): private export FLOW_SDC = $(TAS_SDC)
$(tas_handoff_views): private export FLOW_STAGE_IN = $(TAS_HANDOFF_FROM)/final.odb
$(tas_handoff_views): private export FLOW_CLOCK_TREE_BUILT = 1
$(tas_handoff_views): private export FLOW_SIGNAL_LAYERS = M2-M7
$(tas_handoff_views): private export FLOW_CLOCK_LAYERS = M4-M7
$(tas_handoff_views): private export HANDOFF_DIR = $(TAS_HANDOFF)
$(tas_handoff_views): private export TAS_VIEW = 1
$(tas_handoff_views): private export FLOW_LIBS_SLOW = $(call corner_libs,SS) $(TAS_SRAM_LIB) $(TAS_TILE_LIB_SLOW)
$(tas_handoff_views): private export FLOW_LIBS_TYPICAL = $(call corner_libs,TT) $(TAS_SRAM_LIB) $(TAS_TILE_LIB_TYPICAL)
$(tas_handoff_views): private export FLOW_LIBS_FAST = $(call corner_libs,FF) $(TAS_SRAM_LIB) $(TAS_TILE_LIB_FAST)

# The views are written on four threads, beside other builds. Their extraction matched the final
# stage's, made on eight, but for two resistors that differ by under 0.05%, as two runs on four do.
$(tas_handoff_views): private FLOW_THREADS = 4
tas_handoff_deps = $(TAS_HANDOFF_FROM)/final.odb $(call content,$(TAS_FLOW)/handoff.tcl $(tas_routed_deps) $(tas_stage_deps))

# one session a corner, with only that corner's libraries loaded
$(TAS_HANDOFF)/tas_slow.lib $(TAS_HANDOFF)/tas_slow.spef $(TAS_HANDOFF)/tas.lef &: private export FLOW_CORNERS = slow
$(TAS_HANDOFF)/tas_slow.lib $(TAS_HANDOFF)/tas_slow.spef $(TAS_HANDOFF)/tas.lef &: $(tas_handoff_deps) $(TAS_TILE_LIB_SLOW)
	$(call run_layout,$(TAS_FLOW)/handoff.tcl)
$(TAS_HANDOFF)/tas_typical.lib $(TAS_HANDOFF)/tas_typical.spef &: private export FLOW_CORNERS = typical
$(TAS_HANDOFF)/tas_typical.lib $(TAS_HANDOFF)/tas_typical.spef &: $(tas_handoff_deps) $(TAS_TILE_LIB_TYPICAL)
	$(call run_layout,$(TAS_FLOW)/handoff.tcl)
$(TAS_HANDOFF)/tas_fast.lib $(TAS_HANDOFF)/tas_fast.spef &: private export FLOW_CORNERS = fast
$(TAS_HANDOFF)/tas_fast.lib $(TAS_HANDOFF)/tas_fast.spef &: $(tas_handoff_deps) $(TAS_TILE_LIB_FAST)
	$(call run_layout,$(TAS_FLOW)/handoff.tcl)

# layout, netlists and tile parasitics, as built
TAS_TILE_FINAL = build/tas_tile/final
tas_handoff_copies = $(addprefix $(TAS_HANDOFF)/,tas.gds tas.v tas_tile.v tas_tile.spef tas_func.sdc tas_shift.sdc)

$(TAS_HANDOFF)/tas.gds: $(TAS_HANDOFF_FROM)/final.gds
	@mkdir -p $(@D)
	cp $< $@
$(TAS_HANDOFF)/tas.v: $(TAS_HANDOFF_FROM)/final.odb
	@mkdir -p $(@D)
	cp $(TAS_HANDOFF_FROM)/final.v $@
$(TAS_HANDOFF)/tas_tile.v: $(TAS_TILE_FINAL).v
	@mkdir -p $(@D)
	cp $< $@
$(TAS_HANDOFF)/tas_tile.spef: $(TAS_TILE_FINAL).odb
	@mkdir -p $(@D)
	cp $(TAS_TILE_FINAL).spef $@
# constraints of each mode, resolved on the routed layout at the slow corner
tas_handoff_sdc = $(TAS_HANDOFF)/tas_func.sdc $(TAS_HANDOFF)/tas_shift.sdc
$(tas_handoff_sdc): private export FLOW_COMMON = flow/common
$(tas_handoff_sdc): private export FLOW_STAGE_IN = $(TAS_HANDOFF_FROM)/final.odb
$(tas_handoff_sdc): private export FLOW_CORNERS = slow
$(tas_handoff_sdc): private export FLOW_LIBS_SLOW = $(call corner_libs,SS) $(TAS_SRAM_LIB) $(TAS_TILE_LIB_SLOW)
$(tas_handoff_sdc): private export FLOW_SDC = constraints/$(@F)
$(tas_handoff_sdc): private export HANDOFF_SPEF = $(TAS_HANDOFF_FROM)/final.spef
$(tas_handoff_sdc): private export HANDOFF_SDC = $@
$(tas_handoff_sdc): private FLOW_THREADS = 4
$(tas_handoff_sdc): $(TAS_HANDOFF)/%: constraints/% $(TAS_HANDOFF_FROM)/final.odb $(TAS_TILE_LIB_SLOW) $(call content,$(TAS_FLOW)/handoff_sdc.tcl)
	$(call run_layout,$(TAS_FLOW)/handoff_sdc.tcl)

.PHONY: tas-handoff
tas-handoff: $(tas_handoff_views) $(tas_handoff_copies)
