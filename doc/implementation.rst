Implementation notes
====================

Marshfield-DFE is laid out flat on ASAP7 as a 1.5:1 rectangle, taller than wide,
with the deframer port on the west edge, the FFT port on the east edge and the
register port, clocks, resets and scan on the south edge. Four lane stripes run
north to south above a shared band, lane 0 at the north. These notes derive the
sizes and settings that the flow uses. The settings themselves are in
``flow/settings.tcl``, and the tools that run each step are listed in
``tools/README.rst``.

Outline
-------

The outline follows from 62% starting utilization: standard cells, taps and
macros over the core area at placement. The floorplan stage measures the
synthesized netlist and counts every DFFHQN at the area of the SDFH that
replaces it, because the scan swap runs before placement. Taps depend on the
outline, so the stage finds the outline in a few rounds. At RTL freeze the core
was fixed from the frozen netlist (74,640 cells), and the stage now takes that
core and prints its derivation beside it.

=============================  ===============
Quantity                       Value
=============================  ===============
Standard cells (scan flops)    12,095.3 um2
Macros (16 SRAMs, 4 FIFOs)     12,172.2 um2
Taps and end caps              210.2 um2
Core at 62%                    39,462 um2
Core width x height            162.216 x 243.270 um
Die (2.16 um margin)           166.536 x 247.590 um
=============================  ===============

The figures come from ``make floorplan`` on the frozen RTL (``floorplan.log``,
lines ``OUTLINE``). The core width is a whole number of sites (0.054 um) and
the height a whole number of rows (0.27 um), with height over width as close
to 1.5 as the grid allows. The margin of 2.16 um is eight rows and forty
sites, so the core corner stays on both grids and the pins have room to reach
the first rows.

The south band is 14.04 um (52 rows). The four lane stripes share the rest,
57.1 um each. No region holds the shared units: the clock mux and the reset
synchronizers are placed at their south pins, and the register port, register
file and sequencer between the band and the middle of the die (run 19, trial
d, for the fence that was tried and why it was not kept).

Macros
------

Every macro keeps its orientation R0 or is mirrored (MY). None is rotated,
because all their pins are on M4 on one edge. Macros sit on the site grid in x
and on every eighth row in y, where the rows and the M4 tracks (pitch 0.048 um)
line up, so their pins are on track.

* The FIFO register file of each lane stands flush with the west edge at the top
  of its stripe, mirrored so that its pins face the write logic and the rest of
  the lane. The deframer pins take the stretch of the west edge below it.
* The four SRAMs of a lane stand in one row near the east edge, vertically
  centred in the stripe. From west to east they are mirrored, upright,
  mirrored, upright, so each pair faces across its own channel and the backs of
  the two pairs meet in the middle.
* The backs of the two pairs stand 0.27 um (five sites) apart, and the gap gets
  a placement blockage. The macros' M4 obstructions reach their edges, and
  backs that stood 0.02 um apart left four spacing markers on M4 in the first
  detailed route (run 6).
* East of the last SRAM a column of 16.2 um holds the egress flops beside their
  pins.

We set the halo to 1.08 um (four rows). Rows are cut that far around every
macro, which keeps cells off the M4 pin edges and leaves room for the pin
vias. The channel between facing SRAMs is 16.2 um, which leaves 14.04 um of
rows inside the two halos. Rows shorter than 14 um beside a macro get no taps,
so every channel, the east column and the bands above and below the SRAMs are
kept at least that long. With the outline above, the middle of each stripe,
between the register file and the first SRAM, is about 35.6 um wide and holds
the decimator and the Farrow.

Pins
----

=====================================  ======  ==========================================
Ports                                  Edge    Place
=====================================  ======  ==========================================
``dfr_valid[s]``, ``dfr_data`` of s    west    stripe of lane s, below its register file
``fft_valid[s]``, ``fft_symbol[s]``,   east    stripe of lane s
``fft_ready[s]``, ``fft_data`` of s
``fft_ta_valid``, ``fft_ta_data``,     east    8 um window at the middle of the edge
``clk_core_out``
``clk_pll_a``, ``clk_pll_b``,          south   6 um window at the middle, under the mux
``clk_scan``
``cfg_*``, ``clk_dfr``, ``clk_cfg``,   south   anywhere on the edge
``rst_*``, ``scan_*``, ``test_mode``
=====================================  ======  ==========================================

Side pins are on M4 and south pins on M5. Where a lane stripe overlaps the
middle window, its FFT pins take the longer part of the stripe that is left.

Routing layers
--------------

Signals route on M2 to M7 and clock nets that reach no register on M4 to M7.
M1 serves pin access only. M8 and M9 carry the power grid alone.

Power grid
----------

ASAP7 runs odd layers vertically and even layers horizontally. M6 and M8 are
both horizontal, so the grid needs vertical straps on M7 to join them.

=====  ==========  ========  =========  =====================================
Layer  Width (um)  Pitch     Direction  Role
=====  ==========  ========  =========  =====================================
M1     0.018       row       across     rails along every row
M2     0.018       row       across     rails along every row
M5     0.12        5.4       up         straps over the rails
M6     0.288       5.4       across     straps
M7     0.544       11.264    up         straps, 12.5% of the M7 tracks
M8     1.6         8.0       across     straps
M9     1.6         8.0       up         straps and the block's supply pins
=====  ==========  ========  =========  =====================================

Each pitch holds one VDD and one VSS strap. An M7 strap of 0.544 um with the
wide-wire spacing of 0.072 um on both sides covers 11 tracks of 0.064 um. Two
straps in 176 tracks (11.264 um) take 22 tracks, 12.5% of M7.

Via arrays use these cut pitches, set from the kit's spacing rules:

* M6 to M7 and M7 to M8: 0.078 um. V6 and V7 cuts are 0.032 um and the deck
  wants 0.045 um between them, so the pitch must be at least 0.077 um. The
  technology LEF allows 0.034 um, which pdngen would use without a cut pitch.
* M8 to M9: 0.114 um. V8 cuts are 0.040 um with 0.057 um of space, so at least
  0.097 um. We take 0.114 um, the value that the sign-off tool's notes on this
  kit give for the GDS check.

The macros' supply pins run across on M4. A macro grid puts M5 straps of
0.12 um at 2.16 um over each macro and joins them to the pins and to the M6
straps. The macro grid keeps no halo, so the core straps still reach the rails
of the rows next to each macro. ``check_power_grid`` passes on VDD and VSS
after ``make pdn``. Static IR drop is not run in this flow; sign-off judges it.

Synthesis
---------

Synthesis maps for the slow corner with every flavor of the kit, and the
leakage weight of the fast flavors holds SLVT near the Vt plan's share. From
release 1.3 on, two settings recover area with the RTL unchanged:

* The small sizes (xp33 to xp67 and x1p5) may be used. The kit's own flow keeps
  them out to ease congestion. Here the die is fixed and utilization falls with
  them, and several functions (OAI221, AOI211, OAI211 and the like) exist only
  in those sizes. The layout's repair may use them too, so that it can change
  their flavor and size. Only the hold delay cells (HB1xp67 to HB4xp67) stay
  out, and hold repair alone takes them.
* Registers that are constant from reset on may go, and registers that are
  equal from reset on may be joined. Release 1.2 kept every register of the RTL
  by name. The equivalence check proves the netlist against the RTL with free
  registers, and the sign-off's rtl and equiv checks prove it again.

Run 19 derives both from a table of area by unit and kind, and gives the
measures that were tried and not built.

Scan
----

Synthesis may not use DFFHQx4, so every register maps to a DFFHQN. After the
grid, each DFFHQN becomes the SDFH of the same drive and flavor on the same D,
CLK and QN nets, with SE on ``scan_en``. Until the chains are stitched, SI
reads the flop's own QN. The clock mux legs, their synchronizers and gate
status flops, the reset synchronizers and ``select_a`` keep their DFFASRHQN,
since no scan flop has an asynchronous clear (30 flops, listed in the
specification).

The chains are stitched after global placement (``flow/scan_stitch.tcl``):

* Each scan flop is put on the tree that clocks it (core, deframer or register
  port), found by walking its clock net back through gates and buffers to the
  tree's root.
* The core is swept in bands of 4.32 um from the south edge, west to east and
  back, and the sweep is cut into eight runs of equal length (2,766 or 2,767
  flops in release 1.4).
* A synchronizer's first stage is moved just ahead of its second stage, and no
  cut falls between them.
* Within a run the deframer and register-port flops go first, so a chain
  changes tree at most twice. Lockup latches (DLLx1, on the launching flop's
  clock) sit at the changes, nine in release 1.4.
* ``scan_out[i]`` is the last QN through an AND2 with the buffered
  ``test_mode``, and ``scan_in[i]`` gets a port buffer if placement left it
  none. The chain order is written to ``build/layout/scan_chains.txt``, which the
  scan shift simulation reads.

A first version moved every load of the tie net behind ``scan_out`` onto the
chain end. Synthesis shares one tie cell among ``scan_out``, the SE pins of the
mux leg gates and twelve multiplier flops, so those followed a live flop, and
the tie cell removal took seven functional flops with it. The netlist
simulations and the equivalence check found it (run 7). Only the port
buffer's input is rewired now.

Port drivers and loads
----------------------

* Data, reset and test inputs are driven by a BUFx4. The neighbouring blocks
  drive the block through a repeater of about this size, and the constraints
  allow a drive of 8 at most.
* Clock inputs are driven by a BUFx8, the end of the modem's clock spine, which
  gives the sharpest edge that the drive limit allows.
* Every output sees 10 fF: the input of a BUFx4 at the top (0.5 fF) and about
  50 um of M4 and M5 at 0.19 fF/um.

Timing constraints
------------------

Constraints are in ``constraints/``, one file per mode (``w.sdc``, ``n.sdc``,
``shift.sdc``) that sources shared parts arranged by clock and interface.
Times are in ps and capacitance in fF. The layout flow reads ``flow.sdc``,
which is mode w with ``scan_en`` left free, so that repair also sees the paths
that shift uses.

* core_clk is a generated clock at the output of the mux's merge gate, with
  pll_a (mode w), pll_b (mode n) or scan_clk (mode shift) as master. The legs
  that the mode does not use are held off at their clock gate enables.
* The periods are kept in a table in the constraints, because the timer works
  out a generated clock's period only once it runs. Setup uncertainty is 3% of
  each period, rounded up to the specification's figures (21.3 ps on pll_a,
  for example), and hold uncertainty 8 ps. The unrounded 21.27 ps fails the
  sign-off check.
* Port budgets count from the mean clock arrival at the registers, as the
  sign-off helper gives them. Before the tree they count from the clock. The
  FFT port is the exception. Its budgets count from ``clk_core_out`` at its
  pin, and that clock carries the core clock's uncertainty.
* Every crossing (FIFO pointers, register port handshake, mux select and leg
  enables) and every reset input is bounded by ``set_max_delay
  -ignore_clock_latency`` at one period of the faster clock, with hold cut.
* Outside test the scan clock and scan inputs are held low, so the scan leg's
  synchronizers count as stopped in modes w and n.

``clk_core_out`` is a generated clock on its output port. Its port buffer is a
sink of the core tree, so it leaves the block balanced with the registers, and
the clock check holds its arrival to the FFT port flops' within 60 ps. The
lockup latches of the scan chains are bounded at the core period in modes w and
n, like the other crossings, since their path into another clock exists only
for shift.

Clock trees
-----------

The trees are built in one session at SS with the flow's constraints (mode w,
``scan_en`` free), clock wires estimated on M5 and a skew bound of 20 ps
(``flow/cts.tcl``). The tree builder copies no gate, so the mux keeps its one
merge gate and every branch one clock gate. Then:

* The root net of each tree and the nets of the buffers that it drives (six
  nets) get the trunk rule: double spacing, 0.12 um wide on M4 and M5 and
  0.16 um on M6 and M7, the next widths in the kit's table above the minimum.
* The scan clock is held off in mode w, so one SLVT buffer is put in front of
  the eight clock pins of the mux's scan leg.
* ``clk_core_out``'s port buffer is built as a sink of the core tree, which
  puts its edge a leaf stage after the FFT port flops (35 ps at the tree stage,
  38.9 ps routed in run 10). Since the FFT port is timed against
  ``clk_core_out``, the stage moves the buffer up the tree one driver at a time
  while it is more than 10 ps late, and adds delay buffers ahead of it while it
  is more than 10 ps early. One move brought it from 328 to 289 ps against a
  mean of 289 ps at the flops.
* The stage reads the shift constraints and delays the deframer and
  register-port trees at their roots with BUFx2 until their mean under
  scan_clk is at most 25 ps before the core tree's mean at the FFT port flops
  (a lead of -10 ps and a tolerance of 15 ps). The aim had no lead, as
  derived below, until release 1.1's trees overshot the core tree and put
  scan_clk's insertion in shift at 383.3 ps; release 1.2 stops them 10 ps
  lower, at 372.8 ps (run 17).

The small trees meet scan_clk at their test muxes, some 200 um from the south
pin, while the core tree meets it at the scan leg beside the pin. That net is
no clock net in mode w, which the trees are built in, so the estimate priced it
with the platform's signal wire values (1.7 times M5's resistance). The router
takes it as a clock and lays all but 0.3 um of its 198 um on M6 and M7. The
tree stage now marks it as a clock net before it estimates the shift arrivals.

We measured the run-10 layout under scan_clk at SS, with the tree stage's
database estimated as that stage does it and the routed database with the
sign-off SPEF. Each figure is the tree's mean arrival against the core tree's
mean at the FFT port flops:

===================================  ==============  ====================
Arrivals                             Deframer tree   Register-port tree
===================================  ==============  ====================
Tree stage, scan clock net a signal  +27.8 ps        +22.2 ps
Tree stage, scan clock net on M5     -21.1 ps        -5.7 ps
Routed, extracted                    -20.6 ps        +0.8 ps
===================================  ==============  ====================

The scan clock net alone took 102.4 ps to the deframer mux and 66.8 ps to the
register-port mux in the first estimate, against 46.0 ps and 34.4 ps routed.
Extracted, it has 2.76 kOhm and 27.1 fF, about 14 Ohm and 0.14 fF per um,
where the signal wire values give 32.3 Ohm and 0.17 fF per um and M5 gives
19.3 Ohm.

With that net priced as a clock, each of the three trees comes out 5 to 12 ps
faster routed than estimated, so the trees move together. Against the core
tree the routed small trees land within 6.5 ps of the estimate, and the lead
is 0. The layers do not explain the old lead. The trunk rule covers the
root nets of all three trees, the deframer and register-port delay chains
included, and the nets ahead of each tree's first buffer run on M6 and M7 in
all three.

On the frozen netlist the corrected estimate puts the deframer tree 21 ps
before the core tree with its old six delay buffers, so it now takes a seventh
(about 24 ps). That comes out of the deframer tree's insertion margin against
380 ps.

Repair after the tree (``flow/cts_repair.tcl``), after global routing and on
extracted wires after detailed routing (``flow/route.tcl``) reads modes w, n and
shift as six scenes at SS and FF, so a hold buffer added for one mode is timed
in the others. Hold repair may use the kit's delay cells (HB1xp67 to HB4xp67,
RVT), so that one cell does the work of a string of buffers. The other repairs
keep them out. Ends that hold repair leaves behind get a BUFx2 in front of the
pin, round by round. The margins are 5 ps for setup and 10 ps for hold. The
setup margin covers the router's timer, which read the FFT ready paths about
2 ps better than the sign-off on a trial layout of release 1.2 (run 17).

The cells on the core clock's path through the mux (leg gates, the pll_a
trim, the merge gate's NOR3 and inverter) take the masters that the
duty-cycle design chose (Specification, Duty cycle) before placement and are
marked dont_touch, so that repair and the timing ECO leave them as they are.

The clock check (``scripts/clock_check.tcl``, ``make clock_check``) extracts the
routed database with the kit's rules and measures, one session per corner and
mode, the spread of each clock's arrivals over the register and macro pins of
its tree (the mux's leg flops apart), the latest arrival from the block pin
and the offset of ``clk_core_out``. On the frozen layout, at SS:

==================  ============  ===========  ===========  ==========
Clock, mode         Skew          Insertion    Limit        FF skew
==================  ============  ===========  ===========  ==========
core_clk, w         18.6 ps       307.2 ps     60 / 380 ps  11.2 ps
core_clk, n         18.6 ps       302.8 ps     60 / 380 ps
dfr_clk, w and n    20.6 ps       341.4 ps     60 / 380 ps  12.2 ps
cfg_clk, w and n    16.8 ps       343.5 ps     60 / 380 ps  9.7 ps
three trees, shift  38.5 ps       355.1 ps     60 / 380 ps
==================  ============  ===========  ===========  ==========

``clk_core_out`` lies 38.9 ps after the FFT port flops' mean at SS and 22.8 ps
at FF, against 60 ps. The budget by stage (pin to mux 40 ps, mux 80 ps, trunk
120 ps, gate and branch 80 ps, leaves 60 ps) was read off the trial tree on
the placed database; the built core tree stays under its 380 ps sum with
about 70 ps to spare in w.

Routing and finishing
---------------------

Global routing uses M2 to M7 and must end without overflow (no
``-allow_congestion``). On the frozen layout it used 11.7% of the tracks and
598 mm of wire. Detailed routing ends with no marker, and ASAP7's technology
LEF has no antenna rules, so no antenna repair is done. The final stage places
fillers of all three flavors, counts the router's markers again without
routing (``detailed_route -check_only``), runs ``check_wiring`` and writes the
database, the DEF and the netlist. It runs no extraction, which would drop the
router's patches from the database. KLayout merges the DEF with the kit's cell
layouts into the GDS (``scripts/gds_merge.py``); the two memories have no
layout in the kit and stand as their LEF outlines.

Results
-------

The figures come from ``make flow`` at commit ``997222a`` on the frozen
RTL, on eight threads (15 minutes to GDS), and the project's checks on that
layout. Timing is by the router's timer on extracted wires, with 5% OCV, 10%
on the macros and the setup uncertainty in.

================  =============  ===========  =============  ===========  ==============
Stage             Instances      Utilization  Setup, w SS    Hold, worst  Other
================  =============  ===========  =============  ===========  ==============
Synthesis         74,640 cells                                            16,657 registers
Floorplan                        62.0%                                    core fixed at freeze
Placement                        63%          +15.6 ps                    chains stitched
Trees, repaired                               +2.1 ps        +0.1 ps      six scenes
Routed                           64.2%        +0.8 ps        +2.4 ps      0 markers, 0 overflow
================  =============  ===========  =============  ===========  ==============

Modes n and shift keep over 200 ps of setup slack. The SLVT share is 13.4% of
the standard cells (taps and fillers left out). The sign-off run on this
layout is recorded in ``runs/``.

Flops without a reset
---------------------

Every core_clk flop that holds control state is cleared by the core reset or by
the lane restart, and the core reset drives the restart directly (commit
``264bec3``). Before that change the restart followed the core reset one edge
late, so on the first core_clk edge after ``rst_core_n`` every lane register
kept its value from before the reset. At power-up that let the egress load a
random skid-buffer entry and show ``fft_valid`` and ``fft_symbol`` for one
cycle, which the FFT engine took as a window start (run record, Random start
states of the workload).

The datapath registers below have no reset. Each is loaded before it is read,
or is read only behind a valid bit or a state that is reset. The reasons come
from reading the RTL. The random-start runs exercised them in the workload run
only.

==========================  =================================================  =============================================================
Module                      Register                                           Why its start value is never used
==========================  =================================================  =============================================================
``marshfield_dfe``          ``offer_time``                                     Loaded on every dfr_clk edge, during the reset too. A word is
                                                                               written only behind ``offered``, which is reset.
``dfe_sync`` (plain)        ``first_stage``, ``second_stage``                  Filled within two edges of their clock. The core-side copies
                                                                               are read after the two clocked edges of the core reset, the
                                                                               drop counts after the three-cycle warm-up, the acknowledge
                                                                               after a register-port reset of four cfg_clk cycles or more
                                                                               (Specification, Resets), and the dfr_clk copies once the
                                                                               write side sees the core out of reset, two edges after the
                                                                               core side has cleared its pointer.
``dfe_ingress_fifo``        ``offered_data``                                   Loaded on every dfr_clk edge and written only behind
                                                                               ``offered``.
``dfe_cfg_port``            ``transfer_write``, ``transfer_address``,          Loaded on ``accept``. The core reads them only after
                            ``transfer_wdata``                                 ``transfer_request``, which rises in the next cycle.
``dfe_cfg_port``            ``acknowledge_held``                               Loaded every cycle. An answer also needs the synchronized
                                                                               acknowledge, which is low while the core is in reset.
``dfe_cfg_port``            ``cfg_rdata``                                      Loaded when a transfer is answered. Its start value is on the
                                                                               ``cfg_rdata`` port until the first transfer, where it has no
                                                                               meaning without ``cfg_ack``.
``dfe_registers``           ``access_write``, ``access_address``,              Loaded in CAPTURE and used only in ACCESS, which follows.
                            ``access_wdata``
``dfe_registers``           ``transfer_rdata``                                 Loaded in ACCESS. The port takes it only after the
                                                                               acknowledge that follows.
``dfe_registers``           ``request_entry``                                  Loaded by every CONTROL write that changes the numerology
                                                                               request. A switch arms only while the request differs from
                                                                               ``writer_numerology``, which reset and restart make equal, so
                                                                               such a write always comes first.
``dfe_registers``           ``drop_count``                                     Loaded every cycle. EVENTS ignores it for three cycles after
                                                                               reset.
``dfe_sequencer``           ``reference_time_q``, ``time_distance``,           Loaded every cycle (``start_time`` is held in LOADING only).
                            ``start_time``                                     The lanes take ``start_time`` at ``tau_load``, two cycles or
                                                                               more after every lane is primed.
``dfe_sequencer``           ``ta_data_pin``                                    Loaded every cycle. ``window_offset`` takes it only with
                                                                               ``ta_valid_pin``, which is reset.
``dfe_sequencer``           ``reference_slot_q``, ``slot_distance``,           Loaded every cycle and used only by ``arm``, which needs
                            ``none_slot_end_q``, ``none_slot_end_qq``          ``run``, many cycles after a restart.
``dfe_sequencer``           ``switch_entry``, ``switch_slot``                  Loaded by ``arm`` and read only while ``switch_armed``, which
                                                                               ``arm`` sets and reset and restart clear.
``dfe_lane``                ``word``                                           Loaded every cycle. The decimator takes it only with
                                                                               ``word_valid``.
``dfe_lane``                ``last_time``                                      Loaded on every FIFO read. The spacing counts only with
                                                                               ``seen_sample``, which the core reset clears.
``dfe_halfband``            ``sample_path``, ``sample_i``, ``sample_q``,       Loaded every cycle.
                            ``sample_time``, ``slot_path``
``dfe_halfband``            ``first_outer`` to ``first_sum``,                  Loaded every cycle from the tap lines, which are reset, and
                            ``centre_outer`` to ``centre_sum``,                used only in output slots.
                            ``half_delay``, ``second_outer`` to
                            ``second_sum``
``dfe_halfband``            ``first_time``, ``second_time``                    Shifted with each sample. An output reads the entry of its own
                                                                               centre, which has been written, because outputs need 15
                                                                               inputs (dec 1 and 2) or five stage-one results (dec 4) since
                                                                               the restart.
``dfe_halfband``            ``out_i``, ``out_q``, ``out_time``                 Loaded in output slots. The Farrow takes them only with
                                                                               ``out_valid``, which is reset.
``dfe_farrow``              ``line_i``, ``line_q``, ``line_time``              Shifted on each input. ``primed`` and every use of the line
                                                                               wait for ``fill`` (reset) to count four inputs.
``dfe_phase_accumulator``   ``phase``                                          Loaded by ``tau_load`` before the first decision, which needs
                                                                               ``run``. The ``rst`` port is unused.
``dfe_farrow``              ``mu_first``, ``mu_first_copy``, ``mu_second``,    Loaded on a decision or in the slots of a tick. The output
                            ``mu_second_copy``, ``mu_third``                   takes a product only in slots 9 and 10 of a tick.
``dfe_farrow``              coefficients and their delays, ``horner_first``,   Pipeline registers loaded every cycle.
                            ``horner_second``
``dfe_multiplier``          ``held``, ``delay``                                Pipeline registers loaded every cycle.
``dfe_farrow``              ``out_i``, ``out_q``                               Loaded in slots 9 and 10. The aligner takes them only with
                                                                               ``out_valid``, which is reset.
``dfe_framer``              ``last_first``, ``last_other``                     Loaded every cycle. The first advance after a restart comes
                                                                               several cycles later.
``dfe_aligner``             ``half_frame[1]``                                  Loaded by the first ``switch_now`` after a restart. Writer and
                                                                               reader enter half 1 only after it.
``dfe_aligner``             ``pair_low``, ``staged_word``,                     Loaded with samples. They reach the SRAM or ``committed`` only
                            ``staged_address``, ``staged_bank``,               behind ``staged_pending``, which is reset, and ``pair_low``
                            ``staged_count``                                   only for the odd sample after it.
``dfe_aligner``             ``base``, ``clamp``, ``lag``, ``all_written``,     Loaded every cycle from reset state. ``window_ready`` waits for
                            ``window_start_index``                             ``settle`` (reset) to reach 3, and they are current by then.
``dfe_aligner``             ``sram_address``, ``sram_write_data``              The SRAMs act only on ``sram_enable``, which is reset.
``dfe_aligner``             ``tag_first``, ``tag_odd``, ``tag_pair``,          Loaded every cycle. The egress takes them only with
                            ``tag_bank``, ``upper_sample``, ``out_symbol``,    ``out_valid``, behind ``tag_valid`` and ``upper_valid``, all
                            ``out_data``                                       reset.
``dfe_egress``              ``buffer``                                         Loaded on ``in_valid`` and read only while ``count``, which is
                                                                               reset, is not zero.
``dfe_egress``              ``fft_data``                                       Loaded every cycle and held while no sample waits. Its start
                                                                               value is on the ``fft_data`` port until the first sample,
                                                                               where it has no meaning without ``fft_valid``.
==========================  =================================================  =============================================================

The macro contents (overlap SRAMs and FIFO register files) are read only at
addresses written since the restart, behind the same valid bits.

One case remains open. The egress output flops have a synchronous reset, and
core_clk does not run while ``rst_core_n`` is low, so at power-up
``fft_valid`` and ``fft_symbol`` show their start values until the first
core_clk edge after the release. An FFT engine that holds ``fft_ready`` high
and samples that first edge can take one sample of no meaning. The bench's
engine model samples no edge that follows a clock stop, so no run checks this.
