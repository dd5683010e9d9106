ifndef tools_mk_included
tools_mk_included := 1

SYNTH_TOOL = gatesyn
LAYOUT_TOOL = laypnr
SIM_TOOL = poppy
EQUIV_TOOL = eqcheck

TOOLS_DIR := $(dir $(lastword $(MAKEFILE_LIST)))

# synthesis of $@, steered by the exported SYNTH_* variables
define run_synthesis
	@mkdir -p $(@D)
	SYNTH_NETLIST=$@ $(SYNTH_TOOL) --run-record $(basename $@).run.json $(TOOLS_DIR)synth.tcl \
	  > $(basename $@).log 2>&1 || { tail -30 $(basename $@).log; exit 1; }
endef

# One layout stage: $(1) is its script, which writes $@, with the messages on the error stream,
# such as a failed flow check, kept beside its log. The strict mode stops at a name that
# matches nothing. STA-1556 may pass: with two corners loaded, the checks that end a stage
# take the first one, which is the slow corner. STA-3793 may pass at the top, where the tile's
# timing view reports the tile pins that the top ties off (tile_id, the first tiles' west_best).
# DRT-9890 may pass: the router does not judge the metal density rules of M5 and the pad layer,
# which are a matter of fill, not of routing.
LAYOUT_ALLOW = STA-1556 STA-3793 DRT-9890
define run_layout
	@mkdir -p $(@D)
	FLOW_STAGE_SCRIPT=$(1) $(LAYOUT_TOOL) -exit -no_init -no_splash --no-guess --allow $(subst $(space),$(comma),$(LAYOUT_ALLOW)) -threads $(FLOW_THREADS) \
	  -log $(basename $@).log $(TOOLS_DIR)layout_stage.tcl > /dev/null 2> $(basename $@).err \
	  || { tail -30 $(basename $@).log; cat $(basename $@).err; exit 1; }
	@grep -q "^\[ERROR" $(basename $@).log && { grep "^\[ERROR" $(basename $@).log; exit 1; } || true
endef

# An analysis script in the router's timer, on one thread: $(1) is the script, $(2) its log.
# The timer's own notes stay in the log, and the script's lines are shown.
define run_timing
	@mkdir -p $(dir $(2))
	timeout 1800 $(LAYOUT_TOOL) -exit -no_init -no_splash -threads 1 -log $(2) $(1) > /dev/null 2>&1; status=$$?; \
	  grep -v -e '^\[INFO' -e '^\[WARNING' -e '^read ' -e '^generated-by' $(2); exit $$status
endef

# The checks' simulations run on two threads, and the cell models, which set no time unit,
# take the testbench's.
SIM_CHECK_OPTIONS = --threads=2 --timescale=1ns/1ps

# a testbench run: $(1) is the file list, $(2) the top module, $(3) the seed
define run_simulation
	$(SIM_TOOL) sim -f $(1) --top $(2) --seed $(3)
endef

# A testbench run that also writes the activity of every net under scope $(5), from tick $(6)
# to the end of the run, as SAIF in $(4). The routed top with its eight tiles took 11 GB with
# two threads and 19 GB with four, so the build is held to two like the run.
define run_activity
$(SIM_TOOL) sim -f $(1) --top $(2) --seed $(3) --build-threads 2 --activity $(4) --activity-scope $(5) --activity-from $(6)
endef

comma := ,
empty :=
space := $(empty) $(empty)

# Proof of a netlist against the RTL. The checker refuses inputs in its own folder and paths
# through a link, so the job runs in the real folder with its inputs one level below.
#   $(1) work folder, $(2) top, $(3) netlist, $(4) stages of the synthesis, $(5) clocks,
#   $(6) inputs held (name: value, ...), $(7) outputs the netlist adds
define run_equivalence
	rm -rf $(1) && mkdir -p $(1)/in
	$(SYNTH_TOOL) ref --top $(2) --lib $(firstword $(FLOW_LIBS_SLOW)) \
	  $(foreach lib,$(wordlist 2,999,$(FLOW_LIBS_SLOW)),--lib $(lib)) \
	  $(foreach port,$(7),--remove-port $(port)) $(foreach parameter,$(SYNTH_PARAMETERS),-G $(parameter)) \
	  $(foreach dir,$(SYNTH_LIBRARY_DIRS),-y $(dir)) $(foreach box,$(SYNTH_BLACKBOXES),--blackbox $(box)) \
	  -o $(1)/in/ref.v $(SYNTH_SOURCES) > $(1)/ref.log 2>&1 || { tail -20 $(1)/ref.log; exit 1; }
	sed -e '' $(foreach port,$(7),-e '/^ *$(port),$$/d' -e 's/^\( *\)output\(.*\) $(port);/\1wire\2 $(port);/') \
	  $(3) > $(1)/in/net.v
	cp -r $(4) $(1)/in/stages
	sed -e 's|@TOP@|$(2)|g' -e 's|@CLOCKS@|$(5)|g' -e 's|@CONSTANTS@|$(6)|g' \
	  -e "s|@LIBS@|$(subst $(space),$(comma)$(space),$(strip $(foreach lib,$(FLOW_LIBS_SLOW),'$(lib)')))|" \
	  -e 's|@THREADS@|$(FLOW_THREADS)|' $(TOOLS_DIR)equivalence.job > $(1)/job.yaml
	cd $$(realpath $(1)) && $(EQUIV_TOOL) --config job.yaml > check.log 2>&1 \
	  || { tail -30 check.log; exit 1; }
	@tail -3 $(1)/check.log
endef

# every tool that the flow calls must be on the path
.PHONY: tools-present
tools-present:
	@for tool in $(SYNTH_TOOL) $(LAYOUT_TOOL) $(SIM_TOOL) $(EQUIV_TOOL); do \
	  command -v $$tool >/dev/null || { echo "missing tool: $$tool"; exit 1; }; done

endif
