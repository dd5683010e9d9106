# GRT-0041 may pass where the global router starts afresh on a routed top, as the ECO's
# scratch session does: it reports each M9 strap of the top's grid, which ends 9 nm past the
# die, and routes the nets as before.
ECO_ROUTE_ALLOW = GRT-0041

# hooks of the ECO's stages
ECO_HOOKS = $(TOOLS_DIR)eco_hooks.tcl
