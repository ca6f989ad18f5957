#----------------------------------------------------------------------
# ccu_drain.limits.toml        Limits of the drain engine partition
#----------------------------------------------------------------------

kind = "block"
kit = "asap7"
cells = 40000

[[timing.clock]]
name = ["clk_core"]
modes = ["func"]
period_ns = 1.25
uncertainty_ns = [0.010, 0.035]

[[timing.clock]]
name = ["clk_core"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.035]

[limits]
ir_drop_pct = 1.0

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[power.macro_mw]
fakeram7_64x256 = 8.0

# Outline from the 55% utilization: cells with taps and the staging SRAM
# of the routed drain engine at RTL freeze (6,153 um2) over 54% to 56% of
# the core, with the core-to-die margins of that run
[[goal]]
figure = "die_area_um2"
min = 11680
max = 12110
