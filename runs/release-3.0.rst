release-3.0: the release bars on the signoff-8 layout
=====================================================

Release 3.0 is the 1.2 GHz grade of release 2.0's function (records speed-2
and signoff-8). In the clone of signoff-8, updated to commit e2028d2, which
adds the figures that signoff-8 recorded in runs/signoff.csv and the skew
schedule of its layout, ``make signoff SIGNOFF_FLAGS=--release`` ran on the
signoff-8 layout, whose stage stamps were unchanged, so no stage was rebuilt.
The sign-off took 5,528 s to its last check, beside a CI trial, the timing of
another layout and a circuit simulation, which slowed it (signoff-8 reached
its last check, ir, at 2,852 s; the release adds the audits of clocks,
constraints and exceptions at its end)::

    PASS  slack        48 of 48 items passed, 2927 s
    PASS  power        4 of 4 items passed, 3992 s
    PASS  gatesim      24 of 24 items passed, 4182 s
    PASS  mutants      2 of 2 items passed, 4379 s
    PASS  exceptions   3 of 3 items passed, 5524 s
    PASS  clocks       22 of 22 items passed, 5525 s
    PASS  constrained  19 of 19 items passed, 5525 s
    PASS  sdc          21 of 21 items passed, 5528 s
    PASS  goals        8 of 8 items passed, 0 s
    PASS  record       18 of 18 items passed, 0 s
    figures: ... power_mw=76.976 period_ns=0.833 setup_slack_ns=0.06331 hold_slack_ns=0.009739 ...
    SIGNOFF PASS knapweed_btu: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The record check compared the figures with the rows that signoff-8 wrote
into runs/signoff.csv. The goals passed: period 0.833 ns (at most 0.833),
mesh period 1.110 ns (at most 1.110), setup +63.3 ps (at least +30), power
76.98 mW (at most 90.0). No item is open, and signoff/pending is empty. The
checks that do not apply are those of 2.0: nothing is frozen, the kit has no
antenna rules, no view is committed for a rebuild, and the block has no
hardened level or planted fault.

The caveats of signoff-8 stand for the release: the margin, power and IR
drop are estimates on the kit's macro views, the MTBF of the synchronizers
rests on an assumed time constant of the kit's flops, and the layout's
clk_core scan chains differ by 6 flops, which the project's floorplan check
does not allow (fixed at a later commit, whose layout is not signed off).
