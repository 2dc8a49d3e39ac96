Releases
========

Release 1.4
-----------

Release 1.4 of ``marshfield_dfe`` mends four faults that were seen at the
ports of release 1.3, on release 1.0's die, pins and pin order. The release
run (run 21, ``runs/021-release-1-4.rst``) was made from a clean clone with an
empty build folder and the lock's files beside it, so that the sign-off
compared the model, the pending list and the limits with their locked copies.

What changed and why
~~~~~~~~~~~~~~~~~~~~

* A lane disabled inside a window showed the sample in flight twice, because
  the lane's clock gates missed one edge before its restart. The sequencer now
  raises the restart in the cycle in which the lane enable changes.
* The window reader gave one sample every two core cycles, below the Farrow's
  rate for short windows without CP in mode W, where the FIFOs then dropped
  words. The reader now takes both samples of each word it reads, and gives
  one sample a cycle. The aligner holds six credits and the egress has five
  skid entries, which the six-cycle credit loop needs. A window is ready with
  three credits, which keeps the timing-advance bound (seventh design
  review).
* A numerology request made while a writer was in a slot's last symbol
  switched one slot late. The sequencer now holds a request back only while a
  writer is at its slot's last sample.
* FRAME e read back the value written. The field is now stored clamped.

Each fault has a bench test that fails on release 1.3's RTL and passes on
this one (run 21). Two design-review fault patches were rebased onto the new
egress. The Interface notes and the Specification also correct three
statements (the register port's rise bound, the timing-advance margin and
the mode-switch pause) and add eight rules that were missing.

Figures against release 1.3
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Both from clean clones: release 1.3 from run 20, release 1.4 from run 21.

=================================== ===================== =====================
Figure                              Release 1.3           Release 1.4
=================================== ===================== =====================
Cells synthesized (registers)       89,281 (21,601)       90,717 (22,161)
Starting utilization                67.0%                 67.8%
Cell area routed                    15,245 um2            15,416 um2
Utilization routed                  70.0%                 70.4%
Setup, w SS                         +7.7 ps               +6.2 ps
Hold, worst (FF)                    +7.0 ps (shift)       +9.5 ps (shift)
FFT output setup, w SS              +42.9 ps              +23.7 ps
Power, w workload SS (with macros)  217.2 mW              217.2 mW
Power, n workload SS (with macros)  144.9 mW              144.9 mW
Static IR drop VDD / VSS            1.62% / 1.56%         1.63% / 1.56%
Insertion core w / n / shift        359.7 / 330.1 /       357.5 / 328.0 /
                                    367.7 ps              368.8 ps
Insertion dfr / cfg / scan shift    352.8 / 345.1 /       345.8 / 354.4 /
                                    354.0 ps              355.3 ps
Insertion ``clk_pll_a`` / ``b``     341.2 / 321.0 ps      350.7 / 330.6 ps
Skew core / dfr / cfg               23.9 / 17.0 / 5.6 ps  19.3 / 17.9 / 9.5 ps
Skew scan / shift trees             23.4 / 37.1 ps        32.4 / 45.9 ps
``clk_core_out`` offset SS / FF     9.6 / 4.4 ps          6.5 / 3.5 ps
SLVT share                          23.1%                 22.6%
Throughput W / N                    2.8209 / 1.4749 Gsps  2.8209 / 1.4749 Gsps
Reader rate after a backlog (N)     0.485 a cycle         0.941 to 0.970
FIFO fill at which ready may rise   50 words              54 words
Mutants caught                      29 of 30, 20 of 20    29 of 30, 20 of 20
Coverage, lines / branches          99.7% / 99.2%         99.7% / 99.3%
Shortest phase, registers, SS / FF  346.4 / 352.1 ps      350.4 / 353.1 ps
Shortest phase, clk_core_out        348.1 / 353.4 ps      350.2 / 353.1 ps
Shortest phase, merge gate          343.8 / 348.6 ps      343.4 / 348.6 ps
=================================== ===================== =====================

The 560 new registers are the egress's three more skid entries and the
aligner's upper-sample register in each lane. The worst setup path is still
``fft_ready`` into the egress data flops, now 1.5 ps closer, and the FFT
outputs lost 19 ps of their margin with the new egress; every mode and corner
still passes. The register-port and ``clk_pll_a`` trees came out about 9 ps
later, and the shift trees' common skew 8.8 ps wider, with the flow's tree
settings unchanged; every figure is within the specification's 380 ps and
60 ps. No uncertainty, derate or budget was changed.

Verdicts of the release run
~~~~~~~~~~~~~~~~~~~~~~~~~~~

All in one clean clone with an empty build folder and the lock's files beside
it, in this order.

.. list-table::
   :header-rows: 1

   * - Command
     - Verdict
   * - ``make signoff SIGNOFF_ARGS=--record`` (commit ``9e0b031``)
     - stopped after its sign-off run failed the rebuilt check (2 of 14),
       since the committed views were release 1.3's; the views it built were
       committed (``8be9c8e``)
   * - ``make signoff SIGNOFF_ARGS=--record`` (commit ``fa7d9f8``, nothing
       rebuilt before the sign-off run)
     - SIGNOFF PASS, 31 checks (lock 3 of 3, rebuilt 14 of 14, frozen, faults
       11 of 11, mutants, coverage and goals among them; antenna, levels and
       record not applicable), record written (``ed49b21``). Own checks: 18
       of 22 passed; failed the listed starting utilization, timed
       mode-switch run and headroom pairs, and the output-time runs, whose
       probe expected two switches of the numerology run where the bench now
       makes ten
   * - ``make own-check-farrow-time`` and the summary (commit ``64e080b``)
     - PASS; own checks 19 of 22, the three listed failing
   * - ``make handoff-checks`` and ``make handoff-cases``
     - PASS: every SDC, model and the abstract; all three bad views refused

No separate ``signoff run --release`` was made for release 1.4. The landing
check (``.ci/run``) failed on clean clones of ``7eddac3`` (the equivalence
checker gave no answer on a bad case) and ``299094a`` (the sign-off's rtl
check found no routed DEF yet), and passed on a clean clone of ``24f9609``
with an empty ``HOME`` and no other environment than ``PATH``, alone, in 36
minutes (2,133 s).

What stays open
~~~~~~~~~~~~~~~

Each is listed in ``signoff/pending`` with its figure, but the last, which is
written in runs 20 and 21.

* The starting utilization of the netlist on release 1.0's outline is 67.8%
  against 62%. The half-band decimators and the Farrow limit it, and the
  reader's egress entries added 0.8 point.
* The timed mode-switch run: no watched point keeps both phases at half a
  pll_a period, and its bench fails on ``scan_out[5]``, unknown during the
  test-mode uses, on this layout.
* Ready raised only when the FIFOs hold 56 words (W) or 57 (N), with the
  slot-ending decision soon after, overflows them as the lanes resume
  reading, for every switch pair. Two N pairs of that run no longer reach the
  backlog that the run aims at.
* Mutant 28 survives; a property proof shows that the value it changes is
  never read.
* The equivalence checker gives no answer on this release's routed netlist
  and on one of its three bad cases. The sign-off's rtl and equiv checks
  prove the netlists and stand in for it in ``make test``.
* Four breaches of the test-mode rules show nothing in a zero-delay netlist
  run and are not simulated as refused cases (run 20), and the cause of the
  mode w model gap on release 1.3's layout was not found.

Release 1.3
-----------

Release 1.3 of ``marshfield_dfe`` is the same block, the same RTL and the same
function on release 1.0's die, pins and pin order, built smaller. The release
run (run 20, ``runs/020-release-1-3.rst``) was made from a clean clone with an
empty build folder and the lock's files beside it, so that the sign-off
compared the bench, model and limits with their locked copies.

What changed and why
~~~~~~~~~~~~~~~~~~~~

Release 1.2's netlist started placement at 72.0% of release 1.0's core, which
was sized for 62%. Run 19 tabled the area by unit and kind from the frozen
netlist to release 1.2 (``make area-table``): 9.9 of the 10 points came with
the two functional fixes of releases 1.0 and 1.1 in the half-band decimators
and the Farrow, storage and multipliers that the function needs bit for bit.
The function is locked to release 1.2's bench and model, so the measures are
in synthesis and layout only, no RTL changed:

* synthesis may use the kit's small cell sizes (xp and x1p), which the kit's
  flow keeps out;
* synthesis may remove registers that are constant from reset on and join
  registers that are equal from reset on (its default register policy); the
  equivalence check and the sign-off's rtl and equiv checks prove the result
  against the RTL;
* hold repair may use the kit's delay cells (HB1xp67 to HB4xp67), which
  synthesis and setup repair still keep out.

Setup repair may use the small sizes too, since synthesis maps the FFT ready
cone to functions that exist only in them (run 19, trial b). The shared units
(register port, register file, sequencer) stay where the placer puts them,
since a fence in the south band cost 5.1 ps of routed setup and 17 ps of
shift skew (run 19, trial d); the specification's Floorplan section now says
so. The netlist benches gained runs of the test-mode and stopped-clock rules
of the fifth review (``make test-mode pll-a-stop pll-b-release`` with their
refused cases), among ``make signoff``'s own checks. The sixth design review
worked the measures through (Design review, sixth table).

The runs that show it are run 19 (the area table, the synthesis settings, the
measures and four trial layouts) and run 20 (the release run).

Figures against release 1.2
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Both from clean clones: release 1.2 from run 18, release 1.3 from run 20.

=================================== ===================== =====================
Figure                              Release 1.2           Release 1.3
=================================== ===================== =====================
Cells synthesized                   102,256               89,281
Starting utilization                72.0%                 67.0%
Cell area routed                    17,216 um2            15,245 um2
Utilization routed                  75.0%                 70.0%
Setup, w SS                         +9.1 ps               +7.7 ps
Hold, worst (FF)                    +10.1 ps (shift)      +7.0 ps (shift)
Power, w workload SS (with macros)  223.3 mW              217.2 mW
Power, n workload SS (with macros)  148.1 mW              144.9 mW
Static IR drop VDD / VSS            1.63% / 1.57%         1.62% / 1.56%
Insertion core w / dfr / cfg        369.3 / 358.4 /       359.7 / 352.8 /
                                    368.6 ps              345.1 ps
Insertion scan_clk in shift         372.8 ps              354.0 ps
Skew core / shift trees             16.2 / 33.1 ps        23.9 / 37.1 ps
``clk_core_out`` offset SS / FF     10.9 / 6.9 ps         9.6 / 4.4 ps
SLVT share                          17.3%                 23.1%
Mutants caught                      29 of 30, 20 of 20    29 of 30, 20 of 20
Shortest phase, registers, SS / FF  350.4 / 354.0 ps      346.4 / 352.1 ps
Shortest phase, clk_core_out        348.9 / 354.1 ps      348.1 / 353.4 ps
Shortest phase, merge gate          343.3 / 348.9 ps      343.8 / 348.6 ps
=================================== ===================== =====================

The worst setup path is still ``fft_ready`` into the egress data flops, and
the worst hold path is the same port in shift at FF. No uncertainty, derate
or budget was changed. Cells and area by unit and kind are in run 19.

Verdicts of the release run
~~~~~~~~~~~~~~~~~~~~~~~~~~~

All in one clean clone with an empty build folder and the lock's files beside
it, in this order.

.. list-table::
   :header-rows: 1

   * - Command
     - Verdict
   * - ``make signoff SIGNOFF_ARGS=--record`` (commit ``dea6b2c``)
     - SIGNOFF PASS, 31 checks (lock 3 of 3, frozen, rebuilt 14 of 14,
       faults 11 of 11, mutants, coverage and goals among them; antenna,
       levels and record not applicable), record written. make signoff was
       stopped during its own checks, after the random start states, when a
       picture run from another checkout rebuilt the layout's first stages
       in the clone (run 20); the rest of the own checks ran by their
       targets on the unchanged routed layout. Own checks: 19 of 22 passed;
       failed the listed starting utilization, timed mode-switch run and
       headroom pairs. Exit 2.
   * - ``make handoff``
     - nothing to be done
   * - ``signoff run signoff/marshfield_dfe.toml --release`` (commit
       ``7410ed5``, the record committed)
     - SIGNOFF PASS: 32 checks, lock (3 of 3), frozen (3 of 3), rebuilt
       (14 of 14), faults (11 of 11), goals and record (22 of 22) among
       them; antenna and levels not applicable (62 minutes)

``make handoff-checks`` failed on the mode w models (23, 8 and 3 port
slacks at SS, TT and FF beyond the 7.09 ps tolerance, all pessimistic, listed
as ``handoff_model_gap``); the stand-alone SDCs, the abstract and the other
modes' models passed. ``make handoff-cases`` refused all three bad views once
the check listed its largest misses first (commit ``0d4b1b7``); before that
the changed arc was hidden behind the listed misses. The landing check
(``.ci/run``) passed on a clean clone of the release commit (``dc761f4``)
with an empty ``HOME`` and no other environment than ``PATH``, alone, in 30
minutes (1,790 s).

What stays open
~~~~~~~~~~~~~~~

Each but the last is listed in ``signoff/pending`` with its figure; the last
is written in run 20.

* The starting utilization of the netlist on release 1.0's outline is 67.0%
  against 62%. The half-band decimators and the Farrow limit it: their
  storage and multipliers came with the functional fixes of releases 1.0
  and 1.1 and are needed bit for bit.
* The timed mode-switch run: no watched point keeps both phases at half a
  pll_a period, and the shortest phases are now below release 1.2's at the
  registers and ``clk_core_out`` (run 20).
* Ready raised only when the FIFOs hold 56 words (W) or 57 (N) overflows them
  as the lanes resume reading, for every switch pair.
* Mutant 28 survives; a property proof shows that the value it changes is
  never read.
* The mode w timing models lie up to 9.9 ps from flat timing on some of
  lane 1's ``fft_data`` bits, over the hand-off check's 7.09 ps, always on the
  pessimistic side; ``make handoff-checks`` fails on it (run 20).
* Four breaches of the test-mode rules show nothing in a zero-delay netlist
  run and are not simulated as refused cases (run 20).

Building releases 1.0, 1.1 and 1.2
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each earlier release stays buildable from its own commit. In a clone checked
out at commit ``2fd2953`` (release 1.2), ``fac6703`` (release 1.1) or
``4fc22f5`` (release 1.0), for example ``git worktree add ../release-1.2
2fd2953``, ``make signoff`` rebuilds that release's layout, views and
sign-off, and ``make flow`` alone gives its layout. Release 1.1's
``make signoff`` stops at its first failing own check (the shift insertion),
and release 1.0's routed DEF is the source of the frozen start that the later
releases keep (``make frozen-start FROZEN_SOURCE_DEF=...``). ``make
area-table`` builds the frozen netlist and releases 1.0 to 1.2 from their
own commits for run 19's table.

Release 1.2
-----------

Release 1.2 of ``marshfield_dfe`` is the same block on release 1.0's die, pins
and pin order, with the core clock's path through the clock mux changed so
that core_clk's duty cycle stays close to half a period, and with every
clock's insertion under 380 ps again. The release run (run 18,
``runs/018-release-1-2.rst``) was made from clean clones with empty build
folders.

What changed and why
~~~~~~~~~~~~~~~~~~~~

In release 1.1 the OR3 merge gate stretched every high phase by 27 ps at SS,
and the tree added 11 to 20 ps more, so the steady low phases of pll_a came
out at 307 to 316 ps against the requirement's 354.61 ps (timed mode-switch
run, run 16). The merge gate is now a NOR3 and an inverter in separate cells,
which nearly cancel, and an AND3 trim in the pll_a leg shortens the high phase
by about what the tree adds. The mux cells keep the flavors and sizes chosen
by their measured edges, which repair no longer changes (Specification, Duty
cycle). The scan leg's gate became stronger and the deframer and register-port
trees stop 10 ps short of the core tree under scan_clk, which brought scan_clk's
insertion in shift from 383.3 ps back under 380 ps. Repair keeps 5 ps of setup
margin, because the router's timer read the FFT ready paths about 2 ps better
than the sign-off. Nothing changed at the pins, in the registers, in the
latencies or in the software sequences. The Interface notes gained the rules
for test mode and stopped clocks that the fifth design review asked for
(Integration notes, Changes in release 1.2).

The bench gained a case with a Farrow step below the input spacing and a FIFO
backlog in corner_cases, which catches three mutants that release 1.1's bench
let survive. ``make signoff`` now runs every own check to its end and closes
with a summary against ``signoff/pending``, and the starting utilization is a
check of its own that fails (``make starting_utilization``).

The runs that show it are in run 17 (cause by stage, the designs, three trial
layouts) and run 18 (the release run).

Figures against release 1.1
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Both from clean clones: release 1.1 from run 16, release 1.2 from run 18.

=================================== ===================== =====================
Figure                              Release 1.1           Release 1.2
=================================== ===================== =====================
Cells synthesized                   100,451               102,256
Cell area routed                    17,138 um2            17,216 um2
Utilization routed                  74.8%                 75.0%
Setup, w SS                         +10.2 ps              +9.1 ps
Hold, worst (FF)                    +7.4 ps (shift)       +10.1 ps (shift)
Power, w workload SS (with macros)  223.1 mW              223.3 mW
Power, n workload SS (with macros)  147.9 mW              148.1 mW
Static IR drop VDD / VSS            1.63% / 1.56%         1.63% / 1.57%
Insertion core w / dfr / cfg        328.4 / 378.5 /       369.3 / 358.4 /
                                    374.5 ps              368.6 ps
Insertion scan_clk in shift         383.3 ps (miss)       372.8 ps
Skew core / shift trees             18.1 / 23.3 ps        16.2 / 33.1 ps
``clk_core_out`` offset SS / FF     9.7 / 3.2 ps          10.9 / 6.9 ps
SLVT share                          16.8%                 17.3%
Mutants caught                      27 of 30, 19 of 20    29 of 30, 20 of 20
Shortest phase, registers, SS / FF  311.0 / 333.5 ps      350.4 / 354.0 ps
Shortest phase, clk_core_out        307.2 / 336.1 ps      348.9 / 354.1 ps
Shortest phase, merge gate          326.2 / 341.2 ps      343.3 / 348.9 ps
=================================== ===================== =====================

The core insertion in mode w rose by 41 ps, the trim and the merge gate's two
cells, and stays under the 380 ps limit with 10.7 ps to spare. The worst
setup path is still ``fft_ready`` into the egress hold enables. No
uncertainty, derate or budget was changed.

Verdicts of the release run
~~~~~~~~~~~~~~~~~~~~~~~~~~~

All in one clean clone with an empty build folder, in this order.

.. list-table::
   :header-rows: 1

   * - Command
     - Verdict
   * - ``make signoff SIGNOFF_ARGS=--record`` (commit ``3660bcd``), first
       start
     - stopped: the machine ended the sign-off run for memory while the
       landing check ran beside it, after 19 checks had passed. make
       signoff went on to its own checks, which were stopped by hand, and
       was started again with nothing beside it.
   * - ``make signoff SIGNOFF_ARGS=--record``, in the same clone, which
       rebuilt nothing (134 minutes)
     - SIGNOFF PASS, 30 checks (frozen, rebuilt 14 of 14, faults 11 of 11,
       mutants, coverage and goals among them; lock, antenna, levels and
       record not applicable), record written. Own checks: 18 of 22 passed;
       failed the listed starting utilization, timed mode-switch run and
       headroom pairs, and the unlisted clock check cases, whose late-trunk
       case stopped on the dont_touch merge gate (fixed in ``a55cd60``; the
       check then refused both cases on the same layout). Exit 2.
   * - ``make handoff``
     - nothing to be done
   * - ``signoff run signoff/marshfield_dfe.toml --release`` (commit
       ``700721c``, the record committed; 72 minutes)
     - SIGNOFF PASS: 31 checks, frozen (3 of 3), rebuilt (14 of 14), faults
       (11 of 11), goals and record (22 of 22) among them; lock, antenna and
       levels not applicable

``make handoff-checks`` (largest gap 47.36 ps on ``cfg_ack`` setup, against
50 ps) and ``make handoff-cases`` (three bad views refused) passed on the same
clone. The landing check (``.ci/run``) passed on a clean clone of commit
``e20a6b9`` with an empty ``HOME`` in 49 minutes, with the first sign-off run
beside it, and on a clean clone of the release commit in 44 minutes alone,
over the 30 minutes that CI aims at.

What stays open
~~~~~~~~~~~~~~~

Each is listed in ``signoff/pending`` with its figure.

* The timed mode-switch run: no watched point keeps both phases at half a
  pll_a period. The shortest phases are 350.4 ps at the registers, 348.9 ps at
  ``clk_core_out`` and 343.3 ps at the merge gate at SS, 354.0, 354.1 and
  348.9 ps at FF. The trim sits ahead of the merge gate, whose own output
  keeps its share, and the ungated tree adds about 4 ps more than the gated
  branches at SS (run 18).
* Ready raised only when the FIFOs hold 56 words (W) or 57 (N) overflows them
  as the lanes resume reading, for every switch pair.
* The starting utilization of the netlist on release 1.0's outline is 72.0%
  against 62%.
* Mutant 28 survives; a property proof shows that the value it changes is
  never read.
* The rules for test mode and stopped clocks that the fifth review added
  (Interface notes) have no simulation of their own.

Building releases 1.0 and 1.1
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each earlier release stays buildable from its own commit. In a clone checked
out at commit ``fac6703`` (release 1.1) or ``4fc22f5`` (release 1.0), for
example ``git worktree add ../release-1.1 fac6703``, ``make signoff`` rebuilds
that release's layout, views and sign-off, and ``make flow`` alone gives its
layout. Note that release 1.1's ``make signoff`` stops at its first failing
own check (the shift insertion), and that release 1.0's routed DEF is the
source of the frozen start that releases 1.1 and 1.2 keep (``make
frozen-start FROZEN_SOURCE_DEF=...``).

Release 1.1
-----------

Release 1.1 of ``marshfield_dfe`` is the same block on release 1.0's die, pins
and pin order, with the Farrow resampler changed so that the time of every
output is kept at rate steps and numerology switches, a FIFO backlog included.
The release run (run 16, ``runs/016-release-1-1.rst``) was made from a clean
clone with an empty build folder.

What changed and why
~~~~~~~~~~~~~~~~~~~~

Release 1.0 scaled mu by the power of two below the gap t2 - t1 and gave one
output per post-decimation sample. At a rate step some outputs lay up to 0.51
output samples off, and after a numerology switch made while a lane drained a
FIFO backlog, window 0 of the new slot started up to 0.70 output samples off.
The Farrow now takes mu from the reciprocal of the gap, decides again on the
same taps for every output time that a gap holds (four at most), and takes its
samples through a seven-entry queue that stops the lane's FIFO reads while it
fills (Specification, Farrow resampler). Samples take one core cycle longer
through the block. Nothing changed at the pins, in the registers or in the
software sequences (Integration notes, Changes in release 1.1).

The runs that show it:

* ``make farrow-time``: every output of the decimation_switch runs on entries
  0, 1 and 3, of mode_switch and of numerology timed against the analytic
  grid, worst 0.00003 output samples (release 1.0: 0.904).
* ``make numerology-pairs-ready``: ``fft_ready`` held low near a slot end
  until the FIFOs hold 50 words, a switch at that slot edge, every entry pair
  at ten CP lengths, every lane backlogged: 16 of 16 pairs pass (release 1.0:
  7 of 16 fail). The nominal and shortened-clock pair runs pass too.
* Three fault patches put release 1.0's behaviour back, and each is caught.

Figures against release 1.0
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Both from clean clones: release 1.0 from run 15, release 1.1 from run 16.

=================================== ===================== =====================
Figure                              Release 1.0           Release 1.1
=================================== ===================== =====================
Cells synthesized                   87,417                100,451
Cell area routed                    15,068 um2            17,138 um2
Utilization routed                  69.5%                 74.8%
Setup, w SS                         +2.8 ps               +10.2 ps
Hold, worst (FF)                    +9.5 ps               +7.4 ps (shift)
Power, w workload SS (with macros)  216.9 mW              223.1 mW
Power, n workload SS (with macros)  145.5 mW (scaled)     147.9 mW (own run)
Static IR drop VDD / VSS            1.62% / 1.55%         1.63% / 1.56%
Insertion core (w) / dfr / cfg      319.0 / 366.0 /       312.8 / 378.5 /
                                    359.0 ps              374.5 ps
Insertion scan_clk in shift         375.7 ps              383.3 ps (miss)
Skew core / shift trees             24.8 / 34.6 ps        18.1 / 23.3 ps
``clk_core_out`` offset SS / FF     4.1 / 3.2 ps          9.7 / 3.2 ps
SLVT share                          13.9%                 16.8%
Mutants caught                      29 of 30, 20 of 20    27 of 30, 19 of 20
Worst output time at switches       0.904 output samples  0.00003 output samples
=================================== ===================== =====================

The worst setup path is still ``fft_ready`` into the egress hold enables, now
at +10.2 ps, ahead of the timing-advance pin register (+12.0 ps) and the
sum of the half-band's centre filter (+16.1 ps). No uncertainty, derate or budget was
changed. What limits it is the 248 ps that the FFT port's budget leaves inside
the block for ``fft_ready``'s buffer tree to the 34 output flops of a lane.
The next step is to split the hold enable so that each flop group sees one
buffer level fewer.

Verdicts of the release run
~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Command
     - Verdict
   * - ``make signoff SIGNOFF_ARGS=--record`` (commit ``de09ff5``)
     - SIGNOFF FAIL: 29 checks passed, rebuilt (14 of 14) and frozen (3 of 3)
       among them, and the faults check stopped because the disk filled while
       it copied the project for each patch. The record was written. The
       project's own checks did not start from it; they were run by their
       targets on the same clone afterwards (run record).
   * - ``make handoff``
     - nothing left to build (the views had been built and committed from the
       same clone)
   * - ``signoff run signoff/marshfield_dfe.toml --release`` (commit
       ``76e28b0``, whose only change is an equivalence case's edit)
     - SIGNOFF PASS: 31 checks passed, frozen (3 of 3), rebuilt (14 of 14),
       faults (11 of 11), goals and record (22 of 22) among them; lock,
       antenna and levels not applicable (78 minutes)

``make handoff-checks`` and ``make handoff-cases`` passed on the same clone,
with every bad view refused. The landing check (``.ci/run``) passed on a clean
clone of commit ``d34923b`` with an empty ``HOME``.

What stays open
~~~~~~~~~~~~~~~

Each is listed in ``signoff/pending`` with its figure.

* Ready raised only when the FIFOs hold 56 words (W) or 57 (N) overflows them
  as the lanes resume reading, for every switch pair
  (``make numerology-pairs-headroom``). The FFT engine cannot see the FIFO
  fill. Raised at 50 words every pair passes.
* The timed mode-switch run finds the steady low phases of pll_a under half a
  period, from the duty-cycle distortion of the merge gate and the tree
  (307.2 ps at ``clk_core_out`` at SS and 336.1 ps at FF, as in release 1.0).
* Mutants 27, 29 and 98 survive. A property proof shows that the value mutant
  27 changes is never read. The bench puts the states that 29 and 98 change
  only in samples that no window holds.

Building release 1.0
~~~~~~~~~~~~~~~~~~~~

Release 1.0 stays buildable from its own commit: in a clone of commit
``4fc22f5`` (``git worktree add ../release-1.0 4fc22f5``, or a fresh clone
checked out there), ``make signoff`` rebuilds its layout, views and sign-off,
and ``make flow`` alone gives its layout. Its routed DEF is the source of the
frozen start of release 1.1 (``make frozen-start FROZEN_SOURCE_DEF=...``).

Release 1.0
-----------

Release 1.0 of
Release 1.0 of ``marshfield_dfe`` is the routed four-lane block that ``make
flow`` builds at the release commit, with its hand-off views. The release run
(run 15, ``runs/015-release.rst``) was made from a clean clone with an empty
build folder.

What is released
~~~~~~~~~~~~~~~~

* The RTL, testbench, constraints by mode and the flow scripts at the release
  commit. The layout is rebuilt by ``make flow`` (synthesis, floorplan, grid,
  scan, placement, clock trees, routing, timing ECO, fillers, GDS merge), and
  the rebuild at eight threads gives the same DEF in a clean clone.
* The hand-off views that ``make handoff`` builds into ``build/handoff/``:
  database, DEF, GDS, routed and simulation netlists, SPEF at SS, TT and FF,
  stand-alone SDC for modes w, n and shift, the LEF abstract, nine Liberty
  models (w, n, shift at SS, TT, FF) and the pin order. The text views are
  also committed under ``views/``. What each was checked against is in the
  Integration notes (Hand-off views).

Verdicts of the release run
~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Command
     - Verdict
   * - ``make signoff`` (commit ``3d8b55b``), which builds the views first
     - SIGNOFF PASS: 30 checks passed, rebuilt (14 of 14) among them; lock,
       frozen, antenna and levels not applicable. The project's own checks are
       in the run record, and the timed mode-switch run fails as listed.
   * - ``make handoff``
     - every view built, nothing left to rebuild after ``make signoff``
   * - ``signoff run signoff/marshfield_dfe.toml --release`` (commit ``61b81e3``)
     - SIGNOFF PASS: 30 checks passed, rebuilt (14 of 14), crossings, faults (8 of 8) and record (22 of 22) among them; lock, frozen, antenna and levels not applicable (52 minutes)

The commits after the release commit move the aligner proof's bad cases to
``tests/cases/formal/``, since ``make test`` had taken them as equivalence
cases, and list the new steps in ``tools/README.rst``. They change no design,
flow or sign-off file.

What stays open
~~~~~~~~~~~~~~~

Each is listed in ``signoff/pending`` with its figure.

* Rate-step transients: outputs with unequally spaced Farrow taps are left out
  of the tone check, and some can lie up to 0.19 (entry 0) and 0.37 (entry 1)
  output samples off, by reasoning.
* A numerology switch from W entry 0 to 2 or N entry 3 to 1 while the lane
  drains a FIFO backlog at the slot end puts outputs behind t1 past the CP
  guard, and window 0 of the new slot is up to 0.70 output samples off
  (``make numerology-pairs-backlog``). At the deframer's rates every pair
  passes.
* The timed mode-switch run (SDF, 1 fs) finds the steady low phases of pll_a
  under half a period, from the duty-cycle distortion of the merge gate and the
  tree, 307.3 ps at ``clk_core_out`` at SS and 336.0 ps at FF. No phase at a
  switch is shorter than the steady ones, and the bad case is refused.
* Mutant 27 survives. A property proof shows that the value it changes is never
  read.
