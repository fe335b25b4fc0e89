kind = "block"
kit = "asap7"
cells = 32000                  # twice the 16,000-cell estimate of the top's own logic

[limits]
ir_drop_pct = 1.8              # the top's share of 2.4% at peak power, which is 3.0% at 1.25 times peak

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
macro_mw = { fakeram_256x64 = 2.0 }   # full-rate SRAM power, added to Liberty's

# CORE CLOCK
[[timing.clock]]
name = ["clk"]
modes = ["func", "bist"]
period_ns = 0.909
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = ["clk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

# AHB FABRIC CLOCK
[[timing.clock]]
name = ["hclk"]
modes = ["func", "bist"]
period_ns = 2.5
uncertainty_ns = [0.008, 0.075]

[[timing.clock]]
name = ["hclk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.075]

# EVICTION STREAM AND LOOKUP PORT
[[timing.port]]
name = ["ev_*", "lk_*"]
modes = ["func", "bist"]
input_ns = [0.0, 0.360]
output_ns = [0.0, 0.410]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

# DRAIN PORT
[[timing.port]]
name = ["dr_*"]
modes = ["func", "bist"]
input_ns = [0.0, 0.450]
output_ns = [0.0, 0.500]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

# AHB-LITE
[[timing.port]]
name = ["h*", "irq"]
modes = ["func", "bist"]
input_ns = [0.0, 1.100]
output_ns = [0.0, 1.100]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

# SCAN SHIFT
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 4.000]
output_ns = [0.0, 4.000]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

# CLOCKS, RESETS AND TEST PINS
[[timing.port]]
name = ["*"]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

# THROUGHPUT AND LOOKUP LATENCY
[[goal]]
figure = "bench_evict_beats_per_kcycle"
min = 1000

[[goal]]
figure = "bench_read_beats_per_kcycle"
min = 1000

[[goal]]
figure = "bench_lookup_cycles"
max = 8

# OUTLINE AT RTL FREEZE
# The L's bounding square: S = 541.08 um, from a slice of 217.728 x 145.260 um at 54% utilization
[[goal]]
figure = "die_area_um2"
max = 292800
