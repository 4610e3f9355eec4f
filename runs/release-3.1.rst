release-3.1: the release bars on the signoff-9 layout
=====================================================

Release 3.1 is release 3.0 with a field of spare cells (records signoff-9
and spare-1). In the clone of signoff-9, updated to commit aba6e24, which
adds the figures that signoff-9 recorded in runs/signoff.csv and the skew
schedule of its layout, ``make signoff SIGNOFF_FLAGS=--release`` ran on the
signoff-9 layout. Synthesis ran again, since the synthesis script had
gained the metal-only ECO's cell list, and wrote the same netlist byte for
byte, so no layout stage was rebuilt. The sign-off took 3,737 s to its last
check, beside CI trial ci-18 and the 1.06 GHz timing below::

    PASS  slack        48 of 48 items passed, 1288 s
    PASS  coverage     3 of 3 items passed, 2737 s
    PASS  drc          3 of 3 items passed, 3106 s
    PASS  gatesim      24 of 24 items passed, 3120 s
    PASS  mutants      2 of 2 items passed, 3278 s
    PASS  power        4 of 4 items passed, 3352 s
    PASS  ir           2 of 2 items passed, 3443 s
    PASS  clocks       22 of 22 items passed, 3732 s
    PASS  sdc          21 of 21 items passed, 3737 s
    PASS  goals        8 of 8 items passed, 0 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS knapweed_btu: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The record check compared the figures with the rows that signoff-9 wrote
into runs/signoff.csv. The goals passed: period 0.833 ns (at most 0.833),
mesh period 1.110 ns (at most 1.110), setup +55.0 ps (at least +30), power
77.35 mW (at most 90.0). No item is open, and signoff/pending is empty. The
sign-off's further figures on this layout: IR drop 0.91% (6.3 mV) on the
worse rail, lines 99.3% and branches 95.7% covered, mutants 29 of 30 and
20 of 20 caught, clock skew 59.9 ps (53.4 ps in 3.0), power by class
macros 50.17, combinational 13.52, sequential 9.84, clock 3.82 and leakage
2.36 mW.

The project's own checks then passed again on the same layout: ``RESET
CHECK PASS``, ``SCAN FLUSH PASS``, ``LAYOUT SHARES PASS``, ``SPARE REPORT
PASS``, the skew schedule (8 pins, the committed schedule unchanged),
``clock report ... pass`` in both modes at SS and FF, ``model check ...
pass`` (within 8.74 ps), the path reports, ``knapweed_btu.lef: unchanged``
and ``sync resolution: 42 first stages, 0 under 500 ps``. The whole run,
sign-off and own checks, took 77 min 24 s.

The same layout at 1.06 GHz
---------------------------

``make other-grade-timing`` in the same clone ran the sign-off's slack,
clocks and electrical checks on the release layout at grade 1.06's clocks::

    PASS  electrical   13 of 13 items passed, 544 s
    PASS  slack        48 of 48 items passed, 545 s
    PASS  clocks       22 of 22 items passed, 2173 s
    figures: period_ns=0.943 setup_slack_ns=0.16498 hold_slack_ns=0.011406
    SIGNOFF PARTIAL knapweed_btu (not signed off): 3 passed; not run: lock, design, ...

So one layout still serves both grades, with +165.0 ps of setup at
1.06 GHz. The other checks of the sign-off were not run at 1.06 GHz.

CI
--

``.ci/run`` passed on commit aba6e24 twice, each time in a fresh clone with
an empty HOME: "ci: 28 passed, 0 failed" in 26 min 29 s beside this
sign-off (trial ci-18), and in 20 min 51 s alone on an idle machine after it
(trial ci-19). The step table of ci-19 (``flow/ci_times.py`` on its log,
seconds from the start of ``make ci``):

.. code-block:: text

   | step                           | first s | last s | wall s | CPU s | cores |
   | function checks (sign-off)     |       2 |    819 |    816 |  3411 |   4.2 |
   | lbr-window-proof and case      |       2 |   1127 |   1124 |   420 |   0.4 |
   | assertion-proofs               |       2 |    187 |    185 |   203 |   1.1 |
   | bench build                    |       3 |    117 |    114 |   167 |   1.5 |
   | synthesis and placement        |       3 |     78 |     75 |   108 |   1.5 |
   | equiv-synth                    |      22 |     42 |     20 |    46 |   2.3 |
   | early sign-off                 |      78 |   1050 |    972 |  3344 |   3.4 |
   | equiv-place                    |      92 |    161 |     69 |    55 |   0.8 |
   | floorplan-check and cases      |      93 |    123 |     30 |    39 |   1.3 |
   | spare report and cases         |     105 |    126 |     20 |     7 |   0.4 |
   | bench runs                     |     117 |    271 |    155 |   144 |   0.9 |
   | equiv-place-case               |     126 |    212 |     87 |   170 |   2.0 |
   | assertion-proof-cases          |     169 |    236 |     68 |    94 |   1.4 |
   | assertion-cases                |     216 |    915 |    699 |  3237 |   4.6 |
   | return-stack proof and cases   |     860 |   1162 |    303 |   612 |   2.0 |
   | cycle-counter proof and case   |     908 |   1127 |    219 |    27 |   0.1 |
   | stack unit bench and case      |     915 |   1127 |    212 |    78 |   0.4 |
   | mutant cases                   |     932 |   1242 |    309 |  1397 |   4.5 |
   | CI                             |       0 |   1242 |   1242 | 13570 |  10.9 |

The reset, enable-share and grade checks took a second each. The first
table of ci-19's log stopped on the spare report's case loop, which no step
pattern named. The pattern was added (a later commit), and the table above
is from the same log.

The caveats of signoff-9 stand for the release: the margin, power and IR
drop are estimates on the kit's macro views, the DRC deck ran on 45 of 224
windows, and trial A of the spare field is a listed miss (record spare-1).
