Integration notes
=================

Marshfield-DFE is one flat hard block, ``marshfield_dfe``, placed between the
RF deframer and the FFT engine of the modem top. The deframer port is on the
west edge, the FFT port and ``clk_core_out`` on the east edge, and the
register port, clocks, resets and scan on the south edge. Ports, registers and
the software sequences are in the Interface notes. Every figure below is from
run 21, the release run of release 1.4 on the layout that ``make flow`` builds
at the release commit, unless it says otherwise.

Changes in release 1.4
----------------------

Release 1.4 mends four faults that were seen at the ports (run 21). For the
modem top:

* A lane disabled inside a window no longer shows its last sample twice, and
  a window's first sample is no longer shown twice with ``fft_symbol``.
* The window reader takes both samples of each word it reads, so a lane's
  windows leave at up to one sample a core cycle while its overlap buffer
  holds a backlog (one every two cycles before). With ``fft_ready`` high,
  ``fft_valid`` can now stay high for a whole window, and the FFT engine must
  take a sample in every ``clk_core_out`` cycle to keep up. The port protocol
  is unchanged.
* A numerology request made while the writers are in a slot's last symbol
  switches at the next slot, as the Interface notes state.
* FRAME e reads back fft_log2 as it is used, clamped to 4 to 12.
* The die, every pin and the pin order are still those of release 1.0, held
  by the sign-off's frozen check. No register address, port or software
  sequence changed. The Interface notes correct the register port's rise
  bound (at most 7 cfg_clk + 6 core_clk cycles) and add rules that were
  missing (CONTROL, Deframer port, FFT port, Resets at the ports).
* The timing models and stand-alone constraints under ``views/`` were rebuilt
  from the new layout. The LEF and the pin list are unchanged.
* The figures below are those of the new layout. Against release 1.3 the
  worst setup fell from +7.7 to +6.2 ps and the FFT outputs' setup from
  +42.9 to +23.7 ps, hold rose from +7.0 to +9.5 ps, ``clk_pll_a``,
  ``clk_pll_b`` and ``clk_cfg`` came out 9 to 10 ps later and ``clk_dfr``
  7 ps earlier, and ``clk_core_out`` now lies 6.5 ps from the FFT port
  flops. Power is unchanged to 0.3 mW.

Changes in release 1.3
----------------------

Release 1.3 builds the same RTL smaller (run 19): synthesis may use the kit's
small cell sizes and remove or join registers that are constant or equal
from reset on, and hold repair may use the kit's delay cells. For the modem
top:

* The die, every pin and the pin order are still those of release 1.0, held
  by the sign-off's frozen check. No register, port, latency or software
  sequence changed, and the netlist is proved equal to the RTL.
* The timing models under ``views/lib`` were rebuilt, and so were the
  stand-alone constraints under ``views/sdc``: they name one register clock
  pin of each tree as the reference of the port delays, and list the scan
  lockup latches, and those names changed with the netlist. Every delay,
  clock and exception value in them is that of release 1.2. The LEF and the pin list are unchanged.
* Power falls with the area: 217.2 mW for mode w's workload at SS against
  223.3 mW, 144.9 mW for mode n's against 148.1 mW; idle power is nearly
  unchanged (Power and supply below).
* Every clock pin's insertion fell by 4 to 24 ps at SS, and ``clk_core_out``
  lies 9.6 ps from the FFT port flops (release 1.2: 10.9 ps); the table
  under Clocks gives each pin's figure for balancing at the top.
* The mode w timing models are up to 9.9 ps pessimistic against flat timing
  on some of lane 1's ``fft_data`` bits, over the hand-off check's tolerance
  (Hand-off views).
* The scan chains hold 2,696 to 2,697 flops each, with ten lockup latches.

Changes in release 1.2
----------------------

Release 1.2 changes the core clock's path through the clock mux so that the
duty cycle of core_clk stays close to half a period (Specification, Duty
cycle). For the modem top:

* The die, every pin and the pin order are still those of release 1.0, held
  by the sign-off's frozen check. No register, port, latency or software
  sequence changed.
* ``clk_core_out``'s steady phases in mode W now lie between 348.9 and 360.3
  ps at SS and between 354.1 and 355.1 ps at FF (release 1.1: 307.2 and
  402.1 ps at SS). The block's registers see 350.4 to 358.8 ps at SS and 354.0
  to 355.2 ps at FF.
* The pll_a path gained about 40 ps of insertion at SS (369.3 ps to the
  latest register in mode w against 328.4), and ``clk_core_out`` moved with
  it, 10.9 ps from the mean of the FFT port flops at SS. Every clock's
  insertion is now under 380 ps, scan_clk's in shift included (372.8 ps).
* The Interface notes (Stopped clocks and test mode) now state how test mode
  is entered and left (all three resets low for 20 ns after ``test_mode``
  changes), that stopped clocks stop low, that PLL A stops only in mode N, and
  how many words a core reset flushes uncounted.
* The views under ``views/`` were rebuilt from the new layout.

Changes in release 1.1
----------------------

Release 1.1 changes the Farrow resampler inside each lane so that the time of
every output is kept at rate steps and numerology switches, a FIFO backlog
included (Specification, Farrow resampler). For the modem top:

* The die (166.536 x 247.590 um), every pin and the pin order are those of
  release 1.0. The sign-off's frozen check compares them with a start written
  from release 1.0's routed layout.
* No register, port or software sequence changed. Samples take one core cycle
  longer from the deframer port to the FFT port, since the Farrow's latency
  grew from 11 to 12 cycles. Window starts and the timing-advance rule are
  unchanged.
* The outputs around a rate step or a numerology switch now lie on the output
  grid. The first outputs of a new slot can still carry the old numerology's
  band, inside the 16 samples that the CP clamp keeps out of every window.
* The Interface notes (FFT port, FIFO headroom) now say how long the engine may
  hold ``fft_ready`` low before the FIFOs drop words, and that software should
  restart the lanes when DROP shows drops.
* The views under ``views/`` were rebuilt from the new layout. The timing and
  power figures below are the new layout's.

Clocks
------

* ``clk_pll_b``, ``clk_dfr`` and ``clk_cfg`` must run in every operating state.
  The block always starts on pll_b.
* ``clk_pll_a`` may be stopped in FR1-only operation. It must be running and
  stable before software requests mode W, because a request for W with PLL A
  stopped stops the core clock until ``rst_core_n``.
* The FFT engine must be clocked from ``clk_core_out`` and share
  ``rst_core_n``. That clock pauses for a few nanoseconds at every mode
  switch and stops while ``rst_core_n`` is low, and the pulse under way when
  the reset falls can be cut short. The mux gives no pulse shorter than the
  running clock's steady phases. In mode W the shorter steady phase at
  ``clk_core_out`` (low at SS, high at FF) is under half a pll_a period; the
  README's table of targets gives its length.
* Every clock that stops, stops low, and PLL A stops only in mode N
  (Interface notes, Stopped clocks and test mode).
* ``test_mode`` puts scan_clk on every tree and releases the reset
  synchronizers. It must be low in functional operation, and ``clk_scan`` is
  tied low.

The insertion delay of each clock pin, from the pin to the latest register or
macro clock pin of its tree, clock mux included, is given for balancing at the
top. Skew is the spread of the arrivals within one clock.

============== ======= ============= ============= ============= =============
Clock pin      Mode    Tree          Insertion SS  Insertion FF  Skew SS
============== ======= ============= ============= ============= =============
``clk_pll_a``  w       core          350.7 ps      225.5 ps      24.3 ps
``clk_pll_b``  n       core          330.6 ps      210.4 ps      32.4 ps
``clk_dfr``    w, n    deframer      345.8 ps      200.2 ps      17.9 ps
``clk_cfg``    w, n    register port 354.4 ps      194.5 ps      9.5 ps
``clk_scan``   shift   all three     355.3 ps      195.4 ps      45.9 ps
============== ======= ============= ============= ============= =============

The core tree's figures count from the PLL pin through the clock mux, and the
generated core_clk's latest register lies 357.5 ps after ``clk_pll_a`` at SS
in mode w (release 1.3: 359.7 ps). In shift the three trees run on ``clk_scan``, and the skew given is
that of all three together. The deframer and register-port trees are padded
to stop about 10 ps short of the core tree's arrival under scan_clk, which
keeps scan_clk's insertion under the specification's 380 ps (release 1.1:
383.3 ps). The Liberty models give the insertion of each clock pin at TT as
well.

``clk_core_out`` is a sink of the core tree with its own port buffer. The tree
stage aims its edge at the mean edge of the FFT port flops, and it lies 6.5
ps from that mean at SS and 3.5 ps at FF (clock check, run 21).

FFT port timing
---------------

The ``fft_`` inputs and outputs are timed against ``clk_core_out`` at the
block pin, in modes w and n, at SS and FF, setup and hold, with the budgets
below as input and output delays. The offset of ``clk_core_out`` from the FFT
port flops therefore lies inside the timed paths, and the modem top times the
FFT engine's side against the same clock. ``clk_core_out`` carries the core
clock's uncertainty (21.3 ps setup in w, 40.7 ps in n, 8 ps hold). In shift
the tester drives the port, and it is timed against the core clock's mean
arrival there.

The worst FFT port paths of run 13 and the other named risks are in its run
record (``runs/013-release.rst``), and run 21's worst path is the same one, at
+6.2 ps (``fft_ready[1]`` into the egress, ``runs/021-release-1-4.rst``). The
FFT outputs' worst setup at SS is +23.7 ps (``fft_valid[1]``, mode w), and the
FFT port's worst hold at FF is +26.9 ps (``fft_data[42]``, modes w and n). ``fft_ready`` into the egress hold enables
is the tightest path of the block in mode w at SS.

Port budgets
------------

============== ============================== ============ ==========================
Interface      Ports                          Clock        Delay outside the block
============== ============================== ============ ==========================
Deframer       ``dfr_valid``, ``dfr_data``    dfr_clk      703 ps in and out (45%)
FFT            ``fft_*``                      core_clk     461 ps in mode w, 882 ps in
                                                           mode n (65%), minimum 0
Register port  ``cfg_*``                      cfg_clk      2.5 ns in and out
Scan (shift)   ``scan_in``, ``scan_out``      scan_clk     2 ns in and out
============== ============================== ============ ==========================

The deframer, register-port and scan delays are referred to the mean clock
arrival at that port's registers. The FFT delays are referred to
``clk_core_out`` in modes w and n.

Resets
------

The three resets are asynchronous and active low, and may be asserted and
released in any order. Each must stay low for its minimum length with every
clock that must see it running (Specification, Resets):

=============== ==========  =======================================
Reset           Minimum     Clocks that must run while it is low
=============== ==========  =======================================
``rst_core_n``  20 ns       ``clk_pll_b``, ``clk_dfr``, ``clk_cfg``
``rst_dfr_n``   10 ns       ``clk_dfr``, and the core clock
``rst_cfg_n``   20 ns       ``clk_cfg``
=============== ==========  =======================================

At power-up the modem top starts ``clk_pll_b``, ``clk_dfr`` and ``clk_cfg``,
holds the three resets low for at least 20 ns of running clocks, and then
releases them in any order. ``clk_pll_a`` may start later. After
``rst_core_n`` the core clock restarts on pll_b within three pll_b cycles. A
reset of ``rst_dfr_n`` alone restarts the timestamps, and the lanes restart
with it. A reset of ``rst_cfg_n`` alone leaves the core running.

Mode switches
-------------

Software follows the Interface notes (Mode switch sequence):

* W to N: leave a numerology that needs mode W, write CONTROL with mode 0,
  move the deframer to 320 Msps, and wait until STATUS shows mode N with no
  request pending before PLL A is stopped.
* N to W: start PLL A and wait until it is stable, write CONTROL with mode 1,
  wait until STATUS shows mode W, then move the deframer to 640 Msps.

A switch waits for a reader slot edge, up to one slot (about 1 ms on entry 3
of the reset table).

Power and supply
----------------

The supply pins are ``VDD`` and ``VSS`` on M9 (20 and 21 stripes). The specification holds the block's static IR drop within 3% per
rail at SS, with every M9 pin shape taken as an ideal source. The block drops
1.63% on VDD and 1.56% on VSS (run 21). The modem top adds its own grid drop on top of that, so the top's
budget must leave room for both.

Power per mode, from ``make power-modes`` on the release layout with the
sign-off's extraction. Workload is the testbench's workload run on the routed
netlist over its full-traffic window, run once for each mode. Mode N runs on
pll_b with the deframer at 320 Msps and its outputs at 245.76 Msps, where mode
W's run switches to 491.52 Msps, which mode N cannot use. Idle has every lane's clock gates closed and no data toggling, with the clocks
running (PLL A stopped in mode N). The macros' own Liberty power is in the
timer's figure, and the specification's 3 mW per SRAM and 2 mW per register
file (56 mW) is added on top, idle included. The activity comes from a
zero-delay run, so glitch power is left out, and the macro figures are
estimates.

====== ========= ========= ========= ========= ==========
Mode   Activity  SS (mW)   TT (mW)   Clock SS  Leakage SS
====== ========= ========= ========= ========= ==========
w      workload  217.2     231.6     15.9      4.0
w      idle      69.6      69.1      1.6       3.9
n      workload  144.9     151.7     8.5       4.1
n      idle      68.5      67.8      1.0       3.9
====== ========= ========= ========= ========= ==========

Release 1.3 gave the same workload figures at SS to 0.1 mW (TT 231.3 and
151.6 mW), release 1.2 223.3 and 148.1 mW (release 1.1: 223.1 and 147.9 mW,
release 1.0: 216.9 mW for mode w). The sign-off's own power check gives 200.2
mW at SS for mode w (release 1.3: 200 mW), averaged over the whole workload
run, reset and set-up included.

Scan
----

Full scan runs in eight chains stitched by location over the whole die, with
2,766 to 2,767 flops each and 9 lockup latches (``scan_lockup_*``, DLLx1) where
a chain passes from one clock tree to another, in release 1.4's layout. The
lengths and the latches follow the netlist and the placement, so they change
with each release. ``scan_in[7:0]`` and
``scan_out[7:0]`` are on the south edge, and each ``scan_out`` is gated by
``test_mode``, so it is low in functional operation. Shift runs at 100 MHz on
``clk_scan`` with ``test_mode`` and ``scan_en`` high. ``test_mode`` puts
``clk_scan`` on all three trees through the third leg of the clock mux and the
two test clock muxes, and releases the reset synchronizers. The chain order is
in ``build/layout/scan_chains.txt`` after ``make flow``. The reset
synchronizers and the clock-mux legs are not scanned (Specification, Test).
``make scan-shift`` shifts a pattern through every chain of the routed
netlist.

Hand-off views
--------------

``make handoff`` builds every view into ``build/handoff/`` from the routed
database and the sign-off's extraction, at eight threads. The small text views
are also committed under ``views/``, and the sign-off's rebuilt check holds the
committed ones to those just built.

=================== ============================================ ========================================================
View                Made by                                      Checked against
=================== ============================================ ========================================================
Database, DEF, GDS  ``make flow``, GDS merged in KLayout          the sign-off's DRC, LVS and GDS checks
Netlist             final stage, scan stitched; a copy without   the sign-off's rtl and equiv checks; ``make equivalence``
                    taps and fillers for simulation              gives no answer on this netlist (listed)
SPEF (SS, TT, FF)   the sign-off's extraction, copied            the sign-off's slack check, which times with it
SDC (w, n, shift)   ``scripts/handoff_sdc.tcl``, stand-alone     the project's constraints, same statements and worst
                                                                 slacks per corner (``make handoff-checks``)
LEF abstract        ``scripts/handoff_lef.tcl``                  the routed DEF's pins and die (``make handoff-checks``)
Liberty (3 x 3)     ``scripts/handoff_model.tcl``, one session   flat timing of every port path, within max(3 ps, 1% of
                    per mode and corner                          the period) (``make handoff-checks``)
Pin order           ``scripts/handoff_views.py``, from the DEF   the LEF check
=================== ============================================ ========================================================

``make handoff-cases`` shows that each check refuses a bad view: an exception
dropped from an SDC, an arc moved in a model and a pin moved in the LEF.

The timer's model writer needs two corrections, which
``scripts/handoff_views.py`` makes. It writes the delay arcs (every clock to
output arc and the clock arc to ``clk_core_out``) without the constraints' 5%
derates, while the setup and hold arcs carry them. A model written with the
derates and one written without them have equal delay arcs, so the script
scales the delays by the derates. Second, a Liberty cell cannot remove the
pessimism of a clock path that a port's launch and capture share, which flat
timing removes. The ``fft_`` ports are timed against ``clk_core_out``, which
leaves the core tree close to the port registers, so the shared part is long
and the credit reaches 49.3 ps at SS (``fft_ta_data`` and ``fft_ta_valid``
in mode w, run 20). The model
session times every port with and without that credit, and the script moves
the arcs of each port timed against ``clk_core_out`` by its own credit. The
``fft_`` arcs therefore hold only for a top that times the FFT port against
``clk_core_out``, as this note asks, and are optimistic by up to 49.3 ps
against any other reference.

With both corrections every port slack of the models lies within the check's
tolerance of flat timing, in every mode and corner, on release 1.4's layout
(run 21: 916 ports in modes w and n, 918 in shift; largest gaps 46.79 ps on
``cfg_ack`` setup at SS, against 50 ps, and 33.02 ps on ``fft_data[84]`` in
shift, against 100 ps). On release 1.3's layout (run 20) the mode w models
put 23 of lane 1's ``fft_data`` slacks at SS 7.1 to 9.9 ps below flat timing,
over the check's 7.09 ps, pessimistic on every one. The cause was not found
there, and it may return with another layout, so ``make handoff-checks`` must
pass on every release layout before a top closes on the models.

The register-port budgets are held to a register's clock
pin in the block, which the top sees as a fixed arrival without the shared
part's credit, so the model is pessimistic there.

What the views leave out
------------------------

* The two macros (``fakeram_256x64``, ``fakeregfile_64x64``) have a typical
  view only. Sign-off derates them by 10%, and every figure on a path through
  them is an estimate.
* The sign-off's DRC deck runs on 85 of 425 windows of the die, drawn at
  random, and the macros are black boxes taken as their LEF pins in DRC and
  LVS. Markers in 16 rules that stock blocks break too are not judged.
* The timing models hold the block at three corners (SS, TT, FF) and one
  extraction. They do not model crosstalk.
