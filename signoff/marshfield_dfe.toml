include = "signoff/marshfield_dfe.limits.toml"
design = "design.json"
patience = 3

[files]
synth = "build/synth/marshfield_dfe.v"
def = "build/layout/final.def"
gds = "build/layout/final.gds"

# MODES

[[mode]]
name = "w"
sdc = ["constraints/w.sdc"]

[[mode]]
name = "n"
sdc = ["constraints/n.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# MACROS

[[macro]]
name = "fakeram_256x64"
model = ["model/fakeram_256x64.sv"]

[[macro]]
name = "fakeregfile_64x64"
model = ["model/fakeregfile_64x64.sv"]

# SCAN

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and chains are stitched after global placement"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches where a scan chain passes from one clock tree to another"

[[allow]]
what = "unread_input"
names = ["cfg_addr[0]", "cfg_addr[1]"]
reason = "registers are 32-bit words at byte addresses, so the two low address bits are ignored"

# CROSSINGS

# The FFT port is timed against clk_core_out, the core clock at its pin. The crossing
# search takes that clock back to the PLL ahead of the mux, while the core registers
# behind the mux form a domain of their own, so these synchronous port paths show as
# crossings. They are timed by the slack check as paths of one clock.
[[crossing]]
scheme = "other"
modes = ["w", "n"]
from = ["fft_ready", "fft_ta_valid", "fft_ta_data", "g_lane[*].u_lane.u_egress.fft_valid", "g_lane[*].u_lane.u_egress.fft_symbol", "g_lane[*].u_lane.u_egress.fft_data"]
reason = "FFT port paths between core_clk registers and ports timed against clk_core_out, which is core_clk at the block pin; synchronous, timed by the slack check"

[[crossing]]
scheme = "synchroniser"
from = ["g_lane[*].u_lane.u_fifo.write_gray", "g_lane[*].u_lane.u_fifo.read_gray", "g_lane[*].u_lane.u_fifo.drop_gray", "u_cfg_port.transfer_request", "u_registers.acknowledge", "u_sequencer.select_a", "u_clock_mux.g_leg[*].u_status.u_status"]
reason = "Gray-coded FIFO pointers and drop counters, the register port's request and acknowledge levels, the mux select and each mux leg's gate status, each into a two-stage synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_cfg_port.transfer_write", "u_cfg_port.transfer_address", "u_cfg_port.transfer_wdata"]
reason = "held by the register port while its request is high, and taken by the core only after the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_registers.transfer_rdata"]
reason = "held by the core while its acknowledge is high, and taken by the register port only after the synchronized acknowledge"

[[crossing]]
scheme = "reset"
from = ["rst_dfr_n", "rst_cfg_n"]
reason = "each reset port is released through the two-stage reset synchronizer of its own domain"

[[crossing]]
scheme = "reset"
from = ["u_core_reset_sync.u_sync.g_async.g_bit[0].u_second", "u_dfr_reset_sync.u_sync.g_async.g_bit[0].u_second"]
reason = "a domain's synchronized reset is seen by the other domains through their own reset synchronizers"

[[crossing]]
scheme = "other"
from = ["rst_core_n"]
reason = "besides the core reset synchronizer, rst_core_n clears the clock mux leg flops and the mux select asynchronously, because a leg whose PLL is stopped cannot be cleared synchronously"

# PORT ENVIRONMENT
# Clocks come from the BUFx8 that ends the modem's clock spine, data from a BUFx4 of the
# neighbouring block; every output sees a BUFx4 input and about 50 um of wire.

# FORWARDED CLOCK
# clk_core_out is the core clock at its pin, generated in every mode, and carries the
# core clock's period and uncertainty. The FFT port is timed against it in w and n.

[[timing.clock]]
name = ["clk_core_out"]
modes = ["w"]
period_ns = 0.709
uncertainty_ns = [0.008, 0.0213]

[[timing.clock]]
name = ["clk_core_out"]
modes = ["n"]
period_ns = 1.356
uncertainty_ns = [0.008, 0.0407]

[[timing.clock]]
name = ["clk_core_out"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.3]
optional = true

[[timing.port]]
name = ["clk_*"]
driver = "BUFx8_ASAP7_75t_R"

[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# In shift every port is timed against scan_clk with 2 ns outside the block.
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

# HAND-OFF VIEWS
# The small text views are committed, and each must equal the one that make handoff
# builds from the routed layout.

[[rebuilt]]
committed = "views/lef/marshfield_dfe.lef"
built = "build/handoff/lef/marshfield_dfe.lef"

[[rebuilt]]
committed = "views/lib/marshfield_dfe_*.lib"
built = "build/handoff/lib/marshfield_dfe_*.lib"

[[rebuilt]]
committed = "views/sdc/marshfield_dfe_*.sdc"
built = "build/handoff/sdc/marshfield_dfe_*.sdc"

[[rebuilt]]
committed = "views/marshfield_dfe_pins.csv"
built = "build/handoff/marshfield_dfe_pins.csv"

# RELEASE 1.0 OUTLINE AND PINS
# Release 1.1 keeps the die, the rows, the pins and their order of release 1.0. The start
# holds them as written from release 1.0's routed DEF (make frozen-start).

[frozen]
start = "signoff/release_1_0_pins.def"
keep = ["pins", "pin_order", "outline"]

# DESIGN-REVIEW FAULTS
# Each patch puts a failing case of the design review back into the RTL.

[[fault]]
patch = "tests/faults/ready_registered.patch"
fails = "bench:run/test=ready,seed=7"

[[fault]]
patch = "tests/faults/carry_delay_table.patch"
fails = "bench:run/test=numerology,seed=5"

[[fault]]
patch = "tests/faults/select_cleared_by_cfg_reset.patch"
fails = "bench:run/test=resets_alone,seed=8"

# The bench runs two-state, where an uncleared leg flop starts at 0, so the four-state
# power-up bench runs on the RTL instead.
[[fault]]
patch = "tests/faults/leg_flops_uncleared.patch"
command = "mkdir -p build/fault_four_state && cat rtl/*.sv > build/fault_four_state/rtl.sv && make four-state-pll-a-low SIM_NETLIST=build/fault_four_state/rtl.sv SIM_OUT=build/fault_four_state"
says = "FAIL four_state (pll_a held low)"

[[fault]]
patch = "tests/faults/gap_not_rescaled.patch"
fails = "bench:run/test=corner_cases,seed=12"

[[fault]]
patch = "tests/faults/ready_alone_holds.patch"
fails = "bench:run/test=ready,seed=7"

[[fault]]
patch = "tests/faults/mode_n_without_spacing.patch"
fails = "bench:run/test=corner_cases,seed=12"

[[fault]]
patch = "tests/faults/earliest_lane_start.patch"
fails = "bench:run/test=timing_advance,seed=6"

# Release 1.0's Farrow misses. Each patch puts one of its old behaviours back.

[[fault]]
patch = "tests/faults/mu_power_of_two.patch"
fails = "bench:run/test=decimation_switch,seed=13"

[[fault]]
patch = "tests/faults/one_output_per_sample.patch"
fails = "bench:run/test=decimation_switch,seed=13"

# Its misplaced outputs lie in the first samples of the new slot, before window 0, which
# only the probe on the Farrow times.
[[fault]]
patch = "tests/faults/two_outputs_per_line.patch"
command = "make numerology-pairs-ready PAIRS_OUT=build/fault_pairs PAIRS_JOBS=4"
says = "FAIL ready w:0:2"
