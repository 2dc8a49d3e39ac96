Run 11: mode switches that change the decimation
================================================

The bench had no run that switched modes on an entry whose decimation changes
at the deframer's rate step. We added ``decimation_switch`` (entries 0 and 1 of
the reset table, W to N and N to W twice under traffic, the four streams skewed
by 0 to 3 dfr periods) and ran it on the RTL of commit ``30b2e07`` in the
simulator and in Verilator, with the same figures in both. Both runs failed.

.. code-block:: text

   ERROR epoch 1 lane 0 window 6 sample 11: timing off by 0.6821 output samples against the tone
   NOTE entry 0: worst timing error 1.36970 output samples, 87.66 of the 1/64-sample limit
   NOTE entry 1: worst timing error 0.02800 output samples, 1.79 of the 1/64-sample limit

On entry 0 the model showed post-decimation gaps of 12 to 15 dfr periods after
each 640 to 320 Msps step, against an output period of 5.2. The dec 4 path
stopped when its stage-1 centre x[n-5] took the new code, while its own centre
was 10 inputs older, so tau fell behind t1 and the next outputs were taken at
mu = 0. On entry 1 no gap was wider than 5 dfr periods, and the error came from
stage-1 taps that spanned both rates at one lane's decimation phase.

Fix
---

We changed the decimator in three steps, each run on the bench (a scratch copy
with the two new runs among the sign-off's bench runs):

=====================================================  ============  ============  ==========
Form                                                   Entry 0       Entry 1       numerology
=====================================================  ============  ============  ==========
before (centre x[n-5] for dec 1 and 2)                 87.66         1.79          0.11
one centre x[n-15], codes fixed at acceptance          not run       not run       11.28 (fail)
one centre, codes read when the centre is chosen       1.25 (fail)   0.75          0.11
and fallback to shorter paths near a spacing change    0.04          0.03          0.04
=====================================================  ============  ============  ==========

Figures are the worst timing error as a share of the 1/64-sample limit. The
second form put 15 inputs of old codes behind a numerology switch, wider than
the new step. In the third form the one failing output lay where the stage-1
taps of a dec 2 sample spanned the step (Farrow taps at 86, 90, 94 and 98 dfr
periods, all equally spaced, so the tone check judged it). The fallback takes
such a centre on the dec 1 path, whose sample is the input itself. The
mode_switch run also improved, from 0.32 to 0.03 of the limit.

The changed rule was reviewed twice from the specification alone (Design
review, Third review). Two misses stay open and are listed in
``signoff/pending``: outputs with unequally spaced Farrow taps at a rate step,
which the tone check leaves out and two effects can place up to 0.19 (entry 0)
and 0.37 (entry 1) output samples off, and the pipeline span at a numerology
switch to a shorter step, which is not derived.

Cost: synthesis went from 74,640 to 87,021 cells (19,341 registers) for the
longer tap lines and the second stage-1 filter per lane.

The sign-off's bench holds twelve runs at most, so the two throughput runs
became one (``throughput``, both figures unchanged at 2.8209 and 1.4749 Gsps)
and ``decimation_switch`` takes entries 0, 1 and 3 in turn in one run. Entry 3
keeps decimation 4 at both rates, but its rate step still changes the spacing
under the filters. In that run (``--only lock,design,bench,coverage``) every
bench run passed, coverage stayed at 100% of lines and branches, and the
twelve runs took 13.8 s together:

==========  ==================  ========================  =================
Entry       Output samples      Share of the 1/64 limit   Transients left out
==========  ==================  ========================  =================
0           0.00063             0.04                      19
1           0.00044             0.03                      25
3           0.00198             0.13                      64
==========  ==================  ========================  =================

Mutants, gate-level runs and faults were not run on the new run list here.
