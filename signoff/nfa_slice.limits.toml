# Pattern slice: limits from the engine specification
kind = "block"
kit = "asap7"
cells = 142000                  # twice the planned 71,000, as a ceiling

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.694               # 1.44 GHz
uncertainty_ns = [0.008, 0.020]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0                # scan shift at 100 MHz
uncertainty_ns = [0.008, 0.020]

[limits]
ir_drop_pct = 1.5               # the slice's share of the 2.5% rail budget

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[power]
macro_mw.fakeram7_64x256 = 1.4  # per macro at full activity

[[goal]]
figure = "die_area_um2"
max = 76640                     # the outline that 58% utilization gives at the RTL freeze (317.844 x 241.110 um)
