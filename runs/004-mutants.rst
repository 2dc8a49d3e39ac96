Run 4: first mutant check
=========================

The sign-off mutant check on the passing bench caught 15 of 30 mutants in the
draw over all modules (85% needed) and 18 of 20 in control logic (70%
needed). The survivors include bits of the Farrow step that the programmed
steps never set, high columns of the multiplier tree that the test tones
never reach, the timestamp's bit 8, the egress skid pointer, the offset clamp,
the T0 choice and a numerology switch to a smaller FFT size. Each needs
stimulus that exercises the bit, not a change of the design or the draw.

Run 5 followed with better tests. Most survivors had printed scoreboard
errors and still ended with BENCH PASS, because the verdict counted only the
testbench's own errors; it now counts the scoreboard's too. A twelfth run
(``corner_cases``) starts one lane late with another disabled, compares a
decimation-4 epoch bit for bit and switches away from a 256-point entry. The
register run checks the port's latency bound and that ``cfg_ack`` moves only
on scan_clk under ``test_mode``. The model's second half-band stage now starts
from the first stage's output at input 5, as the specification says (only
decimation 4 was affected). The check then caught 27 of 30 (90%) and 20 of 20.
The three survivors (21, 25, 29) clear taps or a frame entry that is
overwritten before any read, so they change no output; the check left them
undecided rather than proved.
