release-3.3: the release bars on the signoff-13 layout
======================================================

Release 3.3 is release 3.2 with two reset faults mended and its synchronizer
pairs placed together (records resets-2, signoff-12 and signoff-13). In the
clone of signoff-13, updated to commit e8e7d50, which adds the figures that
signoff-13 recorded in runs/signoff.csv and the skew schedule of its layout,
``make signoff SIGNOFF_FLAGS=--release`` ran on the signoff-13 layout. No
flow input had changed, so no stage was rebuilt. The sign-off took 3,754 s
to its last check, beside CI trial ci-29::

    PASS  slack        48 of 48 items passed, 1642 s
    PASS  coverage     3 of 3 items passed, 2692 s
    PASS  drc          3 of 3 items passed, 2799 s
    PASS  power        4 of 4 items passed, 3096 s
    PASS  ir           2 of 2 items passed, 3183 s
    PASS  mutants      2 of 2 items passed, 3325 s
    PASS  clocks       22 of 22 items passed, 3667 s
    PASS  sdc          21 of 21 items passed, 3669 s
    PASS  gatesim      24 of 24 items passed, 3754 s
    PASS  goals        8 of 8 items passed, 0 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS knapweed_btu: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The record check compared the figures with the rows that signoff-13 wrote
into runs/signoff.csv. The goals passed: period 0.833 ns, mesh period
1.110 ns, setup +43.0 ps (at least +30), power 77.25 mW (at most 90.0). No
item is open in the sign-off, and signoff/pending is empty. Its further
figures on this layout: IR drop 0.90% (6.3 mV) on the worse rail, lines
99.4% and branches 97.5% covered, mutants 28 of 30 and 20 of 20 caught, the
sign-off's clock skew figure 53.0 ps, power by class macros 50.18,
combinational 13.39, sequential 9.78, clock 3.89 and leakage 2.36 mW.

The project's own checks of run signoff-13 stand for this layout; the
``make signoff`` of this run repeats them after the sign-off, and their
results were not read for this record.
