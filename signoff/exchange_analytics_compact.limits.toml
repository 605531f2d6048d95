# exchange_analytics_compact: sign-off limits of the compact derivative

kind  = "block"
kit   = "asap7"
cells = 94000                      # ceiling, twice the planned 47,000 instances

# Static drop is linear in current, so 3% of 0.7 V at 1.25 times the
# power-virus power is 2.4% at the workload's own power.
[limits]
ir_drop_pct = 2.4

[routing]
top_layer        = "M7"
top_supply_layer = "M9"

[power]
macro_mw.fakeram_256x128 = 2.0     # one access per cycle, estimate

# Longest bound on a crossing or an asynchronous input: one core period
[timing]
max_delay_ns = 1.145

# ---------------------------------------------------------------- clocks
[[timing.clock]]
name           = "*"
modes          = ["shift"]
period_ns      = 10.0
uncertainty_ns = [0.008, 0.035]

[[timing.clock]]
name           = "clk"
modes          = ["func"]
period_ns      = 1.145
uncertainty_ns = [0.008, 0.035]

[[timing.clock]]
name           = "reg_clk"
modes          = ["func"]
period_ns      = 4.0
uncertainty_ns = [0.008, 0.035]

# ---------------------------------------------------------------- ports
[[timing.port]]
name      = "*"
modes     = ["shift"]
input_ns  = [0.0, 3.0]
output_ns = [0.0, 3.0]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 4

[[timing.port]]
name      = "*"
modes     = ["func"]
input_ns  = [0.0, 0.46]
output_ns = [0.0, 0.46]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 4

[[timing.port]]
name      = "event*"
modes     = ["func"]
input_ns  = [0.0, 0.46]
output_ns = [0.0, 0.46]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 4

# The telemetry block sits across a channel
[[timing.port]]
name      = "outlier_*"
modes     = ["func"]
input_ns  = [0.0, 0.575]
output_ns = [0.0, 0.575]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 10

[[timing.port]]
name      = "reg_*"
modes     = ["func"]
input_ns  = [0.0, 2.0]
output_ns = [0.0, 2.0]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 4

# ---------------------------------------------------------------- goals
[[goal]]
figure = "bench_event_rate_permille"
min    = 750

[[goal]]
figure = "bench_commit_latency_cycles"
max    = 13

# Power on the power-virus workload, the switch's budget for one engine
[[goal]]
figure = "power_mw"
max    = 48.0

# Outline of the derivative: 441.67 x 92.34 um die around a 439.51 x
# 90.18 um core, the 873 MHz grade's centre shortened by 100 um
[[goal]]
figure = "die_area_um2"
max    = 40790
