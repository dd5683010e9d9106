ifndef platform_mk_included
platform_mk_included := 1

# A stage depends on the content of its inputs, not on their dates, so that a new checkout
# over a kept build folder redoes only the stages whose inputs changed.
content = $(patsubst %,build/content/%.sha,$(1))
build/content/%.sha: FORCE
	@mkdir -p $(@D)
	@sum=$$(sha256sum $* | cut -d' ' -f1); [ -f $@ ] && [ "$$(cat $@)" = "$$sum" ] || echo $$sum > $@
FORCE:

FLOW_HOME ?= /opt/orfs/flow
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
export PLATFORM_DIR

# The layout tools run with a fixed number of threads, that of the signed-off layouts, so that
# every build runs the same way whatever the command line says.
override FLOW_THREADS = 8
export FLOW_THREADS

# threshold flavours, in order of preference
FLOW_VT_TAGS = L R SL
FLOW_VT_NAMES = LVT RVT SLVT

kit_lib = $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_$(1)_$(2)_$(3)_nldm_$(4).lib$(5)
corner_libs = $(foreach vt,$(FLOW_VT_NAMES),\
  $(call kit_lib,AO,$(vt),$(1),211120,.gz) \
  $(call kit_lib,INVBUF,$(vt),$(1),220122,.gz) \
  $(call kit_lib,OA,$(vt),$(1),211120,.gz) \
  $(call kit_lib,SIMPLE,$(vt),$(1),211120,.gz) \
  $(call kit_lib,SEQ,$(vt),$(1),220123,))

FLOW_LIBS_SLOW = $(call corner_libs,SS)
FLOW_LIBS_TYPICAL = $(call corner_libs,TT)
FLOW_LIBS_FAST = $(call corner_libs,FF)
export FLOW_LIBS_SLOW FLOW_LIBS_TYPICAL FLOW_LIBS_FAST

FLOW_TECH_LEF = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
FLOW_CELL_LEFS = $(foreach tag,$(FLOW_VT_TAGS),$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(tag)_1x_220121a.lef)
export FLOW_TECH_LEF FLOW_CELL_LEFS

# The kit's own list bars the fractional drives, scan flops and clock gates. Scan flops
# go in by swap after the floorplan, and clock gates only where the RTL instantiates them.
# The Q-output and set-reset flops have no scan twin, so they stay barred as well.
# The kit's fast library of the RVT simple cells is a later release than the slow one, and the
# arcs of its XOR2 and XNOR2 do not match the slow one's, so a session with both corners cannot
# time them. Their LVT and SLVT twins are used in their place.
FLOW_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4* DFFASRHQN* DHL* DLL* \
  XOR2x1_ASAP7_75t_R XOR2x2_ASAP7_75t_R XNOR2x1_ASAP7_75t_R XNOR2x2_ASAP7_75t_R
export FLOW_DONT_USE

FLOW_TAP_CELL = TAPCELL_ASAP7_75t_L
FLOW_TIE_HIGH = TIEHIx1_ASAP7_75t_L H
FLOW_TIE_LOW = TIELOx1_ASAP7_75t_L L
export FLOW_TAP_CELL FLOW_TIE_HIGH FLOW_TIE_LOW

FLOW_FILL_CELLS = $(foreach tag,$(FLOW_VT_TAGS),FILLERxp5_ASAP7_75t_$(tag) FILLER_ASAP7_75t_$(tag))
export FLOW_FILL_CELLS

# cell layouts and layer map for the merged GDS
FLOW_CELL_GDS = $(foreach tag,$(FLOW_VT_TAGS),$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(tag)_220121a.gds)
FLOW_LAYER_TECH = $(PLATFORM_DIR)/KLayout/asap7.lyt

endif
