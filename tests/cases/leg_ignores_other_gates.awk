# The pll_a leg takes the pll_b and scan gates as closed at all times.
/\\u_clock_mux\.g_leg\[0\]\.u_others\.g_async\.g_bit\[[01]\]\.u_first / { inside = 1 }
inside { sub(/\.D\([^)]*\)/, ".D(1'b0)") }
inside && /;/ { inside = 0 }
{ print }
