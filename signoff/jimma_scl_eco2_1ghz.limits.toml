# jimma_scl_eco2_1ghz: limits from the specification, ECO 2 (back-to-back configuration packets, metal only) of the 1 GHz grade
kind = "block"
kit = "asap7"
cells = 100000                 # ceiling: twice the planned 50,000 cells

# core clock, 1 GHz
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.010, 0.033]

# decoder-side clock, 450 MHz, asynchronous to clk
[[timing.clock]]
name = "src_clk"
modes = ["func"]
period_ns = 2.222
uncertainty_ns = [0.010, 0.033]

# scan shift, 100 MHz
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.033]

# source port, on src_clk
[[timing.port]]
name = "src_*"
modes = ["func"]
input_ns = [0.0, 1.0]
output_ns = [0.0, 1.0]

# rendition ports, on clk
[[timing.port]]
name = "rend*"
modes = ["func"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.44]

# scan ports in every mode
[[timing.port]]
name = "scan_*"
modes = ["func", "shift"]
input_pct = [0, 30]
output_pct = [0, 30]

# every other port during shift
[[timing.port]]
name = "*"
modes = ["shift"]
input_pct = [0, 30]
output_pct = [0, 30]

# drive and load of every port
[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[limits]
ir_drop_pct = 2.5

# 2.0 mW per SRAM at 900 MHz, accessed 11% more often at 1 GHz
[power]
macro_mw.fakeram_256x128 = 2.22

# throughput over a frame with all renditions on: 810 M samples/s, which is
# 0.81 samples per 1 ns cycle, with src_clk at its own 2.222 ns
[[goal]]
figure = "bench_source_samples_per_cycle"
min = 0.81

# outline of the 900 MHz grade, unchanged: a 2:1 die of 319.488 x 159.744 um
[[goal]]
figure = "die_area_um2"
max = 51040

# power on the workload at TT: release 1.1's 75.84 mW at 900 MHz, scaled to
# 1 GHz, plus 5%
[[goal]]
figure = "power_mw"
max = 88.5
