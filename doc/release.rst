Release 1.0
===========

Release 1.0 of ``marshfield_dfe`` is the routed four-lane block that ``make
flow`` builds at the release commit, with its hand-off views. The release run
(run 15, ``runs/015-release.rst``) was made from a clean clone with an empty
build folder.

What is released
----------------

* The RTL, testbench, constraints by mode and the flow scripts at the release
  commit. The layout is rebuilt by ``make flow`` (synthesis, floorplan, grid,
  scan, placement, clock trees, routing, timing ECO, fillers, GDS merge), and
  the rebuild at eight threads gives the same DEF in a clean clone.
* The hand-off views that ``make handoff`` builds into ``build/handoff/``:
  database, DEF, GDS, routed and simulation netlists, SPEF at SS, TT and FF,
  stand-alone SDC for modes w, n and shift, the LEF abstract, nine Liberty
  models (w, n, shift at SS, TT, FF) and the pin order. The text views are
  also committed under ``views/``. What each was checked against is in the
  Integration notes (Hand-off views).

Verdicts of the release run
---------------------------

.. list-table::
   :header-rows: 1

   * - Command
     - Verdict
   * - ``make signoff`` (commit ``3d8b55b``), which builds the views first
     - SIGNOFF PASS: 30 checks passed, rebuilt (14 of 14) among them; lock,
       frozen, antenna and levels not applicable. The project's own checks are
       in the run record, and the timed mode-switch run fails as listed.
   * - ``make handoff``
     - every view built, nothing left to rebuild after ``make signoff``
   * - ``signoff run signoff/marshfield_dfe.toml --release`` (commit ``61b81e3``)
     - SIGNOFF PASS: 30 checks passed, rebuilt (14 of 14), crossings, faults (8 of 8) and record (22 of 22) among them; lock, frozen, antenna and levels not applicable (52 minutes)

The commits after the release commit move the aligner proof's bad cases to
``tests/cases/formal/``, since ``make test`` had taken them as equivalence
cases, and list the new steps in ``tools/README.rst``. They change no design,
flow or sign-off file.

What stays open
---------------

Each is listed in ``signoff/pending`` with its figure.

* Rate-step transients: outputs with unequally spaced Farrow taps are left out
  of the tone check, and some can lie up to 0.19 (entry 0) and 0.37 (entry 1)
  output samples off, by reasoning.
* A numerology switch from W entry 0 to 2 or N entry 3 to 1 while the lane
  drains a FIFO backlog at the slot end puts outputs behind t1 past the CP
  guard, and window 0 of the new slot is up to 0.70 output samples off
  (``make numerology-pairs-backlog``). At the deframer's rates every pair
  passes.
* The timed mode-switch run (SDF, 1 fs) finds the steady low phases of pll_a
  under half a period, from the duty-cycle distortion of the merge gate and the
  tree, 307.3 ps at ``clk_core_out`` at SS and 336.0 ps at FF. No phase at a
  switch is shorter than the steady ones, and the bad case is refused.
* Mutant 27 survives. A property proof shows that the value it changes is never
  read.
