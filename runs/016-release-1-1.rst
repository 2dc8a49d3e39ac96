Run 16: release 1.1, the Farrow's timing at rate steps and switches
===================================================================

Release 1.0 signed off, but its Farrow resampler scaled mu by the power of two
below the gap t2 - t1 and gave one output per post-decimation sample. Outputs
at a rate step whose taps were unequally spaced could be misplaced, and after a
numerology switch made while a lane drained a FIFO backlog, window 0 of the new
slot started up to 0.70 output samples off. No run timed every output. This
run records the runs that showed the misses, the change that removed them, and
the new layout on release 1.0's outline and pins.

Failing runs first
------------------

The probe on each lane's Farrow now places every output at
t1 + mu (t2 - t1) and holds it to the analytic grid, which it builds from the
start time and the steps alone. ``make farrow-time`` runs it on the
decimation_switch runs of entries 0, 1 and 3 (five mode switches each, both
rate steps), on mode_switch and on numerology. ``make numerology-pairs-ready``
holds ``fft_ready`` low near a slot end until the FIFOs hold 50 words, raises
it, and switches at that slot edge, for every ordered entry pair that a mode
can use, at ten CP lengths. Each run fails unless every lane read every other
cycle with at least 8 words in its FIFO at the slot-ending decision. On release
1.0's RTL:

.. code-block:: text

   farrow-time entry 0:   1 output off, worst 0.020 output samples (1.28 of the limit), mu scaled by 1/2 in a gap of 3
   farrow-time entry 1:  14 outputs off, worst 0.512 (32.8 of the limit)
   farrow-time entry 3:   3 outputs off, worst 0.096 (6.1 of the limit)
   farrow-time numerology: 20 outputs off, worst 0.904 (57.9 of the limit)
   numerology-pairs-ready: 7 of 16 pairs fail; W 0 to 2 output time 236 of the limit, transient at new-slot index 18;
                           N 3 to 1 238 of the limit, index 19

Cause and fix
-------------

The misplaced outputs had two causes, both named in the specification: the
power-of-two scale of mu in gaps of 3, 5, 6 or 7 dfr periods, and a gap that
holds more output times than the one decision a sample got. The second is the
larger one. At a numerology switch to a shorter step the old path's gaps hold up
to four output times of the new step (W 4 dfr periods against 1.3, N 8 against
2.6), and up to five inputs chosen under the old entry are still in flight at
the slot-ending decision while a FIFO backlog drains.

The Farrow now takes mu from the reciprocal of the gap, rounded down, times d1,
in one registered multiplier stage ahead of the Horner multipliers, and decides
again on the same taps while the advanced tau is before t2, four times a line
at most. Samples wait in a seven-entry queue while it does, and the lane stops
reading its FIFO while the queue holds two. The third fix that the
specification named, an entry change that the centres already in flight cannot
escape, was not built: with a decision for every output time, the old path's
samples give correctly timed outputs, and only the band of the first outputs of
the new slot is the old one, inside the 16 samples that the CP clamp keeps out
of the windows. The phase accumulator still closes in one cycle, and the
timing-advance path is untouched. The Farrow's latency grew from 11 to 12
cycles.

A reviewer who had only the requirements and the changed sections worked cases
through them before the change was built. Its findings are the fourth table of
the design review. Two changed the design: a step below the input spacing would
have held a lane on one line, so a line now gives at most four outputs, and the
read stop was made lighter (a sample without an output costs one cycle, and
the lane reads on while the queue holds one sample).

The first cut of the RTL gave a unit gap its mu from the register ahead of the
product register, so a decision two cycles later changed the mu of the one
before between its I and Q halves. The probe's check that mu holds between I
and Q found it (1624 outputs on numerology), and the direct mu is now delayed
like the product.

After the fix
-------------

.. code-block:: text

   farrow-time entry 0: 8564 outputs timed, 0 off, worst 0.00001 output samples (0.0007 of the limit), 19 left out of the tone check
   farrow-time entry 1: 11609 outputs timed, 0 off, worst 0.00003 (0.0020 of the limit), 39 left out of the tone check
   farrow-time entry 3: 7938 outputs timed, 0 off, worst 0.00001 (0.0007 of the limit), 69 left out of the tone check
   farrow-time mode_switch: 5972 outputs timed, 0 off, worst 0.00001, 24 left out of the tone check
   farrow-time numerology: 6028 outputs timed, 0 off, worst 0.00002, 8 left out of the tone check
   numerology-pairs-ready: 16 of 16 pairs pass, worst output time 0.0029 of the limit, last transient at new-slot index 7

The tone check leaves out only outputs whose four Farrow taps are unequally
spaced: the cubic kernel assumes equal spacing, so their values are off while
their times are right. Their count is printed with every run. The nominal and
shortened-clock pair runs (``make numerology-pairs numerology-pairs-backlog``)
now also time every output and pass. Every refused case of these targets was
seen: a mu shifted by 1/32 of the gap (5625 of 5683 outputs off), a switch that
falls off the expected slot end, ready held too late to make a backlog, and a
Farrow whose queue never stops the reads (768 pushes onto a full queue a lane,
with a step of half the input spacing; the RTL peaks at 6 of 7).

The throughput run had overdriven the deframer at 714 Msps, and the words it
dropped left gaps that now give one output for each output time in them, so it
no longer measured the lane's capacity (0.18 reads a core cycle). It now fills
32 words, holds ``clk_dfr``, and runs the deframer just below the capacity
(703 Msps in W, 368.2 in N) with no drop allowed: 0.50000 reads a core cycle,
2.8209 Gsps in W and 1.4749 Gsps in N. With the deframer at 625 Msps the same
run fails, since the FIFOs run empty.

Three fault patches put release 1.0's behaviour back, and the sign-off's faults
check saw each caught: mu scaled by 1/2 in a gap of 3 and one output a sample
(both by the decimation_switch run), and at most two outputs a line (by ``make
numerology-pairs-ready``, W 0 to 2, whose misplaced outputs lie before window
0). The old fault on the gap of 8 follows the new mu path.

What did not pass
-----------------

* Ready raised only when the FIFOs hold 56 words in W and 57 in N overflows
  them as the lanes resume reading, for every switch pair, whether the step
  shortens or not (``make numerology-pairs-headroom``). The FFT engine cannot
  see the FIFO fill, and the outputs after gaps wider than four output
  periods are misplaced. Listed as ``fifo_overflow_after_ready``.
* Mutants 29 (a write of the Farrow's queue sent to another entry) and 98 (the
  per-line output count never cleared) survive beside 27. The bench's runs put
  a queue of two or more samples and a line of three or more outputs only in
  the first samples of a new slot, which no window holds. Listed.

Release run
-----------

The release run was made from a clean clone of commit ``de09ff5`` with an empty
build folder. ``make flow`` rebuilt the layout in about 15 minutes on eight
threads, byte-equal to the one built in the working copy, and ``make handoff``
built the views that were then committed (``4dc9cf6``). ``make signoff
SIGNOFF_ARGS=--record`` then ran the whole sign-off, which wrote the record and
passed 29 checks, rebuilt and frozen among them, but the faults check stopped:
the disk filled while it copied the project once for each patch. Old build
folders were removed, and the release run
(``signoff run signoff/marshfield_dfe.toml --release``) on the same clone, at
commit ``76e28b0``, took 78 minutes and gave:

.. code-block:: text

   PASS  rebuilt      14 of 14 items passed
   PASS  frozen       3 of 3 items passed           (pins, pin order, outline against release 1.0)
   PASS  slack        63 of 63 items passed         (setup +10.2 ps w SS, hold +7.4 ps shift FF)
   PASS  electrical   19 of 19 items passed
   PASS  clocks       30 of 30 items passed
   PASS  ir           2 of 2 items passed           (1.63% VDD, 1.56% VSS)
   PASS  coverage     3 of 3 items passed           (99.6% lines, 99.0% branches)
   PASS  mutants      2 of 2 items passed           (27 of 30, 19 of 20)
   PASS  faults       11 of 11 items passed
   PASS  goals        3 of 3 items passed           (die 41,233 um2)
   PASS  record       22 of 22 items passed
   SIGNOFF PASS marshfield_dfe: 31 passed; not applicable: lock, antenna, levels

The project's own checks ran on the same clone by their targets:

================================  ==========================================================
Check                             Result
================================  ==========================================================
Clock check, SS and FF            fail in shift only: scan_clk insertion 383.3 ps against
                                  380; core skew 18.1 ps, shift trees 23.3 ps, insertion
                                  312.8 ps core, 378.5 ps dfr, 374.5 ps cfg, ``clk_core_out``
                                  9.7 ps from the FFT flops; bad cases refused
Cell figures                      SLVT 16.8% of cells, utilization 74.8%
Floorplan check                   pass, with the starting utilization of 71.6% printed as a
                                  miss of the specification's 62% (landing check)
Four-state start, scan shift      pass, 8 chains of 2,698 to 2,699 flops, bad cases refused
Mode switch, zero delay           pass, 40,831 cycles, phases 354 ps high and 355 ps low
Random start states               pass, 0 of 40 fail
Power by mode                     w workload 223.1 mW, n workload 147.9 mW at SS, with macros,
                                  each from its own run; four bad cases refused
Aligner proof                     pass, k-induction and PDR, three bad cases refused
Frozen check's case               refused (two pins swapped)
Numerology switch pairs           pass: nominal, shortened clock and held ready, 16 pairs each
Pairs short of headroom           fail, listed (fifo_overflow_after_ready)
Farrow output time                pass, 5 runs, worst 0.00003 output samples; cases refused
Timed mode switch (SDF, 1 fs)     fail, listed: every steady low phase under
                                  354.61 ps (307.2 ps at ``clk_core_out`` at SS, 336.1 ps
                                  at FF), none shorter at a switch
Hand-off checks and cases         pass in every session, three bad views refused
================================  ==========================================================

What the change cost
--------------------

=================================== ===================== =====================
Figure                              Release 1.0 (run 15)  Release 1.1 (run 16)
=================================== ===================== =====================
Cells synthesized                   87,417                100,451
Cell area routed                    15,068 um2            17,138 um2
Utilization routed                  69.5%                 74.8%
Setup worst, w / n / shift at SS    +2.8 ps / n/a / n/a   +10.2 / +217.3 / +241.1 ps
Hold worst, w / n / shift at FF     +9.5 ps (worst)       +9.4 / +9.4 / +7.4 ps
Power, w / n workload SS            216.9 / 145.5 mW      223.1 / 147.9 mW
Static IR drop VDD / VSS            1.62% / 1.55%         1.63% / 1.56%
Insertion core w / dfr / cfg / scan 319.0 / 366.0 /       312.8 / 378.5 /
                                    359.0 / 375.7 ps      374.5 / 383.3 ps
Skew core / dfr / cfg / shift       24.8 / 19.1 / 10.4 /  18.1 / 11.9 / 14.7 /
                                    34.6 ps               23.3 ps
=================================== ===================== =====================

Release 1.0's setup and hold of modes n and shift are not in its run record,
and are left out. The worst setup path is ``fft_ready[0]`` into lane 0's egress,
the risk that the requirements name, followed by the timing-advance pin
register (+12.0 ps) and the sum of the half-band's centre filter (+16.1 ps).
The layout's own repair left it at +9.9 ps on the router's timer, and the ECO
changed 2 cells. The scan_clk insertion in shift grew past the target because
the shift trees are padded to the core tree, and is the next layout change. The
landing check passed on a clean clone of ``d34923b`` in 35 minutes, with the
release run beside it.
