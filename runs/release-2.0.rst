release-2.0: the release bars on the signoff-6 layout
=====================================================

Release 2.0 is the function of 1.1 re-implemented for power, with the
macros' clocks gated (runs power-2 and signoff-6). In the clone of
signoff-6, updated to commit a516a30, which adds the figures that signoff-6
recorded in runs/signoff.csv, ``make signoff SIGNOFF_FLAGS=--release`` ran on
the signoff-6 layout, whose stage stamps were unchanged, so no stage was
rebuilt. The sign-off took 3,138 s to its last check (its clock, constraint and exception
audits, which only a release runs, the last 16 minutes of it)::

    PASS  slack        48 of 48 items passed, 1527 s
    PASS  power        4 of 4 items passed, 1829 s
    PASS  gatesim      24 of 24 items passed, 2037 s
    PASS  mutants      2 of 2 items passed, 2175 s
    PASS  clocks       22 of 22 items passed, 3135 s
    PASS  constrained  19 of 19 items passed, 3135 s
    PASS  exceptions   3 of 3 items passed, 3136 s
    PASS  sdc          21 of 21 items passed, 3138 s
    PASS  goals        5 of 5 items passed, 0 s
    PASS  record       18 of 18 items passed, 0 s
    figures: ... power_mw=70.95 period_ns=0.943 setup_slack_ns=0.033412 hold_slack_ns=0.010326 ...
    SIGNOFF PASS knapweed_btu: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The record check compared the figures with the rows that signoff-6 wrote
into runs/signoff.csv, and the goal of at most 90.0 mW passed at 70.95 mW.
No item is open, and signoff/pending is empty. The checks that do not apply
are those of 1.0: nothing is frozen, the kit has no antenna rules, no view is
committed for a rebuild, and the block has no hardened level or planted
fault. The project's own checks ran again after the sign-off, as part of the
same ``make signoff``, on the same layout.

The caveats of signoff-6 stand for the release: power and IR drop are
estimates on the kit's macro views, and the hold-buffer share (8.22%) did not
come down from signoff-5's.
