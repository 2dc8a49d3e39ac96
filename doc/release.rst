Release 1.0
===========

Release 1.0 of ``marshfield_dfe`` is the routed four-lane block that ``make
flow`` builds at the release commit, with its hand-off views. The release run
(run 13, ``runs/013-release.rst``) was made from a clean clone with an empty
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
   * - ``make signoff SIGNOFF_ARGS=--record`` (commit ``08525c6``)
     - SIGNOFF FAIL: crossings (FFT port paths not yet named) and rebuilt
       (views not yet built); 27 checks passed. The project's own checks are
       in the run record.
   * - ``make handoff``
     - every view built, exit 0
   * - ``signoff run signoff/marshfield_dfe.toml --release`` (commit ``cd11ab4``)
     - SIGNOFF PASS: 30 checks passed, rebuilt, crossings, faults (8 of 8) and
       record among them; lock, frozen, antenna and levels not applicable

What stays open
---------------

Each is listed in ``signoff/pending`` with its figure.

* Rate-step transients: outputs with unequally spaced Farrow taps are left out
  of the tone check, and some can lie up to 0.19 (entry 0) and 0.37 (entry 1)
  output samples off, by reasoning.
* A numerology switch to a shorter step keeps tau behind for a few outputs,
  and the pipeline span that keeps them inside the CP guard is not derived.
* The timed mode-switch run (SDF, 1 fs) finds the steady low phases of pll_a
  under half a period, from the duty-cycle distortion of the merge gate and the
  tree, 307.3 ps at ``clk_core_out`` at SS and 336.0 ps at FF, while no phase at a switch is shorter than the steady ones and the bad case is refused.
* The timing model's ``fft_`` port slacks lie up to 18 ps from flat timing in
  modes w and n.
* Mutant 27 survives, and by reasoning changes no output.
