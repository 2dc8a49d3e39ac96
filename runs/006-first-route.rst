Run 6: first detailed route
===========================

The flow went on from placement through the clock trees, repair in every mode
and corner, global and detailed routing for the first time, on the RTL of
24 December before the mux and decimator fixes. Global routing ended with no
overflow (11.7% of the tracks used on M2 to M7, the tightest gcell at 111% of
what detailed routing can fill). Detailed routing left four markers:

.. code-block:: text

   violation type: Metal Spacing
     srcs: inst:g_lane\[3\].u_lane.u_aligner.g_bank\[1\].u_sram.u_macro inst:...g_bank\[2\]...
     bbox = (97.9360, 21.6000) - (97.9560, 63.6000) on Layer M4
   [WARNING DRT-9919] 392.9 um of wire of 5 nets could not keep their non-default rule

The backs of the two SRAM pairs of each lane stood 0.02 um apart, and the
macros' M4 obstructions reach their edges. The trunk rule asked for twice the
minimum width, 0.048 um on M4, which is not in the kit's width table, so the
router wrote those wires as taper at the minimum width.

The backs now stand 0.27 um (five sites) apart with a placement blockage
between them, and the trunk rule takes the next legal widths, 0.12 um on M4 and
M5 and 0.16 um on M6 and M7, at double spacing.

=========================  ==========  ==========
Figure                     Run 6       After
=========================  ==========  ==========
Router markers             4           0
Trunk wire as taper        392.9 um    1 um
Setup, w at SS             +1.4 ps     +0.3 ps
Hold, worst scene          +10.5 ps    +10.1 ps
=========================  ==========  ==========
