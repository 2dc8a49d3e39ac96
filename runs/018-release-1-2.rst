Run 18: release 1.2, the core clock's duty cycle
================================================

Release 1.2 keeps release 1.0's die, pins and pin order and changes the core
clock's path through the mux (run 17). This run is its release run, made in a
clean clone with an empty build folder at commit ``3660bcd``, whose ``make
flow`` gives the layout of trial 3 in run 17 (the DEF is byte-equal).

What ran
--------

* ``make signoff SIGNOFF_ARGS=--record``, first start: the flow, the views
  (nothing changed against the committed ones) and the sign-off run, which
  the machine ended for memory after 19 checks had passed, while the landing
  check ran beside it (``Out of memory: Killed process ... (python3)
  anon-rss:13922040kB``). The own checks that followed were stopped by hand.
* ``make signoff SIGNOFF_ARGS=--record`` again in the same clone, alone:
  nothing to rebuild, ``SIGNOFF PASS marshfield_dfe: 30 passed; not
  applicable: lock, antenna, levels, record`` (mutants 29 of 30 and 20 of 20,
  coverage 99.7% and 99.2%, faults 11 of 11). The own checks' summary:

  .. code-block:: text

     clock_check_cases            FAIL  UNLISTED did not end with exit 0
     starting_utilization         FAIL  listed miss starting_utilization
     mode-switch-timed            FAIL  listed miss mode_switch_timed_low_phase
     numerology-pairs-headroom    FAIL  listed miss fifo_overflow_after_ready
     OWN CHECKS FAILED: 4 of 22 failed, 3 listed in signoff/pending, 1 unlisted (clock_check_cases)

  The clock check's late-trunk case edits the merge gate, which the layout
  now marks dont_touch, and stopped with ODB-0370 before the check could
  judge it. The case releases the flag first since commit ``a55cd60``, and on
  this layout the check then refuses both cases (671.3 ps of insertion). The
  clock check itself passes in every mode and corner, so the
  shift_insertion row left the pending list.
* ``make handoff``: nothing to be done. ``make handoff-checks`` and ``make
  handoff-cases`` pass (largest gap 47.36 ps, three bad views refused).
* ``signoff run signoff/marshfield_dfe.toml --release`` at commit ``700721c``
  (the record committed): ``SIGNOFF PASS marshfield_dfe: 31 passed; not
  applicable: lock, antenna, levels``, record 22 of 22, in 72 minutes.

Duty cycle by stage
-------------------

``make duty-stages`` on this layout with the sign-off's SPEF, in ps of high
phase added at each stage (wires under 0.3 ps left out). The path to
``clk_core_out`` and to the ungated registers runs through seven buffers of
the ungated tree; the gated registers see a lane gate and four buffers, which
add about 4 ps less at SS. That difference and the trim's place ahead of the
merge gate are what limit the figures.

================================== ============ ======= ======= =============
Stage (release 1.2)                Cell         SS      FF      Low phase SS
================================== ============ ======= ======= =============
pin wire, from the modem's BUFx8   wire         -0.8    -0.2    355.4
pin buffer of the tree builder     BUFx16f SL   +2.4    +0.7    353.0
pll_a leg gate                     ICGx3 L      +1.4    +0.1    351.5
trim                               AND3x1 SL    -9.0    -4.9    360.6
merge gate, NOR3                   NOR3x2 SL    +14.1   +9.9    346.5
merge gate, inverter               INVx6 SL     -19.8   -13.0   366.2
core tree root                     BUFx16f SL   +2.1    +1.9    364.4
ungated tree, 6 buffers            BUFx4 to 12f +13.7   +4.2    350.9
port buffer of clk_core_out        BUFx8 SL     +2.5    +0.1    348.4
gated: first buffer and lane gate  BUFx8, ICG   +5.3    +3.1    359.2
gated: 4 buffers to far_flop       BUFx8 to 16f +4.5    +2.7    354.9
================================== ============ ======= ======= =============

The timed run at 1 fs gives, as the shortest steady phase at each watched
point (ps; no phase at a switch is shorter):

===================== ============ ============ ============ ============
Point                 High, SS     Low, SS      High, FF     Low, FF
===================== ============ ============ ============ ============
merge gate            343.3        365.9        348.9        360.3
``clk_core_out``      360.3        348.9        354.1        355.1
near_mux              355.8        353.4        355.1        354.1
far_flop              354.1        355.2        355.0        354.2
north_east            356.0        353.2        354.9        354.4
ungated_far           358.8        350.4        354.1        355.1
deepest               354.7        354.5        355.2        354.0
sram_near             355.2        354.0        354.7        354.5
sram_far              354.8        354.5        354.8        354.4
regfile_far           354.1        355.1        355.1        354.2
===================== ============ ============ ============ ============

Both corners come from ``make mode-switch-timed`` in this clone (1726 s at
SS, 1550 s at FF, 40,000 core cycles, exact 709.22 ps clocks). They equal
trial 3's to the fs, since the layout and the extraction are the same. The
zero-delay run gives 354 and 355 ps on its 1 ps grid, and the case that ties
off the other legs' status is refused at a 71.1 ps phase at
``clk_core_out``.

Figures against release 1.1
---------------------------

================================== =================== ===================
Figure                             Release 1.1 (16)    Release 1.2 (18)
================================== =================== ===================
Cells synthesized                  100,451             102,256
Cell area routed, utilization      17,138 um2, 74.8%   17,216 um2, 75.0%
Setup w SS, worst path             +10.2 ps            +9.1 ps, fft_ready[1]
Hold, worst                        +7.4 ps (shift FF)  +10.1 ps (shift FF)
Setup n SS / shift SS              +217.3 / +241.1 ps  +216.2 / +247.4 ps
Power w / n workload SS            223.1 / 147.9 mW    223.3 / 148.1 mW
Static IR drop VDD / VSS           1.63% / 1.56%       1.63% / 1.57%
Insertion core w / n / shift       328.4 / 324.2 /     369.3 / 338.7 /
                                   376.8 ps            373.8 ps
Insertion dfr / cfg / scan shift   378.5 / 374.5 /     358.4 / 368.6 /
                                   383.3 ps            372.8 ps
Skew core / dfr / cfg / shift      18.1 / 11.9 /       16.2 / 10.5 /
                                   14.7 / 23.3 ps      11.2 / 33.1 ps
clk_core_out offset SS / FF        9.7 / 3.2 ps        10.9 / 6.9 ps
SLVT share                         16.8%               17.3%
Timing ECO                         2 cells             65 cells to SLVT
Shortest phase SS: regs / out /    311.0 / 307.2 /     350.4 / 348.9 /
merge gate                         326.2 ps            343.3 ps
Shortest phase FF: regs / out /    333.5 / 336.1 /     354.0 / 354.1 /
merge gate                         341.2 ps            348.9 ps
================================== =================== ===================

What failed or was not checked
------------------------------

* The timed mode-switch run stays a listed miss. No point can keep both
  phases at 354.61 ps while any stage distorts, and the merge gate's output
  keeps the trim's 11 ps at SS.
* The starting utilization (72.0%) and the headroom pairs stay listed, as in
  release 1.1.
* The test-mode and stopped-clock rules of the fifth review are stated but
  not simulated.
* Power rests on typical-only macro models and a zero-delay activity run, and
  is an estimate.
