# The port budgets count from the mean clock arrival at the registers. Synthesis counts a port
# delay on core_clk from the clock pin instead, so that an input gains the estimated depth of
# the tree and an output loses it, and behind the root gate that left the outputs of the west
# input register no slack. On a virtual clock of the same period it counts the budgets from
# the registers' edge, as the layout does once the tree is built.
set budget_clock core_clk_budgets
source constraints/tas_tile_func.sdc
set_clock_uncertainty -setup 27 [get_clocks $budget_clock]
