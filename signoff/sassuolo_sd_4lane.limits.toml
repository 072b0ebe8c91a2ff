# Sassuolo-SD four-lane derivative sign-off limits

kind = "block"
kit = "asap7"

# twice the planned 51,000 placed cells, which the specification plans at four lanes
cells = 102000

[limits]
ir_drop_pct = 2.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# macro power estimates for the drop
[power]
macro_mw = { fakeregfile_64x64 = 1.8, fakeregfile_128x64 = 1.8, fakeram7_64x256 = 0.6 }

# core clock
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.25
uncertainty_ns = [0.008, 0.035]

# control clock
[[timing.clock]]
name = "ctl_clk"
modes = ["func"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.035]

# scan shift
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.035]

# sample input from the equalizer
[[timing.port]]
name = "in_*"
modes = ["func"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.75]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 2.0

# LLR output to the decoder
[[timing.port]]
name = "out_*"
modes = ["func"]
input_ns = [0.0, 0.625]
output_ns = [0.0, 0.625]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 10.0

# register port
[[timing.port]]
name = "reg_*"
modes = ["func"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5.0

# scan chains
[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5.0

# clocks, resets and the rest
[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_L"
load_ff = 2.0

# lane count
[[goal]]
figure = "bench_lanes"
min = 4
max = 4

# throughput at four lanes: 3 real symbols a cycle, 1.2 GBaud at 800 MHz
[[goal]]
figure = "bench_symbols_per_kcycle"
min = 3000

# throughput per lane
[[goal]]
figure = "symbols_per_kcycle_per_lane"
value = "bench_symbols_per_kcycle / bench_lanes"
min = 750

# outline fixed before the first placement: die 197.478 x 164.970 um
[[goal]]
figure = "die_area_um2"
min = 32570
max = 32578
