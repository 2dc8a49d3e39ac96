Run 1: first full-size placement
================================

The first synthesis of the whole RTL gave 73,112 cells, 16,237 of them
registers. With taps, port buffers and repair the placed design holds 84,378
instances, close to the planned 80,000, so ``LANES`` stays at the plan's 4.
Nothing was padded or cut to reach the size.

The floorplan stage sized the core from 62% starting utilization on the
measured netlist (scan flops counted at the SDFH area) at 161.57 x 242.46 um.
Placement ended at 62.9% with no overflow in the trial global route.

=================  ===========  ========  =====  ========
Mode               Utilization  WNS (ps)  TNS    SLVT
=================  ===========  ========  =====  ========
w                  62.9%        +14.5     0      13.0%
n                               +234.9    0
shift                           +529.0    0
=================  ===========  ========  =====  ========

The closest paths, about 15 ps from the limit, were the FIFO register file's
read data into the spacing compare (``last_spaced2``) and the Farrow's I/Q
phase bit into the coefficient select, both in lane 1.

A trial clock tree on this database gave SS latencies from ``clk_pll_a`` of
275 ps to the north-east egress flop of lane 0 and 274 to 279 ps to the lane 0
SRAM clock pins, inside the 380 ps budget. After the tree, without repair, six
ends missed by up to 2.8 ps. Hold repair and repair after the tree were not
run.
