# Slice partition: the specification's limits
kind = "block"
kit = "asap7"

# ceiling of twice the planned 26,000 cells
cells = 52000

# static drop per rail: 1.0% here and 2.0% at the top, 3% together
[limits]
ir_drop_pct = 1.0

# partitions route on M1 to M5
[routing]
top_layer = "M5"
top_supply_layer = "M5"

# each SRAM counts 2 mW for power and drop
[power]
macro_mw = { fakeregfile_128x64 = 2.0 }

# core clock in functional mode
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.833
uncertainty_ns = [0.008, 0.025]

# scan shift at 100 MHz
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.025]

# outline frozen at RTL freeze: 67.284 x 156.060 um, 52% utilization on the final layout
[[goal]]
figure = "die_area_um2"
max = 10501
