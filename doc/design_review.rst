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
     - the four-state run with ``clk_pll_a`` held low, on the netlist
       (``make four-state``: core_clk rises on the third pll_b edge after the
       release) and, for the planted fault, on the RTL. The two-state powerup
       run does not catch it, since its uncleared flops start at 0.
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
       mode. Its case ``late_trunk`` puts ten buffers after the merge gate and
       is refused (559 ps on the run-10 layout).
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
     - throughput (``FIGURE throughput_w_gsps`` and
       ``FIGURE throughput_n_gsps``, each over at least 10,000 core cycles),
       workload.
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
     - corner_cases, which catches the planted fault. mode_switch and
       numerology check the timing against an analytic input but do not catch
       it.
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
     - corner_cases, which catches the planted fault; mode_switch follows the
       Interface notes (Mode switch sequence) but does not catch it.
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

Third review: common decimation centre
--------------------------------------

The change of the half-band decimator to one centre for every path
(Specification, Half-band decimator) was reviewed twice by working cases
through the requirements and the changed specification alone, once before it
was built (items 1 to 7) and once on the rule as built (items 8 to 17).
Nothing was simulated for either review. The first review read the form in
which each input kept the code that it was given at acceptance. Items 2 and 3
changed the design before it was built, and the bench runs that followed led
to the fallback to shorter paths near a change of spacing, which the second
review read.

.. list-table::
   :header-rows: 1
   :widths: 6 34 7 33 20

   * - Item
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - Entry 0, step from 640 to 320 Msps. The gap between the samples on
       either side of the step is 3 dfr periods, and the Farrow scales mu by
       1/2 for it, so one output lies up to 1 dfr period (0.19 output samples)
       off.
     - high
     - Open. The fix is an exact reciprocal of the gap in the mu path, which
       needs one more pipeline stage ahead of the Horner multipliers, since
       the mu path has about 50 ps of slack in mode w.
     - none. The output has unequally spaced Farrow taps, and the bench
       leaves such transients out of the tone check.
   * - 2
     - Numerology switch W 1 to 2 (and N 0 to 1, W 0 to 2, W 3 to 2, N 3 to
       1). With codes fixed at acceptance, 15 inputs of old codes reach the
       Farrow after the switch, and up to 42 outputs of the new slot are taken
       at mu = 0.
     - high
     - Fixed. The code of a centre is taken from the entry in force when it
       is chosen. The first form failed the numerology run at 0.18 output
       samples.
     - numerology.
   * - 3
     - Entry 0, one spaced-2 input at an odd count inside 640 Msps traffic.
       The dec 4 look-ahead read only x[n-13], so the last dec 4 centre before
       the change could be skipped by parity.
     - medium
     - Fixed. The last dec 4 sample is given when x[n-14] or x[n-13] takes
       another path.
     - no run places a single spaced-2 input on purpose.
   * - 4
     - The mode-switch paragraphs and the timing-offset budget still said that
       entry 0 was not met and that there is no term at the switch.
     - medium
     - Fixed. Both are rewritten from the runs of the built design.
     - this specification.
   * - 5
     - Entry 3 (dec 4 at both rates): at a rate step its centres gave gaps of
       5 to 7 dfr periods, and mu is scaled by 1/4 there.
     - high
     - Fixed for the step by the fallback to shorter paths, which leaves only
       the gap of the step itself. Gaps from dropped words remain under item 10.
     - none for entry 3. No run switches modes on it.
   * - 6
     - The bound of the gap at the step down on entry 0 was stated as 2 dfr
       periods plus one 320 Msps spacing. It is 3 dfr periods.
     - low
     - Fixed in the text.
     - this specification.
   * - 7
     - The first dec 4 output comes from y1 count 5, the sixth y1, and a change
       into dec 4 at an odd centre gives its first sample at the next even
       centre.
     - low
     - Fixed in the text.
     - this specification.
   * - 8
     - Entry 1, step from 640 to 320 Msps with a gap of 3 dfr periods, wider
       than the step of 2.6. Two output times fall in the gap and the Farrow
       gives one output per sample, so the second is taken at mu = 0, up to
       0.37 output samples off (0.14 with an exact mu).
     - high
     - Open. The fix is a second Farrow decision on the same taps, with the
       aligner's free-space margin widened for it.
     - none. The output is a transient of the tone check.
   * - 9
     - A numerology switch to an entry whose step is shorter than the old
       path's period (N 3 to 1, W 0 to 2 and six more pairs) leaves tau behind
       for a few new-slot outputs. They stay inside the 16-sample CP guard only
       if the pipeline spans at most 5 inputs from the last old decision to the
       first centre chosen under the new entry, and the specification does
       not give that span.
     - medium
     - Open. The span is to be derived from the half-band and Farrow schedule,
       and the pairs added to the numerology run.
     - numerology covers W 245.76 to 491.52 Msps and back only.
   * - 10
     - Gaps of 3 and 6 dfr periods also come from numerology switches and from
       dropped words, not only from the step, and a single dropped word on
       entry 2 leaves a gap of 2 against a step of 1.3.
     - medium
     - Text corrected. The mu fix of item 1 covers gaps of 3, 5, 6 and 7.
       Dropped words are a deframer fault and are counted, not corrected.
     - none.
   * - 11
     - The specification said that the half-band keeps the spacing of 15
       inputs, while the fallback reads x[n-25].
     - medium
     - Text corrected. The design keeps 25 spacings (x[n-1] to x[n-25]).
     - this specification.
   * - 12
     - Stage 2 was said to give y2 on odd y1 counts only, which contradicts
       the parity restart of dec 4.
     - medium
     - Text corrected. Stage 2 gives y2 on every y1 from count 5.
     - this specification.
   * - 13
     - The step-down example on entry 1 was from the rule before the
       fallback.
     - low
     - Replaced.
     - this specification.
   * - 14
     - The table gave the filters' group delay where the latency from centre
       to output is now 15 inputs on every path.
     - low
     - Table corrected.
     - this specification.
   * - 15
     - Two rules were given for the first input's spacing after a restart.
     - low
     - Text says that the half-band replaces it with the second input's.
     - this specification.
   * - 16
     - The checks of x[n-25] and x[n-20] were said to start one input late.
     - low
     - Text corrected to input counts 25 and 20, as built.
     - this specification.
   * - 17
     - The rate-step paragraph did not say that entry 2 must be left before a
       switch to N.
     - low
     - Added, with a reference to the mode switch sequence.
     - this specification.

Fourth review: Farrow timing at rate steps and switches
-------------------------------------------------------

Release 1.1 changes the Farrow resampler so that the time of every output is
kept at rate steps, numerology switches and backlogs (Specification, Farrow
resampler): mu from an exact reciprocal of the gap, a decision for every
output time in a gap, an input queue, and decisions that wait for the
aligner's free space. Before it was built, the requirements and the changed
specification sections alone were read by a reviewer who worked cases
through them, without the RTL or the bench. The table keeps each finding, and
the runs that cover the items are those of run 16.

.. list-table::
   :header-rows: 1
   :widths: 6 34 7 33 20

   * - Item
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - Mode W, entry 2, ``fft_ready`` held low until 199 words are dropped.
       The gap of 200 dfr periods reads as -56 in the modulo-256 compare, the
       lane gives no output for 256 periods and leaves the common grid for
       good. Gaps from 16 to 127 keep the grid, but each of their outputs
       costs two cycles without FIFO reads, so more words are dropped behind
       them.
     - medium
     - Not fixed: words are dropped only when the FFT engine holds ready low
       past the FIFO's headroom, which the interface forbids for a working
       receiver. A line now gives at most four outputs, which ends the chain
       of drops, and the Interface notes (FIFO headroom) tell software to
       restart the lanes when DROP shows drops. A 16-bit compare would need
       a 40-bit phase accumulator in the one-cycle loop.
     - numerology-pairs-headroom (drops after held ready, listed as a miss).
   * - 2
     - The mu product was to be formed in one cycle by a 20 by 20 multiplier,
       while each Horner step, 29 by 17, takes two.
     - medium
     - Kept at one stage and timed: the mu path closes in mode w at SS with
       the rest of the layout (run 16). The product is registered, and the
       clamp of the first form was replaced by a reciprocal rounded down,
       which never reaches 1.
     - sign-off slack on the routed layout.
   * - 3
     - Entry 1, step from 320 to 640 Msps. The rule sends centres 213 to 217
       to dec 1, while the example said that 213 to 215 were on dec 2.
     - medium
     - Example corrected to the rule, which the model and the RTL follow.
     - decimation_switch.
   * - 4
     - A step below the input spacing (entry 2 in mode N, or a step of 0)
       makes every decision output, so the line is never done and the lane
       stops reading for good.
     - medium
     - A line gives at most four outputs, the most that a usable entry puts
       in one gap, so such an entry misplaces outputs and drops words but
       never stops a lane. The table's reason for unusable entries was
       corrected.
     - farrow-queue-case (a step of half the input spacing: the lane keeps
       reading and its queue peaks at 6 of 7).
   * - 5
     - Priming was read as letting 5 more words enter the line after it is
       primed, so that T0 could be taken before a lane's last sample and the
       first outputs start with tau below t1.
     - low
     - Does not hold: the lane reads one word at a time while priming and
       stops at the fourth word that gives a sample. Text clarified, and the
       queue added to the restart's clear list.
     - every bench run (start and common grid).
   * - 6
     - W entry 0 to 2 and N entry 3 to 1: the old path's gaps after the switch
       hold up to four outputs each, the lane stops reading for up to 16
       cycles, and a FIFO that holds more than about 57 words at the slot edge
       drops words.
     - low
     - A sample without an output now costs one cycle, the lane reads on
       while the queue holds one sample, and the headroom is stated in the
       Interface notes. A deeper queue would not help, because the Farrow has
       no spare cycles while the lane reads every other cycle. Ready raised at
       50 FIFO words passes every pair; raised at 56 or 57 the FIFOs overflow
       as the lanes resume, with or without a shorter step, which stays listed.
     - numerology-pairs-ready, numerology-pairs-headroom.
   * - 7
     - The order of the deframer's rate change and the core clock switch,
       and the deframer's rate after ``rst_core_n`` in mode W, are not bounded.
     - low
     - Not changed in this release. The mode switch sequence (Interface
       notes) already orders the deframer's rate change after STATUS shows
       the mode.
     - mode_switch.
   * - 8
     - The reset text assumed a core clock pause of 4.1 ns where the mode
       switch can pause it for 7.1 ns, and no rule covers leaving test_mode.
     - low
     - Not changed in release 1.1. Settled in release 1.2 by items 2, 3, 6
       and 7 of the fifth review.
     - see the fifth review.
   * - 9
     - Text had the multipliers take a decision's Q in the cycle after it,
       before the mu stage; the list of four-output switches left out W entry
       3 to entry 2.
     - low
     - Text corrected.
     - this specification.

Fifth review: core clock duty cycle
-----------------------------------

Release 1.2 changes the core clock's path through the mux (Specification,
Duty cycle): a NOR3 and an inverter replace the OR3 merge gate, the pll_a leg
gets an AND3 trim, and the mux cells keep fixed flavors. Before it was built,
the requirements and the changed sections of the specification (clocks,
clock mux, mode switch, duty cycle and resets) alone were read by a reviewer
who worked cases through them at mode switches, test_mode entry and exit,
resets, stopped PLLs and both corners, without the RTL, the constraints or
the bench. Nothing was simulated for the review. The runs named are those of
run 17, but for the netlist runs test-mode, pll-a-stop and pll-b-release,
which release 1.3 added.

.. list-table::
   :header-rows: 1
   :widths: 6 34 7 33 20

   * - Item
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - The requirement's bound cannot be met with any distortion, and the
       trim makes the merge gate's own output about 12 ps short at SS before
       the tree takes it back. No pass figure is stated.
     - high
     - The bound stays as the requirement writes it, and the timed run
       judges every point at 1 fs with exact 709.22 ps clocks. The design
       aims the registers and ``clk_core_out`` at zero, and the figures at
       each point and corner, the merge gate included, stand in the
       pending list.
     - mode-switch-timed (listed miss), duty-stages.
   * - 2
     - At a test_mode exit the core clock pauses for half a scan_clk period
       and four to five pll_b periods (10.4 to 11.8 ns). A 10 ns
       ``rst_dfr_n`` pulse inside it resets the write side, while the read
       side sees no core edge and keeps its pointers.
     - medium
     - Test mode is entered and left with all three resets asserted, each
       held for at least 20 ns after ``test_mode`` changes.
     - test-mode (all three resets across each test_mode change, held 25
       ns after it); test-mode-cases refuses ``rst_dfr_n`` high across the
       exit (DROP and EVENTS unknown). With ``rst_core_n`` held the read
       side is reset too, and no zero-delay run shows this case: all three
       released 5 ns after the exit pass.
   * - 3
     - The pause's steps added up to half an old period and five to six
       new ones, against the formula's four to five.
     - medium
     - The step text was one cycle long: the closed status is seen after
       one to two new cycles (two synchronizer stages from a status that
       changes between edges). The formula and the 7.1 ns bound stand.
     - text, from the RTL's two synchronizers; no run measures the pause.
   * - 4
     - A clock stopped high keeps its gate's latch closed, so the leg
       passes a constant high level that ``rst_core_n`` cannot clear.
     - medium
     - The PLLs and the tester stop their clocks low. PLL A stops only in
       mode N, and PLL B runs at every release of ``rst_core_n``.
     - powerup (``clk_pll_a`` held low); pll-a-stop (PLL A stopped and
       restarted in mode N) and its case (stopped in mode W: core_clk
       stops); pll-b-release and its case (PLL B stopped at the release:
       no core_clk, no acknowledge).
   * - 5
     - select_a was called a scanned flop and an asynchronously cleared
       one, which ASAP7's scan flop cannot be.
     - medium
     - Text corrected: select_a is an asynchronously cleared flop outside
       the chains, as the layout builds it.
     - the scan check (DFFASRHQN cells have no scan twin).
   * - 6
     - ``rst_core_n`` in test mode clears the legs but not the core, whose
       reset is forced released, so the core resumes in its old state.
     - medium
     - Stated. ``rst_core_n`` is asserted in test mode only to leave it.
     - test-mode; test-mode-cases refuses ``rst_core_n`` high across the
       exit (select_a and the core unknown) and released 10 ns before it
       (the scan leg opens beside the pll_b leg).
   * - 7
     - After a shift only the core domain is reset, and the static test
       muxes of dfr_clk and cfg_clk can cut a pulse when ``test_mode``
       changes with their clocks running.
     - medium
     - All three resets across every test_mode change (item 2). The bench's
       corner_cases run still enters and leaves test mode with the core
       running, to check the core clock mux alone.
     - corner_cases (core clock mux); test-mode (counts the pulses that
       the test muxes cut, all inside the resets; their effect cannot be
       seen at zero delay); test-mode-cases refuses ``rst_dfr_n`` or
       ``rst_cfg_n`` high across the exit (unknown DROP, EVENTS, register
       port and core).
   * - 8
     - The test pin of the leg gates was not specified. Tied to
       ``scan_en`` it would open every leg in shift.
     - medium
     - Stated: the test pin of each leg gate is tied low.
     - the routed netlist of run 17, read: each leg gate's SE is on a
       TIELO cell.
   * - 9
     - The shift mode sets no case on the legs, so pll_a and pll_b would
       time the core in shift.
     - medium
     - Holds in the constraints: the shift mode sets both PLL leg enables
       to 0 by case analysis. The mode table now says so.
     - signoff slack in shift.
   * - 10
     - The asynchronous clear at ``rst_core_n`` can cut the pulse under
       way, on ``clk_core_out`` too.
     - low
     - Stated. The FFT engine shares ``rst_core_n``.
     - the specification (Resets).
   * - 11
     - At the first edge after the release the FFT engine can take the
       sample that the port showed before the reset.
     - low
     - Holds as the Interface notes define it: that edge ends the cycle
       under way at the reset, and its sample, the last before the reset,
       is taken if ``fft_ready`` is high. The specification now says so.
     - resets_alone (access in the first cycle after each reset).
   * - 12
     - The words written in the dfr_clk cycles before the write side sees a
       core reset are flushed without being counted.
     - low
     - Stated: at most two a stream at each assertion.
     - the specification (Resets).
   * - 13
     - The estimate table's figures did not reconcile (FF range, release
       1.1's low phases, insertion with or without OCV).
     - low
     - The table now gives the chain figures and the layout's, and
       insertion is the late arrival with OCV from the clock check.
     - duty-designs, duty-stages, clock_check.
   * - 14
     - Shift may start before the core has scan_clk; which reset crosses
       between the FIFO sides; the outcome of a second mode request.
     - low
     - Stated: shift starts 100 ns after ``test_mode`` rises, each side sees
       the other's synchronized domain reset, and the last mode request
       written before a slot edge counts.
     - text.

The reviewer also worked these cases and found them to hold: the trim and the
merge gate switch on one input each and cannot glitch; a change of select_a
after the new leg's status opens cannot open two legs; the 100 ns test_mode
rule covers both directions; every leg flop but a synchronizer's first stage
has its reset value at its input at the release; the trim and the merge gate
lie ahead of every sink and add no skew; the pll_b and scan legs keep phases
of at least 658 ps; the three reset lengths follow from their rule; and the
read side leaves its flush before the first new word.

Sixth review: area recovery of release 1.3
------------------------------------------

Release 1.3 keeps the RTL and changes how it is built (run 19): synthesis may
use the kit's small cell sizes and remove or join registers that are constant
or equal from reset on, and hold repair may use the kit's delay cells. Before
the release layout was built, the requirements, a note of the three measures
and the specification were read by a reviewer who had no part in them and
who hunted for outputs that change at rate steps, mode and numerology
switches, resets, backlogs and timing-advance words, and for hazards of the
measures. The reviewer compared release 1.2's and the trial's netlists, timed
the trial layout (run 19, trial b) in all six scenes and ran the four-state
and scan-shift netlist runs. Random-start netlist runs, the mode-switch run
and the sign-off were not run for the review.

.. list-table::
   :header-rows: 1
   :widths: 6 34 7 33 20

   * - Item
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - Synthesis mapped 107 of the 113 cells of the ``fft_ready[1]`` cone to
       small sizes. On trial b, hold repair left 16 egress data pins for the
       BUFx2 pads, whose 69 ps cost ``count[1]`` its setup in mode w at SS
       (-21.8 ps after the trees). After the timing ECO, mode shift at FF
       missed hold by 4.0 ps on ``read_pointer``.
     - high
     - Repair may use the small sizes, so that it can size those cells and
       change their flavor (trial c), and only the delay cells stay out of
       it. Trial c ends at +11.9 ps setup and +11.7 ps hold at sign-off.
     - run 19, trial c; the release run's slack check.
   * - 2
     - A delay cell costs more setup per ps of hold than a BUFx2 (HB4xp67
       105.8 / 49.7 ps at SS / FF, ratio 2.13, against 1.80), which matters
       on paths that are tight both ways, such as the FFT ready paths.
     - medium
     - Hold repair picks the cell by its own costing, and on trial c it put
       2,713 delay cells and kept BUFx2 for the 1,283 pads. The figure was
       judged by the sign-off slack of the routed layout, not by a count by
       pin class.
     - the release run's slack check.
   * - 3
     - The note of the measures said that repair keeps the small sizes out,
       while the flow's settings let repair use them, and every trial named
       in the note had them out.
     - medium
     - One rule, written in the Implementation notes (Synthesis) and run as
       written: repair may use them, the delay cells stay for hold repair.
     - the release run, from a clean clone.
   * - 4
     - The scan chains now hold 2,696 to 2,697 flops with ten lockup
       latches, while the integration notes gave 2,410 to 2,412 with eleven
       and the specification about 2,000.
     - low
     - The integration notes take the lengths from the release layout's
       chain file, and say that they change with the netlist.
     - scan-shift on the release layout.

The reviewer also checked these and found them to hold: the twenty registers
that went are twelve constant carry-save bits of the Horner multipliers and
eight bits of ``reciprocal_held`` that equal other bits in every table entry,
whose power-up values reach ``fft_data`` only behind valid; every
asynchronously cleared flop of the clock mux and the reset synchronizers and
every synchronizer stage is kept, each first stage driving only its second;
the fixed cells of the clock mux are unchanged; the four-state runs pass on
both netlists; the chains are balanced; ``clk_core_out`` lies within a ps of
the FFT port flops' mean on trial b; and no register of the timing-advance
path changed.


Seventh review: port faults of release 1.4
------------------------------------------

Release 1.4 mends four faults seen at the ports (run 21): a lane disabled in a
window showed a sample twice, the aligner's reader gave one sample every two
cycles, a numerology request in a slot's last symbol switched a slot late, and
FRAME read back unclamped. The reader now takes both samples of each word it
reads, with six credits and a five-entry skid buffer. Before the layout was
signed off, the four RTL changes and the new Specification text were read by a
reviewer who had no part in them. The reviewer worked the credit loop, window
starts on odd and even indices, partial last words, a reader that catches up
with the writer, restarts in each cycle of the read pipeline, the numerology
guard and the clamp through the RTL, and ran a unit bench of the aligner, the
egress, the framer and the SRAM model (about 700 runs with random, bursty and
long-low ``fft_ready``, offsets 0 to 40, FFT sizes 16 to 64 and repeated
switches) and the twelve bench runs. The formal proof, the netlist runs and
the sign-off were not run for the review.

.. list-table::
   :header-rows: 1
   :widths: 6 34 7 33 20

   * - Item
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - With window readiness at two of six credits, a window could start
       while four samples of the previous window still waited in the egress.
       With ``fft_ready`` low, then high for the four cycles before the
       window's first sample, that sample reached the port 285 cycles after
       its start decision in the unit bench (80 late windows in 90 runs), so a
       timing-advance word seven cycles ahead moved a later window.
     - medium
     - Readiness needs three credits, which leave at most three samples
       ahead of the first (commit ``c48a8b2``). The unit bench then showed no
       late window in 98 runs.
     - timing_advance run; the unit bench (review only).
   * - 2
     - The design-review fault patches ``ready_registered`` and
       ``ready_alone_holds`` changed lines of the two-entry egress and no
       longer applied, so the sign-off's fault check could not put DR1 and
       the second review's case 2 back.
     - medium
     - Both patches rebased onto the five-entry egress (commit ``fc92e49``).
     - the sign-off's faults check (ready run).
   * - 3
     - The Specification said that a read takes both samples when they are
       committed and in the window, and left out that it also needs two
       credits.
     - low
     - The Specification (Overlap buffers) names the two credits.
     - text.
   * - 4
     - The Specification still spoke of three restart cycles, which are four
       after a lane-enable change, and the implementation notes' table of
       flops without a reset named the old guard flops and missed
       ``tag_pair``, ``upper_sample`` and ``upper_valid``.
     - low
     - Both texts corrected.
     - text.

The reviewer also checked these and found them to hold: the egress never held
more than six samples and the credits stayed within 0 to 6 with no deadlock,
with up to 36 samples taken back to back; a window's first read always had
two credits; odd and even starts, 16-sample windows, a partial last word, an
even start with one committed sample and the window's last single sample; a
lane whose enable falls gets four clocked reset edges, no window starts or is
counted in the change cycle, and the FIFO read is blocked through it; no
combinational loop; the guard keeps every compared slot number current and
covers the one tick that could come before the target reaches the lanes; and
the clamp gives the same entries as before.
