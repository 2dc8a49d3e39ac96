# CROSSING BOUNDS
# Each crossing is bounded to one period of the faster clock, so that a synchronizer's
# first stage keeps its settling time. Hold is not checked across, as the two clocks
# have no fixed phase.
proc faster_period {from to} {
    upvar 1 period period
    expr {min($period($from), $period($to))}
}

# FIFO
# Gray pointers, drop counters and the reset views of the two FIFO sides.
set_max_delay -ignore_clock_latency [faster_period dfr_clk core_clk] -from [get_clocks dfr_clk] -to [get_clocks core_clk]
# Same crossing, no phase relation for hold.
set_false_path -hold -from [get_clocks dfr_clk] -to [get_clocks core_clk]
# Read pointer and reset view back into the write side.
set_max_delay -ignore_clock_latency [faster_period core_clk dfr_clk] -from [get_clocks core_clk] -to [get_clocks dfr_clk]
# Same crossing, no phase relation for hold.
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks dfr_clk]

# REGISTER PORT
# Request into the core, and address and data held stable behind it.
set_max_delay -ignore_clock_latency [faster_period cfg_clk core_clk] -from [get_clocks cfg_clk] -to [get_clocks core_clk]
# Same crossing, no phase relation for hold.
set_false_path -hold -from [get_clocks cfg_clk] -to [get_clocks core_clk]
# Acknowledge and read data held stable until the request falls.
set_max_delay -ignore_clock_latency [faster_period core_clk cfg_clk] -from [get_clocks core_clk] -to [get_clocks cfg_clk]
# Same crossing, no phase relation for hold.
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks cfg_clk]

# CLOCK MUX
# The mux select enters each PLL leg through its two-stage synchronizer.
set_max_delay -ignore_clock_latency [faster_period core_clk pll_a] -from [get_clocks core_clk] -to [get_clocks pll_a]
# Same crossing, the core tree and the leg have no fixed phase.
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks pll_a]
# The mux select into the pll_b leg.
set_max_delay -ignore_clock_latency [faster_period core_clk pll_b] -from [get_clocks core_clk] -to [get_clocks pll_b]
# Same crossing, no phase relation for hold.
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks pll_b]
# Each PLL leg sees the other's gate status through a two-stage synchronizer. The
# status flop takes its leg's enable on the falling edge, a half-period path that is
# timed inside the leg's own clock.
set_max_delay -ignore_clock_latency [faster_period pll_a pll_b] -from [get_clocks pll_a] -to [get_clocks pll_b]
# Same crossing, no phase relation for hold.
set_false_path -hold -from [get_clocks pll_a] -to [get_clocks pll_b]
# The pll_b leg's gate status into the pll_a leg.
set_max_delay -ignore_clock_latency [faster_period pll_b pll_a] -from [get_clocks pll_b] -to [get_clocks pll_a]
# Same crossing, no phase relation for hold.
set_false_path -hold -from [get_clocks pll_b] -to [get_clocks pll_a]

# SCAN LOCKUPS
# A lockup latch hands a scan chain from one clock tree to the next and feeds only a
# scan input, which the functional modes deselect. Only shift, where one clock
# drives every tree, times that step with hold. Here the path is bounded like the
# other crossings, at the core period, the fastest clock that a chain reaches.
set lockups [get_cells -quiet scan_lockup_*]
if {[llength $lockups]} {
    set_max_delay -ignore_clock_latency $period(core_clk) -from $lockups
    # Same crossing, no phase relation for hold.
    set_false_path -hold -from $lockups
}
