signoff-3: the whole flow and sign-off from a clean checkout
===========================================================

``make signoff SIGNOFF_FLAGS=--record`` ran in a fresh clone of commit
85942da with an empty build folder and no HOME. It synthesized the RTL, built
the layout through the ECO stage and the GDS, ran the whole sign-off, then the
project's own checks, the skew schedule, the clock report, the hand-off views
and the model check. It took 48 min 55 s on 8 threads. Commit 605e405 then
recorded its figures in runs/signoff.csv and its skew schedule, and changed
nothing else that the flow or the sign-off reads.

::

    PASS  slack        48 of 48 items passed, 559 s
    PASS  crossings    15 of 15 items passed, 760 s
    PASS  drc          3 of 3 items passed, 1618 s
    PASS  mutants      2 of 2 items passed, 1732 s
    PASS  ir           2 of 2 items passed, 1824 s
    PASS  clocks       22 of 22 items passed, 2031 s
    N/A   record       16 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS knapweed_btu: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The own checks that followed all passed:

::

    RESET CHECK PASS
    SCAN FLUSH PASS
    LAYOUT SHARES PASS
    skew schedule ff: 10 pins
    clock report func ss: pass        (and func ff, shift ss, shift ff)
    model check func ss: 2802 slacks within 9.16 ps
    model check shift ff: 2804 slacks within 7.58 ps

Worst paths, from the sign-off's timing reports:

::

    func SS setup  u_capture.cycle_count[1] -> u_capture.cycle_count[31]                     +0.0376 ns
    func SS setup  u_capture.rec_thread[1] -> u_compressor.g_stack[1]...u_stack_ram.u_ram    +0.0424 ns
    func FF hold   u_capture.rec_target[149] -> u_capture.rec_target[121]                      +0.0089 ns
    shift SS setup scan_en -> u_fill_pipe.east_stage[32]                                       +8.4357 ns

The slowest path is now the capture stage's 32-bit cycle counter, ahead of
the return-stack macros (which have their offset) and the compressor's
cycle delta, which was the worst path in signoff-2 and now ends on a delayed
clock. The worst hold path is a scan link between two capture registers,
judged with scan_en at 0. ``scan_en`` settles in every scan flop with 8.4 ns
of the 10 ns shift cycle to spare.

What changed since signoff-2
----------------------------

* Shift mode times ``scan_en`` from its port on each clock instead of
  holding it (d3c97eb), so its tree and the capture paths at the shift
  clock are timed. The sign-off then found the two resets' crossings
  unlisted in shift mode, where a capture cycle can see their release, and
  they got entries for that mode (85942da). The excepted endpoints rose from
  760 to 14,500 because the copies of ``scan_en``'s input delay on the other
  two clocks fall under the one-period bound of the mesh crossings. Each
  scan flop keeps a full check from the copy on its own clock.
* Useful skew on the compressor lanes' ``delta_mode_q`` registers and the
  two return-stack macros (7b79f43, run skew-1).
* The power grid: M8 at half the M9 pitch and denser M5 over the return
  stacks (run ir-grid).
* The ECO stage extracted the routed wires without handing them to the
  timer, so its repairs still worked on the estimates. A first clean rebuild
  (bc118a3) showed it: the flow's routed report had scan_in[6] 5.2 ps short
  of hold at FF. With the extraction given to the timer, the ECO found 24
  endpoints short of hold and inserted 931 hold buffers (0.6% of the cell
  area) to bring every endpoint to its 10 ps margin. The routed result has
  +9.8 ps in the flow's report (a874b03). That first attempt was stopped
  after its crossing check failed as described above.
* The clock report counted macro clock pins twice.

.. list-table:: signoff-2 and signoff-3
   :header-rows: 1

   * - Figure
     - signoff-2 (0f7e8ba)
     - signoff-3 (85942da)
   * - setup slack, func SS
     - +33.8 ps
     - +37.6 ps
   * - setup slack, shift SS
     - +8,526.8 ps (scan_en held)
     - +8,435.7 ps (scan_en timed)
   * - hold slack, FF
     - +6.3 ps
     - +8.9 ps
   * - clock skew, port skew (sign-off)
     - 27.9, 15.9 ps
     - 55.4, 47.4 ps
   * - clock-pin slew at TT
     - 37.5 ps
     - 39.6 ps
   * - own clock report at SS, insertion mean / skew (clk_core, clk_cfg, clk_mesh)
     - 206.3 / 29.0, 198.3 / 3.4, 166.0 / 31.9 ps
     - 186.7 / 38.1, 188.9 / 8.0, 170.3 / 41.7 ps
   * - static IR drop, VDD and VSS
     - 2.94%, 2.63%
     - 1.60%, 1.44%
   * - power at TT (test=workload)
     - 141.7 mW
     - 142.1 mW
   * - standard-cell area, wire
     - 6,878.6 um2, 540,055 um
     - 7,018.8 um2, 547,092 um
   * - hold buffers, SLVT cells (own check)
     - 3.41%, 0.86%
     - 4.81%, 1.51%
   * - utilization at the floorplan and at the end (own check)
     - 51.6%, 58.1%
     - 51.6%, 58.8%
   * - timed endpoints, exceptions, excepted endpoints
     - 33,620, 16, 760
     - 40,490, 15, 14,500
   * - mutants, all and control
     - 29 of 30, 19 of 20
     - 29 of 30, 20 of 20
   * - coverage, lines and branches
     - 99.1%, 98.6%
     - 99.1%, 98.6%

The sign-off's clock skew now includes the scheduled offsets, and its port
skew limit (5% of the period or 30 ps from the mean, for registers on port
paths) passes. The own clock report measures skew against the schedule and
stays within 80 ps. It subtracts each offset as measured at SS at every
corner, so at FF, where the buffers are faster, it reads a scheduled pin
early and clk_core skew at 63.3 ps.

The clock-pin slew limit of 60 ps holds at TT, where the sign-off reads
39.6 ps at worst. At SS the two return-stack macro clock pins, each driven by
the last buffer of its skew chain, see 63.2 ps, against the 50 ps that the
clock-tree stage aims at for that corner and 53.5 ps at the slowest register
(read in the router on the signoff-3 layout).

Not run or not judged
---------------------

The DRC deck ran on 45 of the die's 224 windows, as the sign-off draws them,
and 39,954 markers of 13 stock-class rules are not judged. Power and IR
drop rest on the macros' Liberty power plus the specification's 1.5 mW and
0.5 mW, and their timing on typical-only views with a 10% derate. Survivor 27
(the packer's pad enable at an aligned flush) stays with the analysis in
signoff-2. The sign-off's own bench build runs without the RTL's assertions,
which the project's bench, cases and proofs cover (run assertions).
