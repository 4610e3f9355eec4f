release-1.0: the release bars on the signoff-3 layout
====================================================

Release 1.0 is the commit that adds this record. It differs from commit
605e405 only in documents, run records and the README picture. The layout is
the one of run signoff-3, built from a clean checkout of 85942da. 605e405
recorded that run's figures and skew schedule, and its working tree differs
from 85942da only there and in one comment of the hand-off constraint
script.

In the same clone, ``make signoff SIGNOFF_FLAGS=--release`` reused the
layout, whose stage stamps were unchanged. It ran the whole sign-off with the
release bars, then the project's own checks, the skew schedule, the clock
report, the hand-off views and the model check. It took 45 min 58 s. The
skew schedule it wrote equals the committed one.

::

    PASS  slack        48 of 48 items passed, 725 s
    PASS  drc          3 of 3 items passed, 1620 s
    PASS  mutants      2 of 2 items passed, 1739 s
    PASS  ir           2 of 2 items passed, 1762 s
    PASS  clocks       22 of 22 items passed, 2313 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS knapweed_btu: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

    RESET CHECK PASS
    SCAN FLUSH PASS
    LAYOUT SHARES PASS
    skew schedule ff: 10 pins
    clock report func ss: pass        (and func ff, shift ss, shift ff)
    model check func ss: 2802 slacks within 9.16 ps
    model check shift ff: 2804 slacks within 7.58 ps

The figures equal those of signoff-3, and the record check now compares
them with runs/signoff.csv. No item is open, and signoff/pending does not
exist. The five checks that do not apply are the same as in signoff-3:
nothing is frozen for an ECO, the kit has no antenna rules, no view is
committed for a rebuild, and the block has no hardened level or planted
fault.

The caveats of signoff-3 stand for the release: power and IR drop rest on
the macros' assumed power and typical-only views, the DRC deck ran on 45 of
224 windows, hold at FF has 8.9 ps of margin, and survivor 27 of the
mutation run changes no output that a test can see.
