set core_period 10000
set best_max [expr {$core_period / 2}]
set hop_min 0

# core clock, shifting
create_clock -name core_clk -period $core_period [get_ports core_clk]
set_clock_uncertainty -setup 75 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# The chains shift only while scan_en is high, so this mode holds it there.
set_case_analysis 1 [get_ports scan_en]

source constraints/tas_tile_budgets.sdc
