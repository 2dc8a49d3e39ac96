Run 14: timing model against flat timing
========================================

The hand-off check of run 13 held the Liberty models to flat timing and missed
on the ``fft_`` ports in modes w and n, by up to 33.6 ps against a tolerance of
7.09 ps (w) and 13.56 ps (n). Some ports came out optimistic and others
pessimistic, so no single offset explained it. We traced the worst ports at SS
in both modes with full clock paths, on the run 13 layout and the sign-off's
SS extraction.

Two causes
----------

The pessimistic ports lose the common path credit. Flat timing of
``fft_ta_data[0]`` in mode n at SS removes 33.78 ps of clock reconvergence
pessimism, because the launch (``clk_core_out``, through the external input
delay) and the capture (``u_sequencer.ta_data_pin[0]``) share the clock path
from ``clk_pll_b`` down to the leaf where ``clk_core_out`` leaves the tree. The
model was 33.58 ps worse than flat. ``fft_ready[1]`` lost 24.77 ps of credit
and was 24.55 ps worse.

::

   fft_ta_data[0], mode n, SS, flat         33.78 1615.43   clock reconvergence pessimism
                                                   245.92   slack (MET)
   same port with the model                        212.34   slack

The optimistic ports are the outputs. ``fft_data[101]`` in mode w at SS arrives
at 443.12 ps flat, and the model's arc gives 422.63 ps, which is the flat
arrival without the 5% late derate (443.12 - 6.20 ps at the pin, divided by
1.05, is 416.1 ps against the arc's 416.2 ps). We wrote the model once with the
constraints' derates and once after ``unset_timing_derate``: every clock to
output arc and the clock arc to ``clk_core_out`` came out equal, while the setup
and hold arcs moved by the derate. The timer's model writer leaves the derates
out of delay arcs. Without the 13.84 ps of common path credit the output was
still 7.32 ps optimistic.

Fix
---

``scripts/handoff_views.py`` now scales every delay arc by the constraints'
derates (it already did so for the clock arc to ``clk_core_out``), and
``scripts/handoff_model.tcl`` writes each port's slacks with and without
common path pessimism removal. The script moves the setup and hold arcs of each
input timed against ``clk_core_out``, and the late and early delay arcs of each
such output, by that port's own credit (up to 32.0 ps at SS, 20.1 ps at FF).
The models are then exact for a top that times the FFT port against
``clk_core_out`` and optimistic against any other reference, which the
integration notes say.

================  ===========  =============  ==============  ==============
Port, mode, SS    Flat (ps)    Model before   Model after     Tolerance
================  ===========  =============  ==============  ==============
fft_data[101] w   61.66        68.98          60.28           7.09
fft_ta_data[0] n  245.92       212.34         244.38          13.56
fft_ready[1] n    218.33       193.78         216.81          13.56
================  ===========  =============  ==============  ==============

After the fix ``make handoff-checks`` passes in all nine sessions (916 of 916
port slacks in w and n, 918 of 918 in shift, within max(3 ps, 1% of the
period)), and ``make handoff-cases`` still refuses the model with one arc
moved by 20 ps (``fft_ready[0]`` setup at -2.59 ps against 18.93 ps flat). The
largest gap left is 47.1 ps on ``cfg_rdata[5]`` setup in mode n at SS, against
50 ps, where the top sees the register-port budget's reference pin as a fixed
arrival without its credit.

The checks ran on the run 13 layout with its SPEF. The models were not read
into a real top, and crosstalk is not modelled.
