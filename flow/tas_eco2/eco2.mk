# ECO 2: dec_snr limited to 254, as a metal-only fix on the routed top of release 2.1
include tools/eco_route.mk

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
	$(PYTHON) $(ECO2_SOURCE)/model/gen_cases.py --out $(ECO2_SOURCE)/tests/cases
	touch $@

# the patched model against its own cases
.PHONY: model-test-eco2
model-test-eco2: $(ECO2_SOURCE)/applied
	$(PYTHON) $(ECO2_SOURCE)/model/test_model.py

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

# The ECO is drawn over the masks of release 2.1 only: the rebuilt top and tile must equal
# those of run p2.
$(ECO2_BUILD)/base.txt: $(TAS_BUILD)/final.gds $(TAS_BUILD)/final.odb $(TAS_TILE_GDS) $(call content,$(ECO2_FLOW)/base.sha256)
	@mkdir -p $(@D)
	sha256sum --check $(ECO2_FLOW)/base.sha256 > $@.tmp || { cat $@.tmp; rm -f $@.tmp; \
	  echo "ECO 2: the rebuilt release 2.1 differs from run p2"; exit 1; }
	mv $@.tmp $@

# layout stages on the routed top of release 2.1, with its settings, kept from the stages of
# release 2.1 that make may build first
ECO2_TRIAL = $(ECO2_BUILD)/plan_trial
eco2_stages = $(addprefix $(ECO2_BUILD)/,1_edit.odb 2_scratch.odb 3_route.odb final.odb) $(ECO2_TRIAL)/1_edit.odb
$(eco2_stages): private export FLOW_COMMON = flow/common
$(eco2_stages): private export TAS_FLOW := $(TAS_FLOW)
$(eco2_stages): private export FLOW_SDC = $(TAS_SDC)
$(eco2_stages): private export FLOW_STAGE_OUT = $@
$(eco2_stages): private export FLOW_STAGE_IN = $<
$(eco2_stages): private export FLOW_LIBS_SLOW = $(call corner_libs,SS) $(TAS_SRAM_LIB) $(TAS_TILE_LIB_SLOW)
$(eco2_stages): private export FLOW_LIBS_FAST = $(call corner_libs,FF) $(TAS_SRAM_LIB_FAST) $(TAS_TILE_LIB_FAST)
$(eco2_stages): private export TAS_MACRO_LEFS = $(TAS_SRAM_LEF) $(TAS_TILE_LEF)
$(eco2_stages): private export FLOW_SIGNAL_LAYERS = M2-M7
$(eco2_stages): private export FLOW_CLOCK_LAYERS = M4-M7
$(eco2_stages): private export FLOW_CORNERS = slow fast
$(eco2_stages): private export FLOW_CLOCK_TREE_BUILT = 1
$(eco2_stages): private export ECO_PLAN = $(ECO2_FLOW)/plan.txt
$(eco2_stages): private export ECO_SPARES = $(ECO2_FLOW)/spares_in_use.txt
$(eco2_stages): private export ECO_LAYERS = M2-M4

eco2_stage_deps = $(ECO2_FLOW)/plan.txt $(ECO2_FLOW)/spares_in_use.txt $(tas_routed_deps) $(tas_stage_deps)

$(ECO2_BUILD)/1_edit.odb: $(TAS_BUILD)/final.odb $(ECO2_BUILD)/base.txt $(TAS_SRAM_LIB_FAST) \
  $(call content,$(ECO2_FLOW)/edit.tcl $(eco2_stage_deps))
	$(call run_layout,$(ECO2_FLOW)/edit.tcl)

.PHONY: eco2-base eco2-edit
eco2-base: $(ECO2_BUILD)/base.txt
eco2-edit: $(ECO2_BUILD)/1_edit.odb

$(ECO2_BUILD)/2_scratch.odb: private LAYOUT_ALLOW += $(ECO_ROUTE_ALLOW)
$(ECO2_BUILD)/2_scratch.odb: $(ECO2_BUILD)/1_edit.odb $(call content,$(ECO2_FLOW)/route.tcl $(eco2_stage_deps))
	$(call run_layout,$(ECO2_FLOW)/route.tcl)

# the scratch route's wiring of the ECO's nets in the edited DEF, every other net as drawn
$(ECO2_BUILD)/2_route.def: $(ECO2_BUILD)/2_scratch.odb $(call content,$(ECO2_FLOW)/splice.py)
	python3 $(ECO2_FLOW)/splice.py --start $(TAS_BUILD)/final.def --edited $(ECO2_BUILD)/1_edit.def \
	  --routed $(ECO2_BUILD)/2_scratch.def --nets $(ECO2_BUILD)/1_edit_nets.txt --out $@

$(ECO2_BUILD)/3_route.odb: private export ECO_DONT_TOUCH = $(ECO2_BUILD)/1_edit_dont_touch.txt
$(ECO2_BUILD)/3_route.odb: private export ECO_HOOKS := $(ECO_HOOKS)
$(ECO2_BUILD)/3_route.odb: $(ECO2_BUILD)/2_route.def $(call content,$(ECO2_FLOW)/routed.tcl $(ECO2_FLOW)/load.tcl $(ECO_HOOKS) $(eco2_stage_deps))
	$(call run_layout,$(ECO2_FLOW)/routed.tcl)

# netlist, DEF and extraction as for release 2.1; the DEF must be the spliced one
$(ECO2_BUILD)/final.odb: $(ECO2_BUILD)/3_route.odb $(call content,$(TAS_FLOW)/final.tcl $(eco2_stage_deps))
	$(call run_layout,$(TAS_FLOW)/final.tcl)
	cmp $(ECO2_BUILD)/2_route.def $(ECO2_BUILD)/final.def
	cp $(ECO2_BUILD)/1_edit_nets.txt $(ECO2_BUILD)/rerouted_nets.txt

# GDS of the ECO layout, as for release 2.1
$(ECO2_BUILD)/final.gds: $(ECO2_BUILD)/final.odb $(TAS_TILE_GDS) $(call content,$(TAS_FLOW)/gds.py)
	klayout -zz -r $(TAS_FLOW)/gds.py -rd kit_technology=$(PLATFORM_DIR)/KLayout/asap7.lyt \
	  -rd "lef_files=$(FLOW_TECH_LEF) $(FLOW_CELL_LEFS) $(TAS_SRAM_LEF) $(TAS_TILE_LEF)" \
	  -rd "gds_files=$(tas_gds_files)" -rd def_file=$(ECO2_BUILD)/final.def -rd out_file=$@ \
	  > $(ECO2_BUILD)/final_gds.log 2>&1 || { tail -20 $(ECO2_BUILD)/final_gds.log; exit 1; }
	@grep "^gds:" $(ECO2_BUILD)/final_gds.log

.PHONY: eco2-final
eco2-final: $(ECO2_BUILD)/final.odb $(ECO2_BUILD)/final.gds $(eco2_synth)

# hand-off views of release 2.2, written from the ECO database and read back as for release 2.1;
# the abstract must be release 2.1's
ECO2_HANDOFF = build/handoff_eco2
.PHONY: eco2-handoff eco2-handoff-check
eco2-handoff: $(ECO2_BUILD)/final.odb $(ECO2_BUILD)/final.gds
	$(MAKE) tas-handoff TAS_HANDOFF=$(ECO2_HANDOFF) TAS_HANDOFF_FROM=$(ECO2_BUILD)

eco2-handoff-check:
	$(MAKE) handoff-check TAS_HANDOFF=$(ECO2_HANDOFF) HANDOFF_FINAL_DB=$(ECO2_BUILD)/final.odb \
	  HANDOFF_CHECK=build/handoff_check_eco2
	@cmp $(TAS_HANDOFF)/tas.lef $(ECO2_HANDOFF)/tas.lef && echo "handoff lef: PASS, the LEF of release 2.1" \
	  || { echo "handoff lef: FAIL, differs from release 2.1"; exit 1; }
	@for file in $(notdir $(wildcard $(ECO2_HANDOFF)/*)); do \
	  cmp -s $(TAS_HANDOFF)/$$file $(ECO2_HANDOFF)/$$file && echo "  $$file as in release 2.1" \
	    || echo "  $$file differs from release 2.1"; done

# slack of the changed register's bits before and after the ECO, at both corners
eco2_endpoint_runs = $(foreach layout,release eco,$(foreach corner,slow fast,$(ECO2_BUILD)/endpoints/$(layout)_$(corner).txt))
.PHONY: eco2-endpoints
eco2-endpoints: $(ECO2_BUILD)/final.odb
	@for layout in release eco; do for corner in slow fast; do \
	  final=$(TAS_BUILD)/final; [ $$layout = eco ] && final=$(ECO2_BUILD)/final; \
	  libs="$(call corner_libs,SS) $(TAS_SRAM_LIB) $(TAS_TILE_LIB_SLOW)"; \
	  [ $$corner = fast ] && libs="$(call corner_libs,FF) $(TAS_SRAM_LIB) $(TAS_TILE_LIB_FAST)"; \
	  ENDPOINT_LIBS="$$libs" ENDPOINT_LEFS="$(FLOW_CELL_LEFS) $(TAS_SRAM_LEF) $(TAS_TILE_LEF)" \
	  ENDPOINT_DEF=$$final.def ENDPOINT_SPEF=$$final.spef ENDPOINT_CORNER=$$corner FLOW_SDC=$(TAS_SDC) \
	  ENDPOINT_OUT=$(ECO2_BUILD)/endpoints/$${layout}_$$corner.txt \
	    $(MAKE) -s --no-print-directory eco2-endpoint-session SESSION=$${layout}_$$corner || exit 1; \
	done; done

.PHONY: eco2-endpoint-session
eco2-endpoint-session:
	$(call run_timing,$(ECO2_FLOW)/endpoints.tcl,$(ECO2_BUILD)/endpoints/$(SESSION).log)

# the logic ahead of the changed register, as the routed netlist of release 2.1 has it
.PHONY: eco2-query
eco2-query: $(TAS_BUILD)/final.odb
	@QUERY_DB=$(TAS_BUILD)/final.odb $(MAKE) -s --no-print-directory eco2-query-session

.PHONY: eco2-query-session
eco2-query-session:
	$(call run_timing,$(ECO2_FLOW)/query.tcl,$(ECO2_BUILD)/query.log)

# The edit must stop when the netlist around the register is not the one that the plan reads:
# here the plan names another driver for bit 0's next state (not in CI).
$(ECO2_TRIAL)/1_edit.odb: private export ECO_PLAN = $(ECO2_TRIAL)/plan.txt
$(ECO2_TRIAL)/1_edit.odb: $(TAS_BUILD)/final.odb
	$(call run_layout,$(ECO2_FLOW)/edit.tcl)

.PHONY: eco2-plan-trial
eco2-plan-trial: $(TAS_BUILD)/final.odb
	rm -rf $(ECO2_TRIAL) && mkdir -p $(ECO2_TRIAL)
	sed 's/^read _06430_ _11606_ Y /read _06430_ _11605_ Y /' $(ECO2_FLOW)/plan.txt > $(ECO2_TRIAL)/plan.txt
	@if $(MAKE) -s --no-print-directory $(ECO2_TRIAL)/1_edit.odb > $(ECO2_TRIAL)/make.log 2>&1; then \
	  echo "eco2_plan_trial: FAIL, the edit ran on a plan that names another driver"; exit 1; fi
	@grep -h "^ECO 2 edit: _06430_ is driven by" $(ECO2_TRIAL)/1_edit.log | head -1
	@grep -q "^ECO 2 edit: _06430_ is driven by {_11606_/Y NOR2x1_ASAP7_75t_L}, not by _11605_/Y" $(ECO2_TRIAL)/1_edit.log \
	  && echo "eco2_plan_trial: PASS, the edit stops on the plan's wrong driver" \
	  || { echo "eco2_plan_trial: FAIL, the edit did not stop on the driver"; exit 1; }
