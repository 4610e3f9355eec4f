signoff-4: release 1.0 rebuilt and signed off beside release 1.1
=================================================================

Release 1.1 adds its ECO on top of 1.0 without touching 1.0's RTL,
constraints or layout scripts. The sign-off configuration was split so that
both releases include the same modes, macros, ports and crossings
(``signoff/knapweed_btu.common.toml``), and the command that runs the layout
scripts gained an optional folder argument. This run shows that 1.0 still
builds to the same layout and signs off with its recorded figures.

``make signoff`` ran from a clean clone of commit de49efd with an empty build
folder and no HOME. The commits after de49efd change only release 1.1's
patch, targets and comparison script and the integration notes, none of which
the 1.0 targets read. The run took 59 min 25 s on a machine shared with a
Verilator build.

::

    PASS  equiv        6 of 6 items passed, 179 s
    PASS  slack        48 of 48 items passed, 1060 s
    PASS  drc          3 of 3 items passed, 1779 s
    PASS  mutants      2 of 2 items passed, 1939 s
    PASS  record       18 of 18 items passed, 0 s
    figures: ... cell_area_um2=7018.8 ... power_mw=142.13 period_ns=0.943 setup_slack_ns=0.037565 hold_slack_ns=0.008873 ...
    SIGNOFF PASS knapweed_btu: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    RESET CHECK PASS
    SCAN FLUSH PASS
    LAYOUT SHARES PASS
    clock report func ss: pass        (and func ff, shift ss, shift ff)
    model check func ss: 2802 slacks within 9.16 ps
    model check shift ff: 2804 slacks within 7.58 ps

The synthesized netlist and the final DEF have the same sha256 as those of
signoff-3, whose build folder was kept in a cache (``2ed19d78da4a4b42`` for
``6_final.def``), so the flow repeats exactly at its pinned eight threads. The
record check compared the main figures with the 1.0 rows of
runs/signoff.csv and passed. ``make skew-schedule`` wrote a
signoff/skew_schedule.tsv equal to the committed one, which since this
release lists the offset at each corner and the setup slack with and without
it. The clock report now subtracts the offset of its own corner, so clk_core
skew at FF reads 24.5 ps where signoff-3 reported 63.3 ps for the same
layout; at SS it stays 38.1 ps.

The caveats of release 1.0 stand: power and IR drop are estimates, the DRC
deck ran on 45 of 224 windows, hold at FF has 8.9 ps of margin, and mutant 27
survives.
