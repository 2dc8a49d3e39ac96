Run 17: the core clock's duty cycle
===================================

Release 1.1 signed off, but the timed mode-switch run found every steady low
phase of pll_a under half a pll_a period (354.61 ps): 326.2 ps at the merge
gate, 307.2 ps at ``clk_core_out`` and 311 to 316 ps at the watched sinks at
SS, 336.1 ps at ``clk_core_out`` at FF. Its new layout also put scan_clk's
insertion in shift at 383.3 ps against 380. This run records where the
distortion came from, the designs that were worked out, and the three trial
layouts that chose the built one.

Cause, stage by stage
---------------------

``make duty-stages`` walks the routed layout back from the merge gate,
``clk_core_out`` and the timed run's sinks to ``clk_pll_a`` and gives every
cell's change of the high phase, from the timer in the same setup as the
timed run's SDF (the layout, the sign-off's SPEF, the sign-off constraints'
drivers, loads and derates). On the release 1.1 layout it reads 324.6 ps low
at the merge gate, 304.6 ps at ``clk_core_out`` and 308.6 to 313.4 ps at the
sinks at SS, within 3 ps of the timed run. The stages, in ps of high phase
added:

=========================================== ============ ======= =======
Stage (release 1.1)                         Cell         SS      FF
=========================================== ============ ======= =======
pin wire, from the modem's BUFx8            wire         -0.8    -0.2
pin buffer of the tree builder              BUFx16f SL   +2.4    +0.7
pll_a leg gate                              ICGx3 L      +1.4    +0.1
merge gate                                  OR3x4 SL     +27.0   +13.7
core tree root                              BUFx16f SL   +4.9    +2.9
trunk and branch buffers to clk_core_out    6 buffers    +12.6   +2.5
port buffer of clk_core_out                 BUFx8 SL     +2.3    +0.2
lane gate, on the way to far_flop           ICGx8DC L    +1.5    +0.8
branch and leaf buffers to far_flop         4 buffers    +7.0    +5.6
=========================================== ============ ======= =======

The OR3 gives more than half. It is a NOR3 and an inverter in one cell, and
the internal NOR3 rises through three PMOS devices in series, so the cell's
output falls about 27 ps later than it rises at SS. Every buffer adds 1 to 5
ps more at SS, because on ASAP7 each output rises more slowly than it falls.
The flow had also resized the RTL's OR3x1 R and ICGx1 R to OR3x4 SL and ICGx3
L in repair, so the cells of the clock path were chosen by no one.

Designs
-------

``make duty-designs`` times each candidate chain from ``clk_pll_a`` to the
core tree's root buffer alone at SS and FF, with the wire loads of the release
1.1 layout. The figures below add the tree's share on that layout (11 to 16 ps
at the sinks, 20 ps at ``clk_core_out`` at SS, 6 to 9 ps at FF), in ps of
high phase above half a period, and the insertion against release 1.1 at SS:

=========================================== ============= ============= ==========
Design                                      Left at SS    Left at FF    Insertion
=========================================== ============= ============= ==========
Release 1.1, OR3x4 SL merge (timed run)     +39 to +47    +18 to +22    0
(a) NOR3x2 SL and INVx6 SL merge            +11 to +20    +4 to +7      +6
(a2) Inverted legs into a NAND3x1 SL merge  -10 to -1     -4 to -1      +42
(b) OR3 kept, two AND4x2 R in the pll_a leg -14 to -5     -8 to -4      +110
(c) OR3 kept, BUFx6f SL tree                +35 to +41    +16 to +21    +10
Chosen: (a) and an AND3x1 trim              -4 to +5      -3 to +1      +38 to +46
=========================================== ============= ============= ==========

(b) breaks the insertion limit (328 ps in run 16, so 438 ps), (c) leaves the
merge gate and can take only a third off the tree's share, because the tree
builder takes buffers alone and every buffer adds, and (a2) costs every leg
42 ps, the scan leg included, whose insertion was already over the limit.
The chosen design is (a) for every leg and a trim cell in the pll_a leg
alone. Inverter pairs in the tree did no better than buffers (+4.6 to +5.4 ps
a pair at 20 fF against +3.2 to +7.4 for a buffer).

Trial layouts
-------------

Each trial is ``make flow`` at eight threads from the committed files of its
time, with the duty cycle estimated at the tree stage (``duty-stages`` on the
tree's database with placement parasitics, within 0.5 ps of the routed SPEF on
release 1.1's layout), then the sign-off's slack and electrical checks and the
clock check on the routed layout.

================================ ============ ============ ============ ============
Figure                           Trial 1      Trial 2      Trial 3      Release 1.1
================================ ============ ============ ============ ============
Trim                             AND3x1 L, A  AND3x1 SL, C AND3x1 SL, C none
Repair's setup margin            0            0            5 ps         0
Merge gate, shortest phase, SS   338.8        343.2 (t)    343.3 (t)    326.2 (t)
Sinks, shortest phase, SS        347.2        350.0 (t)    350.4 (t)    311.0 (t)
clk_core_out, shortest, SS       350.1        349.3 (t)    348.9 (t)    307.2 (t)
Merge gate, shortest phase, FF   345.7        348.8 (t)    348.9 (t)    341.2 (t)
Sinks, shortest phase, FF        353.4        354.2 (t)    354.0 (t)    333.5 (t)
clk_core_out, shortest, FF       354.2        354.4 (t)    354.1 (t)    336.1 (t)
Setup, sign-off, w SS            +10.2        -0.06        +9.1         +10.2
Hold, sign-off                   +9.2         +10.8        +10.1        +7.4
Insertion core_clk w, SS         350.9        359.2        369.3        328.4
Insertion scan_clk shift, SS     336.8        353.3        372.8        383.3
================================ ============ ============ ============ ============

Phases marked (t) come from the timed mode-switch run at 1 fs, the others
from the tree-stage estimate. Trial 1's trim took too much at SS: the lane
gates' branches added less than the estimate assumed, and the registers'
shortest high phase was 347.2 ps. The trim moved to the SL flavor with the
clock on pin C, the weakest of the AND3 inputs, which centred the sinks: in
trial 2's timed run every watched sink lies between 350.0 and 359.2 ps at SS
and between 354.2 and 355.0 ps at FF, ``clk_core_out`` at 349.3 / 359.9 ps at
SS and 354.4 / 354.8 ps at FF. The merge gate's own output keeps the trim's
share, 343.2 ps high at SS and 348.8 ps at FF, because the trim sits ahead of
it in the leg. The trim cannot sit after the merge gate, where it would add
about 40 ps to the scan clock's insertion.

Trial 2 missed setup at sign-off by 0.06 ps on ``fft_ready[2]`` into the
egress (every cell on the path already SLVT), where the router's timer read
+1.65 ps. Its synthesis differed from release 1.1's only in the mux cells, but
gave 1,800 more cells and a different placement. Trial 3 gives repair a 5 ps
setup margin for the difference between the two timers, and signs off its
slack at +9.1 ps setup and +10.1 ps hold, with every insertion under 380 ps
and the duty cycle of trial 2. Its layout is the one that ``make flow``
builds at the release commit (the DEF of a clean clone is byte-equal), and
run 18 is its release run:

.. code-block:: text

   PHASE clk_core_out high: steady 42113 phases, shortest 360.309 ps   (SS)
   PHASE clk_core_out low:  steady 42112 phases, shortest 348.911 ps   (SS)
   PHASE ungated_far low:   shortest 350.406 ps; the other sinks 353.2 to 355.8 ps   (SS)
   PHASE merge high:        shortest 343.342 ps   (SS), 348.904 ps (FF)
   PHASE clk_core_out:      354.126 ps high, 355.094 ps low   (FF)
   sinks at FF:             354.010 to 355.210 ps

What was not done
-----------------

* No phase reaches 354.61 ps at every point, and none can while any stage
  distorts. The merge gate's output stays the furthest off, by the trim's
  share.
* The tree's share differs by up to 8 ps at SS between gated and ungated
  sinks, which no trim in the leg can remove.
