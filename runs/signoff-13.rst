signoff-13: release 3.3, the second reset mend with synchronizer pairs placed together
======================================================================================

Run signoff-13 is ``make signoff SIGNOFF_FLAGS=--record`` in a clean checkout
of commit 56d4799 with an empty build folder and no HOME: the RTL of record
resets-2, and the placement and clock-tree stages that put each
synchronizer's first stage beside its second stage on one clock net, as run
signoff-12's failed synchronizer check called for. It rebuilt the whole
layout, ran the whole sign-off (3,600 s to its last check, beside CI trial
ci-28 and the 1.06 GHz timing) and the project's own checks. The recorded
figures are in ``runs/signoff.csv``, with the skew schedule that the run
wrote.

.. code-block:: text

   PASS  crossings    15 of 15 items passed, 192 s
   PASS  equiv        6 of 6 items passed, 722 s
   PASS  slack        48 of 48 items passed, 1094 s
   PASS  routing      5 of 5 items passed, 1727 s
   PASS  rtl          6 of 6 items passed, 1748 s
   PASS  coverage     3 of 3 items passed, 1903 s
   PASS  clocks       22 of 22 items passed, 2419 s
   PASS  bench        16 of 16 items passed, 3116 s
   PASS  drc          3 of 3 items passed, 3175 s
   PASS  gatesim      24 of 24 items passed, 3258 s
   PASS  mutants      2 of 2 items passed, 3355 s
   PASS  power        4 of 4 items passed, 3521 s
   PASS  ir           2 of 2 items passed, 3600 s
   PASS  goals        8 of 8 items passed, 0 s
   SIGNOFF PASS knapweed_btu: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The project's own checks then ran on the same layout, and all passed:
``RESET CHECK PASS``, ``SCAN FLUSH PASS`` (8 chains, 7,568 flops, longest
1,028), ``LAYOUT SHARES PASS`` (hold buffers 7.60%, SLVT 0.89%), ``RESET
STRUCTURE PASS``, ``SPARE REPORT PASS`` (108 clusters, 1,836 spares), the
skew schedule (8 pins), ``clock report ... pass`` in func and shift at SS and
FF (34 of 34 macro clock pins behind their own gate, 38.4 ps of slew at
worst), ``model check ... pass`` in both modes at both corners (every slack
within 11.28 ps), the path reports, ``knapweed_btu.lef: unchanged`` against
release 1.1's views, and::

   sync resolution: 44 first stages, 0 under 664.3 ps

The least resolution times are 689.6 ps (clk_core's data synchronizers),
690.0 ps (the core reset's sampling stage, 594.8 ps in signoff-11), 956.8 ps
(clk_mesh) and 1,500.7 ps (clk_cfg). The specification, section
Synchronizers at the grade, gives this layout's figures and MTBF.

Against release 3.2
-------------------

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - signoff-11 (3.2)
     - signoff-13 (3.3)
   * - standard cells, with and without spares
     - 53,333 and 51,429
     - 52,052 and 50,216
   * - cell area
     - 7,554.7 um2
     - 7,414.5 um2
   * - setup, func SS / TT / FF
     - +59.1 / +188.5 / +213.8 ps
     - +43.0 / +182.3 / +209.9 ps
   * - hold, FF (both modes)
     - +10.9 ps
     - +9.5 ps
   * - insertion at SS, clk_core / clk_cfg / clk_mesh (mean)
     - 219.7 / 221.8 / 170.1 ps
     - 208.6 / 221.0 / 171.4 ps
   * - insertion at FF
     - 124.3 / 129.6 / 96.6 ps
     - 119.2 / 127.8 / 95.7 ps
   * - skew per domain at SS (clock report)
     - 37.9 / 12.5 / 44.8 ps
     - 26.2 / 19.4 / 69.9 ps
   * - skew per domain at FF
     - 24.6 / 11.7 / 38.1 ps
     - 21.9 / 11.6 / 55.0 ps
   * - hold buffers, SLVT cells
     - 8.79%, 0.91%
     - 7.60%, 0.89%
   * - power on the workload, TT
     - 77.71 mW
     - 77.25 mW
   * - IR drop, the worse rail
     - 0.90%
     - 0.90%
   * - lines and branches covered
     - 99.4% and 97.5%
     - 99.4% and 97.5%
   * - mutants caught, all and control
     - 28 of 30, 20 of 20
     - 28 of 30, 20 of 20
   * - least synchronizer resolution time
     - 594.8 ps (666.9 ps for data)
     - 689.6 ps
   * - scan chains, longest
     - 1,029
     - 1,028

``make other-grade-timing`` then timed the same layout at release 2.0's
clocks (0.943 and 1.250 ns): ``PASS  slack``, ``PASS  electrical``, ``PASS
clocks``, setup +153.0 ps and hold +9.5 ps.

Setup at SS is 16 ps less than in signoff-11, and above the grade's goal of
+30 ps. clk_mesh's skew is 69.9 ps of the 80 ps allowed: this placement gave
clk_mesh only two feed nets within 10 ps of its median, so its sixteen macro
read-clock gates hang eight a net, and their pins arrive 198.0 to 222.4 ps
against a register mean of 171.4 ps. The two survivors of the mutant draw
are release 3.2's: the spill's ready status without its configured and
own-handshake terms, and the packer's pad enable at a word-aligned flush.
