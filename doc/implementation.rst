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
57.1 um each.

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
  back, and the sweep is cut into eight runs of 2,026 or 2,027 flops.
* A synchronizer's first stage is moved just ahead of its second stage, and no
  cut falls between them.
* Within a run the deframer and register-port flops go first, so a chain
  changes tree at most twice. Ten lockup latches (DLLx1, on the launching
  flop's clock) sit at the changes.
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
  sign-off helper gives them. Before the tree they count from the clock.
* Every crossing (FIFO pointers, register port handshake, mux select and leg
  enables) and every reset input is bounded by ``set_max_delay
  -ignore_clock_latency`` at one period of the faster clock, with hold cut.
* Outside test the scan clock and scan inputs are held low, so the scan leg's
  synchronizers count as stopped in modes w and n.

``clk_core_out`` is a generated clock on its output port, leaving the tree root
through a BUFx8. The FFT port delays refer to core_clk. To check the phase of
``clk_core_out`` against the FFT port flops, the fft delays would have to be
given against ``clk_core_out`` (``-clock clk_core_out`` and timing against
"pin"), or the offset between the port's arrival and the flops' mean arrival
would have to be bounded in every mode and corner. Neither is done yet.

Clock tree budget
-----------------

The insertion budget from the block pin to any sink is 380 ps at SS, mux
included. The trial tree on the placed database (``make cts_trial``, mode w,
SS, estimated wires, M5 for clock wire values) gives:

=============================  ==========  ==========
Stage                          Budget      Trial
=============================  ==========  ==========
Pin to mux (port, root buffer) 40 ps       29 ps
Mux (leg gate and merge gate)  80 ps       39 ps
Trunk                          120 ps      79 ps
Clock gate and branch          80 ps       58 ps
Leaves                         60 ps       28 ps
Lane 0 egress flop, early      380 ps      233 ps
Lane 0 egress flop, late       380 ps      275 ps
Lane 0 SRAM clock pins, late   380 ps      274 to 279 ps
=============================  ==========  ==========

The stage split is read off the early clock path to the north-east egress flop
of lane 0 (``cts_trial_egress_path.rpt``), and the late figures come from
``cts_trial_latency.rpt``. The tree builder was told not to copy gates, so the
mux keeps its one merge gate. The SRAM clock pins hang on the same tree as the
flops. The trial tree is not repaired, and hold is not repaired in any stage
yet.

Results
-------

These figures come from one run of ``make synth floorplan pdn scan place
cts_trial early-def check_floorplan check_floorplan_cases picture`` on the full
RTL with ``LANES`` = 4 (logs in ``build/synth`` and ``build/layout``), which
took two minutes on eight threads. Timing is at SS in mode w with scan flops,
clock gates, 5% OCV on cells and nets, 10% on the macros and the setup
uncertainty in. Clocks are ideal up to the trial tree, and wires are estimated
from the placement.

================  =============  ===========  ========  ===========  ==============
Stage             Instances      Utilization  WNS       TNS          Other
================  =============  ===========  ========  ===========  ==============
Synthesis         73,112 cells                                       16,237 registers
Floorplan                        62%                                 2,896 taps
Power grid                                                           VDD, VSS connected
Scan                                                                 16,212 flops swapped
Placement         84,378         62.9%        +14.5 ps  0            overflow 0, SLVT 13.0%
Trial tree                                    -2.8 ps   -7.8 ps      hold -23.5 ps
================  =============  ===========  ========  ===========  ==============

Placed timing in the other modes: mode n +234.9 ps, mode shift +529.0 ps, TNS 0
in both. The trial global route ends without overflow (539 mm of wire, the
tightest gcell at 100% of what detailed routing can fill).

The closest paths after placement have about 15 ps left, all in lane 1:

* the FIFO register file's read data (``u_fifo.u_storage``, 240 ps derated
  clock to output) through twelve levels of compare logic into
  ``last_spaced2``;
* the Farrow's I/Q phase bit ``u_farrow.slot[1]`` (fanout 29 after buffering)
  through the coefficient select and a carry chain into ``coefficient_2`` and
  ``coefficient_3``.

After the trial tree, without repair, six ends miss by up to 2.8 ps
(``cts_trial_w.ends`` from ``flow/report_timing.tcl`` with ``TREE=1``): the
Farrow coefficient paths above and the skid counter ``u_egress.count`` of lanes
0 and 3, which takes ``fft_ready`` at 65% of the period from its pin.
