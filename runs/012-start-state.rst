Run 12: random start states of the workload
===========================================

Run 8's layout had once failed the netlist simulation of the workload run from
a random start state, with WINDOWS read as 52 where lane 0 had taken 53
windows. Run 10 passed all its netlist runs and the cause was left open. We ran
the workload from 40 random start states on the RTL and on both routed
netlists, in Verilator with ``+verilator+rand+reset+2`` as the sign-off does,
and on the RTL also in the simulator with the design alone in two states.

The failure was not where run 10's record put it. The sign-off's stored report
of run 8 shows the workload passing from all three random starts and from all
ones, and run 8's own netlist binary passes again from start 3. It fails from
other starts, on run 10's netlist and on the RTL as well:

.. code-block:: text

   run workload, seed 1
   NOTE 7151.074 ns: epoch 1: 208 windows and 5760 samples compared over 4 lanes, 3878 words in lane 0, T0 194, clean
   ERROR 7448.010 ns: WINDOWS reads 52, lane 0 took 53 first samples
   BENCH FAIL (1 errors, 0 in the scoreboard)

Cause
-----

The lanes are reset by ``restart`` from the sequencer, which was
``restart_count != 0``. The core reset loads ``restart_count`` with 3, but on
the first core_clk edge after ``rst_core_n`` is released the count still holds
its value from before. When that value is 0 the lanes are not reset on that
edge, although ``core_reset`` is high. At power-up the egress then loads its
random skid-buffer state, and ``fft_valid`` and ``fft_symbol`` are high for one
cycle. The bench's FFT engine takes the sample, and lane 0 counts a window
that the sequencer never started. From the second edge on the restart clears
the lanes, so the scoreboard sees nothing and only the WINDOWS compare at the
end of the run fails. A probe in the bench on run 10's netlist, start 4:

.. code-block:: text

   PROBE release edge 1 at 53.792: fft_valid=0111 fft_symbol=0101 fft_ready=1111
   PROBE sym0 1 at 54.470
   PROBE release edge 2 at 55.148: fft_valid=0000 fft_symbol=0000 fft_ready=1111
   PROBE end windows=52 sym0=53

The start state only decides whether the count is 0 and whether lane 0's
buffer shows a first sample. After a reset in mid-run the count is 0 unless a
restart was in flight, so the same edge moves the lanes on by one cycle. The powerup run shows it on
the RTL from a zero start (``fft_valid=1111 fft_symbol=1111`` after the first
edge that follows its second ``rst_core_n``), and it passed because nothing
compared the windows there. This breaks the Specification (Resets), which has
``fft_valid`` low from the first core_clk edge after the release.

Fix
---

The core reset now drives the restart directly,
``restart = reset | (restart_count != 0)`` in ``dfe_sequencer``
(commit ``264bec3``), so every lane register takes its reset on the first
edge. We also wrote a bench check that ``fft_valid`` is low after each of the
first four core_clk edges that follow a release of ``rst_core_n``. It fails the
powerup run on the RTL of ``30b2e07`` and passes every run on the fixed RTL. It
is not yet in the bench, so today only a random start that reaches lane 0's
symbol catches the fault.

Runs
----

Start N is ``+verilator+seed+N``. Which starts fail depends on the binary,
because the draws follow the order of the variables. A passing start read
WINDOWS equal to lane 0's count, which was 52 in every probe run. The probe
was bound into the bench for these runs and is not kept in the repository.

===========================  ====================  =============  ================================
Design                       Binary                Starts failed  Failing starts
===========================  ====================  =============  ================================
RTL ``30b2e07``              sign-off bench        9 of 40        4, 7, 14, 16, 17, 25, 29, 30, 38
RTL ``30b2e07``              with probe            8 of 40        4, 7, 16, 17, 25, 29, 30, 38
RTL ``30b2e07`` and fix      with probe            0 of 40
RTL ``56fbd68``              with probe            0 of 40
Run 8 netlist                sign-off gatesim      7 of 40        4, 17, 18, 23, 33, 37, 39
Run 10 netlist               sign-off gatesim      4 of 40        4, 5, 15, 30
Run 10 netlist               with probe            4 of 40        4, 5, 15, 30
Working tree at ``56fbd68``  ``make start-state``  0 of 40
Same, restart reverted       ``make start-state``  6 of 40        4, 7, 17, 25, 29, 30
===========================  ====================  =============  ================================

Every failing start read WINDOWS as 52 with 53 windows in lane 0, and in
every probe run the failing starts were exactly those with a lane 0 symbol
taken after the first edge (at 52.566 ns when the core started on pll_a,
54.470 ns on pll_b).

In the simulator, with the design alone drawn in two states from seeds 1 to
24, the RTL of ``30b2e07`` passed from all 24 starts. Two of them (8 and 21) had
``restart_count`` at 0 and showed ``fft_valid`` high after the first edge, but
with lane 0's ``fft_symbol`` low, which the bench does not count. Two netlist
runs of run 10 in the simulator (starts 4 and 8) passed, and took 15 and 17
minutes, so the 40-start netlist sweeps were made in Verilator only.

The RTL runs are repeated with::

    make -f scripts/start_state.mk start-state START_STATES=40

which builds the bench from ``rtl/`` in Verilator and fails if any start
fails. ``START_RTL_DIR`` points it at another copy of the RTL. The netlist runs
used the sign-off's gatesim binary with another seed::

    build/signoff/marshfield_dfe/gatesim/final/obj/bench +verilator+seed+1 +test=workload +seed=1 \
        +period_ns=0.709 +verilator+rand+reset+2 +verilator+seed+4

The proposed bench check was run on the twelve runs of ``30b2e07``, where
powerup fails with ``fft_valid 1111 after core_clk edge 1 from the release of
rst_core_n``, and on the twelve runs of ``56fbd68`` and 20 random starts of
its workload, which all pass.

Not run or still open
---------------------

* Run 8's layout was not rebuilt, because its stored netlist binary shows the
  failure. Its start numbers cannot be matched to the record of run 10.
* The fixed RTL has no routed netlist yet, so no netlist run from random
  starts has been made on it.
* The random starts on a netlist are not scripted. We built the bench in
  Verilator on the run 10 netlist with the kit's cell models, the own models
  of the flop and clock gate and the L and SL wrappers (14 minutes). All 18
  starts run with the bench of ``30b2e07``, and the one run with today's,
  failed in the scoreboard on lane 0's first sample, at 84 s a run. That build does not reproduce
  the sign-off's netlist run, and we did not find why, so the netlist figures
  above come from the sign-off's own binaries only.
* At power-up ``fft_valid`` and ``fft_symbol`` hold their start values until
  the first core_clk edge, since their reset is synchronous and the clock is
  stopped. An engine that samples that edge with ``fft_ready`` high can take
  one sample of no meaning. The bench's engine model takes no sample on the
  first edge after a clock stop, so no run checks it.
* In the RTL runs ``select_a`` is cleared by a falling ``rst_core_n``, which
  a two-state start at 0 never gives. In 14 of the 40 Verilator starts and 12
  of the 24 in the simulator the core then began on pll_a until the first
  core_clk edge. No netlist start did, because the flop model clears on the
  level, as the cell does.
* The random starts cover the workload run only.
