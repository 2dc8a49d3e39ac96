# LEG GATES
# Legs 0, 1 and 2 of the mux carry pll_a, pll_b and the scan clock.
set leg_gate_a [get_cells {u_clock_mux.g_leg\[0\].u_gate.u_gate}]
set leg_gate_b [get_cells {u_clock_mux.g_leg\[1\].u_gate.u_gate}]
set leg_gate_scan [get_cells {u_clock_mux.g_leg\[2\].u_gate.u_gate}]

# MERGE GATE
set merge_out [get_pins {u_clock_mux.u_merge.u_merge/Y}]
