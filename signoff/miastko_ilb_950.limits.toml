# ==============================================================================
# miastko_ilb_950.limits.toml    limits of the 950 MHz speed grade
# ==============================================================================

kind  = "block"
kit   = "asap7"
cells = 100000                  # ceiling: twice the planned 50,000 instances

[limits]
ir_drop_pct = 2.0               # static drop per rail

[routing]
top_layer = "M7"                # signals on M1 to M7

# ------------------------------------------------------------------------------
# Clocks: setup uncertainty 3% of each period, hold uncertainty 8 ps
# ------------------------------------------------------------------------------

[[timing.clock]]
name           = "core_clk"
modes          = ["func"]
period_ns      = 1.05263
uncertainty_ns = [0.008, 0.0316]

[[timing.clock]]
name           = "phy0_clk"
modes          = ["func"]
period_ns      = 1.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name           = "phy1_clk"
modes          = ["func"]
period_ns      = 1.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name           = "ring_clk"
modes          = ["func"]
period_ns      = 10.0
uncertainty_ns = [0.008, 0.300]

[[timing.clock]]
name           = "scan_clk"
modes          = ["shift"]
period_ns      = 10.0
uncertainty_ns = [0.008, 0.300]

# ------------------------------------------------------------------------------
# Port budgets
# ------------------------------------------------------------------------------

[[timing.port]]
name      = "req_*"
modes     = ["func"]
input_ns  = [0.0, 0.470]
output_ns = [0.0, 0.470]

[[timing.port]]
name      = "rsp_*"
modes     = ["func"]
input_ns  = [0.0, 0.470]
output_ns = [0.0, 0.470]

[[timing.port]]
name      = "lnk*"
modes     = ["func"]
input_ns  = [0.0, 0.500]
output_ns = [0.0, 0.500]

[[timing.port]]
name      = "ring_in_*"
modes     = ["func"]
input_ns  = [0.0, 5.0]

[[timing.port]]
name      = "ring_out_*"
modes     = ["func"]
output_ns = [0.0, 5.0]

# ------------------------------------------------------------------------------
# Outline fixed at RTL freeze: 1.6:1, 54% starting utilization, 126.198 x 200.610 um die
# ------------------------------------------------------------------------------

[[goal]]
figure = "die_area_um2"
max    = 25317

# ------------------------------------------------------------------------------
# Throughput, from the sustained workload
# ------------------------------------------------------------------------------

[[goal]]
figure = "bench_req_per_kcycle"
min    = 1000

[[goal]]
figure = "bench_beat_per_kcycle"
min    = 1000
