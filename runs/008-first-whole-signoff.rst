Run 8: first whole sign-off run
===============================

The whole run read the routed layout and GDS of 24 December at 16:19, made while
the RTL fixes of the mux and the mode request were still being written, so its
bench results stand for that RTL only. 19 checks passed, among them slack (63
of 63 items, setup +10.6 ps and hold +9.6 ps worst), drc, lvs, routing, grid,
ir, power, equiv and rtl. These failed:

.. code-block:: text

   FAIL  structure    unread inputs not listed: cfg_addr[0], cfg_addr[1]
   FAIL  crossings    203 crossings with no [[crossing]] entry
   FAIL  electrical   ports meet logic with no buffer or pad between: scan_in[0]
   FAIL  clocks       tree/shift: clk_scan: drives 6 registers with no tree between
                      slew/shift/TT: 68.93 ps (at most 60), u_clock_mux.g_leg[2]...
   FAIL  constrained  dfr_clk to cfg_clk: no bound on the paths to u_cfg_port.cfg_ack$_DFFE_PP_/SI ...
   FAIL  bench        mode_switch, numerology: timing off by 0.0599 output samples against the tone

Causes and fixes:

* The two low address bits are ignored by design (word registers at byte
  addresses). They are listed under ``[[allow]]`` with that reason.
* The crossings had no entries yet. They are now listed by scheme. The FIFO
  read pointer's synchronizers also broke the synchronizer structure, since a
  first stage's output fed the next flop of its scan chain as well as its
  second stage. The stitcher now puts each first stage just ahead of its second.
* ``scan_in[0]`` had no port buffer; the stitcher adds one where it is missing.
* The trees are built in mode w, where the scan clock is held off, so the
  scan leg's flops hung on ``clk_scan`` with no buffer. One SLVT buffer now
  drives their clock pins.
* The lockup latches were cut from functional timing by a false path, which
  the check reads as an unbounded crossing. They are now bounded at the core
  period with hold cut, like the other crossings.
* The tone miss was the decimator's path choice at the deframer's rate step,
  fixed before freeze (the path follows the centre sample).

The run took 45 minutes, most of it in the constraint audit of the three modes,
which is why CI leaves that audit to the early run on the placed DEF.
