Run 7: scan stitching broke a shared tie net
============================================

The first stitched netlists (``placed.v``) failed the netlist checks that run on
them. The scan shift simulation passed chain 7 only, the four-state run saw
``clk_core_out`` and ``fft_valid`` unknown, the mode-switch netlist run saw
core_clk low phases of 108 to 232 ps, and the equivalence check failed.

Synthesis drives all eight ``scan_out`` port buffers from one tie-low net,
which also feeds the SE pins of the three mux leg gates and the D pins of
twelve multiplier flops. The stitcher moved every load of that net onto each
chain's end in turn, then destroyed the previous chain's last flop as if it
were the tie cell. Seven functional flops were lost and the mux gates' SE
pins followed a live flop.

The stitcher now rewires only the port buffer's input. ``scan_out`` is the
chain end through an AND2 with ``test_mode``, so it stays low outside test as in
the RTL and is known after reset, and a tie cell goes only when its net has no
load left. The whole sign-off run (run 8) later also asked for synchronizer
stages to stand side by side in the chains, and for a buffer on
``scan_in[0]``.

==============================  =====================  ===================
Check                           Before                 After (frozen RTL)
==============================  =====================  ===================
Scan shift, chains passing      1 of 8                 see run 10
Four-state start                clk_core_out unknown   pass, both PLLs and pll_a low
Equivalence to the RTL          fail                   see run 10
==============================  =====================  ===================
