# checks of the ECO 2 layout
include tools/eco.mk

ECO2_CHECKS = build/checks_eco2
ECO2_IN_USE = $(ECO2_FLOW)/spares_in_use.txt
eco2_lefs = $(FLOW_CELL_LEFS) $(TAS_SRAM_LEF) $(TAS_TILE_LEF)

.PHONY: eco2-checks eco2-scan-chains eco2-floorplan eco2-spare-table eco2-tie-trial eco2-equiv eco2-equiv-base \
  eco2-layers eco2-layers-trial eco2-picture

# the project's checks on the ECO layout, with the tile of release 2.1
eco2-checks: $(ECO2_SOURCE)/applied
	$(MAKE) -k flat-timing scan-shift xcheck check-targets eco2-scan-chains eco2-floorplan eco2-spare-table \
	  TAS_FINAL=$(ECO2_BUILD)/final CHECKS_BUILD=$(ECO2_CHECKS) XCHECK_DESIGN=designs/tas_eco2.json \
	  CHECK_SPARES_IN_USE=$(ECO2_IN_USE)

# The shift of release 2.1's top netlist is run once, as the reference for the ECO's chains.
eco2_release_scan = $(ECO2_CHECKS)/release/scan_shift/top.log
$(eco2_release_scan): $(TAS_BUILD)/final.v
	$(MAKE) --no-print-directory scan-shift-top TAS_FINAL=$(TAS_BUILD)/final CHECKS_BUILD=$(ECO2_CHECKS)/release

eco2_chains = sed -nE 's/^chain ([0-9]+): flush -?[0-9]+, length ([0-9]+), .*, ([a-z]+)$$/chain \1 length \2 \3/p' $(1)
eco2-scan-chains: $(eco2_release_scan)
	@$(call eco2_chains,$(eco2_release_scan)) > $(ECO2_CHECKS)/scan_shift/release_chains.txt
	@$(call eco2_chains,$(ECO2_CHECKS)/scan_shift/top.log) > $(ECO2_CHECKS)/scan_shift/eco_chains.txt
	@if [ -s $(ECO2_CHECKS)/scan_shift/release_chains.txt ] && \
	  diff $(ECO2_CHECKS)/scan_shift/release_chains.txt $(ECO2_CHECKS)/scan_shift/eco_chains.txt; then \
	  echo "eco2_scan_chains: PASS, $$(wc -l < $(ECO2_CHECKS)/scan_shift/eco_chains.txt) chains of the top with release 2.1's lengths and polarities"; \
	else echo "eco2_scan_chains: FAIL, the top's chains differ from release 2.1's (release <, ECO >)"; exit 1; fi

# floorplan and spare rules on the routed ECO top, the spares in use exempt from the tie rules
eco2-floorplan:
	python3 scripts/check_floorplan.py --top $(ECO2_BUILD)/final.def --tile $(basename $(TAS_TILE_DB)).def \
	  $(addprefix --lef ,$(eco2_lefs)) --flow flow --in-use $(ECO2_IN_USE)

eco2-spare-table:
	@mkdir -p $(ECO2_CHECKS)
	python3 scripts/spare_table.py --level top --def $(ECO2_BUILD)/final.def --layers M2-M7 \
	  $(addprefix --lef ,$(FLOW_TECH_LEF) $(eco2_lefs)) --in-use $(ECO2_IN_USE) --out $(ECO2_CHECKS)/spare_table_top.txt

# an unused spare's input moved off its tie net must fail the floorplan check (not in CI)
ECO2_TRIAL_PIN ?= spare_middle_5_xor2/A
eco2-tie-trial:
	python3 scripts/spare_tie_trial.py --top $(ECO2_BUILD)/final.def --tile $(basename $(TAS_TILE_DB)).def \
	  $(addprefix --lef ,$(eco2_lefs)) --flow flow --in-use $(ECO2_IN_USE) --pin $(ECO2_TRIAL_PIN) \
	  --out $(ECO2_CHECKS)/tie_trial

# proofs against the patched RTL, with the tile as a black box and scan held off
eco2-equiv eco2-equiv-base: private SYNTH_SOURCES = $(ECO2_SOURCE)/rtl/tas.v
eco2-equiv eco2-equiv-base: private SYNTH_LIBRARY_DIRS = $(ECO2_SOURCE)/rtl
eco2-equiv eco2-equiv-base: private SYNTH_BLACKBOXES = tas_tile
eco2-equiv eco2-equiv-base: private FLOW_LIBS_SLOW += $(TAS_SRAM_LIB)

# The scan outputs come last in the top's port list, so they are taken off the netlist with
# the comma before them.
eco2_unscanned = sed -z -e 's/,\n *scan_out);/);/' -e 's/\n *output \[8:0\] scan_out;/\n wire [8:0] scan_out;/' $(1) > $(2)

eco2-equiv: $(eco2_synth) $(ECO2_BUILD)/final.v
	$(call eco2_unscanned,$(ECO2_BUILD)/final.v,$(ECO2_BUILD)/final_unscanned.v)
	$(call run_equivalence_clocks,$(ECO2_BUILD)/equiv,tas,$(ECO2_BUILD)/final_unscanned.v,$(ECO2_BUILD)/synth_stages,'core_clk'$(comma) 'hclk',scan_en: 0,scan_out)

# Release 2.1's netlist still limits dec_snr to 255, so the same proof must find a difference.
eco2-equiv-base: $(eco2_synth) $(TAS_BUILD)/final.v
	$(call eco2_unscanned,$(TAS_BUILD)/final.v,$(ECO2_BUILD)/release_unscanned.v)
	$(call run_equivalence_clocks,$(ECO2_BUILD)/equiv_release,tas,$(ECO2_BUILD)/release_unscanned.v,$(ECO2_BUILD)/synth_stages,'core_clk'$(comma) 'hclk',scan_en: 0,scan_out,differ)

# layers of the ECO's GDS against release 2.1's
# The plan routes on M2 to M4, and its vias land on the cells' M1 pins.
ECO2_LAYERS_ALLOWED ?= V1 M2 V2 M3 V3 M4
eco2_layers = $(HANDOFF_PYTHON) scripts/gds_layers.py --technology $(FLOW_LAYER_TECH) \
  --properties $(PLATFORM_DIR)/KLayout/asap7.lyp --allow $(ECO2_LAYERS_ALLOWED)

eco2-layers:
	@mkdir -p $(ECO2_CHECKS)
	@grep ' $(TAS_BUILD)/final.gds$$' $(ECO2_FLOW)/base.sha256 | sha256sum --check --status || \
	  { echo "eco2_layers: FAIL, $(TAS_BUILD)/final.gds is not the GDS of release 2.1 (run p2)"; exit 1; }
	$(eco2_layers) --base $(TAS_BUILD)/final.gds --changed $(ECO2_BUILD)/final.gds --out $(ECO2_CHECKS)/layers.txt

# A box on M3 may differ and one on M1 may not, so the comparison of a GDS with both must fail
# on M1 alone (not in CI).
eco2-layers-trial:
	@mkdir -p $(ECO2_CHECKS)/layers_trial
	$(HANDOFF_PYTHON) scripts/gds_doctor.py --gds $(ECO2_BUILD)/final.gds --box 30/0 389 104 392 104.018 \
	  --box 19/0 390.5 103.2 390.518 103.5 --out $(ECO2_CHECKS)/layers_trial/doctored.gds
	@$(eco2_layers) --base $(TAS_BUILD)/final.gds --changed $(ECO2_CHECKS)/layers_trial/doctored.gds \
	  --out $(ECO2_CHECKS)/layers_trial/layers.txt > $(ECO2_CHECKS)/layers_trial/log.txt 2>&1; status=$$?; \
	  grep -E '^(19|30)/0 |gds_layers:' $(ECO2_CHECKS)/layers_trial/log.txt; rm -f $(ECO2_CHECKS)/layers_trial/doctored.gds; \
	  if [ $$status = 1 ] && grep -q 'outside the allowed list differ: 19/0 M1 (' $(ECO2_CHECKS)/layers_trial/log.txt; \
	  then echo "eco2_layers_trial: PASS, the comparison fails on the M1 box and lets the M3 box pass"; \
	  else echo "eco2_layers_trial: FAIL, expected exit 1 on M1 alone, got exit $$status"; exit 1; fi

# pictures of the ECO top, whole and around the fix, with the spares in use and the rerouted nets
ECO2_AREA ?= 378 98 402 110
eco2_die_resolution = 0.25
eco2_area_resolution = 0.012
eco2-picture: export TAS_MACRO_LEFS = $(TAS_SRAM_LEF) $(TAS_TILE_LEF)
eco2-picture:
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(ECO2_BUILD)/final.def PICTURE_DIE_RESOLUTION=$(eco2_die_resolution) \
	  PICTURE_DIE_PNG=$(ECO2_BUILD)/final_die_plain.png PICTURE_AREA="$(ECO2_AREA)" PICTURE_AREA_RESOLUTION=$(eco2_area_resolution) \
	  PICTURE_AREA_PNG=$(ECO2_BUILD)/final_area_plain.png \
	  openroad -exit -no_init -no_splash -threads $(FLOW_THREADS) scripts/eco2_picture.tcl \
	  > $(ECO2_BUILD)/final_png.log 2>&1 || { tail -20 $(ECO2_BUILD)/final_png.log; exit 1; }
	python3 scripts/eco2_picture.py --def $(ECO2_BUILD)/final.def $(addprefix --lef ,$(eco2_lefs)) \
	  --cells $(ECO2_IN_USE) --nets $(ECO2_BUILD)/rerouted_nets.txt --title "tas, ECO 2" \
	  --die-picture $(ECO2_BUILD)/final_die_plain.png --die-resolution $(eco2_die_resolution) \
	  --area-picture $(ECO2_BUILD)/final_area_plain.png --area-resolution $(eco2_area_resolution) --area $(ECO2_AREA) \
	  --out $(ECO2_BUILD)/final.png --out-area $(ECO2_BUILD)/final_area.png
