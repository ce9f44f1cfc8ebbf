# Softshell-FPC first-path consistency checker, specification limits

kind  = "block"
kit   = "ihp-sg13g2"
cells = 64000                  # ceiling, twice the planned 32,000 placed cells

[limits]
ir_drop_pct = 3                # static drop on each rail

[routing]
top_layer        = "Metal5"    # signals on Metal1 to Metal5
top_supply_layer = "TopMetal1" # TopMetal2 belongs to the chip

# Clocks by mode

[[timing.clock]]
name           = "core_clk"
modes          = ["func"]
period_ns      = 7.14          # 140 MHz
uncertainty_ns = [0.05, 0.2142]

[[timing.clock]]
name           = "pclk"
modes          = ["func"]
period_ns      = 20.0          # 50 MHz, asynchronous to core_clk
uncertainty_ns = [0.05, 0.6]

[[timing.clock]]
name           = "*"
modes          = ["shift"]
period_ns      = 40.0          # scan shift at 25 MHz
uncertainty_ns = [0.05, 1.2]

# Port budgets, functional mode

[[timing.port]]
name      = "ipt_*"            # preamble accumulator, west edge
modes     = ["func"]
input_ns  = [0.0, 2.9]
output_ns = [0.0, 2.9]
driver    = "sg13g2_buf_4"
load_ff   = 10

[[timing.port]]
name      = "sts_*"            # STS accumulator, in the notch
modes     = ["func"]
input_ns  = [0.0, 2.5]
output_ns = [0.0, 2.5]
driver    = "sg13g2_buf_4"
load_ff   = 10

[[timing.port]]
name      = "vrd_*"            # ranging controller, across the die
modes     = ["func"]
input_ns  = [0.0, 3.6]
output_ns = [0.0, 3.6]
driver    = "sg13g2_buf_4"
load_ff   = 10

[[timing.port]]
name      = "apb_*"
modes     = ["func"]
input_ns  = [0.0, 8.0]
output_ns = [0.0, 8.0]
driver    = "sg13g2_buf_4"
load_ff   = 10

# Throughput and latency from the workload run

[[goal]]
figure = "bench_pair_interval_cycles"
max    = 512

[[goal]]
figure = "bench_check_latency_cycles"
max    = 400

# Outline fixed at RTL freeze: the L's bounding die of 1713.60 x 1716.12 um,
# sized for 46% starting utilization over the L

[[goal]]
figure = "die_area_um2"
max    = 2940744
