# ==============================================================================
# genipap_aqm_sq.limits.toml                Genipap-AQM square derivative limits
# ==============================================================================

kind  = "block"
kit   = "asap7"
cells = 100000

[limits]
ir_drop_pct = 2.0

[routing]
top_layer        = "M7"
top_supply_layer = "M9"

[power]
corner                    = "SS"
macro_mw.fakeram_256x64   = 2.0
macro_mw.fakeram7_256x256 = 3.0

# ------------------------------------------------------------------------------
# Clocks by mode, the 1.2 GHz grade
# ------------------------------------------------------------------------------

[[timing.clock]]
name           = "clk"
modes          = ["func"]
period_ns      = 0.833
uncertainty_ns = [0.010, 0.030]

[[timing.clock]]
name           = "clk_axil"
modes          = ["func"]
period_ns      = 1.666
uncertainty_ns = [0.010, 0.030]

[[timing.clock]]
name           = "s_axil_aclk"
modes          = ["func"]
period_ns      = 1.666
uncertainty_ns = [0.010, 0.030]

[[timing.clock]]
name           = "clk"
modes          = ["shift"]
period_ns      = 10.0
uncertainty_ns = [0.010, 0.030]

[[timing.clock]]
name           = "s_axil_aclk"
modes          = ["shift"]
period_ns      = 10.0
uncertainty_ns = [0.010, 0.030]
optional       = true

# ------------------------------------------------------------------------------
# Port budgets by edge, in picoseconds as for genipap_aqm
# ------------------------------------------------------------------------------

[[timing.port]]
name      = "s_axis_pix_*"
modes     = ["func", "shift"]
input_ns  = [0.0, 0.400]
output_ns = [0.0, 0.400]

[[timing.port]]
name      = "m_axis_*"
modes     = ["func", "shift"]
input_ns  = [0.0, 0.550]
output_ns = [0.0, 0.550]

[[timing.port]]
name      = "s_axil_*"
modes     = ["func", "shift"]
input_ns  = [0.0, 1.000]
output_ns = [0.0, 1.000]

[[timing.port]]
name      = "irq"
modes     = ["func", "shift"]
output_ns = [0.0, 1.000]

[[timing.port]]
name      = "scan_*"
modes     = ["shift"]
input_ns  = [0.0, 1.000]
output_ns = [0.0, 1.000]

[[timing.port]]
name      = "*"
modes     = ["func", "shift"]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 5.0

# ------------------------------------------------------------------------------
# Throughput and latency from the testbench workload
# ------------------------------------------------------------------------------

[[goal]]
figure = "bench_gpixels_per_s"
min    = 4.78

[[goal]]
figure = "bench_max_record_latency_cycles"
max    = 17

# ------------------------------------------------------------------------------
# Square outline of 171.504 x 172.800 um at 54% starting utilization, fixed
# at RTL freeze
# ------------------------------------------------------------------------------

[[goal]]
figure = "die_area_um2"
min    = 29630
max    = 29640
