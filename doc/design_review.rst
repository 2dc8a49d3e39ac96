Design review
=============

The design review worked concrete cases through the architecture plan
against the requirements, and each finding below comes with the case that
fails. The plan was then fixed, and where the design went further than the
plan's fix the row says so. The last column names the testbench run or flow
check that covers the item.
This table records what covers each item, and the results stand with the
runs.

.. list-table::
   :header-rows: 1
   :widths: 6 34 7 33 20

   * - Item
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR1
     - Lane 0 shows sample k and the engine drops ``fft_ready`` in the same
       cycle. With ready only registered, the output flops load k+1 at that
       edge, k is never taken, and the window is one sample short.
     - high
     - ``fft_ready`` drives the load enable of the lane's 34 output flops
       through one buffer tree, with the flops at the east edge. A registered
       copy stops the two-entry skid buffer.
     - ready, checking every window sample against the model. The
       ready path in signoff run --early (constraints), and its slack in the
       sign-off timing on the routed database.
   * - DR2
     - A slot-edge switch from decimation 1 to 2 puts a half-band stage into
       the path. Its delay of 5 inputs leaves a step of 0.08 to 0.46 sample
       after whole-sample correction, against the 1/64-sample target.
     - high
     - The plan added a table of group delays to the carried phase. The
       design carries absolute time instead. Each sample keeps its deframer
       timestamp through the decimator, and the Farrow step is the output
       period in dfr_clk periods, so nothing is corrected at a switch
       (Specification, Timing-offset carry).
     - mode_switch and numerology, comparing output positions with an
       analytic input to 1/64 sample.
   * - DR3
     - The mux select was a cfg_clk register cleared by ``rst_cfg_n``. A
       cfg-only reset under mode W traffic moves the core to 737.28 MHz
       mid-slot and every FIFO overflows in about 0.24 us. Clearing it to
       pll_a instead deadlocks an FR1-only power-up.
     - high
     - select_a is a core_clk flop in the sequencer, cleared asynchronously
       by ``rst_core_n`` to pll_b. A mode request is applied at a slot edge.
     - resets_alone (``rst_cfg_n`` alone under mode W traffic, no sample lost,
       core_clk period unchanged) and powerup.
   * - DR4
     - At an FR1-only power-up ``clk_pll_a`` does not toggle, so a leg flop
       with a synchronous reset or none stays unknown and core_clk never
       starts.
     - high
     - The leg flops and their synchronizers have an asynchronous clear from
       ``rst_core_n``, are not scanned, and are listed with that reason.
     - powerup, and the four-state netlist run with ``clk_pll_a`` held low
       (``make four-state``: core_clk rises on the third pll_b edge after the
       release).
   * - DR5
     - Pin buffer, pll_a leg gate, merge gate and a separate scan mux cost
       180 to 215 ps before the trunk, and the far sinks land at 440 to 515 ps
       against 380 ps.
     - high
     - scan_clk is the third leg of the glitch-free mux, with one merge gate,
       one clock-gate level per branch, SLVT clock cells, an M7 trunk on a
       double-width rule and a budget per stage.
     - trial clock tree on the placed database, then the clock check
       (``make clock_check``) on every routed database, at SS and FF in every
       mode.
   * - DR6
     - In mode N, streams on even and odd dfr_clk cycles put lane 1's window
       start two core cycles after lane 0's. A word 7 cycles before lane 1's
       window is 5 before lane 0's, so the lanes move different symbols.
     - medium
     - The plan picked one symbol against the earliest lane's deadline. The
       design starts every window in all lanes in the same cycle and
       broadcasts the offset with the start, which also settles second-review
       case 5.
     - timing_advance, with the streams skewed by 0 to 3 dfr_clk cycles and
       the word swept across the deadline.
   * - DR7
     - At 640 Msps per stream a sustained run offers 2.56 Gsps in W and
       1.28 Gsps in N, so a correct design would read as missing 2.82 and
       1.47 Gsps.
     - medium
     - The figures are the lane capacity, counted as samples taken from the
       four FIFOs per nanosecond while every FIFO holds data. The power
       workload is a separate run at the specified periods.
     - throughput_w and throughput_n (``FIGURE throughput_w_gsps`` and
       ``FIGURE throughput_n_gsps``, at least 10,000 core cycles), workload.
   * - DR8
     - core_clk pauses for several ns across a W to N switch, so an FFT
       engine on pll_a or pll_b repeats or loses a sample.
     - medium
     - ``clk_core_out`` forwards core_clk from a sink of the core tree at
       the east edge, balanced with the FFT port flops.
     - mode_switch, with the FFT-side model clocked from ``clk_core_out``,
       counting samples and timing-advance words, and the 40,000-cycle
       netlist run (``make mode-switch-netlist``).
   * - DR9
     - The pll_a and pll_b leg-to-leg synchronizers were not listed as
       crossings in modes w and n, and the leg flops had no clock in shift.
     - medium
     - The leg crossings are bounded like every other crossing, and the shift
       constraints also create pll_a and pll_b.
     - signoff run --early (constraints).
   * - DR10
     - M6 and M8 both run horizontally, so straps on M5, M6, M8 and M9 never
       join M6 to M8 and the rails cannot reach the M9 pins.
     - medium
     - Vertical M7 straps with a stated share of the M7 tracks, and via arrays
       at the cut pitch of the kit's spacing rules.
     - check_power_grid after the grid stage, on both supplies, and the
       sign-off grid and IR checks on the routed database.
   * - DR11
     - Two chains per lane stripe give six chains with 3 lanes and four with
       2, against eight.
     - low
     - Eight chains stitched by location over the whole core, for any lane
       count.
     - scan chain stitching (``flow/scan_stitch.tcl``) and the scan shift
       simulation through all eight chains (``make scan-shift``).

Second review
-------------

A second review found five more cases by reading the plan and the
requirements, and nothing was run for it. Every case held for the plan. Cases
1, 2, 3 and 5 are fixed in the design, and case 4 is open until the clock tree
is built.

.. list-table::
   :header-rows: 1
   :widths: 6 38 36 20

   * - Case
     - What held
     - Outcome
     - Covered by
   * - 1
     - The plan's carry added old delay minus new delay, which has the wrong
       sign, and kept the phase when the sample period doubled.
     - Fixed. Time is carried as timestamps through the decimator and the
       step is held in dfr_clk periods, so there is no delay arithmetic at a
       switch and no rescale at a spacing change.
     - mode_switch and numerology against an analytic input.
   * - 2
     - Ready alone held all 34 output flops, so after reset an engine that
       waits for valid before raising ready never saw valid.
     - Fixed. The egress loads when ``fft_ready`` is high or ``fft_valid`` is
       low, and a registered copy of that term stops the skid buffer.
     - ready, including an engine that raises ready only after valid.
   * - 3
     - Nothing tied the deframer's change between 640 and 320 Msps to the
       core clock and ratio change, so either order lost samples or used the
       wrong ratio.
     - Fixed. Spacing is read per sample from the timestamps, W to N waits
       until every lane reads spaced-2 samples, and software moves the
       deframer to 640 Msps only after STATUS shows mode W.
     - mode_switch, following the Interface notes (Mode switch sequence).
   * - 4
     - ``clk_core_out`` leaves the tree root while the FFT port flops are
       clocked after trunk, gate and leaves, and no check related the two.
     - Fixed. ``clk_core_out`` is a sink of the core tree, and its arrival
       must lie within 60 ps of the FFT port flops' in modes w and n at SS and
       FF (Specification, Clocks, clock mux and mode switch).
     - the clock check (``make clock_check``) on the routed database.
   * - 5
     - With lanes skewed by two cycles and the earliest lane's deadline, a
       word 7 cycles before lane 1's window moved the next symbol.
     - Fixed. Each window starts in all lanes in the same cycle, and the
       deadline counts from that start.
     - timing_advance with skewed lanes.
