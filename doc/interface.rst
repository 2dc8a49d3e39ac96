Interface notes
===============

Marshfield-DFE takes ``LANES`` streams from the deframer on dfr_clk and gives
``LANES`` streams of FFT windows on core_clk, which leaves the block as
``clk_core_out``. Software sets it up through a four-phase register port on
cfg_clk. The internals behind these ports are in the Specification. Widths
below are for ``LANES`` = 4 (accepted 2 to 4), and stream s occupies the bits
given in the table.

Ports
-----

================ === ===== ============ ===== ================================================
Port             Dir Width Clock        Edge  Use
================ === ===== ============ ===== ================================================
``clk_pll_a``    in  1                  south pll_a, 1.41 GHz
``clk_pll_b``    in  1                  south pll_b, 737.28 MHz
``clk_dfr``      in  1                  south dfr_clk, 640 MHz
``clk_cfg``      in  1                  south cfg_clk, 200 MHz
``clk_scan``     in  1                  south scan_clk, 100 MHz
``rst_core_n``   in  1     async        south core reset, active low
``rst_dfr_n``    in  1     async        south deframer-side reset, active low
``rst_cfg_n``    in  1     async        south register-port reset, active low
``dfr_valid``    in  4     dfr_clk      west  bit s offers a sample of stream s
``dfr_data``     in  192   dfr_clk      west  stream s at [48s+47:48s], I [48s+47:48s+24],
                                              Q [48s+23:48s], 24-bit two's complement
``fft_valid``    out 4     clk_core_out east  bit s: a sample of stream s is shown
``fft_symbol``   out 4     clk_core_out east  high with the first sample of every window
``fft_data``     out 128   clk_core_out east  stream s at [32s+31:32s], I upper 16, Q lower 16
``fft_ready``    in  4     clk_core_out east  bit s: the engine takes stream s
``fft_ta_valid`` in  1     clk_core_out east  timing-advance strobe
``fft_ta_data``  in  16    clk_core_out east  window offset in output samples, unsigned
``clk_core_out`` out 1                  east  core_clk, from a buffer on the core tree
``cfg_req``      in  1     cfg_clk      south request, level
``cfg_write``    in  1     cfg_clk      south 1 write, 0 read
``cfg_addr``     in  16    cfg_clk      south byte address, bits 1:0 ignored
``cfg_wdata``    in  32    cfg_clk      south write data
``cfg_ack``      out 1     cfg_clk      south acknowledge, level
``cfg_rdata``    out 32    cfg_clk      south read data, valid while ``cfg_ack`` is high
``scan_en``      in  1                  south shift enable, also the clock-gate test enable
``test_mode``    in  1                  south selects scan_clk on every tree
``scan_in``      in  8     scan_clk     south chain inputs
``scan_out``     out 8     scan_clk     south chain outputs, low until the chains are stitched
================ === ===== ============ ===== ================================================

``fft_valid``, ``fft_symbol``, ``fft_data`` and ``cfg_ack`` come straight from
flops. The port budgets are input and output delays against the port's clock:

================ ================================ ====================================
Ports            Input and output delay           Note
================ ================================ ====================================
``dfr_*``        703 ps (45 % of 1562.5 ps)
``fft_*``        65 %, 461 ps in W, 882 ps in N   248 ps left inside the block in W
``cfg_*``        2.5 ns
``scan_*``       set in the shift constraints
================ ================================ ====================================

Deframer port
-------------

In every dfr_clk cycle in which ``dfr_valid[s]`` is high, one sample of stream
s is offered. The port has no ready. The sample is written into the lane's FIFO
when the FIFO is not full and both FIFO sides are out of reset, and is dropped
otherwise. A drop is counted in DROP s and sets EVENTS[s], except while the
deframer side itself is in reset. Streams are independent, and a drop in one
lane leaves the others alone.

* Mode W: ``dfr_valid[s]`` is high in every cycle for every enabled stream.
* Mode N: at most every other cycle. Longer gaps are allowed. Outputs whose
  filter taps span a longer gap are not held to the output grid.

A gap in mode W, including one left by a drop, makes the next sample spaced 2,
and that sample takes the spaced-2 decimation of the numerology. Mode W streams
must therefore have no gaps. Samples offered to a disabled lane are written
until its FIFO is full, then dropped and counted, and the words stay. A lane
enabled later starts from them with wrong first outputs, so ``dfr_valid``
should stay low on a disabled lane, or its FIFO be flushed by a reset.

FFT port
--------

A sample of stream s is taken in every cycle of ``clk_core_out`` in which
``fft_valid[s]`` and ``fft_ready[s]`` are both high. A window is N samples of
one symbol in order, the first with ``fft_symbol[s]`` high. No sample is
dropped or repeated, and ``fft_valid`` may fall inside a window while the lane
waits for data. The output flops load when ``fft_ready`` is high or
``fft_valid`` is low, so the engine may wait for valid before it raises ready.
A disabled lane shows ``fft_valid`` low. Windows start in every enabled lane
in the same core cycle, and WINDOWS counts the starts. A restart (a lane-enable
change, a core reset or a deframer reset) cuts a window in progress.
``fft_valid`` falls, and the next window begins with ``fft_symbol``. A window
whose start is counted and whose first sample has not left when the restart
comes is counted but never shown.

``clk_core_out`` has no pulse shorter than the running clock's steady phases,
and in mode W its shorter steady phase (low at SS, high at FF) is under half a
pll_a period; the README's table of targets gives its length (Specification,
Clocks, clock mux and mode switch). It pauses at a mode switch (5.77 to
7.14 ns for W to N, 3.51 to 4.23 ns for N to W) and stops while ``rst_core_n``
is low and for up to three pll_b cycles after.

A timing-advance word is a one-cycle ``fft_ta_valid`` with ``fft_ta_data``.
It sets the offset, in output samples, of every later window until the next
word, and the offset is 0 after reset. Window k is moved off_k samples
earlier into its CP, with off_k = min(offset, max(cp_k - 16, 0)). A window that
is clamped sets EVENTS[4]. For a word at the pins in cycle c and a window whose
first sample is on the port in cycle f, with ``fft_ready`` high in every
enabled lane for the 4 cycles before f:

=========== ================================================================
f - c       Outcome
=========== ================================================================
7 or more   the word moves the window, in every lane
3 to 6      order free: it moves this window or the next, alike in every lane
2 or less   the word moves a later window
=========== ================================================================

With ready low in a lane in those 4 cycles the first row does not hold, and
the word moves this window or the next, alike in every lane. Of several words
before a window, the latest that is in time counts.

FIFO headroom
~~~~~~~~~~~~~

The engine may hold ``fft_ready`` low. The lane's buffer then fills, the lane
stops reading its FIFO, and the FIFO fills at the deframer's rate. Raised
again, ready lets the lane drain the FIFO at its capacity, 65 Msps faster than
the deframer in mode W and 48.64 Msps in mode N, but the reads resume only
after the reader has freed room in the buffer, and the FIFO gains up to 8
more words meanwhile. A numerology switch to a shorter step (W from entry 0 or
3 to entry 2, N from entry 3 to entry 1 of the reset table) stops the lane's
reads for up to 16 more core cycles at the slot edge where it takes effect. In
the bench (run 21), ready raised when the FIFOs held 54 words dropped nothing,
with every numerology switch pair at that slot edge. Raised at 55 words in mode
W, 18 of 100 runs dropped words, and at 56 words in mode N, 2 of 60. A FIFO
that was full has room for 8 words again once it has drained for 130 ns in
mode W and 170 ns in mode N. Words that find the FIFO full are dropped and
counted (Deframer port). The outputs in a gap of up to four output periods
that drops leave are interpolated across it, with their time on the grid. A
wider gap leaves the lane behind its grid. It then catches up by up to four
outputs a sample, which are misplaced meanwhile, and takes the FIFO's reads,
so more words can be dropped behind it. A gap of 128 dfr periods or more is
beyond the modulo-256 time compare of the Farrow. Software that sees drops in
DROP s should restart the lanes by a write that changes the lane enable in
CONTROL (Registers).

Register port
-------------

A transfer is a four-phase handshake:

1. The host raises ``cfg_req`` with ``cfg_write``, ``cfg_addr`` and
   ``cfg_wdata`` set, and holds them while ``cfg_req`` is high.
2. The port carries out the access and raises ``cfg_ack``. After a read,
   ``cfg_rdata`` is valid while ``cfg_ack`` is high.
3. The host drops ``cfg_req``.
4. The port drops ``cfg_ack`` once the handshake into the core has returned to
   zero. The host may then raise ``cfg_req`` again.

Each step crosses a two-stage synchronizer, so the latency is counted in both
clocks. Outside resets and clock pauses:

==================================== =========================================================
Interval                             Bound
==================================== =========================================================
``cfg_req`` rise to ``cfg_ack`` rise at most 7 cfg_clk + 6 core_clk cycles (43.1 ns in mode N)
``cfg_req`` fall to ``cfg_ack`` fall at most 5 cfg_clk + 4 core_clk cycles (30.4 ns in mode N)
``cfg_ack`` fall to next ``cfg_req`` the next cfg_clk cycle
Inputs stable                        from ``cfg_req`` rise to ``cfg_req`` fall
``cfg_rdata`` valid                  from ``cfg_ack`` rise to ``cfg_ack`` fall
==================================== =========================================================

The rise bound is the register that takes the request and the request
register, a synchronizer of up to three core edges, three core cycles
(capture, access, acknowledge), then a synchronizer of up to three cfg_clk
edges, its second sample (the reset guard) and the output register. A core
clock pause or a reset lengthens it by its own length. There is one transfer
at a time. Unmapped addresses read 0, ignore writes and are acknowledged. Bits
that a register does not define read 0 and ignore writes, and so do writes to
read-only registers.

Registers
---------

=============== ============ ====== ============ ==========================================================
Address         Name         Access Reset        Fields
=============== ============ ====== ============ ==========================================================
0x0000          ID           RO     0x4D44_4645
0x0004          CONTROL      RW     0x0000_0F00  [0] mode request (1 W, 0 N), [5:4] numerology request,
                                                 [11:8] lane enable (bits above LANES read 0)
0x0008          STATUS       RO                  [0] mode (1 W), [1] mode request pending, [5:4] numerology
                                                 of the readers, [6] numerology switch pending, [11:8] last
                                                 sample read by lane s was spaced 2, [12] lanes running
0x000C          EVENTS       RW1C   0            [3:0] lane s dropped a sample, [4] a window offset was
                                                 clamped
0x0010 + 4s     DROP s       RO     0            [7:0] drop count of lane s, wraps
0x0020          WINDOWS      RO     0            [15:0] windows started, wraps
0x0100 + 16e    STEP e       RW     table        [31:0] output period in dfr_clk periods, Q8.24
0x0104 + 16e    DECIM e      RW     table        [1:0] dec_w code, [5:4] dec_n code
0x0108 + 16e    FRAME e      RW     12           [3:0] fft_log2, stored clamped to 4 to 12
0x010C + 16e    CP e         RW     table        [10:0] cp, [26:16] cp_first, each at most 512
=============== ============ ====== ============ ==========================================================

The reset contents of entries 0 to 3 are the numerology table of the
Specification. The CONTROL reset enables every lane that is present, with mode
N and numerology 0. Decimation codes are 0 (by 1), 1 (by 2) and 2 or 3 (by 4).

* A CONTROL write whose mode or numerology differs from the current one makes
  a request pending, and replaces a pending request of the same kind that has
  not started. A numerology request has started once the sequencer has chosen
  its target slot. A request equal to the current state clears the pending
  one, and while a numerology switch is in flight the current numerology is
  its target. A write that changes the lane enable restarts the lanes.
* A restart stops every lane's FIFO reads until all enabled lanes have primed,
  and in mode W a FIFO overflows 100 ns after its reads stop. In mode W every
  lane that such a write enables must already have its stream running, and the
  next lane-enable write must wait until the FIFOs have drained (985 ns).
* The entry's fields are copied at the CONTROL write that makes the request,
  and a restart copies the entry named in CONTROL. A later write to the entry
  takes effect at its next request or restart.
* An EVENTS bit is set by its event and cleared by writing 1. An event in the
  cycle of the clearing write keeps the bit set.
* STATUS[1] is high from a mode request until STATUS[0] changes, and STATUS[6]
  from a numerology request until every enabled reader has moved to the new
  half. A numerology switch is requested by a CONTROL write, and is done when
  STATUS[6] is 0 and STATUS[5:4] shows the new entry.
* DROP s is the deframer-side counter, Gray-synchronized into the core, so a
  read gives the old or the new count and never a mix.

Where requests meet
-------------------

============================================== =================================================================
Case                                           Outcome
============================================== =================================================================
Mode write while a mode request is pending     replaces it, or clears it if equal to the current mode
Mode write once a switch has started           the switch completes, and the write is a new request
Any access during the clock pause              completes after the pause, ``cfg_ack`` later by the pause
Numerology write while a switch is in flight   pending until every reader has reached its writer's half
Mode and numerology in one write               each is applied at its own slot edge, order free
Lane-enable change during a switch             lanes restart on the CONTROL entry, the numerology switch is
                                               dropped, a mode request stays pending
Timing-advance word during a numerology switch each window uses the offset at its start, clamped by its own cp
Word in the cycle of a start decision          moves a later window
``fft_ready`` low across a window start        the start waits in every lane until that lane's reader is idle,
                                               no sample is lost
``fft_ready`` falls while a sample is shown    not taken, shown until taken
FIFO overflow                                  sample dropped and counted, written samples are intact
FIFO underflow                                 the lane waits, ``fft_valid`` falls until data arrives
Overlap buffer overflow                        cannot occur, the lane stops reading its FIFO at 48 free
Overlap buffer underflow                       the reader waits, ``fft_valid`` falls
Skid buffer overflow or underflow              cannot overflow (the reader stalls), underflow shows valid low
DROP, WINDOWS, timestamp, slot counters        wrap (8, 16, 16 and 8 bits), all compares are modulo
EVENTS set and cleared in one cycle            the bit stays set
============================================== =================================================================

Resets at the ports
-------------------

Each reset's minimum length is given in the Specification (Resets). A port
accepts nothing while the logic behind it is in reset.

============== ========================================= ==================================== ==============================
Reset          Deframer port                             FFT port                             Register port
============== ========================================= ==================================== ==============================
``rst_core_n`` dropped and counted, FIFOs flushed        clock stopped, then ``fft_valid``    no acknowledge, request served
                                                         low, ready and words ignored         after release
``rst_dfr_n``  dropped uncounted, FIFOs flushed, DROP 0  windows stall until data returns     unaffected
``rst_cfg_n``  unaffected                                unaffected                           no acknowledge, transfer lost
============== ========================================= ==================================== ==============================

Access in the first cycle after each reset:

* ``rst_dfr_n``: samples are dropped uncounted until the write side's
  synchronizer releases (two dfr_clk edges), then written.
* ``rst_core_n``: samples are dropped and counted until the write side sees
  the core out of reset, so the lost samples are one contiguous run that DROP
  shows. The reset clears EVENTS, and whether those drops also set EVENTS[s]
  afterwards is free. Up to two words a stream, offered in the dfr_clk cycles
  before the write side sees the reset, are written and then flushed without
  being counted. The cycle of ``clk_core_out`` in progress when the reset was
  asserted ends at the first edge after it, and a sample shown then is taken
  if ``fft_ready`` is high. It is the last sample before the reset. From that
  edge ``fft_valid`` is low, and timing-advance words are ignored until the
  reset synchronizer releases (two core_clk edges). ``cfg_req`` is served once
  the cfg_clk side has seen that release. The lanes restart on entry 0 in
  mode N.
* ``rst_cfg_n``: ``cfg_req`` is ignored until the synchronizer releases (two
  cfg_clk edges) and the inner handshake is back at zero. A request still high
  is then served. A write whose request stayed high across a reset of either
  side can be carried out twice. This is harmless except for EVENTS, where the
  second write can clear an event set in between.

After ``rst_dfr_n`` alone the timestamps restart. The core sees the
deframer side in reset through a two-stage synchronizer and restarts the lanes
until it sees the release, so the common grid is built anew on the new
timestamps. Words flushed from the FIFO are not visible at the ports, and
output is bit-exact again from that restart.

Mode switch sequence
--------------------

W to N:

1. If the current numerology cannot be used in mode N (entry 2 of the reset
   table), request one that can, and wait until STATUS[6] is 0 and STATUS[5:4]
   shows it.
2. Write CONTROL with mode 0.
3. Move the deframer to 320 Msps. Steps 2 and 3 may come in either order,
   because the core stays on pll_a until every enabled lane reads spaced-2
   samples and a reader slot edge follows.
4. Wait until STATUS[0] and STATUS[1] are 0. PLL A may then be stopped.

N to W:

1. Start PLL A and wait until it is stable.
2. Write CONTROL with mode 1.
3. Wait until STATUS[0] is 1 and STATUS[1] is 0.
4. Move the deframer to 640 Msps.
5. Request a numerology that needs mode W, if wanted.

A mode switch waits for a reader slot edge, which can be up to one slot away
(about 1 ms for entry 3 of the reset table). A request for W while PLL A is
stopped stops core_clk until ``rst_core_n``. Of two mode writes before a slot
edge the last counts.

Stopped clocks and test mode
----------------------------

* Every clock that stops, PLL A's, PLL B's and the tester's scan_clk, stops
  low. PLL A stops only while STATUS shows mode N, and PLL B runs at every
  release of ``rst_core_n``.
* Test mode is entered and left with ``rst_core_n``, ``rst_dfr_n`` and
  ``rst_cfg_n`` all low, and each is held low for at least 20 ns after
  ``test_mode`` changes. Shift starts at least 100 ns after ``test_mode``
  rises, with scan_clk running, and ``test_mode`` stays at each level for
  at least 100 ns.
* After a shift every register holds an arbitrary value, so the block is
  used again only after those resets, which start it on pll_b in mode N.
