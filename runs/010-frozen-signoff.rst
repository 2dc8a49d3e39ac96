Run 10: whole sign-off on the frozen layout
===========================================

The whole run (``signoff run signoff/marshfield_dfe.toml --record``) read the
routed layout and GDS that ``make flow`` builds at commit ``997222a`` from the frozen
RTL. It took 47 minutes, most of it in the constraint audit of the three modes.

.. code-block:: text

   PASS  bench        19 of 19 items passed
   PASS  coverage     3 of 3 items passed          (100% of lines, 100% of branches)
   PASS  gatesim      24 of 24 items passed
   PASS  crossings    10 of 10 items passed
   PASS  slack        63 of 63 items passed        (setup +6.7 ps w SS, hold +6.9 ps FF)
   PASS  clocks       30 of 30 items passed
   PASS  ir           2 of 2 items passed          (1.62% drop)
   PASS  drc          3 of 3 items passed
   PASS  lvs          7 of 7 items passed
   PASS  mutants      2 of 2 items passed          (28 of 30, 19 of 20)
   SIGNOFF PASS marshfield_dfe: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

``runs/signoff.csv`` holds the figures of this run. The project's own checks
on the same layout also passed: the clock check at SS and FF in every mode
(shift trees 38.5 ps, core_clk 18.6 ps, insertion at most 355.1 ps,
``clk_core_out`` 38.9 ps from the FFT port flops), the SLVT share (13.4%), the
four-state start with both PLLs and with ``clk_pll_a`` held low, the scan shift
through all eight chains, the 40,000-cycle mode-switch netlist run (shortest
phase 354 ps high, 355 ps low on the 1 ps grid) and the equivalence of the
routed netlist to the RTL. Each of their bad cases was refused.

================  ====================  ====================
Figure            Run 8 (16:19 layout)  Run 10 (frozen)
================  ====================  ====================
Checks failed     7                     0
Setup, w at SS    +10.6 ps              +6.7 ps
Hold, worst       +9.6 ps               +6.9 ps
IR drop           not read              1.62%
Power (workload)  189.7 mW              189.1 mW
Synthesis cells   74,014                74,620 (sign-off's count)
================  ====================  ====================

What the run leaves unchecked, as its notes say: the macros have typical
views only, so paths through them, power and IR drop are estimates. ASAP7 has
no antenna rules and no LVS deck, so lvs traced metal to the cells' pins. The
drc deck ran on 85 of 425 windows. 383 of 50,668 compare points of the rtl
check rest on random cycles rather than proof. Shift was not searched for
crossings.

Run 8's layout failed gatesim once (the workload run from the third random
start read WINDOWS as 52 where lane 0 took 53 windows). This layout passes all
24 items. The cause was not found; the rtl and equiv proofs passed on both
netlists.

Still open, in ``signoff/pending`` as the project's own items: the step out of
decimation 4 on entry 0 at a W to N switch, which no run makes, and the three
surviving mutants.
