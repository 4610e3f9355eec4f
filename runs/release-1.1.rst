release-1.1: the release bars on the eco-1 layout
=================================================

Release 1.1 is release 1.0 with the idle-timeout ECO of run eco-1. In the
clone of eco-1, updated to commit 21b2ad5, which adds the recorded figures
and skew schedule of eco-1 and the record of signoff-4, ``make
eco-frozen-check`` and then ``signoff run signoff/knapweed_btu_eco.toml -j 8
--release`` ran on the eco-1 layout, whose stage stamps were unchanged. The
project's own checks were not repeated, because the layout is the one they
passed on in eco-1. The sign-off took 57 min 7 s; CI ran beside it for its first
36 minutes.

::

    PASS  frozen       7 of 7 items passed, 386 s
    PASS  equiv        6 of 6 items passed, 857 s
    PASS  slack        48 of 48 items passed, 1385 s
    PASS  drc          3 of 3 items passed, 2923 s
    PASS  mutants      2 of 2 items passed, 3127 s
    PASS  goals        6 of 6 items passed, 0 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS knapweed_btu_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

The record check compared the figures with the rows that eco-1 wrote into
runs/signoff.csv. No item is open, and signoff/pending does not exist. The
checks that do not apply are those of 1.0 less the frozen one, which applies
here: the kit has no antenna rules, no view is committed for a rebuild, and
the block has no hardened level or planted fault.

The caveats of eco-1 stand for the release.
