Runs
====

One row for each run that decided something. Slack is at SS with 5% OCV
and the SDC's uncertainty, worst over the three clocks; hold at FF where
the stage repairs it. Area is standard-cell area without taps and fill.
Each run has a short record beside this file.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold WNS (ps)
     - Overflow
     - DRC
     - Area (um2)
     - Record
   * - place-1
     - 8161e49
     - placement
     - -57.0 (clk_cfg)
     - -269.5
     - not run
     - 200 tracks (trial global route)
     - not run
     - 6,035
     - place-1.rst
   * - place-2
     - dbb9240
     - placement
     - +32.9 (clk_core)
     - 0
     - not run
     - not run
     - not run
     - 5,595 (synthesis)
     - place-2.rst
   * - signoff-1
     - ce013c5
     - whole sign-off
     - +33.8
     - 0
     - +5.7 (FF)
     - 0 real, 48 derated (global route)
     - 0
     - 6,879
     - signoff-1.rst
   * - signoff-2
     - 0f7e8ba
     - whole sign-off, PASS
     - +33.8
     - 0
     - +6.3 (FF)
     - 0 real, 48 derated (global route)
     - 0
     - 6,879
     - signoff-2.rst
   * - assertions
     - d2bfa7a
     - bench, coverage and mutants (sign-off, each alone)
     - not run
     - not run
     - not run
     - not run
     - not run
     - not run
     - assertions.rst
   * - ir-grid
     - 7025e9d
     - layout and the sign-off's ir, grid, slack, electrical, routing and drc
     - +58.4
     - 0
     - +7.4 (FF)
     - 0 real, 72 derated (global route)
     - 0
     - 6,919
     - ir-grid.rst
   * - skew-1
     - 7b79f43
     - useful-skew trials at global route; layout and the sign-off's slack, electrical and clocks
     - +66.6
     - 0
     - +7.8 (FF)
     - not read
     - not run
     - 6,921
     - skew-1.rst
   * - signoff-3
     - 85942da
     - make signoff from a clean checkout, PASS
     - +37.6
     - 0
     - +8.9 (FF)
     - 0 real, 72 derated (global route)
     - 0
     - 7,019
     - signoff-3.rst
   * - release-1.0
     - 605e405 (layout of signoff-3)
     - whole sign-off with the release bars, PASS
     - +37.6
     - 0
     - +8.9 (FF)
     - as signoff-3
     - 0
     - 7,019
     - release-1.0.rst
   * - signoff-4
     - de49efd
     - make signoff of release 1.0 from a clean checkout beside release 1.1, PASS
     - +37.6
     - 0
     - +8.9 (FF)
     - as signoff-3
     - 0
     - 7,019
     - signoff-4.rst
   * - eco-1
     - 502c31c
     - make signoff-eco with --record from a clean checkout: the release 1.1 ECO on the 1.0 database, PASS
     - +37.3
     - 0
     - +8.9 (FF)
     - not read (incremental route of the touched nets)
     - 0
     - 7,024
     - eco-1.rst
   * - release-1.1
     - 21b2ad5 (layout of eco-1)
     - sign-off of knapweed_btu_eco with the release bars, PASS
     - +37.3
     - 0
     - +8.9 (FF)
     - as eco-1
     - 0
     - 7,024
     - release-1.1.rst
   * - power-1
     - e681e1a (reads the release-1.1 run folder)
     - power breakdown of release 1.1 by class, unit, register bank and clock gate
     - as eco-1
     - 0
     - as eco-1
     - as eco-1
     - 0
     - 7,024
     - power-1.rst
   * - power-2a to power-2e
     - 232a2dd, 0aeda81, d323301 (trials)
     - routed trials with ``signoff run --only power``, on the outline derived from the netlist
     - +28.2 to +56.3
     - 0
     - +9.8 to +11.2 (FF)
     - not read
     - 0
     - not read
     - power-1.rst
   * - signoff-5
     - 47c9acc
     - make signoff with --record from a clean checkout: release 2.0, OPEN on the power goal only
     - +39.4
     - 0
     - +5.5 (shift, FF)
     - not read
     - 0
     - 7,112
     - signoff-5.rst
   * - gates-a, gates-b
     - 4053dd8 with f2aa7b0; gates-b without the window-byte gates (trials)
     - routed trials with ``signoff run --only power``: 70.91 and 72.09 mW
     - +21.7 and +7.6 (flow, SS)
     - 0
     - +10.4 and +10.0 (flow, FF)
     - not read
     - 0
     - 7,139 and 7,090 (flow)
     - power-2.rst
   * - gates-c to gates-h
     - 5ec27d9, 8613ada and edits of the hold repair (trials)
     - routed trials of the hold-buffer changes; gates-g is the flow of the release
     - -22.4 to +26.8 (flow, SS)
     - 0 to -31.6
     - +9.5 to +10.1 (flow, FF)
     - not read
     - 0
     - 7,132 to 7,308 (flow)
     - power-2.rst
   * - signoff-6
     - 06b6cc8
     - make signoff with --record from a clean checkout: release 2.0 with the macro gates, SIGNOFF PASS
     - +33.4
     - 0
     - +10.3 (FF, both modes)
     - not read
     - 0
     - 7,140
     - signoff-6.rst
   * - release-2.0
     - a516a30
     - make signoff with --release on the signoff-6 layout: SIGNOFF PASS, record 18 of 18
     - +33.4
     - 0
     - +10.3 (FF, both modes)
     - not read
     - 0
     - 7,140
     - release-2.0.rst
   * - ci-9 to ci-15
     - eb30f88 to e5e8ecb
     - CI trials: 41 min 48 s before (ci-9), 11 min 41 s after (ci-13), 14 min 41 s with a short job beside it (ci-14), 13 min 20 s alone (ci-15)
     - not timed
     - not timed
     - not timed
     - not read
     - not run
     - not read
     - ci-1.rst
   * - speed-1
     - fd9e2c3
     - 2.0's RTL at the 1.2 GHz grade's clocks (make grade GRADE=1.2) from a clean checkout: classes at placement, trees and global route; routed, with sign-off's slack, clocks, electrical and power checks alone (76.61 mW)
     - +1.0 at global route (estimate), +15.0 at sign-off's slack check
     - 0
     - +10.6 (FF, sign-off's slack check)
     - 27 derated (global route)
     - not run
     - 7,085 (final, flow)
     - speed-1.rst
   * - signoff-7
     - fd9e2c3
     - make signoff from a clean checkout after the bench's mesh period became a setting: SIGNOFF PASS, record 18 of 18, signoff-6's netlist and layout byte for byte
     - +33.4
     - 0
     - +10.3 (FF, both modes)
     - not read
     - 0
     - 7,140
     - signoff-7.rst
   * - s8-base
     - bef4b3e
     - 2.0's RTL as the default 1.2 GHz build, hold repair with a setup margin, stack inputs buffered: global route
     - +12.1 (clk_core, trial report)
     - 0
     - +10.0 (FF, flow)
     - not read
     - not run
     - 7,115 (global route)
     - speed-2.rst
   * - exp-derate
     - 0134a2a
     - s8-base with synthesis at a 10% late derate: global route
     - +17.3 (trial report)
     - 0
     - +10.1 (FF, flow)
     - not read
     - not run
     - 7,134 (global route)
     - speed-2.rst
   * - exp-int1
     - b86c884 with 15e6984
     - the RTL changes of the LBR, counter, stall, packer and stacks (pending source): global route
     - +37.4 (trial report)
     - 0
     - not read
     - not read
     - not run
     - 7,223 (global route)
     - speed-2.rst
   * - s8-int2
     - 8c72794
     - pending register holding the return address: global route
     - +8.1 (cfg_phase, trial report)
     - 0
     - not read
     - not read
     - not run
     - 7,129 (global route)
     - speed-2.rst
   * - s8-int3
     - 2451fe1
     - cfg_phase register, setup repair aimed at +30 ps: global route, tree-stage checks
     - +33.5 (trial report)
     - 0
     - not read
     - not read
     - not run
     - 7,135 (global route)
     - speed-2.rst
   * - s8-full1
     - d343556
     - no stack skew chain: GDS, sign-off's slack and electrical checks alone (electrical failed on a port buffer)
     - +54.1 (flow), +63.1 (sign-off)
     - 0
     - +9.7 (FF, sign-off)
     - not read
     - not read
     - 7,186
     - speed-2.rst
   * - s8-full6
     - 013838e
     - port buffers kept: GDS, sign-off's slack and electrical checks alone
     - +58.3 (flow), +63.3 (sign-off)
     - 0
     - +9.7 (FF, sign-off)
     - not read
     - not read
     - 7,204
     - speed-2.rst
   * - signoff-8
     - 013838e
     - make signoff with --record from a clean checkout, 1.2 GHz grade: SIGNOFF PASS, every own check passed; the same layout at 1.06 GHz: slack, clocks and electrical passed (+173.3)
     - +63.3
     - 0
     - +9.7 (FF, both modes)
     - not read
     - 0
     - 7,204
     - signoff-8.rst
   * - release-3.0
     - e2028d2
     - make signoff with --release on the signoff-8 layout: SIGNOFF PASS, record 18 of 18, goals 8 of 8
     - +63.3
     - 0
     - +9.7 (FF, both modes)
     - not read
     - 0
     - 7,204
     - release-3.0.rst
   * - ci-16
     - e2028d2
     - CI trial beside the release sign-off: failed the floorplan check (clk_core chains differ by 6 flops), every other step passed or was stopped
     - not timed
     - not timed
     - not timed
     - not read
     - not run
     - not read
     - signoff-8.rst
   * - s8-full7
     - 62a29ff
     - scan chains balanced by exchange: GDS, sign-off's slack and electrical checks alone
     - +45.4 (flow), +50.5 (sign-off)
     - 0
     - +9.8 (FF, sign-off)
     - not read
     - not read
     - not read
     - signoff-8.rst
   * - ci-17
     - a0b4709
     - CI trial beside the release sign-off: ci: 26 passed, 0 failed, in 33 min 51 s (the grade's checks last, 5.5 min after the others)
     - not timed
     - not timed
     - not timed
     - not read
     - not run
     - not read
     - README.md (Status)
   * - s9-full1
     - 75b1e9b (area criterion)
     - first spare field, 75 clusters of 16 cells: whole flow, sign-off's slack and electrical checks
     - +55.3 (global route), +50.7 (flow, final)
     - 0
     - +10.1 (FF, flow)
     - 0
     - not read
     - not read
     - specification, section Spare cells
   * - s9-full2
     - 75b1e9b
     - field with the control region by registers, 82 clusters; whole sign-off of commit ced9098 from a clean checkout: SIGNOFF PASS, 28 passed
     - +52.6 (global route), +52.5 (flow, final)
     - 0
     - +10.0 (FF, flow)
     - 0
     - not read
     - not read
     - specification, section Spare cells
   * - s9-full3
     - 28fe049
     - final field, 106 clusters of 17 cells (XNOR2, 7 um control pitch): whole flow, spare report PASS at every stage
     - +41.8 (global route), +50.9 (flow, final)
     - 0
     - +10.0 (FF, flow)
     - 0
     - not read
     - 7,436.6 (signoff-9)
     - specification, section Spare cells
   * - signoff-9
     - 28fe049
     - release 3.1: ``make signoff SIGNOFF_FLAGS=--record`` from a clean checkout, empty build: SIGNOFF PASS, 28 passed, goals 8 of 8, every own check passed
     - +55.0 (func SS, sign-off)
     - 0
     - +11.4 (FF)
     - 0
     - clean
     - 7,436.6
     - signoff-9.rst
   * - spare1-a
     - cc9df40
     - trial A, attempt 4, on the final field: frozen, equiv, rtl, electrical, routing, drc, lvs PASS, slack FAIL; a listed miss
     - -373.0 (func SS)
     - -4,829
     - +11.4 (FF)
     - 0
     - clean
     - not read
     - spare-1.rst
   * - spare1-b
     - e4eff6e
     - trial B's first mapping on the final field: slack FAIL at SS, the rest PASS
     - -16.7 (func SS)
     - -16.7
     - +11.4 (FF)
     - 0
     - clean
     - not read
     - spare-1.rst
   * - spare1-b5
     - ebf111c
     - trial B on the final field, read bit behind the kept select, mapping weighed by slack: the ECO configuration's eight checks PASS, clock report and scan flush pass
     - +40.8 (func SS)
     - 0
     - +11.4 (FF)
     - 0
     - clean
     - not read
     - spare-1.rst
   * - spare-1 (trial B, first field)
     - fcd81f1
     - metal-only ECO on the first field's database (run s9-full1, not released), a new sticky status bit on a spare flop: frozen, equiv, rtl, slack, electrical, routing, drc and lvs PASS
     - +45.2
     - 0
     - +9.9 (FF)
     - not read (incremental route of the touched nets)
     - 0
     - not read
     - spare-1.rst
   * - spare-1 (trial A, first field)
     - fcd81f1
     - metal-only ECO on the same database, the idle compare of 1.0 (attempt 2): slack and electrical FAIL, the rest PASS
     - -2127.0
     - -22240
     - +9.9 (FF)
     - not read (incremental route of the touched nets)
     - 0
     - not read
     - spare-1.rst
   * - release-3.1
     - aba6e24
     - ``make signoff SIGNOFF_FLAGS=--release`` on the signoff-9 layout, no layout stage rebuilt: SIGNOFF PASS, 29 passed, record 18 of 18, goals 8 of 8; own checks passed; the same layout at 1.06 GHz: slack, clocks, electrical PASS
     - +55.0 (func SS); +165.0 at 1.06 GHz
     - 0
     - +11.4 (FF)
     - 0
     - clean
     - 7,436.6
     - release-3.1.rst
   * - ci-18
     - aba6e24
     - CI trial beside the release sign-off: ci: 28 passed, 0 failed, in 26 min 29 s
     - not timed
     - not timed
     - not timed
     - not read
     - not run
     - not read
     - release-3.1.rst
   * - ci-19
     - aba6e24
     - CI alone on an idle machine, fresh clone, empty HOME: ci: 28 passed, 0 failed, in 20 min 51 s
     - not timed
     - not timed
     - not timed
     - not read
     - not run
     - not read
     - release-3.1.rst
   * - resets-1
     - d88fd15
     - tests of release 3.1's reset and crossing faults, each failing on 3.1's RTL and passing on the mend; make powerup-random: 8 of 400 random starts wrong on 3.1, 0 of 1,000 on the mend
     - not timed
     - not timed
     - not timed
     - not read
     - not run
     - not read
     - resets-1.rst
   * - signoff-10
     - d88fd15
     - the mended RTL: make signoff SIGNOFF_FLAGS=--record from a clean checkout: SIGNOFF PASS, 28 passed; clock report FAIL (clk_mesh skew 99.3 ps)
     - +63.1 (func SS, sign-off)
     - 0
     - +11.0 (FF)
     - 0
     - clean
     - 7,508.8
     - signoff-10.rst
   * - ci-21, ci-22
     - 2e13413, e28f83e
     - CI trials beside signoff-10: a reset-check case and a mutant case no longer matched the mended RTL, both mended
     - not timed
     - not timed
     - not timed
     - not read
     - not run
     - not read
     - signoff-10.rst
   * - signoff-11
     - 5f1b8dd
     - release 3.2: make signoff SIGNOFF_FLAGS=--record from a clean checkout, empty build: SIGNOFF PASS, 28 passed, goals 8 of 8; every own check passed but sync-resolution (the core reset's sampling stage, 594.8 ps)
     - +59.1 (func SS, sign-off)
     - 0
     - +10.9 (FF)
     - 0
     - clean
     - 7,554.7
     - signoff-11.rst
   * - ci-23
     - 5f1b8dd
     - CI trial beside signoff-11, fresh clone, empty HOME: ci: 31 passed, 0 failed, in 15 min 22 s
     - not timed
     - not timed
     - not timed
     - not read
     - not run
     - not read
     - signoff-11.rst
   * - ci-24
     - 3129201
     - CI trial on the records' commit beside the 1.06 GHz timing, fresh clone, empty HOME: ci: 31 passed, 0 failed, in 14 min 52 s
     - not timed
     - not timed
     - not timed
     - not read
     - not run
     - not read
     - signoff-11.rst
   * - release-3.2
     - 3129201
     - the release bars on the signoff-11 layout, no stage rebuilt: SIGNOFF PASS, 29 passed, record 18 of 18; own checks as in signoff-11
     - +59.1 (func SS, sign-off)
     - 0
     - +10.9 (FF)
     - 0
     - clean
     - 7,554.7
     - release-3.2.rst
   * - resets-2
     - 60cc7b4
     - tests of release 3.2's two reset faults, each failing on 3.2's RTL and passing on the mend; make powerup-random: 200 of 600 random starts wrong on 3.2 (every configured start), 0 of 600 on the mend
     - not timed
     - not timed
     - not timed
     - not read
     - not run
     - not read
     - resets-2.rst
   * - signoff-12
     - 7835746
     - the mended RTL, laid out again: make signoff SIGNOFF_FLAGS=--record from a clean checkout: SIGNOFF PASS, 28 passed; sync resolution FAIL (2 first stages under 664.3 ps: 528.3 and 639.3 ps)
     - +59.2 (func SS, sign-off)
     - 0
     - +10.2 (FF)
     - 0
     - clean
     - 7,465.7
     - signoff-12.rst
   * - ci-26
     - 502acec
     - CI trial beside signoff-12, fresh clone, empty HOME: assertion-proof-cases failed (a case that no longer matched its line)
     - not timed
     - not timed
     - not timed
     - not read
     - not run
     - not read
     - signoff-12.rst
   * - ci-27
     - 7ec701a
     - CI trial beside signoff-12, fresh clone, empty HOME: ci: 31 passed, 0 failed, in 21 min 38 s
     - not timed
     - not timed
     - not timed
     - not read
     - not run
     - not read
     - signoff-12.rst
   * - signoff-13
     - 56d4799
     - release 3.3: make signoff SIGNOFF_FLAGS=--record from a clean checkout: SIGNOFF PASS, 28 passed, goals 8 of 8; every own check passes (sync resolution 0 of 44 under 664.3 ps); at 1.06 GHz slack, clocks and electrical pass (+153.0 ps)
     - +43.0 (func SS, sign-off)
     - 0
     - +9.5 (FF)
     - 0
     - clean
     - 7,414.5
     - signoff-13.rst
   * - ci-28
     - 56d4799
     - CI trial beside signoff-13, fresh clone, empty HOME: ci: 31 passed, 0 failed, in 19 min 54 s
     - not timed
     - not timed
     - not timed
     - not read
     - not run
     - not read
     - signoff-13.rst
   * - release-3.3
     - e8e7d50
     - the release bars on the signoff-13 layout, no stage rebuilt: SIGNOFF PASS, 29 passed, record 18 of 18
     - +43.0 (func SS, sign-off)
     - 0
     - +9.5 (FF)
     - 0
     - clean
     - 7,414.5
     - release-3.3.rst
   * - ci-29
     - ac9b774
     - CI trial beside release-3.3, fresh clone, empty HOME: ci: 31 passed, 0 failed, in 22 min 57 s
     - not timed
     - not timed
     - not timed
     - not read
     - not run
     - not read
     - release-3.3.rst
