signoff-1: first whole sign-off of the routed block
===================================================

The first routed layout (commit ce013c5, with LVT port buffers) went
through the whole sign-off in both modes at SS, TT and FF, and the own
checks ran on the same layout. Routing ended with no violation and no
antenna violation (the kit has no antenna rules). The sign-off's verdict
was SIGNOFF FAIL with one failed check out of 28:

::

    FAIL  electrical   11 of 13 items passed, 1200 s
            fail slew/func/SS: 2 pins over; worst hold10767/Y 0.3206 ns (at most 0.32), hold10715/Y 0.3204 ns (at most 0.32)
    PASS  slack        48 of 48 items passed, 1201 s
    PASS  drc          3 of 3 items passed, 1409 s
    PASS  ir           2 of 2 items passed, 1420 s
    PASS  clocks       22 of 22 items passed, 2340 s

Both pins are hold buffers (BUFx2, RVT) that the hold repair put in front
of the mask pins of a ring macro, each driving the eight mask bits of one
byte enable. The flow's own timer, with the same extracted wires, put them
just under the limit. The ECO stage added after this run (flow/eco.tcl)
repairs every driver within 5% of a slew or capacitance limit on the
extracted wires and reroutes only the nets it touched. On this layout it
resized 4 cells, added 1 buffer and rerouted 9 nets, with no routing
violation and no change in slack.

.. list-table:: Figures of signoff-1
   :header-rows: 1

   * - Figure
     - Value
   * - setup slack, worst (func, SS)
     - +33.8 ps
   * - hold slack, worst (func and shift, FF)
     - +5.7 ps
   * - clock latency, worst mean (clk_core, SS)
     - 205.1 ps
   * - clock skew, worst
     - 27.9 ps
   * - clock-pin slew at TT
     - 37.5 ps
   * - port skew
     - 15.9 ps
   * - placed cells
     - 48,296
   * - standard-cell area
     - 6,878.5 um2
   * - utilization (cells, taps and macros over the core)
     - 58.4%
   * - power, workload at TT
     - 141.7 mW (macros 113.5 mW)
   * - static IR drop
     - 2.94% (20.6 mV)
   * - DRC markers outside the stock classes
     - 0 (34,408 in stock classes, 45 of 224 windows)
   * - line and branch coverage
     - 99.1% and 98.6%
   * - mutants caught, all and control
     - 96.7% and 95.0%

The macros' power is what their Liberty states plus the specification's
1.5 mW a ring macro and 0.5 mW a stack macro, so power and IR drop are
estimates that overstate the macros.

The own checks on this layout: scan flush through all eight chains
(409 to 984 flops) passed, the four-state reset check found no unknown
control output, hold buffers were 3.41% of standard-cell area, SLVT cells
0.85%, and the clock report found insertion at most 206.3 ps (clk_core,
SS) and skew at most 31.9 ps (clk_mesh, SS) in both modes.

Two mutants survived. One forces the packer's pad enable on for a flush at
a word boundary, which ring control never requests, so nothing reaches the
ring. The other reads a ring bank every mesh cycle, and the read data is
only taken when asked for. Neither changes an output that a test can see,
and both are listed as weaknesses of the bench.
