include flow/common/platform.mk
include tools/tools.mk

CHECKS_BUILD = build/checks
checks_make = $(MAKE) -s --no-print-directory -f $(firstword $(MAKEFILE_LIST))

# routed views of both levels
TILE_FINAL ?= build/tas_tile/final
TAS_FINAL ?= build/tas/final

# Both corners read the one extraction of each level, as sign-off does.
TILE_SPEF ?= $(TILE_FINAL).spef
TAS_SPEF ?= $(TAS_FINAL).spef

CHECK_SRAM_LEF = $(PLATFORM_DIR)/lef/fakeram_256x128.lef
CHECK_SRAM_LIB = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib
CHECK_TILE_LEF ?= $(TAS_TILE_LEF)
CHECK_TILE_LIB ?= $(TAS_TILE_LIB_SLOW)

.PHONY: checks flat-timing flat-session scan-shift scan-shift-tile scan-shift-top xcheck xcheck-rtl xcheck-gates \
  xcheck-netlist gate-hold check-targets clock-report slack-classes spare-pictures spare-trials spare-power gate-pictures
checks: flat-timing scan-shift xcheck gate-hold check-targets tile-equiv-final bench-seeds gating-bench idle-power

# flat timing, one session a corner and mode
flat_sessions = func:slow shift:slow func:fast shift:fast
FLAT_SDC_DIR ?= constraints
flat-timing: export FLAT_TOP_NETLIST = $(TAS_FINAL).v
flat-timing: export FLAT_TILE_NETLIST = $(TILE_FINAL).v
flat-timing: export FLAT_TOP_SPEF = $(TAS_SPEF)
flat-timing: export FLAT_TILE_SPEF = $(TILE_SPEF)
flat-timing: export FLAT_LEFS = $(FLOW_CELL_LEFS) $(CHECK_SRAM_LEF)
flat-timing: export FLAT_OUT = $(CHECKS_BUILD)/flat_timing
flat-timing: export FLAT_ACCUMULATOR = $(CHECKS_BUILD)/accumulator_slack.txt
flat-timing:
	@rm -f $(FLAT_ACCUMULATOR); failed=""; \
	for session in $(flat_sessions); do \
	  mode=$${session%:*}; corner=$${session#*:}; \
	  libs="$(FLOW_LIBS_SLOW) $(CHECK_SRAM_LIB)"; [ $$corner = fast ] && libs="$(FLOW_LIBS_FAST) $(CHECK_SRAM_LIB)"; \
	  FLAT_MODE=$$mode FLAT_CORNER=$$corner FLAT_LIBS="$$libs" FLAT_SDC=$(FLAT_SDC_DIR)/tas_$$mode.sdc \
	    $(checks_make) flat-session SESSION=$${mode}_$${corner} || failed="$$failed $$session"; \
	done; \
	[ -f $(FLAT_ACCUMULATOR) ] && cat $(FLAT_ACCUMULATOR); \
	if [ -n "$$failed" ]; then echo "flat_timing: FAIL in$$failed"; exit 1; fi; echo "flat_timing: PASS"

flat-session:
	$(call run_timing,scripts/flat_timing.tcl,$(CHECKS_BUILD)/flat_timing/$(SESSION).log)

# setup slack of every endpoint by class of path, flat, at the slow corner in functional mode
SLACK_OUT ?= $(CHECKS_BUILD)/slack_classes
slack-classes: export FLAT_TOP_NETLIST = $(TAS_FINAL).v
slack-classes: export FLAT_TILE_NETLIST = $(TILE_FINAL).v
slack-classes: export FLAT_TOP_SPEF = $(TAS_SPEF)
slack-classes: export FLAT_TILE_SPEF = $(TILE_SPEF)
slack-classes: export FLAT_LEFS = $(FLOW_CELL_LEFS) $(CHECK_SRAM_LEF)
slack-classes: export FLAT_LIBS = $(FLOW_LIBS_SLOW) $(CHECK_SRAM_LIB)
slack-classes: export FLAT_SDC = $(FLAT_SDC_DIR)/tas_func.sdc
slack-classes: export FLAT_MODE = func
slack-classes: export FLAT_CORNER = slow
slack-classes: export SLACK_RAW = $(SLACK_OUT)/endpoints.txt
slack-classes:
	@rm -f $(SLACK_RAW)
	$(call run_timing,scripts/slack_classes.tcl,$(SLACK_OUT)/session.log)
	python3 scripts/slack_classes.py --raw $(SLACK_RAW) --tile-def $(TILE_FINAL).def --top-def $(TAS_FINAL).def \
	  $(addprefix --lef ,$(FLOW_CELL_LEFS) $(CHECK_SRAM_LEF)) --out $(SLACK_OUT)

# cell models from the kit's Liberty
$(CHECKS_BUILD)/cells/models.v: $(FLOW_LIBS_SLOW)
	@mkdir -p $(@D)
	{ $(foreach lib,$^,echo "read_liberty -ignore_miss_func $(lib)";) echo "write_verilog -noattr $@"; } > $(@D)/models.ys
	TMPDIR=/tmp yosys -q $(@D)/models.ys > $(@D)/models.log 2>&1 || { tail $(@D)/models.log; exit 1; }

# empty modules for the cells written without pins, such as taps: $(1) netlists, $(2) output.
# A cell that the models define, such as a spare tie cell with its output open, keeps its model.
define physical_cells
	grep -ohE '^\s*\w+ \S+ \(\);' $(1) | awk '{print $$1}' | sort -u | \
	  awk 'NR == FNR { if ($$1 == "module") { sub(/\(.*/, "", $$2); known[$$2] = 1 }; next } \
	    !($$1 in known) { print "module " $$1 ";\nendmodule" }' $(CHECKS_BUILD)/cells/models.v - > $(2)
endef

# The layout sizes the clock gates up, and every size is modelled as the gate of
# tb/tas_clock_gate_cell.v, because the kit's Liberty gives no model for any of them.
clock_gate_sizes = x2 x2p67DC x3 x4 x4DC x5 x5p33DC x6p67DC x8DC
$(CHECKS_BUILD)/cells/clock_gates.v: tb/tas_clock_gate_cell.v
	@mkdir -p $(@D)
	for size in $(clock_gate_sizes); do sed -n "/^module/,/^endmodule/{s/ICGx1_/ICG$${size}_/;p}" $< || exit 1; done > $@

cell_models = $(CHECKS_BUILD)/cells/models.v tb/tas_clock_gate_cell.v $(CHECKS_BUILD)/cells/clock_gates.v

# scan shift through every chain of the routed netlists
scan-shift:
	@status=0; for level in tile top; do $(checks_make) scan-shift-$$level || status=1; done; \
	if [ $$status = 0 ]; then echo "scan_shift: PASS"; else echo "scan_shift: FAIL"; exit 1; fi

scan_tile_files = $(cell_models) $(CHECKS_BUILD)/scan_shift/tile_physical.v $(TILE_FINAL).v tb/tas_scan_tb.sv
scan-shift-tile: $(cell_models) $(TILE_FINAL).v
	@mkdir -p $(CHECKS_BUILD)/scan_shift
	$(call physical_cells,$(TILE_FINAL).v,$(CHECKS_BUILD)/scan_shift/tile_physical.v)
	printf '%s\n' $(SIM_CHECK_OPTIONS) -D SCAN_TILE $(scan_tile_files) > $(CHECKS_BUILD)/scan_shift/tile.f
	$(call run_simulation,$(CHECKS_BUILD)/scan_shift/tile.f,tas_scan_tb,1) +limit=20000 > $(CHECKS_BUILD)/scan_shift/tile.log 2>&1 || true
	python3 scripts/scan_shift.py --top tas_tile --chains 4 --log $(CHECKS_BUILD)/scan_shift/tile.log $(TILE_FINAL).v

scan_top_files = $(cell_models) $(CHECKS_BUILD)/scan_shift/top_physical.v tb/fakeram_256x128.v $(TILE_FINAL).v $(TAS_FINAL).v \
  tb/tas_scan_tb.sv
scan-shift-top: $(cell_models) $(TILE_FINAL).v $(TAS_FINAL).v
	@mkdir -p $(CHECKS_BUILD)/scan_shift
	$(call physical_cells,$(TILE_FINAL).v $(TAS_FINAL).v,$(CHECKS_BUILD)/scan_shift/top_physical.v)
	printf '%s\n' $(SIM_CHECK_OPTIONS) -D SCAN_TOP $(scan_top_files) > $(CHECKS_BUILD)/scan_shift/top.f
	$(call run_simulation,$(CHECKS_BUILD)/scan_shift/top.f,tas_scan_tb,1) +limit=20000 > $(CHECKS_BUILD)/scan_shift/top.log 2>&1 || true
	python3 scripts/scan_shift.py --top tas --chains 9 --log $(CHECKS_BUILD)/scan_shift/top.log $(TILE_FINAL).v $(TAS_FINAL).v

# control outputs known after reset, from an unknown start, on the RTL and the routed netlists,
# and every clock gate's enable known on the RTL
xcheck:
	@status=0; for view in rtl gates netlist; do $(checks_make) xcheck-$$view || status=1; done; \
	if [ $$status = 0 ]; then echo "xcheck: PASS"; else echo "xcheck: FAIL"; exit 1; fi

# The RTL instantiates kit cells, which take the same models as the netlists.
XCHECK_DESIGN ?= designs/tas.json
xcheck-rtl: $(cell_models)
	@mkdir -p $(CHECKS_BUILD)/xcheck
	{ printf '%s\n' $(SIM_CHECK_OPTIONS) $(cell_models); \
	  python3 -c 'import json; print("\n".join(json.load(open("$(XCHECK_DESIGN)"))["files"]))'; \
	  printf '%s\n' tb/fakeram_256x128.v tb/tas_xcheck_tb.sv; } > $(CHECKS_BUILD)/xcheck/rtl.f
	$(call run_simulation,$(CHECKS_BUILD)/xcheck/rtl.f,tas_xcheck_tb,1) > $(CHECKS_BUILD)/xcheck/rtl.log 2>&1 || true
	@grep -E 'checked|outputs unknown' $(CHECKS_BUILD)/xcheck/rtl.log || true
	@grep -qx 'XCHECK PASS' $(CHECKS_BUILD)/xcheck/rtl.log && echo "xcheck rtl: PASS" || { tail -5 $(CHECKS_BUILD)/xcheck/rtl.log; echo "xcheck rtl: FAIL"; exit 1; }

# A slot is written, a definition, the offset and a request pass, so that every gate opens.
XCHECK_GATES_BENCH ?= tests/gates/tas_gate_xcheck_tb.sv
xcheck-gates: $(cell_models)
	@mkdir -p $(CHECKS_BUILD)/xcheck
	{ printf '%s\n' $(SIM_CHECK_OPTIONS) $(cell_models); \
	  python3 -c 'import json; print("\n".join(json.load(open("$(XCHECK_DESIGN)"))["files"]))'; \
	  printf '%s\n' tb/fakeram_256x128.v $(XCHECK_GATES_BENCH); } > $(CHECKS_BUILD)/xcheck/gates.f
	$(call run_simulation,$(CHECKS_BUILD)/xcheck/gates.f,tas_gate_xcheck_tb,1) > $(CHECKS_BUILD)/xcheck/gates.log 2>&1 || true
	@grep -E 'checked|unknown enable|decision|clock gates' $(CHECKS_BUILD)/xcheck/gates.log || true
	@grep -qx 'XCHECK PASS' $(CHECKS_BUILD)/xcheck/gates.log && echo "xcheck gates: PASS" || { tail -5 $(CHECKS_BUILD)/xcheck/gates.log; echo "xcheck gates: FAIL"; exit 1; }

# Each gate whose registers hold by load enables of their own, held open, must leave every register
# and output as it is. The equivalence checker refused the unpaired clock gate register by
# register and found no relation in 13 minutes without the pairing, so Yosys proves it.
gate-hold:
	python3 scripts/gate_hold.py --rtl rtl --out $(CHECKS_BUILD)/gate_hold

xcheck-netlist: $(cell_models) $(TILE_FINAL).v $(TAS_FINAL).v
	@mkdir -p $(CHECKS_BUILD)/xcheck
	$(call physical_cells,$(TILE_FINAL).v $(TAS_FINAL).v,$(CHECKS_BUILD)/xcheck/physical.v)
	printf '%s\n' $(SIM_CHECK_OPTIONS) $(cell_models) $(CHECKS_BUILD)/xcheck/physical.v tb/fakeram_256x128.v \
	  $(TILE_FINAL).v $(TAS_FINAL).v tb/tas_xcheck_tb.sv > $(CHECKS_BUILD)/xcheck/netlist.f
	$(call run_simulation,$(CHECKS_BUILD)/xcheck/netlist.f,tas_xcheck_tb,1) > $(CHECKS_BUILD)/xcheck/netlist.log 2>&1 || true
	@grep -E 'checked|outputs unknown' $(CHECKS_BUILD)/xcheck/netlist.log || true
	@grep -qx 'XCHECK PASS' $(CHECKS_BUILD)/xcheck/netlist.log && echo "xcheck netlist: PASS" || { tail -5 $(CHECKS_BUILD)/xcheck/netlist.log; echo "xcheck netlist: FAIL"; exit 1; }

# insertion delay and skew of each level, at the slow corner
clock-report:
	@rm -f $(CHECKS_BUILD)/clock_tile.txt $(CHECKS_BUILD)/clock_top.txt
	-@CLOCK_LEVEL=tile CLOCK_DEF=$(TILE_FINAL).def CLOCK_LEFS="$(FLOW_CELL_LEFS)" CLOCK_SPEF=$(TILE_SPEF) CLOCK_SDC=constraints/tas_tile_func.sdc \
	  CLOCK_LIBS="$(FLOW_LIBS_SLOW)" CLOCK_NAMES=core_clk CLOCK_OUT=$(CHECKS_BUILD)/clock_tile.txt \
	  $(checks_make) clock-session SESSION=tile
	-@CLOCK_LEVEL=top CLOCK_DEF=$(TAS_FINAL).def CLOCK_LEFS="$(FLOW_CELL_LEFS) $(CHECK_SRAM_LEF) $(CHECK_TILE_LEF)" CLOCK_SPEF=$(TAS_SPEF) CLOCK_SDC=constraints/tas_func.sdc \
	  CLOCK_LIBS="$(FLOW_LIBS_SLOW) $(CHECK_SRAM_LIB) $(CHECK_TILE_LIB)" CLOCK_NAMES="core_clk hclk" \
	  CLOCK_OUT=$(CHECKS_BUILD)/clock_top.txt $(checks_make) clock-session SESSION=top

.PHONY: clock-session
clock-session:
	$(call run_timing,scripts/clock_report.tcl,$(CHECKS_BUILD)/clock_report/$(SESSION).log)

# The top's clock structure at the clock stage, one session a corner, from the placed
# estimate of the wires: SRAM clocks, clock gates, insertion by group of sinks, and the tree's
# cells with their power at the typical corner. CLOCK_STAGE_BASE names the output of an
# earlier build to set beside it.
CLOCK_STAGE_DB ?= build/tas/10_clock.odb
CLOCK_STAGE_OUT ?= $(CHECKS_BUILD)/clock_stage
CLOCK_STAGE_BASE ?=
clock_stage_libs_slow = $(FLOW_LIBS_SLOW) $(CHECK_SRAM_LIB) $(TAS_TILE_LIB_SLOW)
clock_stage_libs_typical = $(FLOW_LIBS_TYPICAL) $(CHECK_SRAM_LIB) $(TAS_TILE_LIB_TYPICAL)
clock_stage_libs_fast = $(FLOW_LIBS_FAST) $(CHECK_SRAM_LIB) $(TAS_TILE_LIB_FAST)

.PHONY: clock-stage clock-stage-session
clock-stage:
	@rm -rf $(CLOCK_STAGE_OUT) && mkdir -p $(CLOCK_STAGE_OUT)
	@for corner in slow typical fast; do \
	  CLOCK_STAGE_CORNER=$$corner $(checks_make) clock-stage-session SESSION=$$corner || exit 1; done
	@python3 scripts/clock_stage.py $(CLOCK_STAGE_OUT) $(CLOCK_STAGE_BASE) | tee $(CLOCK_STAGE_OUT)/tables.txt

clock-stage-session: export CLOCK_STAGE_DB := $(CLOCK_STAGE_DB)
clock-stage-session: export CLOCK_STAGE_SDC = constraints/tas_func.sdc
clock-stage-session: export CLOCK_STAGE_LIBS = $(clock_stage_libs_$(SESSION))
clock-stage-session: export CLOCK_STAGE_FILE = $(CLOCK_STAGE_OUT)/$(SESSION).txt
clock-stage-session:
	$(call run_timing,scripts/clock_stage.tcl,$(CLOCK_STAGE_OUT)/$(SESSION).log)

# targets that sign-off does not judge; a missing figure is a miss
check-targets: clock-report
	python3 scripts/check_targets.py --tile-netlist $(TILE_FINAL).v --top-netlist $(TAS_FINAL).v \
	  --tile-def $(TILE_FINAL).def --top-def $(TAS_FINAL).def \
	  $(addprefix --lef ,$(FLOW_CELL_LEFS) $(CHECK_SRAM_LEF) $(CHECK_TILE_LEF)) \
	  --clock $(CHECKS_BUILD)/clock_tile.txt --clock $(CHECKS_BUILD)/clock_top.txt \
	  $(if $(CHECK_SPARES_IN_USE),--in-use $(CHECK_SPARES_IN_USE))

# placed cells of each level by unit of the specification
tile_units = 'spare_cells=^spare_' 'lane_0=^lane\[0\]' 'lane_1=^lane\[1\]' 'lane_2=^lane\[2\]' 'lane_3=^lane\[3\]' \
  'east_best_register=^east_best' 'tile_best=^best_' 'west_input_register=^(tone_|upd_|pass_stage|last_stage|first_stage|tile_index)'
top_units = 'spare_cells=^spare_' 'definitions=^u_definitions' 'read_mux=^u_read_mux' 'ingest=^u_ingest' 'SNR_conversion=^u_snr_convert' \
  'SNR_offset=^u_snr_offset' 'AHB-Lite_bridge=^u_bridge' 'row_merge=^u_row_merge' 'sequencer=^u_sequencer' 'tag_queue=^u_tag_queue' \
  'reset_synchronizers=^(u_fabric_reset|u_core_reset|tile_rst_n)'

.PHONY: cell-units
cell-units:
	@mkdir -p $(CHECKS_BUILD)
	@python3 scripts/cell_units.py --netlist $(TILE_FINAL).v --module tas_tile $(addprefix --liberty ,$(FLOW_LIBS_SLOW)) \
	  $(addprefix --unit ,$(tile_units)) > $(CHECKS_BUILD)/cell_units_tile.txt
	@python3 scripts/cell_units.py --netlist $(TAS_FINAL).v --module tas $(addprefix --liberty ,$(FLOW_LIBS_SLOW)) \
	  --macro fakeram_256x128 --macro tas_tile $(addprefix --unit ,$(top_units)) > $(CHECKS_BUILD)/cell_units_top.txt
	@paste $(CHECKS_BUILD)/cell_units_tile.txt $(CHECKS_BUILD)/cell_units_top.txt | expand -t 40

# pins of the routed top, by port and side
.PHONY: pin-table
pin-table:
	@mkdir -p $(CHECKS_BUILD)
	@python3 scripts/pin_table.py $(TAS_FINAL).def | tee $(CHECKS_BUILD)/pin_table.txt

# pictures of both routed levels with the spare groups marked
spare-pictures:
	@mkdir -p $(CHECKS_BUILD)
	python3 scripts/spare_picture.py --def $(TILE_FINAL).def $(addprefix --lef ,$(FLOW_CELL_LEFS)) \
	  --title "tas_tile, routed" --out $(CHECKS_BUILD)/spares_tile.png
	python3 scripts/spare_picture.py --def $(TAS_FINAL).def $(addprefix --lef ,$(FLOW_CELL_LEFS) $(CHECK_SRAM_LEF) $(CHECK_TILE_LEF)) \
	  --title "tas, routed" --out $(CHECKS_BUILD)/spares_top.png

# pictures of both routed levels with the clock gates and the flops behind them marked
gate-pictures:
	@mkdir -p $(CHECKS_BUILD)
	python3 scripts/gate_picture.py --def $(TILE_FINAL).def $(addprefix --lef ,$(FLOW_CELL_LEFS)) \
	  --title "tas_tile, routed" --out $(CHECKS_BUILD)/gates_tile.png
	python3 scripts/gate_picture.py --def $(TAS_FINAL).def $(addprefix --lef ,$(FLOW_CELL_LEFS) $(CHECK_SRAM_LEF) $(CHECK_TILE_LEF)) \
	  --title "tas, routed" --width 2400 --out $(CHECKS_BUILD)/gates_top.png

# floorplan check of the tile alone, on its routed DEF unless another is named
TILE_CHECK_DEF ?= $(TILE_FINAL).def
.PHONY: tile-floorplan
tile-floorplan:
	python3 scripts/check_floorplan.py --tile $(TILE_CHECK_DEF) $(addprefix --lef ,$(FLOW_CELL_LEFS)) --flow flow

# the floorplan check's spare rules, each seen to fail once on a broken copy of the placed
# DEF that the floorplan check reads (not in CI)
TRIAL_TOP ?= build/tas/9_placed.def
TRIAL_TILE ?= build/tas_tile/10_clock.def
spare-trials:
	python3 scripts/spare_trials.py --top $(TRIAL_TOP) --tile $(TRIAL_TILE) \
	  $(addprefix --lef ,$(FLOW_CELL_LEFS) $(CHECK_SRAM_LEF) $(CHECK_TILE_LEF)) --flow flow \
	  --out $(CHECKS_BUILD)/spare_trials

# power of the spare cells of both levels at the typical corner
spare-power: export FLAT_TOP_NETLIST = $(TAS_FINAL).v
spare-power: export FLAT_TILE_NETLIST = $(TILE_FINAL).v
spare-power: export FLAT_TOP_SPEF = $(TAS_SPEF)
spare-power: export FLAT_TILE_SPEF = $(TILE_SPEF)
spare-power: export FLAT_LEFS = $(FLOW_CELL_LEFS) $(CHECK_SRAM_LEF)
spare-power: export FLAT_LIBS = $(FLOW_LIBS_TYPICAL) $(CHECK_SRAM_LIB)
spare-power: export FLAT_SDC = constraints/tas_func.sdc
spare-power:
	$(call run_timing,scripts/spare_power.tcl,$(CHECKS_BUILD)/spare_power.log)

# spare cells of each level and the free tracks around each group, for a metal-only fix
.PHONY: spare-table
spare-table:
	@mkdir -p $(CHECKS_BUILD)
	@rm -f $(CHECKS_BUILD)/spare_table_tile.txt $(CHECKS_BUILD)/spare_table_top.txt
	@status=0; \
	python3 scripts/spare_table.py --level tile --def $(TILE_FINAL).def --layers M2-M6 \
	  $(addprefix --lef ,$(FLOW_TECH_LEF) $(FLOW_CELL_LEFS)) --out $(CHECKS_BUILD)/spare_table_tile.txt || status=1; \
	python3 scripts/spare_table.py --level top --def $(TAS_FINAL).def --layers M2-M7 \
	  $(addprefix --lef ,$(FLOW_TECH_LEF) $(FLOW_CELL_LEFS) $(CHECK_SRAM_LEF) $(CHECK_TILE_LEF)) \
	  --out $(CHECKS_BUILD)/spare_table_top.txt || status=1; \
	exit $$status
