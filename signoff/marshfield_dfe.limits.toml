kind = "block"
kit = "asap7"
cells = 160000                  # ceiling, twice the planned 80,000 instances

[limits]
ir_drop_pct = 3.0

[routing]
top_layer = "M7"

[power]
corner = "SS"
macro_mw.fakeram_256x64 = 3.0
macro_mw.fakeregfile_64x64 = 2.0

[[corner]]
name = "SS"
role = "slow"

[[corner]]
name = "TT"
role = "typical"

[[corner]]
name = "FF"
role = "fast"

# CLOCKS
# Setup uncertainty 3% of each period, hold 8 ps.

[[timing.clock]]
name = ["pll_a"]
modes = ["w", "n", "shift"]
period_ns = 0.709
uncertainty_ns = [0.008, 0.0213]

[[timing.clock]]
name = ["pll_b"]
modes = ["w", "n", "shift"]
period_ns = 1.356
uncertainty_ns = [0.008, 0.0407]

[[timing.clock]]
name = ["core_clk"]
modes = ["w"]
period_ns = 0.709
uncertainty_ns = [0.008, 0.0213]

[[timing.clock]]
name = ["core_clk"]
modes = ["n"]
period_ns = 1.356
uncertainty_ns = [0.008, 0.0407]

[[timing.clock]]
name = ["core_clk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.3]
optional = true

[[timing.clock]]
name = ["dfr_clk"]
modes = ["w", "n"]
period_ns = 1.5625
uncertainty_ns = [0.008, 0.0469]

[[timing.clock]]
name = ["cfg_clk"]
modes = ["w", "n"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.15]

[[timing.clock]]
name = ["scan_clk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.3]

# PORTS
# Deframer on the west at 45% of dfr_clk, FFT engine on the east at 65% of the core period, register port on the south.

[[timing.port]]
name = ["dfr_*"]
modes = ["w", "n"]
input_ns = [0.0, 0.703]
output_ns = [0.0, 0.703]

[[timing.port]]
name = ["fft_*"]
modes = ["w", "n"]
input_pct = [0.0, 65.0]
output_pct = [0.0, 65.0]

[[timing.port]]
name = ["cfg_*"]
modes = ["w", "n"]
input_ns = [0.0, 2.5]
output_ns = [0.0, 2.5]

# GOALS
# Lane capacity from the testbench's throughput runs.

[[goal]]
figure = "bench_throughput_w_gsps"
min = 2.82

[[goal]]
figure = "bench_throughput_n_gsps"
min = 1.47

# Outline fixed at RTL freeze: 62% starting utilization on the frozen netlist
# gives a die of 166.536 x 247.590 um (Specification, Floorplan).

[[goal]]
figure = "die_area_um2"
max = 41233
