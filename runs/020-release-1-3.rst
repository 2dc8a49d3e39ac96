Run 20: release 1.3, the area recovery
======================================

Release 1.3 keeps release 1.0's die, pins and pin order and release 1.2's RTL,
bench and model, and builds the block smaller with the three measures of run
19: small cell sizes in synthesis, registers that are constant or equal from
reset on left to synthesis, and hold repair with the kit's delay cells. This
run is its release run, made in a clean clone of commit ``dea6b2c`` with an
empty build folder and the lock's files beside the clone, so that the sign-off
compared the bench, the model, the pending list and the limits with their
locked copies.

What ran
--------

* ``make signoff SIGNOFF_ARGS=--record THREADS=8``: synthesis (89,281 cells,
  21,601 registers), the flow to GDS (17 minutes), the extraction-only
  sign-off run and the views (``make handoff``: the views built equal the
  committed ones), then the whole sign-off run: ``SIGNOFF PASS
  marshfield_dfe: 31 passed; not applicable: antenna, levels, record``, the
  lock (3 of 3: four locked files, the pending rows, the limits), rebuilt (14
  of 14), frozen (3 of 3), faults (11 of 11), mutants (29 of 30 and 20 of
  20), coverage (99.7% of lines, 99.2% of branches) and goals among them;
  the record was written.
* The own checks then ran in order: the netlist simulations, the clock
  check, its summary and cases, the cell figures, the starting utilization
  and the random start states. While they ran, a picture run started from
  another checkout was pointed at this clone's layout folder, and its make
  rebuilt the layout's first stages there (floorplan, grid, scan, placement
  and tree; the scan DEF came out byte-equal, sha256 ``abcf736d...``, as the
  flow repeats exactly at a fixed thread count). The own check of the
  starting utilization then placed again, and the next target began to
  redo the timing repair after the tree. make signoff was stopped there, the
  rebuilt stages' dates were set back behind the routed stages, which had not
  been touched (``final.odb``, ``final.def``, ``final.v`` and the GDS keep
  their dates and contents from the flow), and make then found nothing to
  rebuild. The remaining own checks (power by mode, the aligner proof and
  its cases, the frozen case, the timed mode-switch run and the RTL switch
  runs) were run by their targets, grouped as make signoff groups them, into
  the same status folder, and the summary was made from it.
* ``make handoff``: nothing to be done. ``make handoff-checks``: the
  stand-alone SDCs, the abstract's pins and the models of modes n and shift
  pass; the models of mode w fail, 23 port slacks at SS, 8 at TT and 3 at FF
  outside the tolerance of 7.09 ps, every one a bit of lane 1's
  ``fft_data[63:32]`` and every one pessimistic, by 7.1 to 9.9 ps (largest
  ``fft_data[41]`` hold at SS, 75.10 against 84.99 ps flat). ``make
  handoff-cases``: the dropped exception and the moved pin were refused; the
  changed arc was not shown, since the check printed its first twelve
  misses by name and ``fft_ready[0]`` was the 24th, although the count of
  ports within tolerance fell from 893 to 892. The check now lists the
  twelve largest misses first (commit ``0d4b1b7``), and on the same clone
  ``make handoff-cases`` then refused all three bad views (the arc at
  -0.98 ps against 20.57 ps flat) and passed; ``make handoff-checks`` still
  fails as above, listed (``handoff_model_gap``). On ``fft_data[32]`` (hold, SS) the model's early
  clock-to-output arc, credit included, is 8.3 ps shorter than the flat path
  with its own common path credit, and the credit taken from the worst
  slacks with and without credit (39.66 ps) is 1.4 ps short of the path's
  own (41.09 ps); lane 0's ``fft_data[30]``, clocked the same way through its
  lane's aligner gate, lies 1.9 ps from flat. The rest of the cause was not
  found, and the models were not changed.
* ``signoff run signoff/marshfield_dfe.toml --release`` at commit
  ``7410ed5`` (the record committed), in the same clone: ``SIGNOFF PASS
  marshfield_dfe: 32 passed; not applicable: antenna, levels``, record 22 of
  22, faults 11 of 11, in 3,695 s.
* The pictures (``doc/images``) were drawn from this clone's routed DEF by
  the picture scripts, run directly.

The own checks' summary:

.. code-block:: text

   OWN CHECKS
   sign-off                     PASS  SIGNOFF PASS marshfield_dfe: 31 passed; not applicable: antenna, levels, record
   netsim                       PASS
   clock_check                  PASS
   clock_check_summary          PASS
   cell_figures                 PASS
   clock_check_cases            PASS
   starting_utilization         FAIL  listed miss starting_utilization, did not end with exit 0
   start-state                  PASS
   power-modes                  PASS
   aligner-proof                PASS
   aligner-proof-case           PASS
   frozen-case                  PASS
   mode-switch-timed            FAIL  listed miss mode_switch_timed_low_phase, did not end with exit 0
   mode-switch-timed-cases      PASS
   numerology-pairs             PASS
   numerology-pairs-backlog     PASS
   numerology-pairs-ready       PASS
   numerology-pairs-ready-case  PASS
   numerology-pairs-headroom    FAIL  listed miss fifo_overflow_after_ready, did not end with exit 0
   farrow-time                  PASS
   farrow-time-case             PASS
   farrow-queue-case            PASS
   OWN CHECKS FAILED: 3 of 22 failed, 3 listed in signoff/pending (starting_utilization mode-switch-timed numerology-pairs-headroom), 0 unlisted (none)

The netlist runs include the new ones: ``test_mode`` (two uses of mode N after
test-mode exits, known outputs and reset values), ``pll_a_stop`` (PLL A
stopped low in mode N for 4 us, 3,318 core_clk periods of 1.356 ns, no pause
over 20 ns) and ``pll_b_release`` pass; the cases ``test_mode_core_reset_off``,
``test_mode_core_reset_early``, ``test_mode_dfr_reset_off``,
``test_mode_cfg_reset_off``, ``pll_a_stop_w`` (the core clock stops when PLL A
stops in mode W) and ``pll_b_stopped_at_release`` are refused. The scan
shift run found eight chains of 2,696 to 2,697 flops (21,571 flops, ten
lockup latches), each exact in length and inversion. The random start states:
0 of 40 failed.

Sign-off figures
----------------

From the sign-off run's report (ns in the report, ps here). Every mode and
corner passes; the worst of each:

===================== ==================================== ====================================
Mode, corner          Setup (worst path)                   Hold (worst path)
===================== ==================================== ====================================
w, SS                 +7.7, ``fft_ready[3]`` to lane 3's   +29.4, half-band tap line (scan in)
                      egress data flop
w, TT                 +71.2, same path                     +18.4, egress data flop (scan in)
w, FF                 +104.5, same start                   +11.7, half-band tap line (scan in)
n, SS                 +214.8, same path                    +29.4
n, TT / FF            +244.3 / +258.6, clock mux status    +18.4 / +11.7
shift, SS             +215.7, clock mux status             +26.8, ``fft_ready[2]`` to lane 2's
                                                           egress data flop
shift, TT / FF        +244.3 / +258.6                      +14.5 / +7.0, same path
===================== ==================================== ====================================

Output budgets: setup +42.9 ps and hold +26.3 ps at worst (w, SS and FF).
Electrical: no pin over its slew or capacitance limit in any mode or corner.
Static IR drop 1.62% on VDD and 1.56% on VSS. The sign-off's power check
gives 200 mW at SS for mode w, averaged over the whole workload run, reset
and set-up included. Wire 468 mm. Global route left one track of overflow
on one GCell edge (the first routes 1,877), and the sign-off's routing check
found no open net and no violation; the router's timing ECO moved no cell.

Clock trees
-----------

From ``make clock_check`` on this layout with the sign-off's extraction (SS;
insertion from the pin to the latest sink, skew as the tree's spread):

====================== ============ ============ ============ ============
Clock, mode            Insertion    Release 1.2  Skew         Release 1.2
====================== ============ ============ ============ ============
core_clk, w            359.7        369.3        23.9         16.2
core_clk, n            330.1        338.7        23.9
core_clk, shift        367.7        373.8        23.9
dfr_clk                352.8        358.4        17.0         10.5
cfg_clk                345.1        368.6        5.6          11.2
scan_clk, shift        354.0        372.8        23.4
pll_a                  341.2        353.4        23.3         23.0
pll_b                  321.0        325.0        19.0         19.4
three trees, shift                               37.1         33.1
====================== ============ ============ ============ ============

``clk_core_out`` lies 9.6 ps (SS) and 4.4 ps (FF) from the mean of the FFT
port flops (release 1.2: 10.9 and 6.9 ps). Every clock's insertion is under
380 ps and every skew under 60 ps, in every mode. The clock check's two cases
were refused (206.1 ps of skew, 660.1 ps of insertion). SLVT share 23.1% of
cells (19.1% of area), LVT 19.2%; routed utilization 70.0%.

Power by mode
-------------

``make power-modes`` on this layout with the sign-off's extraction, in mW,
the specification's 56 mW of SRAM and register-file power included
(Integration notes, Power and supply, for the method):

====== ========= ============ ============ ============ ============
Mode   Activity  SS           Release 1.2  TT           Release 1.2
====== ========= ============ ============ ============ ============
w      workload  217.2        223.3        231.3        238.7
w      idle      69.6         69.8         69.1         69.1
n      workload  144.9        148.1        151.6        155.3
n      idle      68.5         68.6         67.7         67.7
====== ========= ============ ============ ============ ============

Clock power at SS in mode w's workload is 15.6 mW (15.8), leakage 4.0 mW
(4.3).

Timed mode switch
-----------------

``make mode-switch-timed`` on this layout (SDF from the sign-off's extraction,
1 fs resolution, 40,000 core cycles) gives, as the shortest steady phase at
each watched point (ps; no phase at a switch is shorter):

===================== ============ ============ ============ ============
Point                 High, SS     Low, SS      High, FF     Low, FF
===================== ============ ============ ============ ============
merge gate            343.8        365.4        348.6        360.6
``clk_core_out``      361.1        348.1        353.4        355.9
near_mux              362.8        346.4        352.1        357.1
far_flop              357.5        351.7        354.3        354.9
north_east            356.6        352.6        354.2        355.0
ungated_far           359.7        349.5        353.4        355.9
deepest               355.8        353.4        353.5        355.7
sram_near             354.3        354.9        352.4        356.8
sram_far              355.9        353.3        355.2        354.0
regfile_far           355.0        354.2        355.2        354.0
===================== ============ ============ ============ ============

Against release 1.2 (run 18) the shortest phase at the registers fell from
350.4 to 346.4 ps at SS and from 354.0 to 352.1 ps at FF, and at
``clk_core_out`` from 348.9 to 348.1 ps at SS and from 354.1 to 353.4 ps at FF;
at the merge gate it rose from 343.3 to 343.8 ps at SS and fell from 348.9 to
348.6 ps at FF. The release's target, no worse than release 1.2 at each corner,
is met only at the merge gate at SS.

``make duty-stages`` on this layout shows why. The mux stages are those of
release 1.2 to 0.3 ps (trim -9.0 ps, NOR3 +13.2, inverter -18.8 at SS). Below
the merge gate, near_mux (``u_registers.access_address``) is reached through
the root buffer and ten buffers of the ungated tree, which add 20.0 ps of high
phase at SS (0.9 to 3.0 ps each), and ``clk_core_out`` through the root and
seven buffers (16.0 ps) and its port buffer (2.3 ps). In release 1.2 the
ungated tree had six buffers between the root and ``clk_core_out``, adding
13.7 ps (run 18). The tree builder made a deeper tree for this netlist
(up to ten buffer levels below the merge gate, ``doc/images/clock.png``),
and each level stretches the high phase by a little. The
flow's tree settings are those of release 1.2; no setting was tried that
would give the ungated branches fewer, larger stages.

Figures against release 1.2
---------------------------

Both from clean clones: release 1.2 from run 18, release 1.3 from this run.
Area and cells by unit and kind are in run 19's table, whose release 1.3
columns are this layout (its routed cell area is the 15,245 um2 that the
sign-off recorded).

================================== =================== ===================
Figure                             Release 1.2 (18)    Release 1.3 (20)
================================== =================== ===================
Cells synthesized                  102,256             89,281
Standard-cell area synthesized     14,452 um2          12,505 um2
Starting utilization               72.0%               67.0%
Placed utilization                 73%                 69%
Cell area routed, utilization      17,216 um2, 75.0%   15,245 um2, 70.0%
Hold cells, repair cells           5,338 / 6,784       4,287 / 9,325
Wire                               528 mm              468 mm
Setup w SS, worst path             +9.1 ps,            +7.7 ps,
                                   ``fft_ready[1]``    ``fft_ready[3]``
Hold, worst                        +10.1 ps (shift FF) +7.0 ps (shift FF)
Setup n SS / shift SS              +216.2 / +247.4 ps  +214.8 / +215.7 ps
Power w / n workload SS            223.3 / 148.1 mW    217.2 / 144.9 mW
Static IR drop VDD / VSS           1.63% / 1.57%       1.62% / 1.56%
Insertion core w / n / shift       369.3 / 338.7 /     359.7 / 330.1 /
                                   373.8 ps            367.7 ps
Insertion dfr / cfg / scan shift   358.4 / 368.6 /     352.8 / 345.1 /
                                   372.8 ps            354.0 ps
Skew core / dfr / cfg / shift      16.2 / 10.5 /       23.9 / 17.0 /
                                   11.2 / 33.1 ps      5.6 / 37.1 ps
clk_core_out offset SS / FF        10.9 / 6.9 ps       9.6 / 4.4 ps
SLVT share                         17.3%               23.1%
Timing ECO                         65 cells to SLVT    none
Mutants caught                     29 of 30, 20 of 20  29 of 30, 20 of 20
Shortest phase SS: regs / out /    350.4 / 348.9 /     346.4 / 348.1 /
merge gate                         343.3 ps            343.8 ps
Shortest phase FF: regs / out /    354.0 / 354.1 /     352.1 / 353.4 /
merge gate                         348.9 ps            348.6 ps
================================== =================== ===================

What the recovery cost: 1.4 ps of setup and 3.1 ps of hold at the worst
endpoints, both still on the FFT ready paths, whose budget leaves 248 ps
inside the block; more SLVT cells (23.1% against 17.3%, under the 35%
limit) and more setup repair cells (9,325 against 6,784), as repair works on
the small cells that synthesis now chooses; and wider core and deframer skews, still under half the limit. What it
gained: 5.0 points at the start and at the end, 1,971 um2 of routed cells,
60 mm of wire, 2 to 3% of the workload power in both modes, and every
insertion 6 to 24 ps lower.

What failed or was not checked
------------------------------

* The starting utilization is 67.0% against 62% (listed,
  ``starting_utilization``): the three measures recovered five of the ten
  points; the rest is storage and arithmetic that the locked function needs
  (run 19).
* The timed mode-switch run stays a listed miss, and its figures are below
  release 1.2's at the registers and ``clk_core_out`` at both corners and at
  the merge gate at FF (by 0.3 to 4.0 ps), against the target of no worse.
* The headroom pairs stay listed (``fifo_overflow_after_ready``), as in
  release 1.2; no RTL changed.
* Mutant 28 survives, as in release 1.2; the aligner proof shows that the
  value it changes is never read.
* The test-mode and stopped-clock rules are simulated on the routed netlist
  (``make test-mode pll-a-stop pll-b-release``), and six breaches are
  refused. Four breaches show no bad outcome in these zero-delay runs and so
  are not refused cases: ``rst_dfr_n`` or ``rst_cfg_n`` released 10 ns before
  the exit, all three resets released 5 ns after it instead of 20, and the
  second entry made with the three resets high. They stay rules of the
  Interface notes that no run here checks.
* The mode w timing models miss the hand-off check's tolerance on lane 1's
  ``fft_data`` bits, pessimistically (listed, ``handoff_model_gap``).
* Power rests on typical-only macro models and a zero-delay activity run, and
  is an estimate.
