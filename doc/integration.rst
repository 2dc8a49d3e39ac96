Integration notes
=================

Marshfield-DFE is one flat hard block, ``marshfield_dfe``, placed between the
RF deframer and the FFT engine of the modem top. The deframer port is on the
west edge, the FFT port and ``clk_core_out`` on the east edge, and the
register port, clocks, resets and scan on the south edge. Ports, registers and
the software sequences are in the Interface notes.

Clocks
------

* ``clk_pll_b``, ``clk_dfr`` and ``clk_cfg`` must run in every operating state.
  The block always starts on pll_b.
* ``clk_pll_a`` may be stopped in FR1-only operation. It must be running and
  stable before software requests mode W, because a request for W with PLL A
  stopped stops the core clock until ``rst_core_n``.
* The FFT engine must be clocked from ``clk_core_out``. That clock pauses for
  a few nanoseconds at every mode switch, stops while ``rst_core_n`` is low,
  and never gives a pulse shorter than half a pll_a period.
* The ``fft_`` port budgets (Interface notes, Ports) are referred to
  ``clk_core_out`` at the block pin, in the block's constraints and its
  sign-off, so the offset of ``clk_core_out`` from the FFT port flops lies
  inside the timed paths. On the layout of sign-off run 10 that offset is
  38.9 ps at SS. Timed by the sign-off against ``clk_core_out`` on that
  layout, the ``fft_ready`` paths into the egress load enables miss setup in
  mode W at SS by 21.1 ps, so the boundary timing of the FFT port is not met
  yet.
* ``test_mode`` puts scan_clk on every tree and releases the reset
  synchronizers. It must be low in functional operation.

Resets
------

The three resets are asynchronous and active low, and may be asserted and
released in any order. Each must stay low for its minimum length
(Specification, Resets) with every clock that must see it running, so at
power-up the modem top holds them low until ``clk_pll_b``, ``clk_dfr`` and
``clk_cfg`` have run for that long. After
``rst_core_n`` the core clock restarts on pll_b within three pll_b cycles.
A reset of ``rst_dfr_n`` alone restarts the timestamps, and software must then
restart the lanes. A reset of ``rst_cfg_n`` alone leaves the core running.

Mode switches
-------------

Software follows the Interface notes (Mode switch sequence). In short, the
deframer goes to 640 Msps only after STATUS shows mode W, and PLL A stops only
after STATUS shows mode N with no request pending. A numerology that needs mode
W (entry 2 of the reset table) is left before switching to N.

Power and supply
----------------

The supply pins are on M9. The block holds its static IR drop within 3 % per
rail at SS. The modem top adds its own grid drop on top of that, so the top's
budget must leave room for both.

Hand-off views
--------------

The hand-off is built by make from the routed database:

=================== ===================================================
View                Content
=================== ===================================================
GDS                 merged layout
LEF                 abstract with pins, obstructions and supply pins
Liberty             timing model, ``fft_`` delays against ``clk_core_out``
Netlist             routed, scan stitched
SPEF                extracted parasitics of the routed block
SDC                 one per mode: ``w``, ``n`` and ``shift``
Pin order           pins by edge and position
=================== ===================================================

None of these exists yet. They are built once the layout is routed.
