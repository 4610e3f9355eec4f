release-3.2: the release bars on the signoff-11 layout
======================================================

Release 3.2 is release 3.1 with its resets and crossings mended (records
resets-1, signoff-10 and signoff-11). In the clone of signoff-11, updated to
commit 3129201, which adds the figures that signoff-11 recorded in
runs/signoff.csv and the skew schedule of its layout, ``make signoff
SIGNOFF_FLAGS=--release`` ran on the signoff-11 layout. No flow input had
changed, so no stage was rebuilt. The sign-off took 2,607 s to its last
check, beside the 1.06 GHz timing and CI trial ci-24 for its first minutes::

    PASS  slack        48 of 48 items passed, 735 s
    PASS  power        4 of 4 items passed, 2013 s
    PASS  clocks       22 of 22 items passed, 2101 s
    PASS  sdc          21 of 21 items passed, 2103 s
    PASS  coverage     3 of 3 items passed, 2160 s
    PASS  ir           2 of 2 items passed, 2186 s
    PASS  drc          3 of 3 items passed, 2307 s
    PASS  gatesim      24 of 24 items passed, 2523 s
    PASS  mutants      2 of 2 items passed, 2607 s
    PASS  goals        8 of 8 items passed, 0 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS knapweed_btu: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The record check compared the figures with the rows that signoff-11 wrote
into runs/signoff.csv. The goals passed: period 0.833 ns, mesh period
1.110 ns, setup +59.1 ps (at least +30), power 77.71 mW (at most 90.0). No
item is open in the sign-off, and signoff/pending is empty. Its further
figures on this layout: IR drop 0.90% (6.3 mV) on the worse rail, lines
99.4% and branches 97.5% covered, mutants 28 of 30 and 20 of 20 caught, the
sign-off's clock skew figure 54.1 ps, power by class macros 50.18,
combinational 13.64, sequential 9.95, clock 3.94 and leakage 2.36 mW.

The project's own checks ran again on the same layout with the results of
run signoff-11: all pass but ``make sync-resolution``, which fails on the
core reset's sampling stage (594.8 ps against 664.3 ps), the miss that the
specification, section Synchronizers at the grade, lists.
