Run 19: where the area is, and the area recovery of release 1.3
================================================================

Release 1.2's netlist starts placement at 72.0% on release 1.0's outline,
which was fixed from 62% on the frozen netlist. Reaching 62% again on the same
core (39,462 um2, one point is 394.6 um2) means about 3,950 um2 less of
standard cells, a quarter of them. The function is locked: every output is
compared with release 1.2's model bit for bit, so a measure that moves an
output bit is out. This run finds where the area is, decides the measures on
that table and tries them on full layouts.

Area by unit and kind
---------------------

``make area-table`` synthesizes the frozen netlist and releases 1.0, 1.1 and
1.2 from their own commits with their own scripts, lays release 1.2 out
again, and tables every netlist by unit and by kind (``scripts/area_table.py``
and ``scripts/area_report.py``). Registers and macros go to their unit by
name. Other cells go to the unit of the nearest register or macro that they
feed, by a walk back from the register and macro inputs, so the split of
combinational logic between units is an approximation. Kinds are exact. The
starting utilization of a synthesized netlist is computed as the floorplan
measures it: the cells, every DFFHQN at its SDFH's area, the 6,844 taps of the
fixed core (199.6 um2) and the macros. For release 1.2 that gives 71.96%
against 71.96% from the layout's scan DEF. The macros (12,172.2 um2, 30.8
points of every figure) are the LEF outlines of models with typical-only
views.

.. include:: 019-area-table.inc

The sum row is the starting utilization for a synthesized column and the
routed utilization (cells, taps and macros, no fillers) for a routed one.
Release 1.2's routed column is run 18's layout. The release 1.3 columns come
from the committed synthesis and flow (run 20): 1,947 um2 less at synthesis
(12,505 against 14,452 um2), 1,971 um2 less routed (15,245 against 17,216),
with 4,287 hold cells against 5,338 and 9,325 repair cells against 6,784,
since repair sizes up some of the small cells.

Between the frozen netlist and release 1.2 the start grew by 3,931 um2 (9.96
points). Nearly all of it came with two functional fixes, commit ``a4477ba``
of release 1.0 ("one centre for every path") and commit ``9ad646a`` of release
1.1 ("exact mu, repeated decisions and an input queue"). The ten largest
growths by unit and kind, 9.91 points together:

=====================================================  ======  ======  ==========================================
Unit and kind                                          um2     Points  Cause
=====================================================  ======  ======  ==========================================
Half-band decimator, flops                             +992.8  2.52    stage-one tap lines of 21 taps (were 11),
                                                                       time line of 18, second stage-one filter
                                                                       around x[n-15] (a4477ba)
Farrow, flops                                          +815.2  2.07    seven-entry input queue, held mu operands
                                                                       and product, early coefficients (9ad646a)
Half-band decimator, muxes and complex gates           +492.7  1.25    the centre filter's tap select and the
                                                                       reset and load of the added taps
Farrow, muxes and complex gates                        +376.9  0.96    queue entries that load or shift, the head
                                                                       select
Farrow, multiplier and adder logic                     +333.1  0.84    the 21 x 21 mu multiplier
Half-band decimator, multiplier and adder logic        +252.9  0.64    the centre filter's pre-adds and sum
Farrow, buffers and inverters                          +225.1  0.57    fan-out of the queue and the decision loop
Farrow, other logic                                    +183.8  0.47    the reciprocal table, queue count, line
                                                                       decisions
Half-band decimator, buffers and inverters             +164.1  0.42    fan-out of the longer tap lines
Half-band decimator, other logic                       +73.6   0.19    the path choice near a change of spacing
=====================================================  ======  ======  ==========================================

Flops with their scan swap, hold multiplexer and output inverter cost about
0.52 um2 each, and release 1.2 has 21,621 of them: more than half of the
standard-cell area is storage that the function needs. Of release 1.2's
synthesized cells, the Farrow (6,018 um2) and the half-band decimators (5,645
um2) hold four fifths. The four Farrow multipliers alone hold 2,894 um2 (the
21 x 21 mu multiplier 608, the three Horner multipliers 729 to 762 each).

Synthesis settings on the same RTL
----------------------------------

Each row is a synthesis of release 1.2's RTL with one change of
``tools/synth.tcl`` (area with the macros, as synthesis reports it).

==============================================  =========  ========  ==============================
Setting                                         Area       Cells     Start (layout where laid out)
==============================================  =========  ========  ==============================
release 1.2                                     26,377.1   102,276   72.0%
goal area                                       26,377.1   102,276   same netlist
effort high, more forms, either polarity        26,377.1   102,276   same netlist (with the two rows
                                                                     below)
registers free (default policy)                 26,007.4   92,827    about 71.1%
clock gating of register enables                26,000.0   97,966    about 71.0%
small sizes (xp, x1p)                           24,677.2   91,459    67.7%
small sizes and registers free                  24,397.3   88,340    66.9%
the two and clock gating                        24,363.5   88,776    about 66.8%
==============================================  =========  ========  ==============================

The area goal builds the balanced netlist as well and keeps the smaller one,
which was the balanced one. No unit of this design can take an area goal of
its own in one flat synthesis, and the units without a critical path (FIFO,
registers, register port, sequencer, egress, clock mux) hold only 1,100 um2.

Measures
--------

Decided on the tables, each with its saving and its risk to setup in mode w
at SS:

1. Small sizes in synthesis. The kit's flow keeps the xp and x1p sizes out to
   ease congestion. Here they take 1,700 um2 (4.3 points), mostly on the
   hold multiplexers and the adders. Risk: weak cells on the FFT ready paths,
   which have 248 ps inside the block.
2. Registers free. Synthesis may remove registers that are constant from
   reset on and join registers that are equal from reset on. About 300 um2
   more with measure 1 (0.8 points). It removed twelve constant bits of the
   Horner multipliers' carry-save registers and joined eight bits of the
   reciprocal register that equal other bits in every table entry. No
   timing risk. The equivalence check proves the netlist against the RTL
   with free registers (``EQUIVALENT (exit 0)``), and so do the sign-off's
   rtl and equiv checks.
3. Hold repair with the kit's delay cells. Release 1.2's layout held 5,338
   hold buffers (436 um2), 2,965 of them in front of scan inputs. With the
   HB1xp67 to HB4xp67 cells free to hold repair only, one cell replaces a
   string of buffers. Risk: a delay cell costs about 15% more setup per ps of
   hold than a BUFx2 on a path that is tight both ways, such as the FFT ready
   paths.

Tried and not built:

* Clock gating of register enables by synthesis: 919 gates for 5,259 bits,
  only 34 um2 on top of measures 1 and 2, because the small sizes already
  make the hold multiplexers cheap. The gates would sit behind the lane and
  aligner gates, a second gate level that the clock plan does not allow, and
  their test enables come out tied low, which would stop those flops in
  shift.
* The mu multiplier as one 20 x 10 array used over two cycles (ticks are at
  least two cycles apart): about 140 um2 (0.35 points), with the reciprocal's
  lead subtraction moved in front of the array in the tick cycle. Signed by
  unsigned Horner and mu multipliers: about 0.2 points. Both change the
  multipliers' carry-save registers, whose equivalence is a multiplier miter
  that the equivalence check cannot be expected to close, and both stay well
  below the gap.
* Removing the tap lines' synchronous clear: the clear values reach dec 2
  outputs in the first 20 inputs after a restart, so they are part of the
  function.
* The path-equalizing taps and the second stage-one filter of ``a4477ba``, or
  a delay line of stage-one results in their place: the delay line would hold
  480 flops a lane, more than what it replaces.

Trial layouts
-------------

Each trial is ``make flow`` at eight or six threads from a clean build, on the
synthesis of measures 1 and 2. Timing is by the router's timer in mode w at SS
unless marked sign-off.

=====================================  ============  =======  ========  =========  ======================
Trial                                  Start         Placed   Trees     Routed     Note
=====================================  ============  =======  ========  =========  ======================
release 1.2 (run 18)                   72.0%         73%      -14.8     +5.9       sign-off +9.1 / +10.1
a: small sizes only                    67.7%         70%      stopped   stopped    placement +19.0
b: measures 1 and 2, repair as 1.2     66.9%         69%      -21.8     -15.7      FFT ready paths
c: b, repair with small sizes, HB      66.9%         68%      +7.3      +5.5       sign-off +11.9 / +11.7
=====================================  ============  =======  ========  =========  ======================

Trial b failed on the FFT ready paths (``fft_ready`` to the egress count and
data flops). Synthesis had mapped most of that cone to small sizes, and
functions such as OAI221 and AOI211 exist only in them, so a repair that kept
the small sizes out could neither size those cells nor move them to SLVT:
"The repair is taken back (WNS -57.493 ...): timed in full, it ended worse
than it began." Trial c lets repair use the small sizes and keeps only the HB
delay cells for hold repair. Its trees came out at +7.3 ps, and the
sign-off's slack check on its routed layout passed, 63 of 63 items, at +11.9
ps setup and +11.7 ps hold. It placed 4,001 hold cells (2,301 HB1xp67, 412
larger HB cells, 1,283 BUFx2 pads) where release 1.2 placed 5,338 buffers.

The sign-off's electrical check failed on trial c's ``scan_out`` ports, which
had no port buffer. Synthesis had chosen HB1xp67 as the ports' buffer, and
the scan stitch replaces a port buffer only if it is a BUF. Synthesis now
keeps the delay cells out too, and gives BUFx2 there.

A fresh review of the measures (design review, sixth table) worked trial b
through: the shift-mode hold misses at FF on the FFT ready paths after the
timing ECO, the cost of delay cells on those paths, the chain lengths, and
the registers that went. Its first two findings were cured by trial c.

Trial d: a fence for the shared units
-------------------------------------

The specification's floorplan had put the register port, register file and
sequencer in the south band, while release 1.2's layout left them to the
placer, which put them mid-die. Trial d held them, with the clock muxes and
reset synchronizers, in an exclusive region of the band (``odb`` region and
group, sized from their cell area at half fill, centred on their south pins
above an eight-row channel for the port and clock pin buffers), on release
1.2's netlist and flow, against release 1.2 rebuilt in the same clone. The
two timing-advance pin registers stayed at the east edge: inside the fence,
their input path (35% of the period inside the block, like ``fft_ready``) kept
+5.8 ps after the trees, against +40.0 ps at the pins. The placer keeps every
other cell out of a region whatever its type, so a soft guide was not
available. Figures in mode w at SS, by the router's timer:

======================================  ===============  ===============
Figure                                  Release 1.2      Fenced band
======================================  ===============  ===============
Sequencer to lanes, placed / routed     +22.7 / +14.4    +31.4 / +28.0
Lanes to sequencer, routed              +79.6            +82.4
Register file to lanes, routed          +89.9            +107.2
Timing-advance pins, placed / routed    +119.5 / +10.7   +93.1 / +11.8
cfg_clk paths, routed                   +380.6           +380.4
Block, placed / routed / after the ECO  +8.5 / +5.87 /   +22.1 / +0.75 /
                                        +5.84            +0.76
Hold, routed                            +3.09            +8.53
Routed wire                             528 mm           547 mm
Skew of the three trees in shift        33.1 ps          50.4 ps
Insertion core / cfg                    369.3 / 368.6    369.3 / 373.5
======================================  ===============  ===============

The fence helped the shared units' own paths, which had slack either way, and
cost the block 5.1 ps of routed setup on ``fft_ready[0]`` into lane 0's
egress at the north-east corner (the placer pulled lane logic south towards
the band, 3.7% more wire), and 17 ps of skew between the trees in shift. It
was not kept. In release 1.3's layout, unfenced, the clock mux sits at the
south pins (y 3 to 6 um), the register port at y 4 to 64 um (median 28), the
register file at y 43 to 74 um and the sequencer at y 51 to 98 um (medians,
x 67 to 82 um), with the timing-advance pin registers at the east edge. The
specification's floorplan now says so.

What stays open
---------------

The three measures take the start from 72.0% to about 67%, not to 62%. The
limiting units are the half-band decimators and the Farrow, whose storage and
multipliers came with the functional fixes of releases 1.0 and 1.1 and are
needed bit for bit. The starting utilization stays listed
(``starting_utilization``) with the figure of the release run.
