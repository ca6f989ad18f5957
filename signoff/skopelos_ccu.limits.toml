#----------------------------------------------------------------------
# skopelos_ccu.limits.toml     Limits of the top level
#----------------------------------------------------------------------

kind = "block"
kit = "asap7"
cells = 26000

[timing]
max_delay_ns = 1.0

[[timing.clock]]
name = ["clk_core"]
modes = ["func"]
period_ns = 1.25
uncertainty_ns = [0.010, 0.035]

[[timing.clock]]
name = ["clk_noc"]
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.010, 0.030]

[[timing.clock]]
name = ["clk_core", "clk_noc"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.035]

[[timing.port]]
name = ["core*"]
modes = ["func"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]

[[timing.port]]
name = ["noc*"]
modes = ["func"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]
load_ff = 10.0

[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4.0

[limits]
ir_drop_pct = 2.0

[routing]
top_layer = "M7"
top_supply_layer = "M7"

[[goal]]
figure = "bench_drain_flit_permille"
min = 990

[[goal]]
figure = "bench_load_hit_cycles"
max = 7

# Bounding box of the L with both partitions at the large end of their
# outline goals, and the corner, strips and channels of the routed top at
# RTL freeze (151,164 um2 with the partitions' smaller outlines)
[[goal]]
figure = "die_area_um2"
max = 163500
