Run 9: the three trees under the scan clock
===========================================

The project's clock check (``scripts/clock_check.tcl``) on the routed layouts
judges skew per clock and mode at SS, insertion from the block pin and the
offset of ``clk_core_out``. Every functional figure passed from the first routed
layout on. The shift mode did not: under scan_clk the deframer and
register-port trees arrived well ahead of the core tree.

============================================  =========  ================
Layout                                        Shift      Note
============================================  =========  ================
no balance (routed, 16:19)                    169.3 ps   scan_clk alone
small trees delayed to the core tree, mode w  79.5 ps    trees together
the same under the shift constraints          61.7 ps    frozen RTL
aimed 30 ps past the estimate                 see run 10
============================================  =========  ================

The first figure counted the six scan-leg flops of the mux, which sit beside
the clock pin ahead of any tree. They are now reported apart, like the pll_a
and pll_b legs, and the figure is taken over the trees. Balancing in mode w
left the core tree later under scan_clk, because the scan path into it runs
through the scan leg's gate and its new buffer. Balanced under the shift
constraints at the tree stage, the estimate had the trees level (core 340.0 ps,
deframer 341.6 ps, register port 336.0 ps), but after routing and repair the
two small trees came out about 35 ps ahead again (late arrivals 294 to 329 ps
against 337 to 355 ps for the core tree). The tree stage now aims their mean
30 ps past the core tree's estimate (``tree_lead``).
