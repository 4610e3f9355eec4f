signoff-11: release 3.2, the mended resets with a mended clock tree
==================================================================

Run signoff-11 is ``make signoff SIGNOFF_FLAGS=--record`` in a clean checkout
of commit 5f1b8dd with an empty build folder and no HOME: the RTL of record
resets-1 and the clock-tree stage that run signoff-10's failed clock report
called for. It rebuilt the whole layout, ran the whole sign-off (2,936 s to
its last check, beside CI trial ci-23) and the project's own checks. The
recorded figures are in ``runs/signoff.csv`` (commit c848454), with the skew
schedule that the run wrote.

.. code-block:: text

   PASS  equiv        6 of 6 items passed, 506 s
   PASS  crossings    15 of 15 items passed, 620 s
   PASS  slack        48 of 48 items passed, 832 s
   PASS  routing      5 of 5 items passed, 1443 s
   PASS  rtl          6 of 6 items passed, 1690 s
   PASS  bench        16 of 16 items passed, 2303 s
   PASS  coverage     3 of 3 items passed, 2330 s
   PASS  drc          3 of 3 items passed, 2382 s
   PASS  gatesim      24 of 24 items passed, 2548 s
   PASS  power        4 of 4 items passed, 2555 s
   PASS  mutants      2 of 2 items passed, 2637 s
   PASS  clocks       22 of 22 items passed, 2935 s
   PASS  goals        8 of 8 items passed, 0 s
   SIGNOFF PASS knapweed_btu: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The project's own checks then ran on the same layout. All passed but the
last: ``RESET CHECK PASS``, ``SCAN FLUSH PASS`` (8 chains, 7,571 flops,
longest 1,029), ``LAYOUT SHARES PASS`` (hold buffers 8.79%, SLVT 0.91%),
``RESET STRUCTURE PASS``, ``SPARE REPORT PASS`` (112 clusters, 1,904
spares), the skew schedule (8 pins), ``clock report ... pass`` in func and
shift at SS and FF (34 of 34 macro clock pins behind their own gate, 36.7 ps
of slew at worst), ``model check ... pass`` in both modes at both corners
(every slack within 6.96 ps), the path reports, and ``knapweed_btu.lef:
unchanged`` against release 1.1's views. The synchronizer check, with its
limit now the specification's 664.3 ps, failed on one stage::

   FAIL: sync u_core_reset_sync.sample_first_stage$_DFF_P_ has 594.8 ps to resolve, under 664.3 ps
   sync resolution: 44 first stages, 1 under 664.3 ps

That stage is the core reset's new sampling flop, which changes only when
``rst_core_n`` does. Every data synchronizer has 666.9 ps or more. The
specification, section Synchronizers at the grade, gives this layout's
figures and MTBF and lists the miss. The Liberty views have two tables more
than release 1.1's in each mode and corner, which the view comparison
reports and does not judge.

Against release 3.1
-------------------

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - signoff-9 (3.1)
     - signoff-11 (3.2)
   * - standard cells, with and without spares
     - 52,330 and 50,528
     - 53,333 and 51,429
   * - cell area
     - 7,436.6 um2
     - 7,554.7 um2
   * - utilization at the end, with and without spares
     - 60.88% and 59.87%
     - 61.48% and 60.41%
   * - setup, func SS / TT / FF
     - +55.0 / +178.8 / +205.1 ps
     - +59.1 / +188.5 / +213.8 ps
   * - hold, FF (both modes)
     - +11.4 ps
     - +10.9 ps
   * - insertion at SS, clk_core / clk_cfg / clk_mesh (mean)
     - 202.6 / 211.8 / 161.1 ps
     - 219.7 / 221.8 / 170.1 ps
   * - insertion at FF
     - 116.3 / 122.4 / 92.8 ps
     - 124.3 / 129.6 / 96.6 ps
   * - skew per domain at SS (clock report)
     - 25.0 / 19.0 / 58.0 ps
     - 37.9 / 12.5 / 44.8 ps
   * - skew per domain at FF
     - 20.6 / 11.7 / 56.1 ps
     - 24.6 / 11.7 / 38.1 ps
   * - hold buffers, SLVT cells
     - 8.48%, 0.78%
     - 8.79%, 0.91%
   * - power on the workload, TT
     - 77.35 mW
     - 77.71 mW
   * - IR drop, the worse rail
     - 0.91%
     - 0.90%
   * - lines and branches covered
     - 99.3% and 95.7%
     - 99.4% and 97.5%
   * - mutants caught, all and control
     - 29 of 30, 20 of 20
     - 28 of 30, 20 of 20
   * - scan chains, longest
     - 1,019
     - 1,029 (within one flop in each domain)
   * - registers
     - not read
     - 7,471

``make other-grade-timing`` then timed the same layout at release 2.0's
clocks (0.943 and 1.250 ns): ``PASS  slack``, ``PASS  electrical``, ``PASS
clocks``, setup +169.1 ps and hold +10.9 ps.

The clock-tree stage moved three leaf buffers up a level
(``clkbuf_leaf_17_clk_mesh`` from below ``clknet_leaf_2``, and two clk_core
leaves) and spread the macro gates so that no feed carries more than four.
The new survivor of the mutant draw is discussed in run record resets-1.
