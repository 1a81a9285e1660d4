# ============================================================================
# ciip_eval.limits.toml  CIIP evaluator sign-off limits
# ============================================================================

kind = "block"
kit  = "asap7"

# Planned size, twice the 50,000-cell estimate, because synthesis settings
# alone move the count by half.
cells = 100000

[limits]
ir_drop_pct = 3.0

[routing]
top_layer        = "M7"
top_supply_layer = "M9"

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

[[timing.clock]]
name           = ["clk"]
modes          = ["func"]
period_ns      = 0.943
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name           = ["clk"]
modes          = ["shift"]
period_ns      = 10.0
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name           = ["pclk"]
modes          = ["func", "shift"]
period_ns      = 10.0
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name           = ["*"]
uncertainty_ns = [0.008, 0.028]

# ----------------------------------------------------------------------------
# Port budgets, functional mode
# ----------------------------------------------------------------------------

[[timing.port]]
name      = ["org_*"]
modes     = ["func"]
input_ns  = [0.0, 0.375]
output_ns = [0.0, 0.375]

[[timing.port]]
name      = ["mrg_*"]
modes     = ["func"]
input_ns  = [0.0, 0.425]
output_ns = [0.0, 0.425]

[[timing.port]]
name      = ["cmd_*"]
modes     = ["func"]
input_ns  = [0.0, 0.470]
output_ns = [0.0, 0.470]

[[timing.port]]
name      = ["cost_*", "rec_*"]
modes     = ["func"]
input_ns  = [0.0, 0.425]
output_ns = [0.0, 0.425]

[[timing.port]]
name      = ["me_*"]
modes     = ["func"]
input_ns  = [0.0, 0.330]
output_ns = [0.0, 0.330]

[[timing.port]]
name      = ["paddr*", "psel", "penable", "pwrite", "pwdata*", "prdata*", "pready", "pslverr"]
modes     = ["func", "shift"]
input_ns  = [0.0, 5.0]
output_ns = [0.0, 5.0]

# ----------------------------------------------------------------------------
# Port budgets, scan shift at 100 MHz
# ----------------------------------------------------------------------------

[[timing.port]]
name      = ["*"]
modes     = ["shift"]
input_ns  = [0.0, 5.0]
output_ns = [0.0, 5.0]

# ----------------------------------------------------------------------------
# Drivers and loads, every port and mode
# ----------------------------------------------------------------------------

[[timing.port]]
name    = ["*"]
driver  = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

# ----------------------------------------------------------------------------
# Macro power for the static drop analysis
# ----------------------------------------------------------------------------

[power.macro_mw]
fakeram_256x128    = 2.5
fakeram_256x64     = 1.5
fakeregfile_128x64 = 1.0
fakeram7_128x64    = 1.0

# ----------------------------------------------------------------------------
# Workload goals
# ----------------------------------------------------------------------------

# One 16x16 candidate every 256/LANES cycles, back to back, while the
# candidates' neighbours are committed.
[[goal]]
figure = "candidate_interval_ratio"
value  = "bench_candidate_interval * bench_lanes / 256"
max    = 1.0

# First memory read to last reconstructed sample and cost record: at most
# 250 cycles with four lanes and 150 with eight.
[[goal]]
figure = "candidate_latency_excess"
value  = "bench_candidate_latency - 350 + 25 * bench_lanes"
max    = 0

# Commit to its boundary samples at the planar predictor.
[[goal]]
figure = "bench_commit_latency"
max    = 6

# ----------------------------------------------------------------------------
# Outline, fixed at RTL freeze
# ----------------------------------------------------------------------------

# The die is a 2:1 rectangle, long east-west. Its width less twice its
# height must be zero within 0.01 um (the die edges lie on a 2.16 um grid).
[[goal]]
figure = "outline_ratio_error_um"
value  = "die_width_um - 2 * die_height_um"
min    = -0.01
max    = 0.01
