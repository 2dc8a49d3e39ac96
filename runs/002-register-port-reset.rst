Run 2: bench on the first full RTL
==================================

Ten of the eleven bench runs passed in the simulator against the model, bit
for bit. ``resets_together`` failed:

::

  ERROR 12443.010 ns: cfg_ack rose while rst_core_n has been asserted for 9.300 ns
  ERROR 12613.010 ns: cfg_ack rose while rst_core_n has been asserted for 4.300 ns

With ``rst_core_n`` pulsed alone for 20 ns in cycles 3 to 6 of a register
write, ``cfg_ack`` rose 4 to 14 ns into the pulse and the write was lost. The
core clock is stopped while ``rst_core_n`` is low (the mux legs are cleared),
so the core's acknowledge flop could not clear, and the register port saw the
core reset only through a plain two-stage synchronizer.

The fix masks the core acknowledge with the asynchronous reset and gives the
register port a reset synchronizer of its own on ``rst_core_n``, so it stops
answering as soon as the reset is asserted. The request stays up and the core
serves it again after the reset. After the fix all eleven runs pass (sign-off
bench check, 18 of 18 items).
