# ECO 1: the SNR offset, applied to the routed top of release 1.0
include tools/eco.mk

ECO1_BUILD = build/tas_eco1
ECO1_SOURCE = $(ECO1_BUILD)/source
ECO1_FLOW = flow/tas_eco1

# patched copies of the released RTL, testbench and model
eco1_patches = $(wildcard eco/*.patch)
eco1_released = $(wildcard rtl/*.v tb/*.sv tb/*.v model/*.py)
$(ECO1_SOURCE)/applied: $(call content,$(eco1_patches) $(eco1_released))
	rm -rf $(ECO1_SOURCE)
	mkdir -p $(ECO1_SOURCE)
	cp -r rtl tb model tests $(ECO1_SOURCE)/
	for patch in $(eco1_patches); do patch -d $(ECO1_SOURCE) -p1 -s --no-backup-if-mismatch < $$patch || exit 1; done
	touch $@

# synthesis of the patched top, as for release 1.0
eco1_synth = $(ECO1_BUILD)/1_synth.v
$(eco1_synth): export SYNTH_TOP = tas
$(eco1_synth): export SYNTH_SOURCES = $(ECO1_SOURCE)/rtl/tas.v
$(eco1_synth): export SYNTH_LIBRARY_DIRS = $(ECO1_SOURCE)/rtl
$(eco1_synth): export SYNTH_BLACKBOXES = tas_tile
$(eco1_synth): export SYNTH_EXTRA_LIBS = $(TAS_SRAM_LIB) $(TAS_TILE_LIB_SLOW)
$(eco1_synth): export SYNTH_SDC = $(TAS_SDC)
$(eco1_synth): export SYNTH_SDC_DIRS = /opt/signoff
$(eco1_synth): export SYNTH_STAGES = $(ECO1_BUILD)/synth_stages
$(eco1_synth): export SYNTH_REPORTS = $(ECO1_BUILD)/reports
$(eco1_synth): $(TAS_TILE_LIB_SLOW) $(call content,eco/rtl.patch $(wildcard rtl/*.v) $(TAS_SDC) tools/synth.tcl) | $(ECO1_SOURCE)/applied
	rm -rf $(ECO1_BUILD)/synth_stages
	$(run_synthesis)

.PHONY: eco1-source eco1-synth
eco1-source: $(ECO1_SOURCE)/applied
eco1-synth: $(eco1_synth)

# The stamps of files that this build writes are taken once they are written, so that a stage
# that reads one sees its new content in the same run.
$(call content,$(eco1_synth)): $(eco1_synth)
$(call content,$(ECO1_BUILD)/plan.txt): $(ECO1_BUILD)/plan.txt

# the plan: new cells, their connections and the endpoints that move to them
eco1_plan_lefs = $(FLOW_CELL_LEFS) $(TAS_SRAM_LEF) $(TAS_TILE_LEF)
eco1_plan_libs = $(filter %.gz,$(FLOW_LIBS_SLOW))
$(ECO1_BUILD)/plan.txt: $(call content,$(tas_synth) $(eco1_synth) $(TAS_BUILD)/final.v $(ECO1_FLOW)/plan.py) \
  | $(tas_synth) $(eco1_synth) $(TAS_BUILD)/final.odb
	python3 $(ECO1_FLOW)/plan.py --released $(tas_synth) --patched $(eco1_synth) --routed $(TAS_BUILD)/final.v \
	  $(addprefix --lef ,$(eco1_plan_lefs)) $(addprefix --liberty ,$(eco1_plan_libs)) \
	  --plan $@ --report $(ECO1_BUILD)/plan_report.txt > $(ECO1_BUILD)/plan.log

# layout stages on the routed top of release 1.0, with its settings
$(ECO1_BUILD)/%.odb: export FLOW_COMMON = flow/common
$(ECO1_BUILD)/%.odb: export TAS_FLOW := $(TAS_FLOW)
$(ECO1_BUILD)/%.odb: export FLOW_SDC = $(TAS_SDC)
$(ECO1_BUILD)/%.odb: export FLOW_STAGE_OUT = $@
$(ECO1_BUILD)/%.odb: export FLOW_STAGE_IN = $<
$(ECO1_BUILD)/%.odb: export FLOW_LIBS_SLOW = $(call corner_libs,SS) $(TAS_SRAM_LIB) $(TAS_TILE_LIB_SLOW)
$(ECO1_BUILD)/%.odb: export FLOW_LIBS_FAST = $(call corner_libs,FF) $(TAS_SRAM_LIB_FAST) $(TAS_TILE_LIB_FAST)
$(ECO1_BUILD)/%.odb: export TAS_MACRO_LEFS = $(TAS_SRAM_LEF) $(TAS_TILE_LEF)
$(ECO1_BUILD)/%.odb: export FLOW_SIGNAL_LAYERS = M2-M7
$(ECO1_BUILD)/%.odb: export FLOW_CLOCK_LAYERS = M4-M7
$(ECO1_BUILD)/%.odb: export FLOW_CORNERS = slow fast
$(ECO1_BUILD)/%.odb: export FLOW_CLOCK_TREE_BUILT = 1
$(ECO1_BUILD)/%.odb: export ECO_PLAN = $(ECO1_BUILD)/plan.txt
$(ECO1_BUILD)/%.odb: export FLOW_HOOKS = $(TOOLS_DIR)route_hooks.tcl

$(ECO1_BUILD)/1_edit.odb: $(TAS_BUILD)/final.odb $(TAS_SRAM_LIB_FAST) \
  $(call content,$(ECO1_BUILD)/plan.txt $(ECO1_FLOW)/edit.tcl $(TOOLS_DIR)route_hooks.tcl $(tas_routed_deps) $(tas_stage_deps)) | $(ECO1_BUILD)/plan.txt
	$(call run_layout,$(ECO1_FLOW)/edit.tcl)
$(ECO1_BUILD)/2_fill.odb: $(ECO1_BUILD)/1_edit.odb $(call content,$(TAS_FLOW)/fill.tcl $(tas_stage_deps))
	$(call run_layout,$(TAS_FLOW)/fill.tcl)
$(ECO1_BUILD)/final.odb: $(ECO1_BUILD)/2_fill.odb $(call content,$(TAS_FLOW)/final.tcl $(tas_routed_deps) $(tas_stage_deps))
	$(call run_layout,$(TAS_FLOW)/final.tcl)

.PHONY: eco1-plan eco1-edit eco1-final
eco1-plan: $(ECO1_BUILD)/plan.txt
eco1-edit: $(ECO1_BUILD)/1_edit.odb

# GDS and picture of the ECO layout, as for release 1.0
eco1_gds_files = $(foreach tag,$(FLOW_VT_TAGS),$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(tag)_220121a.gds) $(TAS_TILE_GDS)
$(ECO1_BUILD)/final.gds: $(ECO1_BUILD)/final.odb $(TAS_TILE_GDS) $(call content,$(TAS_FLOW)/gds.py)
	klayout -zz -r $(TAS_FLOW)/gds.py -rd kit_technology=$(PLATFORM_DIR)/KLayout/asap7.lyt \
	  -rd "lef_files=$(FLOW_TECH_LEF) $(FLOW_CELL_LEFS) $(TAS_SRAM_LEF) $(TAS_TILE_LEF)" \
	  -rd "gds_files=$(eco1_gds_files)" -rd def_file=$(ECO1_BUILD)/final.def -rd out_file=$@ \
	  > $(ECO1_BUILD)/final_gds.log 2>&1 || { tail -20 $(ECO1_BUILD)/final_gds.log; exit 1; }
	@grep "^gds:" $(ECO1_BUILD)/final_gds.log

$(ECO1_BUILD)/final.png: export TAS_MACRO_LEFS = $(TAS_SRAM_LEF) $(TAS_TILE_LEF)
$(ECO1_BUILD)/final.png: $(ECO1_BUILD)/final.odb $(call content,$(TAS_FLOW)/picture.tcl $(ECO1_FLOW)/mark_picture.py)
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(ECO1_BUILD)/final.def PICTURE_PNG=$(ECO1_BUILD)/final_plain.png \
	  openroad -exit -no_init -no_splash -threads $(FLOW_THREADS) $(TAS_FLOW)/picture.tcl \
	  > $(ECO1_BUILD)/final_png.log 2>&1 || { tail -20 $(ECO1_BUILD)/final_png.log; exit 1; }
	python3 $(ECO1_FLOW)/mark_picture.py --picture $(ECO1_BUILD)/final_plain.png --def $(ECO1_BUILD)/final.def \
	  --cells $(ECO1_BUILD)/1_edit_added.txt --out $@

eco1-final: $(ECO1_BUILD)/final.odb $(ECO1_BUILD)/final.gds $(ECO1_BUILD)/final.png

# the sign-off command on the ECO layout, and its function checks for continuous integration
.PHONY: signoff-eco1 function-eco1 eco1-checks eco1-equiv
signoff-eco1:
	signoff run signoff/tas_eco1.toml --out $(SIGNOFF_OUT)/tas_eco1

function-eco1: $(ECO1_SOURCE)/applied $(TAS_BUILD)/7_grid.odb
	signoff run signoff/tas_eco1.toml --only $(FUNCTION_CHECKS) --out $(SIGNOFF_OUT)/eco1_function

# the project's checks on the ECO layout, with the tile of release 1.0
eco1-checks:
	$(MAKE) flat-timing scan-shift xcheck check-targets TAS_FINAL=$(ECO1_BUILD)/final \
	  CHECKS_BUILD=build/checks_eco1 XCHECK_DESIGN=designs/tas_eco1.json

# proof of the ECO netlist against the patched RTL, scan held off
eco1-equiv: SYNTH_SOURCES = $(ECO1_SOURCE)/rtl/tas.v
eco1-equiv: SYNTH_LIBRARY_DIRS = $(ECO1_SOURCE)/rtl
eco1-equiv: SYNTH_BLACKBOXES = tas_tile
eco1-equiv: FLOW_LIBS_SLOW += $(TAS_SRAM_LIB)
# The scan outputs come last in the top's port list, so they are taken off the netlist here,
# with the comma before them.
eco1-equiv: $(ECO1_BUILD)/final.odb
	sed -z -e 's/,\n *scan_out);/);/' -e 's/\n *output \[8:0\] scan_out;/\n wire [8:0] scan_out;/' \
	  $(ECO1_BUILD)/final.v > $(ECO1_BUILD)/final_unscanned.v
	$(call run_equivalence_clocks,$(ECO1_BUILD)/equiv,tas,$(ECO1_BUILD)/final_unscanned.v,$(ECO1_BUILD)/synth_stages,'core_clk'$(comma) 'hclk',scan_en: 0,scan_out)

# hand-off views of release 1.1, written from the ECO database and read back as for release 1.0
ECO1_HANDOFF = build/handoff_eco1
.PHONY: eco1-handoff eco1-handoff-check
eco1-handoff: $(ECO1_BUILD)/final.odb $(ECO1_BUILD)/final.gds
	$(MAKE) tas-handoff TAS_HANDOFF=$(ECO1_HANDOFF) TAS_HANDOFF_FROM=$(ECO1_BUILD)

eco1-handoff-check:
	$(MAKE) handoff-check TAS_HANDOFF=$(ECO1_HANDOFF) HANDOFF_FINAL_DB=$(ECO1_BUILD)/final.odb \
	  HANDOFF_CHECK=build/handoff_check_eco1
