Run 3: placement after the register-port fix
============================================

The same flow on the fixed RTL gave 85,669 placed instances, 63.1%
utilization, WNS +16.5 ps and TNS 0 in mode w, SLVT 13.3%. The trial tree
reads 287 ps to the lane 0 egress flop and 290 ps to its first SRAM clock
pin (SS, late).

The floorplan check failed on this database:

::

  CHECK FAIL 1056 scan flops have SE off scan_en

Placement repair had buffered ``scan_en`` with ``CKINVDCx20`` cells, which
the check did not follow as inverters. The check now traces CKINV cells too,
passes on this database, and still refuses its bad case (a rotated SRAM and a
moved pin). The early sign-off run on the placed DEF passes lock, placement,
constrained, exceptions and sdc in all three modes.
