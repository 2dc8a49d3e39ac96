Run 15: release 1.0 from a clean clone
======================================

Run 13 gave SIGNOFF PASS with the release bars, but its views held models that
missed the flat timing on the FFT port (run 14), and a clean ``make signoff``
failed the rebuilt check because the views were built after it. This run
repeats the release on the corrected scripts, from a clean clone of commit
``3d8b55b`` with an empty build folder.

``make signoff`` now builds the views first (``make handoff``, whose SPEF comes
from an extraction-only sign-off run of 14 minutes) and then runs the whole
sign-off. The flow rebuilt the layout in about 15 minutes on eight threads, and
its final DEF is byte-equal to run 13's, so every layout figure of run 13
stands for this layout.

.. code-block:: text

   PASS  rebuilt      14 of 14 items passed
   PASS  slack        63 of 63 items passed        (setup +2.8 ps w SS, hold +9.5 ps)
   PASS  crossings    11 of 11 items passed
   PASS  clocks       30 of 30 items passed
   PASS  ir           2 of 2 items passed          (1.62% VDD, 1.55% VSS)
   PASS  mutants      2 of 2 items passed          (29 of 30, 20 of 20)
   PASS  faults       8 of 8 items passed
   PASS  goals        3 of 3 items passed          (die 41,233 um2)
   PASS  record       22 of 22 items passed
   SIGNOFF PASS marshfield_dfe: 30 passed; not applicable: lock, frozen, antenna, levels

The lock check is not applicable in a clone outside the working copy, where
the locked copy of the limits cannot be compared. The clone then took the
later commits, which change the testbench (the switch_pair run, not in the
sign-off's run list), add the aligner proof, the numerology pairs and
documents, and change neither the layout nor its views. The release run
(``signoff run signoff/marshfield_dfe.toml --release``) on that commit,
``61b81e3``, took 52 minutes and gave:

.. code-block:: text

   PASS  rebuilt      14 of 14 items passed
   PASS  bench        19 of 19 items passed
   PASS  mutants      2 of 2 items passed
   PASS  faults       8 of 8 items passed
   PASS  record       22 of 22 items passed
   SIGNOFF PASS marshfield_dfe: 30 passed; not applicable: lock, frozen, antenna, levels

The project's own checks on the same layout
-------------------------------------------

================================  ==========================================================
Check                             Result
================================  ==========================================================
Clock check, SS and FF            pass: core skew 24.8 ps, shift trees 34.6 ps, insertion at
                                  most 375.7 ps, ``clk_core_out`` 4.1 ps from the FFT flops
Cell figures                      SLVT 13.9% of cells, utilization 69.5%
Four-state start                  pass with both PLLs and with ``clk_pll_a`` held low
Scan shift                        pass, 8 chains of 2,418 to 2,419 flops, 11 lockup latches
Mode switch, zero delay           pass, 40,831 cycles, phases 354 ps high and 355 ps low
Random start states               pass, 40 of 40
Power by mode                     w workload 216.9 mW, n workload 145.5 mW at SS, with macros
Aligner proof                     pass, k-induction and PDR, three bad cases refused
Numerology switch pairs           pass, 16 pairs at ten CP lengths, last transient at index 15
Pairs after a backlog             fail: W 0 to 2 (10 of 10 runs) and N 3 to 1 (6 of 10)
Timed mode switch (SDF, 1 fs)     fail: every steady low phase under 354.61 ps (307.3 ps at
                                  clk_core_out at SS, 336.0 ps at FF), no phase at a switch
                                  shorter than the steady ones
Hand-off checks and cases         pass in all nine sessions, three bad views refused
================================  ==========================================================

Every bad case of these checks was refused. The failing checks are listed in
``signoff/pending``.
