Run 4: first mutant check
=========================

The sign-off mutant check on the passing bench caught 15 of 30 mutants in the
draw over all modules (85% needed) and 18 of 20 in control logic (70%
needed). The survivors include bits of the Farrow step that the programmed
steps never set, high columns of the multiplier tree that the test tones
never reach, the timestamp's bit 8, the egress skid pointer, the offset clamp,
the T0 choice and a numerology switch to a smaller FFT size. Each needs
stimulus that exercises the bit, not a change of the design or the draw.
