kind = "block"
kit = "asap7"
cells = 48000                  # twice the 24,000-cell estimate of one slice

[limits]
ir_drop_pct = 0.6              # the slice's share of 2.4% at peak power, which is 3.0% at 1.25 times peak

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[power]
macro_mw = { fakeram_256x128 = 3.5, fakeram_256x64 = 2.0 }   # full-rate SRAM power, added to Liberty's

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

# OUTLINE AT RTL FREEZE
# 217.728 x 145.260 um, the SRAM row on one long edge and the rest at 54% utilization
[[goal]]
figure = "die_area_um2"
max = 31650
