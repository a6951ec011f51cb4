# pmem_bank: one coefficient bank partition, placed eight times at the top
kind = "block"
kit = "asap7"
cells = 40000

[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.010, 0.030]

[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.030]

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[limits]
ir_drop_pct = 0.5

[power]
macro_mw.fakeram_256x64 = 3.0

# partition outline at 53% starting utilization, fixed at RTL freeze
[[goal]]
figure = "die_area_um2"
max = 9229
