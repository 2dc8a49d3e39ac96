Specification
=============

Marshfield-DFE is the receive digital front end of the NR handset modem. It
sits between the RF deframer and the FFT engine. Each antenna stream of 24-bit
complex samples is decimated by 1, 2 or 4, resampled by a cubic Farrow
interpolator to the FFT rate of the current numerology, stripped of its cyclic
prefix and placed into FFT windows of 16-bit I and Q. The block runs in two rate
modes on one routed ASAP7 database: mode W with the core on pll_a at 1.41 GHz,
and mode N with the core on pll_b at 737.28 MHz, so that PLL A can be stopped
in FR1-only operation.

The top level ``marshfield_dfe`` is flat. The lane count ``LANES`` is its only
sizing parameter (planned 4, accepted 2 to 4). Ports and registers are given
in the Interface notes. Every sample carries the time at which the deframer
delivered it, counted in dfr_clk cycles, and all timing in the data path is
worked out from these timestamps.

Units
-----

==================== ============================== ========== ======================= ===============================================
Unit                 Module                         Count      Clock                   Job
==================== ============================== ========== ======================= ===============================================
Ingress FIFO         ``dfe_ingress_fifo``           per lane   dfr_clk, core_clk       two-clock FIFO on one 64x64 register file
Half-band decimator  ``dfe_halfband``               per lane   core_clk (lane gate)    two 11-tap stages, decimation 1, 2 or 4
Farrow resampler     ``dfe_farrow``                 per lane   core_clk (lane gate)    cubic interpolation in Horner form
Phase accumulator    ``dfe_phase_accumulator``      per lane   core_clk (lane gate)    32-bit output time, one-cycle update
Multiplier           ``dfe_multiplier``             3 per lane core_clk (lane gate)    29 by 16 bit, two's complement, pipelined
Window aligner       ``dfe_aligner``                per lane   core_clk (aligner gate) CP removal, windows, four 256x64 SRAMs
Egress               ``dfe_egress``                 per lane   core_clk                FFT port flops and five-entry skid buffer
Lane                 ``dfe_lane``                   per lane   core_clk                FIFO read side and the units above
Sequencer            ``dfe_sequencer``              1          core_clk                start, switches, window start, timing advance
Register port        ``dfe_cfg_port``               1          cfg_clk                 four-phase port, handshake into the core
Registers            ``dfe_registers``              1          core_clk                control, numerology table, status, counters
Clock mux            ``dfe_clock_mux``              1          pll_a, pll_b, scan_clk  three-leg glitch-free switch, one merge gate
==================== ============================== ========== ======================= ===============================================

Every kit cell and macro is instantiated behind a wrapper: ``dfe_clock_gate``,
``dfe_clock_or``, ``dfe_gate_status`` (falling-edge status of a mux leg),
``dfe_sync`` (two stages, with or without asynchronous clear),
``dfe_reset_sync``, ``dfe_sram_256x64``, ``dfe_regfile_64x64`` and
``dfe_test_clock_mux``. The write sides of the FIFOs, the common timestamp
counter and the drop counters sit with the deframer pins on dfr_clk. We keep
our own behavioural models of both macros, because the kit's register-file
model has the wrong ports and its SRAM model ORs writes.

Rates and capacity
------------------

A lane accepts at most one FIFO word every two core cycles. I and Q share
each arithmetic unit on alternate cycles, and unit interfaces carry I and Q
side by side with one valid strobe. The lane capacity is therefore half the
core frequency:

* mode W: 1410 MHz / 2 = 705 Msps per lane, 4 x 705 = 2.82 Gsps for four lanes
* mode N: 737.28 MHz / 2 = 368.64 Msps per lane, 4 x 368.64 = 1.47 Gsps

The deframer delivers 640 Msps per stream in mode W (a sample in every
dfr_clk cycle) and 320 Msps in mode N (at most every other cycle). It cannot
offer the capacity, so the throughput figures are measured as samples taken
from the four FIFOs per nanosecond while every FIFO holds data (the
throughput run). The drain margin of a FIFO is the capacity over the arrival
rate:

* mode W: 705 - 640 = 65 Msps, 10.2 %
* mode N: 368.64 - 320 = 48.64 Msps, 15.2 %

A full FIFO (64 words) drains in 64 / 65 Msps = 985 ns in W and
64 / 48.64 Msps = 1.32 us in N. A lane that stops reading overflows an empty
FIFO after 64 x 1.5625 ns = 100 ns in W and 200 ns in N. The core clock pause
at a mode switch (Clock mux) is at most 7.14 ns, which is 5 words at 640 Msps.

Downstream of the FIFO the rate only falls. In steady traffic the Farrow
gives at most one output per post-decimation sample, and its decisions are at
least two cycles apart in every case (Farrow resampler), so the aligner writes
at most one sample every two cycles. Its SRAMs take one 64-bit word (two samples) per write slot
and give one word per read slot, each slot every other cycle, so both the
writer and the reader have twice the rate the Farrow can deliver.

Ingress FIFO
------------

A single 16-bit timestamp counter counts dfr_clk cycles for all lanes. In
every dfr_clk cycle in which ``dfr_valid[s]`` is high, lane s is offered the
64-bit word {I[23:0], Q[23:0], timestamp[15:0]} (I in bits 63:40, Q in 39:16).
It is written when the FIFO is not full and both of its sides are out of
reset. Otherwise it is dropped. Drops are counted in an 8-bit wrapping
counter kept in Gray code on dfr_clk, except while the write side itself is in
reset.

The storage is one ``dfe_regfile_64x64`` of 64 entries, read data one cycle
after the read enable. Pointers are 7-bit Gray codes crossed by two-stage
synchronizers in each direction. The lane reads a word only when the FIFO is
not empty, the lane is running or priming and not restarting, the aligner's
free space is at least 48 samples (Overlap buffers) and the Farrow's input
queue holds fewer than two samples (Farrow resampler).

The spacing of sample n is ts(n) - ts(n-1) modulo 2^16. A sample is spaced 2
if its spacing is 2 or more, and spaced 1 otherwise. The first sample after a
restart counts as spaced 1 unless the lane has seen an earlier one.

Half-band decimator
-------------------

Both stages run on every input, and the decimation setting only chooses which
output goes on to the Farrow. Each stage is the maximally flat 11-tap
half-band filter

   h = [3, 0, -25, 0, 150, 256, 150, 0, -25, 0, 3] / 512

with unit gain at DC and a zero at the Nyquist frequency. Stage 1 works on
each component (24-bit signed, taps cleared at restart):

::

   acc = 3*(x[n] + x[n-10]) - 25*(x[n-2] + x[n-8]) + 150*(x[n-4] + x[n-6]) + 256*x[n-5]
   y1  = sat24((acc + 256) >>> 9)

The absolute taps sum to 612, so ``acc`` stays within 612 x 2^23 and needs 34
bits signed.
``>>>`` is an arithmetic shift and ``sat24`` clamps to [-2^23, 2^23 - 1].
Inputs are counted from 0 at restart. Stage 1 gives y1 on odd counts from 5
on, once its centre tap x[n-5] holds a sample, and the time of y1 is the
timestamp of that tap. Stage 2 is identical and runs on the y1 sequence,
numbered from 0 at the first y1. It gives y2 on every y1 from y1 count 5 on,
with the time of its centre tap y1[m-5].

===== =========== ============================ =====================================
Code  Decimation  Farrow input                 Leaves with (centre to output)
===== =========== ============================ =====================================
0     1           c1 = x[n-15], every input    input n, 15 inputs (23.4 ns at 640 Msps)
1     2           y1 of centre x[n-15]         input n, 15 inputs
2, 3  4           y2 of centre y1[m-5]         input n, 15 inputs
===== =========== ============================ =====================================

The group delay of the filters (5 inputs for stage 1, 15 for both stages)
enters no arithmetic, because each post-decimation sample carries the
timestamp of its centre tap. At 320 Msps the delays double in time. The first outputs of a path see cleared older taps. They are
warm-up values, and deterministic.

Decimation 1 takes the centre tap of stage 1 instead of bypassing the stages.
This departs from the architecture plan (Units and data flow), which bypasses
them. Every path leaves with the input x[n-15], and its sample carries the time
of x[n-15], so the three paths share one centre and post-decimation samples
leave in the order of their inputs. Dec 4 reaches x[n-15] through its two
stages. For dec 1 and dec 2 the stage-1 tap line is 10 taps longer (21 taps),
and a second stage-1 filter works on the taps around x[n-15]. This costs 10
taps of I, Q and time and one filter per lane.

The path of a sample is the code of its centre x[n-15]. The code is the
current numerology entry's ``dec_w`` if that input is spaced 1 and ``dec_n`` if
it is spaced 2, taken when the centre is chosen. The spacing is found per
sample from the timestamps, so the decimation follows the deframer's rate
change wherever it falls (second review, case 3). The half-band keeps the
spacing of each of the last 25 inputs for this. It replaces the spacing of the
first input after a restart with that of the second, because the first one's
own spacing reaches back across the restart (the lane counts that input as
spaced 1 when it has seen none before). Dec 4 can give a sample only on odd
counts, where stage 2 has a new y1, and only from y1 count 5 on (the sixth
y1), so its centres are the even counts. It takes every other one of them,
with its parity restarting at a path change.

A filter whose taps span a change of spacing gives its sample a time that is
not its centre's, because the taps on one side lie twice as far apart. Near a
change of spacing a centre therefore falls back to a shorter path:

* dec 4 becomes dec 2 when x[n-5] or x[n-25] is spaced unlike the centre,
  since stage 2 reads inputs x[n-30] to x[n],
* dec 2 (given or fallen back) becomes dec 1 when x[n-10] or x[n-20] is spaced
  unlike the centre, since stage 1 reads x[n-20] to x[n-10].

A sample on the dec 1 path is the input itself, so its time is exact. Around a
rate step the lane therefore passes up to 10 unfiltered inputs to the Farrow,
and signal above the new band aliases into those few outputs instead of moving
their time. The checks of x[n-25] and x[n-20] start from input count 25 and 20
after a restart.

The parity of dec 2 and dec 4 restarts at every path change. The first sample
on a path is given at once, the following ones alternate as usual, and the
last one before a change is given regardless of parity. Whether the next
centre changes path is known from the spacings already in the tap line (the
paths of x[n-14] for dec 2, and of x[n-14] and x[n-13] for dec 4, each with the
fallback). A change into dec 4 at an odd
centre gives its first sample at the next even centre. With entry 1, for
example, at a step from 320 to 640 Msps (inputs 204, 206, ..., 212, 213, 214,
and so on), the centres 213 to 217 fall back to dec 1, because x[n-20] is
still spaced 2, and 218 is the first on dec 2, so the samples are 212, 213,
214, 215, 216, 217, 218, 220 and so on. Centre times 297 to 304 (dec 2, the last 640 Msps input at 304) and then 306,
308 (dec 1) give 297, 299, 300, 301, 302, 303, 304 and 306 at a step down,
since the centres from 300 on fall back to dec 1.

Because the old and the new path share the centre at every change, the gap
between two post-decimation samples is at most the longer of the two paths'
periods. At a rate step the centres on either side fall back to dec 1, so the
gap across the step is the step itself, 2 or 3 dfr periods from 640 to
320 Msps and 1 or 2 from 320 to 640 Msps. A change into dec 4 gives no pause.

The first design took dec 1 and dec 2 at once from the centre x[n-5], stopped
dec 4 when x[n-5] took the new code, and gave each input its code at
acceptance. Its dec 4 centre was then 10 inputs older, which left a gap of 12
or 13 dfr periods at the step from 640 to 320 Msps on entry 0, so tau fell
behind t1 and the timing offset was not held across that mode switch. A
common centre with codes fixed at acceptance was tried next, and it failed the
numerology run, because 15 inputs of old codes then reached the Farrow after
the switch and their spacing was wider than the new step. Taking the code when
the centre is chosen puts the new decimation on every sample after the
Farrow's last old output. With the common centre alone, samples whose filter
taps spanned the step were still off by up to 0.020 output samples on entry 0,
1.25 times the limit, which the fallback to shorter paths removes.

Every output whose four Farrow taps are unequally spaced is a transient in
value, because the cubic kernel assumes equal spacing, and near a rate step
the dec 1 fallback also lets signal above the new band alias into a few
outputs. Its time is exact all the same: the Farrow takes mu from an exact
reciprocal of the gap t2 - t1 and decides again on the same taps for every
output time that a gap holds (Farrow resampler). The bench therefore checks
the time of every output, and leaves only these value transients out of its
tone check, with their count in the log.

The first release scaled mu by the power of two nearest below the gap and
gave at most one output per post-decimation sample. A gap of 3 dfr periods at
a step from 640 to 320 Msps was then scaled wrongly (up to 0.19 output
samples off on entry 0), and on entry 1 (step 2.6 dfr periods) the same gap
holds two output times, of which the second was taken at mu = 0 (up to 0.37
output samples off).

A numerology switch changes the entry in the cycle after the Farrow has
decided the last output of the old slot. Every centre chosen after that takes
its path from the new entry. Centres chosen before it keep their old path, and
some of them reach the Farrow after the decision. An input reaches the Farrow
10 cycles after it enters the half-band (9 to the half-band's output and one
to the decision), and the lane reads its FIFO at most every other cycle, so up
to 5 inputs after the decision's newest tap are still chosen under the old
entry (4 at the deframer's rates, 5 while the lane drains a FIFO backlog).
Where the new step is shorter than the old path's period (W from entry 0 to
entry 2, N from entry 3 to entry 1), a gap of the old path holds up to four
output times of the new slot. The Farrow decides once for each of them on the
same taps, so the grid carries on exactly, whatever the FIFO's fill. The old
path's samples only narrow the band of the first outputs of the new slot,
which lie in the 16 samples that the CP clamp keeps out of the windows
(Framing, CP removal and windows).

The first release took one output per sample, so tau fell behind t1 for a few
outputs of the new slot. At the deframer's rates the last such output was at
new-slot index 15, but after a backlog it reached index 18 and 19 and window 0
of the new slot started up to 0.70 output samples off. Changing the entry for
the centres already in flight would need the half-band to recompute them,
while repeated decisions keep the old centres and place every output time on
them, so we took the second.

Farrow resampler
----------------

The Farrow holds four post-decimation samples p0 (oldest) to p3 with times t0
to t3, and interpolates between p1 (mu = 0) and p2 (mu = 1) with the cubic
Keys kernel (a = -1/2). It evaluates twice the result in Horner form:

::

   c3 = -p0 + 3*p1 - 3*p2 + p3          27 bits
   c2 = 2*p0 - 5*p1 + 4*p2 - p3         28 bits
   c1 = p2 - p0                         25 bits
   c0 = 2*p1                            25 bits
   h  = c3
   h  = ((h * mu + 2^15) >>> 16) + c2
   h  = ((h * mu + 2^15) >>> 16) + c1
   h  = ((h * mu + 2^15) >>> 16) + c0   29 bits, h = 2y in input LSBs
   out = sat16((h + 2^8) >>> 9)         y / 256, rounded half up

mu is 16 bits unsigned (mu / 65536). The three multipliers take h as 29 bits
signed and mu zero-extended to 17 bits, and each Horner step takes two
pipeline stages at 709 ps. The multiplier is the usual two's-complement array
of Booth or Baugh-Wooley partial products reduced by a Dadda tree and a final
adder (Orlov and Tsilker, "Computer Organization", chapter 7, section
"Speeding up integer multiplication"). The architecture plan sizes it at about
26 by 16 bits. The design uses 29 by 16, because h reaches 29 bits with 24-bit
inputs. I and Q share the multipliers on alternate cycles. The output leaves
12 cycles after the decision, in order.

The phase accumulator holds ``tau``, the time of the next output, as a 32-bit
unsigned Q8.24 number in dfr_clk periods. Its integer bits 31:24 compare with
timestamp bits 7:0, so every compare is modulo 256 dfr periods. ``step`` is
the output sample period in dfr_clk periods, also Q8.24. The Farrow decides on
its tap line until every output time before t2 is taken:

::

   d2 = tau - (t2 << 24)                signed 32 bits
   if d2 < 0:
       d1  = tau - (t1 << 24)
       g   = (t2 - t1) mod 256          gap in dfr periods, 0 taken as 256
       m   = 0 if d1 < 0, 0xFFFFF if d1 >= 16 << 24, else d1[27:8]     Q4.16
       mu  = m[15:0] if g = 1, else ((m * r) >> 20)[15:0]
             with r = floor(2^20 / min(g, 16))
       tau = tau + step                 output one sample
       decide again on the same taps
   else:
       the line is done, and the next sample may enter

The compare, add and reload mux form the only loop in the lane, and they
close in one cycle. A decision that outputs gives a one-cycle ``tick`` to the
framer. mu is formed in the cycle after its decision, from the registered
``m`` and ``r`` by one 20 by 20 unsigned multiplier, one pipeline stage ahead
of the Horner multipliers. The truncations of m, r and the product each take
less than 2^-16 off d1 / g, so mu is below d1 / g by less than 3 x 2^-16 and
the product never reaches 1. That is at most 1.4 x 10^-4 output samples in the
widest gap that the design makes (below). A gap of one dfr period takes m
itself, since its reciprocal does not fit 20 bits. d1 is negative only if a
lane started with tau below its t1, which the start rule excludes. Gaps wider
than the mode's spacing come from dropped words or from a mode N stream that
pauses, and outputs whose taps span one are not held to the output grid. A
gap of 16 dfr periods or more takes mu = d1 / 16, clamped.

Samples from the half-band enter the tap line through a seven-entry input
queue. A sample enters the line, from the queue or straight from the half-band
when the queue is empty, in a cycle in which the line is done or the lane is
not running. A running lane decides in every cycle in which its line is
primed and not done, except the cycle after a decision that output. In that
cycle the multipliers start on that decision's I, the coefficients of its Q
are formed, and the Farrow compares the advanced tau with t2. If tau has then
reached t2, the line is done in that same cycle and the next sample may enter,
so an output costs no extra cycle. Otherwise the Farrow decides again one cycle
later. A decision that does not output makes the line done in its own cycle,
and the next sample may enter in it. Decisions also wait while the aligner's
free space is under 48 (Overlap buffers). A line gives at most four outputs,
the most that a usable entry puts in one gap (below). An entry whose step is
shorter than its input spacing, which software must not use (Numerology
table), therefore costs at most eight cycles a sample and never holds a lane
on one line. Its tau falls behind t1, and its outputs are misplaced.

A decision that outputs is therefore at least two cycles after the one before,
as the shared multipliers require, and a sample that gives one output takes
the two cycles that the lane's read cadence allows. Every further output time
in the same gap costs two cycles, and the queue takes the samples that arrive
meanwhile. A sample without an output costs one cycle, so the queue drains
whenever an entry gives fewer outputs than samples. The lane reads no FIFO
word while the queue holds two samples or more. Once the second sample is
queued, the words already read still arrive: at most 5, because an input
reaches the Farrow 11 cycles after its read enable and reads are two cycles
apart. Seven entries therefore never overflow. In steady traffic every usable
entry's step is at least its post-decimation spacing, so the queue holds at
most one sample and the lane keeps one word every two cycles.

A gap holds more than one output time only where it is wider than the step:
at a rate step on entry 1 (a gap of 3 against a step of 2.6 dfr periods, two
outputs) and at a numerology switch to a shorter step (a gap of 4 against 1.3
in W from entry 0 or 3 to entry 2, and 8 against 2.6 in N from entry 3 to
entry 1, up to four outputs; every other pair gives at most two) (Half-band
decimator). At such a switch the Farrow falls behind the lane's read cadence
by up to 16 cycles, and the lane stops reading for that long. The FIFO must
then have room for 8 more words (Interface notes, FIFO headroom). After a
backlog that filled the FIFO it has that room again once it has drained for
130 ns in W and 170 ns in N.

The step is held in dfr_clk periods of output time. This departs from the
architecture plan (Rates and pipeline), which holds the ratio of input to
output rate after decimation. With the output period in deframer time, neither
a change of decimation nor the deframer's change between 640 and 320 Msps needs
a new step or any rescaling of the carried phase (design review, DR2, and
second review, cases 1 and 3).

Numerology table
----------------

The table has four entries. Each gives the step, the decimation codes for
spaced-1 and spaced-2 inputs, the FFT size N = 2^fft_log2 (fft_log2 from 4 to
12) and the two CP lengths. The step is round(2^24 x 640 / output rate). The
reset contents are below, with the decimation of each code in parentheses.

=== =========== ============ ====== ====== ======== ==== ========
e   Output      step         dec_w  dec_n  fft_log2 cp   cp_first
=== =========== ============ ====== ====== ======== ==== ========
0   122.88 Msps 0x0535_5555  2 (4)  1 (2)  12       288  320
1   245.76 Msps 0x029A_AAAB  1 (2)  0 (1)  12       288  320
2   491.52 Msps 0x014D_5555  0 (1)  0      12       288  320
3   61.44 Msps  0x0A6A_AAAB  2 (4)  2 (4)  12       288  320
=== =========== ============ ====== ====== ======== ==== ========

The rates after decimation follow from the codes:

=== ================== ================== ================================
e   Mode W (640 Msps)  Mode N (320 Msps)  Farrow ratio (both modes)
=== ================== ================== ================================
0   160 Msps, 4 dfr    160 Msps, 4 dfr    160 / 122.88 = 1.302
1   320 Msps, 2 dfr    320 Msps, 2 dfr    320 / 245.76 = 1.302
2   640 Msps, 1 dfr    320 Msps, 2 dfr    1.302 in W, not usable in N
3   160 Msps, 4 dfr    80 Msps, 8 dfr     2.604 in W, 1.302 in N
=== ================== ================== ================================

An entry can be used in a mode only if its step is at least the
post-decimation spacing in that mode, because the Farrow has two cycles a
sample and a sample with two outputs in steady traffic would take four. Entry
2 fails this in mode N (1.302 < 2). The
framer gives cp_first to symbol 0 of every slot and cp to symbols 1 to 13. A
numerology whose longer CP falls on another symbol, or only in some slots,
cannot be framed exactly. Software loads the CP values of the carrier in use.

Start and common grid
---------------------

After ``rst_core_n``, a deframer reset or a change of the lane-enable mask,
every enabled lane restarts. Pipelines, tap lines, the Farrow's input queue
and counters are cleared, and FIFO contents stay. The lanes take the entry
named in CONTROL from the registers, and any numerology switch pending or in
flight is dropped. A lane reads one word at a time until 4 words that give a
post-decimation sample have been read, then stops reading, and its tap line
holds those 4 samples (primed). Priming takes 19 inputs at dec 1, 22 at dec 2
and 28 at dec 4.

When every enabled lane is primed, the sequencer takes T0 as the latest t1
among them, comparing signed 8-bit differences to the first enabled lane. It
loads tau = T0 << 24 into every enabled lane in the same cycle, and all lanes
run. All lanes then share one output grid, tau_k = T0 + k x step, and output k
of every lane belongs to the same time. The compare needs every lane's t1
within 127 dfr periods of the first enabled lane's. A lane whose FIFO holds
old words (it was disabled while its stream ran) breaks this, and its first
outputs are wrong.

Framing, CP removal and windows
-------------------------------

Output samples of a lane are numbered from 0 at the start. A symbol has
cp + N samples (cp_first for symbol 0), and a slot has 14 symbols, so a slot of
the reset table holds 14 x 4096 + 13 x 288 + 320 = 61,408 samples. The writer
counts ticks to find slot ends. Slot counters are 8 bits and wrap.

Symbol k of the current buffer half starts at S_k, with S_0 = 0 at the start
of a half and S_(k+1) = S_k + cp_k + N. Its window is the N samples from
W_k = S_k + cp_k - off_k, where

   off_k = min(offset, max(cp_k - 16, 0))

and offset is the timing-advance offset in output samples. The first
cp_k - off_k samples and the last off_k samples of the symbol are skipped. The
limit cp_k - 16 keeps the first 16 samples of a slot, which may come from a
tap line that mixes the old and new numerology, out of every window. CP values
must therefore be at least 16 for the offset to be usable, and at most 512
(the supported range).

A lane is ready to start a window when its reader is idle at S_k and sample
W_k is in the SRAM as part of a whole word. A reader that is stalled by a full
egress is not idle. The sequencer starts the window in every enabled lane in
the same cycle, once the last lane is ready, and broadcasts the offset it used.
Each reader then streams N samples from W_k as they are written and as its
egress has room, the first with ``fft_symbol``, and afterwards waits at
S_(k+1). One lane whose engine holds ready low therefore delays the window
start in all lanes. The common start is the fix for skewed lanes (design
review, DR6, and second review, case 5).

Overlap buffers
---------------

Each lane has four ``dfe_sram_256x64``. Half 0 is SRAM 0 and 1, half 1 is SRAM
2 and 3, and each half belongs to one numerology at a time. A sample is
{I[15:0], Q[15:0]}, I upper. Sample i of a half (a ring of 0 to 1023) is in
word i >> 1, sample 2w at bits 31:0 and 2w + 1 at bits 63:32, and word w is at
address w[7:0] of SRAM w >> 8 of the half. Each SRAM holds 512 samples, so a
half holds 1,024 samples per lane. Writes are staged in a pair register and
use the lane's write slot, and reads use the other slot, so the two never meet
on an SRAM. A 4:1 SRAM mux and a 2:1 sample select, registered, feed the
egress.

A read in the reader's slot takes both samples of a word when it starts on an
even index, both are committed and in the window, and the egress has room for
both (two credits, Egress). The lower one goes to the
egress first, and the upper one follows in the next cycle from a register of
its own, so the reader gives one sample a cycle. A window that starts on an odd
index takes the upper sample of its first word alone, and a window's last word
can give one sample.

The free space of the half being written is 1024 - (write index - oldest
needed). The oldest needed sample is the reader's position in that half (S_k
while idle, the read pointer while streaming), or 0 while the reader is still
in the other half. The lane reads the FIFO, and the Farrow decides, only while
the free space is at least 48, so the buffer never overflows and backpressure
moves to the Farrow's input queue and the FIFO. Because a FIFO word can give up
to four outputs at a numerology switch (Farrow resampler), the threshold
covers the outputs already decided instead of the words read. Decisions are at
least two cycles apart, so at most 6 are in the Farrow's 12 cycles, one more
can follow while the registered compare is stale, and one sample waits in the
pair register. 48 covers these 8 with a wide margin.

A reader idle at S_k holds the writer to S_k + 976, and its window starts at
S_k + cp_k - off_k. Any cp up to 512 leaves 464 samples of margin. A cp above
975 would stall the lane with its window start never written.

Egress
------

``fft_valid``, ``fft_symbol`` and ``fft_data`` come straight from 34 flops per
lane at the east edge. The output flops load when ``fft_ready`` is high or
``fft_valid`` is low, so an engine that waits for valid before raising ready
still gets its first sample (second review, case 2). ``fft_ready`` reaches the
load enables through one small buffer tree, so a sample shown in a cycle in
which ready is high is taken in that cycle and never lost (design review, DR1).
A registered copy of the same load term stops the five-entry skid buffer behind
the flops, which absorbs the samples already on their way when ready falls.
The reader holds one credit for each of the six places, gives one up for each
sample it reads and takes it back in the cycle after the sample leaves the
port. From a read to the return of its first sample's credit is six cycles,
so six credits keep one sample a cycle flowing, and a reader without credits
stalls. The egress of a disabled lane
is emptied and shows ``fft_valid`` low.

Register port
-------------

``dfe_cfg_port`` runs on cfg_clk and hands each transfer to ``dfe_registers``
on core_clk by a level request and acknowledge, each crossing a two-stage
synchronizer. Address, write flag and data are held stable by the host and
qualified by the synchronized request. The core side holds the read data until
the request falls, and ``cfg_ack`` falls only after the inner handshake has
returned to zero. The protocol, its timing and the register map are in the
Interface notes.

Slot-edge numerology switch
---------------------------

Software requests a numerology in CONTROL, and the entry's fields are copied
at the CONTROL write that makes the request. The sequencer chooses a target
slot, 1 + the highest writer slot number among the enabled lanes, and does so
only when every enabled lane's reader is in the half that its writer writes.
At most one switch is therefore in flight. The target must reach every lane
before its writer's tick that ends slot target - 1, so the sequencer counts a
tick in the current cycle as already taken. It also waits while any enabled
lane's writer is at the last sample of its slot, in the current cycle or the
two before, because the slot numbers it compares are registered and a tick in
those cycles could end a slot before the registered target reaches the lanes.
Ticks are at least two cycles apart, so a request made earlier in the slot's
last symbol still switches at the next slot.

At the tick that ends slot target - 1, each lane's writer

* keeps tau = tau_last + step_old for the first sample of the new slot, and
  uses the new step for every later increment,
* selects the new decimation for every centre chosen later,
* writes out a partial last word of the old half, and writes the new slot into
  the other half from index 0.

The reader finishes the old slot from the old half, which keeps its tail while
the new spacing fills the other half. After window 13 of the old slot it moves
to index 0 of the other half with the entry that half was written with. While
the reader is behind, the writer can put 976 samples of the new slot into the
new half. STATUS gives the readers' numerology and whether a switch is
pending.

Timing-offset carry
-------------------

The fractional timing offset is carried in tau, in deframer time, and it is
never recomputed. At a numerology switch the grid continues from the last
old output by the old step. At a mode switch nothing in the data path changes.
The timestamps count dfr_clk, which does not pause, and a decimation change
moves the centre-tap times with it. The architecture plan (Rates and pipeline)
adds a table of group delays to the carried phase at a switch instead. We
dropped the table because that correction has the wrong sign and is not
rescaled when the sample period changes (design review, DR2, and second
review, case 1).

The requirement asks for timing continuous to 1/64 sample across a mode switch
under traffic. The error budget of each output position, in samples of the
output rate, is:

* mu, within 3 x 2^-16 of the gap (Farrow resampler), which is at most one
  output period in steady traffic and 3.1 output periods in the widest gap at a
  numerology switch, so at most 1.4 x 10^-4 output samples
* step rounding, at most 2^-25 dfr periods per output. Over the 40,000-cycle
  run (28.4 us in W, about 13,940 outputs at 491.52 Msps) this adds up to
  4.2 x 10^-4 dfr periods, 3.2 x 10^-4 output samples
* no term at a switch or a rate step, since every output time in a gap is
  decided on the taps around it (Farrow resampler)

Both are far below 1/64 (0.0156). The interpolation error of the kernel on the
test signal comes on top and depends on its frequency. The mode-switch and
numerology-switch runs compare output positions with an analytic input signal,
not with the model's formula, because a model written from the same rule would
agree with a wrong RTL.

A slot of the reset table lasts 61,408 samples, at least 176,000 pll_a cycles
at 491.52 Msps, so it does not fit in the 40,000-cycle netlist run. That run
loads a short frame (small fft_log2 and cp) into the entry it uses, so that the
W to N and N to W switches and their slot edges fall inside it.

Timing advance
--------------

``fft_ta_valid`` and ``fft_ta_data`` are registered at the pins, and the
offset register takes the word in the next cycle. The offset is 0 after
``rst_core_n`` and persists until the next word. The start decision of a
window reads the offset register, applies the clamp of its own symbol, and
broadcasts the result with the start, so one word moves the same window in
every lane.

A word must move a window when it arrives at least 7 core cycles before the
cycle in which that window's first sample is on the port, ready high. With the
word at the pins in cycle c and the first sample on the port in cycle f:

* pin register and offset register, at most 2 cycles, so the word is in the
  offset register from c + 2
* window start index, registered from the offset register, 1 cycle, so the
  decision sees the word from c + 3
* start decision to first sample on the port, at most 4 cycles, so the
  decision is in cycle f - 4 or later

A word moves the window whenever f - 4 >= c + 3, that is f >= c + 7, which
meets the target with no cycle to spare. Of several words, the latest one in
the offset register one cycle before the decision counts.

Clocks, clock mux and mode switch
---------------------------------

=========== ============== =============== ============== =========================
Clock       Source         Frequency       Period         Domain
=========== ============== =============== ============== =========================
pll_a       ``clk_pll_a``  1.41 GHz        709 ps         mode W core
pll_b       ``clk_pll_b``  737.28 MHz      1356 ps        mode N core
core_clk    mux output     pll_a or pll_b  709 / 1356 ps  lanes, sequencer, registers
dfr_clk     ``clk_dfr``    640 MHz         1562.5 ps      FIFO write sides
cfg_clk     ``clk_cfg``    200 MHz         5 ns           register port
scan_clk    ``clk_scan``   100 MHz         10 ns          scan shift
=========== ============== =============== ============== =========================

pll_a, pll_b, dfr_clk and cfg_clk are mutually asynchronous. dfr_clk and
cfg_clk each pass a ``dfe_test_clock_mux`` that selects scan_clk under
``test_mode``.

``dfe_clock_mux`` has three legs, for pll_a, pll_b and scan_clk. Each leg is a
``dfe_clock_gate`` whose enable comes from a two-stage synchronizer in the
leg's own clock, and one merge gate joins the legs (a NOR3 and an inverter,
Duty cycle). The pll_a leg has a trim cell between its gate and the merge
gate. Leg x enables only when it
is wanted and both other legs are seen closed through two-stage synchronizers
in clock x:

* want_s = test_mode
* want_a = !test_mode & select_a
* want_b = !test_mode & !select_a

The test pin of each leg gate is tied low, so scan shift, whose ``scan_en``
opens every lane clock gate, never opens a leg. A leg is seen closed by its
gate status, not by its enable. The clock gate
takes its enable on the falling edge, so a gate whose enable falls at a rising
edge still passes the high phase that follows. The status is the enable taken
again on that same falling edge (``dfe_gate_status``, an inverter and an
asynchronously cleared flop), so it shows exactly what the gate's latch holds,
and the other legs synchronize it.

Each gate passes only whole pulses and no leg opens before the others are
closed, so the mux itself never makes a pulse shorter than a phase of the
running clock, half a pll_a period (354.61 ps) at the gate inputs. The mux
keeps this rule only if a want holds until its leg has opened and been seen
open. select_a moves only at slot edges, which
are far apart. ``test_mode`` must stay at each level for at least 100 ns (ten
scan_clk periods), because the scan leg can take its request up to about 60 ns
after ``test_mode`` rises, and a shorter level could then open two legs.
The core gets scan_clk about 60 ns after ``test_mode`` rises, while the
deframer and register-port trees get it at once through their test muxes, so
shift starts at least 100 ns after ``test_mode`` rises, with scan_clk running.

The test muxes of dfr_clk and cfg_clk are static AND-OR cells, which can cut a
pulse when ``test_mode`` changes while their clocks run, and the core clock
pauses at a ``test_mode`` exit for half a scan_clk period and four to five
pll_b periods (10.4 to 11.8 ns). Test mode is therefore entered and left with
all three resets asserted, and each reset is held for at least 20 ns after
``test_mode`` changes, ``rst_dfr_n`` included, whose own minimum (10 ns) is
shorter than that pause. After a shift every scanned flop holds an arbitrary
value, and select_a, which is not scanned (an asynchronously cleared flop)
but is clocked with the core, may hold either value, so only the resets make
a known state. ``rst_core_n`` clears every leg at once, which passes no short
pulse outside the latch's setup window (a gate's latch is closed while its
clock is high), and its release starts the core on pll_b as at power-up.
While ``test_mode`` is high, ``rst_core_n`` closes the scan leg for the pulse
but does not reset the core, whose reset synchronizer is forced released, so
it is asserted in test mode only to leave it. The bench's corner_cases run
also enters and leaves test mode with the core running and the resets off, to
check the core clock mux alone. The mux keeps its glitch-free rule there, and
the deframer and register-port domains are outside the rule above.

The PLLs and the tester stop their clocks low. A leg gate's latch holds its
value while the clock is high, so a clock stopped high would keep its leg
passing a constant high level that no reset clears. PLL A stops only while
STATUS shows mode N, and PLL B runs at every release of ``rst_core_n``,
because the block always starts on pll_b. A request for mode W while PLL A is
stopped stops core_clk until ``rst_core_n``, and the reset's asynchronous
clear of select_a and the legs restarts the core on pll_b.

The
leg flops, their synchronizers and the status flops are cleared
asynchronously by ``rst_core_n`` and are not scanned, because a leg whose PLL
is stopped cannot be cleared synchronously (design review, DR4).

A switch changes select_a at a core_clk edge. The old leg's enable falls two
to three cycles of the old clock later, and its gate closes half an old period
after that. The new leg sees the closed status after one to two of its own
cycles, and its enable rises two cycles later. The gate then opens at the next
falling edge, so the first new rising edge follows one new period after the
enable. From the last old rising edge, the pause to the first new one is half
an old period plus four to five new periods:

* W to N: 0.354 + 4 x 1.356 to 0.354 + 5 x 1.356, that is 5.77 to 7.14 ns
* N to W: 0.678 + 4 x 0.709 to 0.678 + 5 x 0.709, that is 3.51 to 4.23 ns

``clk_core_out`` pauses with it.

Duty cycle
~~~~~~~~~~

Every CMOS stage on the clock path moves its two edges by different amounts,
so a phase that enters at half a period leaves longer or shorter. On ASAP7
the pull-up is the weaker network, so an output rises more slowly than it
falls, and a stage shortens the high phase where its output follows the clock
and lengthens it where its output is inverted. The requirement that no
core_clk pulse is shorter than half a pll_a period (354.61 ps) leaves no room
for either, since the two phases of a period add up to exactly twice that.
The figure that the design can reach is therefore the distortion that is left
at the sinks, and we aim it at zero at both corners.

In release 1.1 the pll_a path was the kit's pin buffer, an ICG, an OR3 merge
gate and the tree. The OR3 is a NOR3 and an inverter in one cell, and its
internal NOR3 rises through three PMOS devices in series, so its output falls
late. At SS it added 27 ps to the high phase, the tree's seven or eight
buffer stages 11 to 16 ps more at the register pins and 20 ps at
``clk_core_out``, and the low phase came out at 307 to 313 ps (timed
mode-switch run, run 16). At FF the figures were about half.

The mux now does three things about it:

* The merge gate is a NOR3 followed by an inverter, each a separate cell
  (``dfe_clock_or``). The NOR3's slow rise lengthens the phase that the
  inverter then shortens by about as much, so the merge gate itself leaves
  a few ps (6 ps short at SS and 3 ps at FF on the layout of run 17) and
  costs 6 ps of insertion against the OR3.
* The pll_a leg has a trim cell between its clock gate and the merge gate
  (``dfe_duty_trim``), an AND3 with its A and B inputs tied high and the
  clock on C. Its rise is slower than its fall by about 9 ps at SS and 5 ps
  at FF, which shortens the high phase by what the tree adds. The other legs get no trim, because
  their phases are at least 678 ps long.
* The cells of the mux's clock path keep the flavor and size that were chosen
  by their measured edges: ICGx3 L in the pll_a and pll_b legs, ICGx3 SL in
  the scan leg, AND3x1 SL, NOR3x2 SL and INVx6 SL. The layout sets them and
  repair does not touch them, since a resized cell moves the balance.

The choice was made on the chain from the ``clk_pll_a`` port to the core
tree's root buffer, each candidate timed alone at SS and FF with the wire
loads of the release 1.1 layout (``make duty-designs``). The tree's own share
comes from the routed layout (``make duty-stages``). Three designs were
worked out:

=========================================== ============= ============= ==========
Design                                      Left at SS    Left at FF    Insertion
=========================================== ============= ============= ==========
Release 1.1, OR3x4 SL merge                 +39 to +47    +18 to +22    0
(a) NOR3x2 SL and INVx6 SL merge            +11 to +20    +4 to +7      +6
(a2) Inverted legs into a NAND3x1 SL merge  -10 to -1     -4 to -1      +42
(b) OR3 kept, two AND4x2 R in the pll_a leg -14 to -5     -8 to -4      +110
(c) OR3 kept, BUFx6f SL tree                +35 to +41    +16 to +21    +10
Built: (a) and an AND3x1 SL trim on pin C   +0 to +9      -1 to +2      +38
=========================================== ============= ============= ==========

Figures are ps of high phase above half a period, from the register pins to
``clk_core_out``, and insertion is ps at SS against release 1.1. Each is the
chain's figure plus the tree's share on the release 1.1 layout (11 to 16 ps
at the register pins and 20 ps at ``clk_core_out`` at SS, 6 to 9 ps at FF),
except release 1.1 itself, which is the timed run's. Design (b) keeps the OR3
and takes its distortion back in the leg, as the estimate of release 1.1
proposed. One AND4x2 R leaves the merge gate at +0.1 ps, but the tree's share
stays, and two overshoot at 110 ps of insertion, which breaks the 380 ps limit
(328 ps in run 16). Design (c) takes the buffer that adds least at tree loads
(BUFx6f SL, 3.2 ps a stage at SS against 4.7 to 7.4 for the others). Inverter
pairs do no better than buffers, because the second inverter sees the first
one's slow rise, and at FF every buffer adds under 1 ps. The tree builder
takes only buffers, so (c) can take about a third off the tree's share at SS
and nothing off the merge gate. Design (a2) puts an inverter behind each leg
gate and merges with a NAND3, whose slow rise now shortens the high phase. It
overshoots by the tree's spread at SS and costs every leg 42 ps, so the scan
clock's insertion would break its limit. The built design uses (a) for the
merge gate of every leg and the trim in the pll_a leg alone, which fits the
insertion limit and leaves the least at both corners.

On its own layout (run 17, trial 2) the tree's share came out smaller than
on release 1.1's, and the timed run measured the built design at -2.9 to
+4.6 ps at the watched registers and +5.3 ps at ``clk_core_out`` at SS, and
within 0.4 ps of half a period at every one of them at FF. An AND3x1 L on pin
A (trial 1) took about 4 ps too much at SS. The tree's share differs between
gated and ungated sinks by about 8 ps at SS, so the trim leaves a few ps of
either sign, and one of the two phases stays under half a period. The merge
gate's own output keeps the trim's share, about 11 ps at SS and 6 ps at FF,
because the trim lies ahead of it, and the trim cannot move behind it without
adding its delay to the scan clock's insertion. The timed mode-switch run on
each release's layout gives its figures (run 18 for release 1.2, run 20 for
release 1.3, run 21 for release 1.4).

select_a is a core_clk flop in the sequencer that ``rst_core_n`` clears
asynchronously to 0, so the block always starts on pll_b (design review, DR3).
Mode requests come from CONTROL:

* N to W: select_a goes to 1 at the next reader slot edge (the common start of
  window 0 of a slot).
* W to N: select_a goes to 0 at the first reader slot edge after every
  enabled lane has read a spaced-2 sample since the request, that is, once
  the deframer runs at 320 Msps.

A request stays pending until a slot edge in every case, also while the lanes
are restarting or priming. The request is the level of the mode bit, so of two
writes before a slot edge the last counts, and writing back the current mode
withdraws a pending request. With no lane enabled there is no slot edge, and a
mode request waits.

For W to N only samples read while the lanes run are counted, and a restart
clears what was counted. A lane reads no FIFO word during the restart
cycles, so the words in its FIFO stay for the new start. Its first read after
a restart can still be spaced 2, for example after words were dropped on a
full FIFO, and counting that read would move the core to pll_b while 640 Msps
still arrives. The first read comes while the lane primes, which is always
before the lanes run.

The core is therefore on pll_a whenever 640 Msps arrives, provided software
moves the deframer to 640 Msps only after STATUS shows mode W (Interface
notes, Mode switch sequence). A request for W while PLL A is stopped stops
core_clk until ``rst_core_n``.

The deframer's rate step at a mode switch falls where software places it,
usually inside a window. Where the spaced-1 code of the entry gives a different
decimation from the spaced-2 code (entries 0 and 1 of the reset table), the
path changes at the step. Every path shares the centre x[n-15], the code is
read when the centre is chosen, and centres whose filter taps span the step
fall back to shorter paths (Half-band decimator), so no post-decimation gap is
wider than 3 dfr periods. Entry 2 cannot be used in mode N and must be left
before a switch to N (Interface notes, Mode switch sequence). The bench's tone
check gives, as the worst timing error over all lanes:

=================================== ====================== =======================
Bench run                           Output samples         Share of the limit
=================================== ====================== =======================
decimation_switch, seed 13, entry 0 0.00063                0.04
decimation_switch, seed 13, entry 1 0.00044                0.03
decimation_switch, seed 13, entry 3 0.00198                0.13
mode_switch, seed 4                 0.00043                0.03
numerology, seed 5                  0.00062                0.04
=================================== ====================== =======================

The decimation_switch run takes entries 0, 1 and 3 in turn, each after a lane
restart, and switches the mode five times under traffic on each. The four
streams are skewed by 0 to 3 dfr periods so that each lane meets the step at
another decimation phase. Entry 3 keeps decimation 4 in both modes, but the
step still halves the input spacing under the half-band taps. The tone check
leaves out 64 transient samples on entry 3, against 19 on entry 0 and 25 on
entry 1. On the first design, which took the path from the newest input,
mode_switch and numerology failed at 0.060 output samples (3.85 of the limit).
On the design before the common centre, decimation_switch failed at 1.37
output samples on entry 0, where the dec 4 path left a gap of 12 or 13 dfr
periods, and at 0.028 on entry 1. The tone check leaves out the value
transients, and the time of every output, transients included, is checked
through a probe on each lane's Farrow against the analytic grid (Half-band
decimator).

``clk_core_out`` leaves the east edge from a sink of the core tree, through
its own port buffer, so that the FFT engine runs on the edges that launch and
capture the FFT port, across a switch too (design review, DR8). The FFT engine
is therefore one more sink of core_clk. The arrival of ``clk_core_out`` must lie
within 60 ps, the core_clk skew limit, of the mean, the earliest and the latest
core_clk arrival at the FFT port registers (those that drive ``fft_valid``,
``fft_symbol`` and ``fft_data`` and those that capture ``fft_ready``,
``fft_ta_valid`` and ``fft_ta_data``), in modes w and n at SS and FF (second
review, case 4). In shift the tester drives that port, so the offset is only
reported there. The ``fft_`` port budgets are referred to ``clk_core_out`` at
the block pin, in the constraints, the sign-off and the hand-off timing model.

Sign-off uses three modes on the one routed database:

===== ======================================== ================================= ============
Mode  Clocks                                   Case analysis                     Core period
===== ======================================== ================================= ============
w     all but scan_clk, core_clk from pll_a    test_mode 0, scan_en 0, legs a    709 ps
n     all but scan_clk, core_clk from pll_b    test_mode 0, scan_en 0, legs b    1356 ps
shift scan_clk, pll_a and pll_b for the legs   test_mode 1, scan_en 1, PLL legs  10 ns
                                               off
===== ======================================== ================================= ============

Setup uncertainty is 3 % of each period and hold uncertainty 8 ps, with 5 %
OCV on cells and nets. Setup is checked at SS (0.63 V, 100 C) and hold also at
FF. The crossings are the FIFO pointers, the register-port handshake, the mux
select and leg enables (including leg to leg) and the resets. Each is bounded
by ``set_max_delay -ignore_clock_latency`` at one period of the faster clock
with ``set_false_path -hold``, and no clock group is asynchronous.

Resets
------

There are three asynchronous active-low resets, one per external domain. Each
is asserted asynchronously and released through a two-stage
``dfe_reset_sync`` in its domain, whose output is forced released under
``test_mode``. All other flops use a synchronous reset or none, because the
ASAP7 scan flop has no asynchronous reset.

=============== ================================================ =====================================================
Reset alone     Clears                                           Effect on the rest
=============== ================================================ =====================================================
``rst_core_n``  core_clk domain, mux legs, select_a, FIFO read   core_clk and ``clk_core_out`` stop for the pulse, then
                sides                                            restart on pll_b. Every FIFO is flushed. Offered
                                                                 samples are dropped and counted. The register port
                                                                 does not acknowledge. Lanes restart on entry 0.
``rst_dfr_n``   FIFO write sides, timestamp counter, drop        Every FIFO is flushed, and offered samples are dropped
                counters (DROP reads 0)                          uncounted. The timestamps restart, so the lanes
                                                                 restart while the core sees the deframer side in
                                                                 reset, and the common grid is built anew.
``rst_cfg_n``   register port, cfg_clk side                      The core clock, mode, registers and lanes are
                                                                 untouched. A transfer in flight is dropped.
=============== ================================================ =====================================================

A FIFO is flushed as a whole while either side is in reset, and each side sees
the other's synchronized domain reset through a two-stage synchronizer. The
write side takes up to two dfr_clk cycles to see a core reset, and the words
that it writes in those cycles are flushed without being counted, at most two
a stream at each assertion of ``rst_core_n``. While the write side sees
the read side in reset it drops and counts offered samples. After
``rst_dfr_n`` the read side leaves its flush before the first new word can
reach it, because the reset and the write pointer cross through synchronizers
of equal depth and the first write comes at least one dfr_clk cycle after the
release.

No port accepts a transfer while the logic behind it is in reset:

* the deframer port writes only while the write side is running and sees the
  read side out of reset,
* the FFT port shows ``fft_valid`` low from the first core_clk edge after the
  release, and ignores ``fft_ready`` and timing-advance words while the core is
  in reset,
* the register port does not acknowledge while either the cfg_clk side or the
  core_clk side is in reset. A request that is still high is served after both
  are released, and a write may then be carried out twice.

Because the mux legs are cleared, core_clk gives no new edge while
``rst_core_n`` is low. The clear is asynchronous to the running PLL, so the
pulse that is under way when ``rst_core_n`` falls can be cut short, on
``clk_core_out`` too. The FFT engine must therefore share ``rst_core_n``. At the
first ``clk_core_out`` edge after the release the cycle that was under way
when the reset came ends, as the Interface notes (Resets at the ports)
describe, and ``fft_valid`` is low from that edge on. The core domain then sees exactly two clocked reset edges after the
release, and a lane whose enable was off before the reset sees only the second
(its clock gate opens after the enable is reset on). Every core flop must
therefore take its reset in one edge.

The minimum assertion length of each reset is two cycles of the slowest clock
that must see it through a synchronizer, doubled as margin for the sampling
phase and a clock pause:

=============== ======================================= ============== ==========
Reset           Seen by                                 Two cycles     Minimum
=============== ======================================= ============== ==========
``rst_core_n``  dfr_clk (FIFO), cfg_clk (register port) 2 x 5 ns       20 ns
``rst_dfr_n``   dfr_clk, core_clk (FIFO read sides)     2 x 1.5625 ns  10 ns
``rst_cfg_n``   cfg_clk                                 2 x 5 ns       20 ns
=============== ======================================= ============== ==========

For ``rst_dfr_n`` the doubled figure (6.25 ns) is rounded up to 10 ns, which
also leaves the read side two core edges when a mode-switch pause falls inside
the pulse. The longest pause is 7.14 ns, from W to N, and leaves 2.86 ns of
pll_b, more than 2 x 1.356 ns. From N to W the pause is at most 4.23 ns and
leaves 5.77 ns of pll_a. The lengths hold with every clock
that must see the reset running. The mux legs and the reset synchronizers are
cleared asynchronously and need no clock. Resets may be asserted and released
in any order.

Pipeline and latencies
----------------------

====================================== ===========================================
Path                                   Latency
====================================== ===========================================
FIFO write to word visible to the lane two to three core cycles (Gray pointer)
FIFO read enable to data               1 core cycle
Decimator                              9 core cycles on all three paths
Farrow decision to output              12 core cycles (mu, then three per Horner step)
FIFO read to Farrow input              11 core cycles, more while the queue holds samples
SRAM read to bank-select register      1 core cycle
Window start decision to port          at most 4 core cycles
Timing-advance pins to offset register at most 2 core cycles
====================================== ===========================================

Floorplan
---------

The die is a 1.5:1 rectangle, taller than wide, so that the long west and
east edges carry the two streaming ports and the lanes stack north to south.
The plan's estimate starts from 62 % utilization. About 12,700 um2 of
standard cells (20,000 scan flops at 0.36 um2, 60,000 other cells at 0.09 um2)
and 12,172 um2 of macros (16 x 16.72 x 42.0 plus 4 x 8.36 x 28.0) give a core
of about 40,100 um2, or 164 um wide by 246 um tall. The outline itself is
derived from the measured netlist in the Implementation notes.

The RTL is frozen from commit ``d9c302a`` on, and the outline with it. The
frozen netlist (74,640 cells, 16,657 registers) holds 12,095.3 um2 of standard
cells, counting every register at the area of its scan flop, 12,172.2 um2 of
macros and 210.2 um2 of taps and end caps, 24,477.7 um2 in all. At 62 %
starting utilization that asks for 39,480 um2 of core. With height over width
at 1.5, the width is 162.216 um (3,004 sites of 0.054 um) and the height
243.270 um (901 rows of 0.27 um), a core of 39,462 um2 at 62.0 %. A margin of
2.16 um (eight rows) on every side gives a die of 166.536 x 247.590 um. After
freeze an RTL change needs a reason from a report, a review or a failing test,
written in its commit.

The full-size design measures more than the plan's estimate. The netlist of
release 1.3 has 89,281 instances (89,261 standard cells, 21,601 of them
registers, and 20 macros) against the plan's 80,000, and 14,078 um2 of
standard cells with every register at its scan flop's area against 12,700.
On the fixed core it starts placement at 67.0%, not 62%. The difference came
with the decimation-path fix of release 1.0 and the Farrow of release 1.1,
whose storage and multipliers the function needs (run 19).

* A band of about 14 um along the south edge holds the clock mux and the
  reset synchronizers beside their pins. The register port, register file
  and sequencer are not held there. The placer puts them at the middle of the
  die's width just above the band, the register port nearest its south pins
  and the register file and sequencer across the lane 3 and lane 2 stripes,
  from where the configuration fans out to the four lanes. The
  timing-advance pin registers sit at the middle of the east edge beside
  their pins. A fence that held all three units in the band cost 5.1 ps of
  routed setup in mode w at SS, 17 ps of skew between the trees in shift and
  3.7% more wire, while their own paths keep at least 14 ps of slack
  unfenced (run 19, trial d).
* Above it are four lane stripes of (246 - 14) / 4 = 58 um, lane 0 at the
  north, each taller than an SRAM (42 um) with its halo.
* In a stripe the data flows west to east. The register file sits flush with
  the west edge beside the deframer pins, the decimator and Farrow fill the
  middle, and the four SRAMs stand in one row near the east edge.
* The SRAMs form two facing pairs (one mirrored), each opening onto one
  channel of at least 14 um for the aligner's address, data and hold buffers.
  The row is 4 x 16.72 + 2 x 14 = 94.9 um of the 164 um width. The backs of the
  pairs abut, or the gap is a placement blockage, because rows shorter than
  14 um beside a macro get no taps.
* The egress flops sit against the east edge beside their pins.
* Macros are not rotated (pins on M4), sit on the placement grid and keep a
  halo.

With four lanes the west edge carries 196 pins, the east edge 158 (the FFT
port, the timing-advance word at its middle and ``clk_core_out``) and the
south edge 109.

Signals route on M1 to M7. On ASAP7 odd layers run vertically, so the power
grid uses the rails and straps on M5, M6, M7, M8 and M9, with the supply pins
on M9. The M7 straps take a stated share of the M7 tracks and join M6 to M8
(design review, DR10), the SRAM supply pins on M4 are crossed by M5 straps, and
via arrays use the cut pitch of the kit's spacing rules. Static IR drop must
stay within 3 % per rail at SS, with 3 mW per SRAM and 2 mW per register file.

Clock tree
----------

The core tree has about 16,000 flop sinks and 20 macro clock pins. Skew must
stay within 60 ps per clock per mode and insertion delay within 380 ps from the
pin at SS, mux included. Skew is the spread of the arrivals of a clock's edge at
the register and macro clock pins of its tree, in the early and in the late
analysis, whichever is wider. The mux's own leg flops sit ahead of the tree and
are reported apart. The farthest sink is about 330 um of wire from the clock
pins, so the insertion delay is budgeted by stage: pin to mux 40 ps, mux 80 ps,
trunk 120 ps, clock gate and branch 80 ps, leaves 60 ps. The mux sits in the
south band near its clock pins and drives the trunk up the middle of the die to a
balanced tree over the stripes. The root nets run at double spacing and at the
next width that the kit's width table allows above the minimum (0.12 um on M4
and M5, 0.16 um on M6 and M7), because twice the minimum width is not in that
table. Clock buffers, gates and the mux may use SLVT cells. There is one
clock-gate level on any branch. The lane and aligner gates head their
branches, and their test enable is ``scan_en``.

The dfr_clk tree runs up the west edge to the register files and write sides,
and the cfg_clk tree stays near the register port. Under scan_clk all three trees
must arrive within the skew limit of each other, so that shift needs no hold
buffers between trees. Both smaller trees are therefore delayed at their roots
to the mean latency of the core tree at the FFT port registers, and in shift the
three trees together are held to the 60 ps skew limit.

Test
----

Full scan uses eight balanced chains of about 2,700 flops, stitched by location
over the whole core, so there are eight chains for any lane count (design
review, DR11). The core is swept in bands from the south edge and the sweep is
cut into eight runs of equal length. Within a run the flops of the dfr_clk and
cfg_clk trees go first, so that a chain changes tree at most twice, and a
lockup latch (transparent while its clock is low) on the launching flop's clock
sits at each change. The first stage of a synchronizer always stands just ahead
of its second stage, so that its output feeds that flop and nothing else and no
chain ends on it. The ASAP7 scan flop has only an inverted output, so every
flop of a chain inverts and a lockup latch does not. ``scan_out`` is the last
flop's output through an AND with ``test_mode``, so that it stays low outside
test, as in the RTL, and is never unknown after reset.

These flops are not scanned, because they have an asynchronous clear, which
the ASAP7 scan flop lacks:

====================================================  =============================================
Flops                                                 Reason
====================================================  =============================================
``u_core_reset_sync``, ``u_dfr_reset_sync``,          reset synchronizers, asserted asynchronously
``u_cfg_reset_sync``, ``u_core_reset_sync_cfg``       and released by ``test_mode`` in test
``u_clock_mux.g_leg[*].u_enable``, ``u_others``,      mux leg enables, synchronizers and gate
``u_status``                                          status, cleared while a PLL may be stopped
``u_sequencer.select_a``                              mux select, cleared to pll_b while pll_a may
                                                      be stopped
====================================================  =============================================

Timing-critical paths
---------------------

Four paths set the floorplan and the pipeline at 709 ps:

* SRAM read to the bank-select register, with 240 ps of derated clock-to-output
  and the 4:1 and 2:1 select placed in the channel beside the SRAM pins.
* ``fft_ready`` to the load enables and the FFT outputs, with 35 % of the
  period (248 ps) inside the block, so the egress flops sit at the east edge.
* The phase accumulator loop, a 32-bit prefix adder and reload mux in one
  cycle.
* The Horner multiply-add, two stages per step.

Both macros have typical-only Liberty views, derated by 10 % in sign-off, so
every figure that rests on them is an estimate. The SRAM has 218 ps
clock-to-output (240 ps derated) and 50 ps setup and hold on every input.
