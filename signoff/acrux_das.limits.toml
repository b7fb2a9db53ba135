# ==============================================================================
# acrux_das.limits.toml    Sign-off limits of the Acrux-DAS macro
# ==============================================================================

kind  = "block"
kit   = "asap7"
cells = 100000                        # ceiling, twice the planned 50,000 instances

[limits]
ir_drop_pct = 3.0                     # static drop per rail

[routing]
top_layer        = "M7"               # M1 to M7 carry signals
top_supply_layer = "M9"               # M8 and M9 carry power

# ------------------------------------------------------------------------------
# Power analysis corner and SRAM allowance
# ------------------------------------------------------------------------------

[power]
corner = "SS"

[power.macro_mw]
fakeram_256x128 = 3.5
fakeram_256x64  = 3.5

# ------------------------------------------------------------------------------
# Clocks by mode
# ------------------------------------------------------------------------------

[[timing.clock]]
name           = "clk"
modes          = ["func"]
period_ns      = 0.938
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name           = "pclk"
modes          = ["func"]
period_ns      = 10.0
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name           = "*"
modes          = ["shift"]
period_ns      = 10.0
uncertainty_ns = [0.008, 0.028]

# ------------------------------------------------------------------------------
# Port budgets by interface, functional mode
# ------------------------------------------------------------------------------

[[timing.port]]
name      = "axi_*"
modes     = ["func"]
input_ns  = [0.0, 0.375]
output_ns = [0.0, 0.375]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 5.0

[[timing.port]]
name      = "desc_*"
modes     = ["func"]
input_ns  = [0.0, 0.420]
output_ns = [0.0, 0.420]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 10.0

[[timing.port]]
name      = "res_*"
modes     = ["func"]
input_ns  = [0.0, 0.470]
output_ns = [0.0, 0.470]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 10.0

[[timing.port]]
name       = ["apb_*", "irq"]
modes      = ["func"]
input_pct  = [0.0, 50.0]
output_pct = [0.0, 50.0]
driver     = "BUFx2_ASAP7_75t_R"
load_ff    = 10.0

[[timing.port]]
name    = "*"
driver  = "BUFx2_ASAP7_75t_R"
load_ff = 10.0

# ------------------------------------------------------------------------------
# Throughput
# ------------------------------------------------------------------------------

# Lane-cycles per query head with no misses, measured over whole groups
# after the first window fill: 128 cycles at four lanes. The workload run
# prints FIGURE head_cycles and FIGURE lanes.
[[goal]]
figure = "lane_cycles_per_head"
value  = "bench_head_cycles * bench_lanes"
max    = 512

# ------------------------------------------------------------------------------
# Outline, fixed at RTL freeze
# ------------------------------------------------------------------------------

# 54% starting utilization at LANES = 2 gave a die of 254.8 x 160.9 um
[[goal]]
figure = "die_area_um2"
max    = 41000
