set core_period 833.3

# The best key enters the compare straight from the pins, so the sender keeps only its
# clock-to-output and the channel (165 ps) and the receiver gets the rest of the period.
set best_max 165

# A port changes no earlier than 20 ps after the edge, which the sender's clock-to-QN covers.
set hop_min 20

# core clock
create_clock -name core_clk -period $core_period [get_ports core_clk]
set_clock_uncertainty -setup 27 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# scan_en is left free here, so that placement and repair also time the shift paths.
source constraints/tas_tile_budgets.sdc
