# Top level: the specification's limits
kind = "block"
kit = "asap7"

# ceiling of twice the planned 15,000 cells of the top's own logic
cells = 30000

# static drop per rail: 2.0% here and 1.0% in each slice, 3% together
[limits]
ir_drop_pct = 2.0

# the top routes up to M7
[routing]
top_layer = "M7"
top_supply_layer = "M7"

# each SRAM counts 2 mW for power and drop
[power]
macro_mw = { fakeregfile_128x64 = 2.0, fakeregfile_64x64 = 2.0 }

# core clock in functional mode
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.833
uncertainty_ns = [0.008, 0.025]

# register ring in every mode, and scan shift, at 100 MHz
[[timing.clock]]
name = "*"
period_ns = 10.0
uncertainty_ns = [0.008, 0.025]

# descriptors and decisions, abutting the ingress pipeline
[[timing.port]]
name = ["s*_desc_*", "s*_dec_*"]
modes = ["func"]
input_ns = [0.0, 0.300]
output_ns = [0.0, 0.300]

# egress queue depths from the traffic manager
[[timing.port]]
name = ["tm_*"]
modes = ["func"]
input_ns = [0.0, 0.375]

# path-quality reports
[[timing.port]]
name = ["rpt_*"]
modes = ["func"]
input_ns = [0.0, 0.420]

# register ring
[[timing.port]]
name = ["ring_in_*", "ring_out_*"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

# every other port and mode, with the drive and load of every port
[[timing.port]]
name = "*"
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5.0

# four decisions per cycle in the sustained workload
[[goal]]
figure = "bench_decisions_per_cycle"
min = 4.0

# descriptor to decision within 12 cycles
[[goal]]
figure = "bench_latency_cycles"
max = 12

# outline frozen at RTL freeze: 340.848 x 170.370 um, the 2:1 die around four 52% slices
[[goal]]
figure = "die_area_um2"
max = 58071
