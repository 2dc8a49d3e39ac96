Runs
====

Every run is at full size (``LANES`` = 4) on ASAP7. Timing is at SS in mode w
with scan flops, clock gates, 5% OCV on cells and nets, 10% on the macros and
the setup uncertainty in. Up to run 5 wires are estimated from the placement,
hold is the placed figure with ideal clocks and overflow is the placement's
trial global route. From run 6 on, the figures are those of the routed layout
on extracted wires: WNS in mode w at SS, hold the worst of modes w, n and shift
at SS and FF, DRC the router's markers.

===  ============================  ===========  ========  =====  ========  ========  =====  ==========================
Run  What                          Stage        WNS (ps)  TNS    Hold      Overflow  DRC    Area
===  ============================  ===========  ========  =====  ========  ========  =====  ==========================
1    first full-size placement     placement    +14.5     0      +29.6 ps  0         none   24,674 um2 cells, 62.9%
2    bench on the first full RTL   RTL bench    n/a       n/a    n/a       n/a       n/a    10 of 11 runs pass
3    placement after port fix      placement    +16.5     0      +29.6 ps  0         none   24,724 um2 cells, 63.1%
4    first mutant check            RTL mutants  n/a       n/a    n/a       n/a       n/a    15 of 30 and 18 of 20 caught
5    mutants after better tests    RTL mutants  n/a       n/a    n/a       n/a       n/a    27 of 30 and 20 of 20 caught
6    first detailed route          routed       +1.4      0      +10.5 ps  0         4      router flow, before fixes
7    stitched netlist checks       placement    n/a       n/a    n/a       n/a       n/a    1 of 8 chains shift
8    first whole sign-off          sign-off     +10.6     0      +9.6 ps   0         0      19 checks pass, 7 fail
9    trees under scan_clk          routed       +0.8      0      +2.4 ps   0         0      shift trees 169 to 38.5 ps
10   sign-off on frozen layout     sign-off     +6.7      0      +6.9 ps   0         0      SIGNOFF PASS, 64.2%
11   decimation switch on entry 0  RTL bench    n/a       n/a    n/a       n/a       n/a    1.37 -> 0.00063 samples
12   random start states           simulation   n/a       n/a    n/a       n/a       n/a    9 of 40 -> 0 of 40 fail
13   release candidate             sign-off     +2.8      0      +9.5 ps   0         0      SIGNOFF PASS, 69.5%
14   timing model against flat     hand-off     n/a       n/a    n/a       n/a       n/a    FFT port gap 33.6 -> 1.5 ps
15   release 1.0                   sign-off     +2.8      0      +9.5 ps   0         0      SIGNOFF PASS, 69.5%
16   release 1.1, Farrow timing    sign-off     +10.2     0      +7.4 ps   0         0      SIGNOFF PASS, 74.8%
17a  duty cycle, trial 1 (L trim)  sign-off     +10.2     0      +9.2 ps   0         0      sinks 347.2 ps at SS
17b  duty cycle, trial 2 (SL)      sign-off     -0.06     -0.06  +10.8 ps  0         0      slack miss, sinks 350.0 ps
17c  duty cycle, trial 3 (margin)  sign-off     +9.1      0      +10.1 ps  0         0      the release 1.2 layout
18   release 1.2, duty cycle       sign-off     +9.1      0      +10.1 ps  0         0      SIGNOFF PASS, 75.0%
19a  area: small sizes             placement    +19.0     0      n/a       n/a       n/a    start 67.7%, placed 70%
19b  area: small sizes, registers  routed       -15.7     n/a    +0.6 ps   1         0      start 66.9%, FFT ready paths
19c  area: b, repair free, HB      sign-off     +11.9     0      +11.7 ps  1         0      start 66.9%, slack only
19d  shared units fenced (1.2)     routed       +0.75     0      +8.5 ps   n/a       0      not kept, 74.9%
20   release 1.3, area recovery    sign-off     +7.7      0      +7.0 ps   1         0      SIGNOFF PASS, 70.0%
21a  port faults, two credits      sign-off     +9.2      0      +7.1 ps   n/a       0      slack only, not kept
21   release 1.4, port faults      sign-off     +6.2      0      +9.5 ps   0         0      SIGNOFF PASS, 70.4%
===  ============================  ===========  ========  =====  ========  ========  =====  ==========================

Records of the runs that decided something:

* ``001-first-placement.rst``
* ``002-register-port-reset.rst``
* ``003-placement-after-port-fix.rst``
* ``004-mutants.rst`` (runs 4 and 5)
* ``006-first-route.rst``
* ``007-scan-stitch.rst``
* ``008-first-whole-signoff.rst``
* ``009-shift-trees.rst``
* ``010-frozen-signoff.rst``
* ``011-decimation-switch.rst``
* ``012-start-state.rst``
* ``013-release.rst``
* ``014-timing-model.rst``
* ``015-release.rst``
* ``016-release-1-1.rst``
* ``017-duty-cycle.rst`` (runs 17a to 17c)
* ``018-release-1-2.rst``
* ``019-area-recovery.rst`` (runs 19a to 19d)
* ``020-release-1-3.rst``
* ``021-release-1-4.rst`` (runs 21a and 21)

``signoff.csv`` holds the main figures of the last recorded sign-off run
(``signoff run --record``), which the sign-off command compares later runs with.
