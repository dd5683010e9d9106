include flow/common/platform.mk

# power of the signed-off top and tile by unit, from the sign-off folders of both levels
POWER_TOP ?= build/signoff/tas
POWER_TILE ?= build/signoff/tas_tile
POWER_LIMITS ?= signoff/tas.limits.toml
POWER_OUT ?= build/power/breakdown.rst

.PHONY: power-breakdown
power-breakdown:
	@python3 scripts/power_breakdown.py --top $(POWER_TOP) --tile $(POWER_TILE) --limits $(POWER_LIMITS) \
	  $(addprefix --liberty ,$(FLOW_LIBS_TYPICAL)) --out $(POWER_OUT)
