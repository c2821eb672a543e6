# Engine top level: limits from the engine specification
kind = "block"
kit = "asap7"
cells = 60000                   # twice the planned 30,000 of the top's own, as a ceiling

[timing]
max_delay_ns = 0.694            # longest bound on a crossing or an asynchronous input

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.694               # 1.44 GHz
uncertainty_ns = [0.008, 0.020]

[[timing.clock]]
name = "hclk"
modes = ["func"]
period_ns = 1.25                # 800 MHz fabric clock
uncertainty_ns = [0.008, 0.020]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0                # scan shift at 100 MHz
uncertainty_ns = [0.008, 0.020]

[[timing.port]]
name = "s_axis_*"
modes = ["func"]
input_ns = [0.0, 0.300]
output_ns = [0.0, 0.270]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "m_axis_*"
modes = ["func"]
input_ns = [0.0, 0.300]
output_ns = [0.0, 0.270]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "ahb_*"
modes = ["func"]
input_ns = [0.0, 0.600]
output_ns = [0.0, 0.600]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

[limits]
ir_drop_pct = 1.0               # the top's share of the 2.5% rail budget

[routing]
top_layer = "M7"
top_supply_layer = "M7"

[power]
macro_mw.fakeram_256x64 = 1.1   # per macro at full activity
macro_mw.fakeram7_64x28 = 0.4

[[goal]]
figure = "bench_bytes_per_cycle"
min = 2.0                       # decoded bytes a cycle on unescaped text

[[goal]]
figure = "bench_segment_cycles"
max = 540                       # a new flow's 1,024-byte segment

[[goal]]
figure = "bench_match_latency_cycles"
max = 20                        # byte in to match event out, no contention
