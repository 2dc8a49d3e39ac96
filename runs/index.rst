Runs
====

Every run is at full size (``LANES`` = 4) on ASAP7. Timing is at SS in mode w
with scan flops, clock gates, 5% OCV on cells and nets, 10% on the macros and
the setup uncertainty in, and wires estimated from the placement. Hold is the
placed figure with ideal clocks. No run has reached global or detailed routing
yet, so overflow is the placement's trial global route and there is no DRC
count.

===  ============================  ===========  ========  =====  ========  ========  =====  ==========================
Run  What                          Stage        WNS (ps)  TNS    Hold      Overflow  DRC    Area
===  ============================  ===========  ========  =====  ========  ========  =====  ==========================
1    first full-size placement     placement    +14.5     0      +29.6 ps  0         none   24,674 um2 cells, 62.9%
2    bench on the first full RTL   RTL bench    n/a       n/a    n/a       n/a       n/a    10 of 11 runs pass
3    placement after port fix      placement    +16.5     0      +29.6 ps  0         none   24,724 um2 cells, 63.1%
4    first mutant check            RTL mutants  n/a       n/a    n/a       n/a       n/a    15 of 30 and 18 of 20 caught
5    mutants after better tests    RTL mutants  n/a       n/a    n/a       n/a       n/a    27 of 30 and 20 of 20 caught
===  ============================  ===========  ========  =====  ========  ========  =====  ==========================

Records of the runs that decided something:

* ``001-first-placement.rst``
* ``002-register-port-reset.rst``
* ``003-placement-after-port-fix.rst``
* ``004-mutants.rst`` (runs 4 and 5)
