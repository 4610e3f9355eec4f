signoff-7: release 2.0 rebuilt after the bench's mesh period became a setting
==============================================================================

Since release 2.0 the bench takes clk_mesh's period as ``+mesh_period_ns``
(1.25 ns by default, the start phase drawn over one mesh period), the
grade table and its targets joined the Makefile, and CI was reorganized
(record ci-1). The design, its constraints and layout scripts did not
change. This record shows that the default build is still 2.0's.

It is ``make signoff`` from a clean clone of commit fd9e2c3 with an empty
build folder and no HOME: the whole flow, the whole sign-off and the
project's own checks on the final layout, in 66 min 16 s, beside the
grade trial of record speed-1 in the same clone. The sign-off compared its
figures with those recorded for 2.0 (the record check, 18 of 18). The
synthesized netlist and the final DEF are those of signoff-6 byte for byte
(sha256 558195bf... and e5e60d9e...). The bench's change reaches the
sign-off's bench, gate-level, coverage, mutant and power runs, all of which
build the committed bench. The last lines of the sign-off and of the own
checks::

    PASS  bench        16 of 16 items passed, 955 s
    PASS  coverage     3 of 3 items passed, 1022 s
    PASS  gatesim      24 of 24 items passed, 2020 s
    PASS  mutants      2 of 2 items passed, 2223 s
    PASS  power        4 of 4 items passed, 2461 s
    PASS  clocks       22 of 22 items passed, 2521 s
    PASS  ir           2 of 2 items passed, 2562 s
    PASS  goals        5 of 5 items passed, 0 s
    PASS  record       18 of 18 items passed, 0 s
    figures: ... cell_area_um2=7139.5 ... power_mw=70.95 period_ns=0.943 setup_slack_ns=0.033412 hold_slack_ns=0.010326 ...
    SIGNOFF PASS knapweed_btu: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    RESET CHECK PASS
    SCAN FLUSH PASS          (8 chains, the longest 984 flops, 768 bits checked, 0 mismatches)
    LAYOUT SHARES PASS       (hold buffers 8.22% of cell area, SLVT 0.46% of cells)
    clock macros func ss: 34 pins, 34 behind their own gate, 0 listed as ungated, slew worst 36.8 ps
    clock report func ss: pass        (and func ff, shift ss, shift ff)
    model check func ss: pass         (and the other three; 2,802 and 2,804 slacks within 4.98 to 5.61 ps)
    path report ss: worst setup slack 464.2 ps ... u_lbr.read_data_q[18] to u_csr.rdata_q[18]
    path report ss: worst setup slack 466.8 ps (write gates), 287.5 ps (read gates), 213.6 ps (stack gates)
    knapweed_btu.lef: unchanged

The skew schedule that the own checks write again came out as committed.
Figures, all equal to signoff-6's: power 70.95 mW at TT on the workload
(macros 47.91, clock 3.15, sequential 7.78, combinational 12.12, leakage
2.35 mW); setup +33.4 ps (func, SS); hold +10.3 ps (FF); 51,909 cells,
7,139.5 um2; IR drop 0.915% (6.4 mV, the sign-off's figure); line and branch coverage 99.3% and
95.7%; mutants 29 of 30 and 20 of 20.
