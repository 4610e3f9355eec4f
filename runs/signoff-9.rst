signoff-9: release 3.1, the spare field, signed off
===================================================

Run signoff-9 is ``make signoff SIGNOFF_FLAGS=--record`` in a clean checkout
of commit 28fe049 with an empty build folder and no HOME. It rebuilt the
whole layout with the spare field of the specification, section Spare
cells (106 clusters of 17 cells), ran the whole sign-off and the project's
own checks, in 79 min 12 s beside the metal-only ECO trials. Its final DEF
is the same byte for byte as run s9-full3 in a developer's build folder, on
which the trials of run record spare-1 ran. The recorded figures are in
``runs/signoff.csv`` (commit aba6e24), with the skew schedule that the run
wrote.

.. code-block:: text

   PASS  lvs          7 of 7 items passed, 383 s
   PASS  equiv        6 of 6 items passed, 645 s
   PASS  crossings    15 of 15 items passed, 795 s
   PASS  slack        48 of 48 items passed, 1164 s
   PASS  routing      5 of 5 items passed, 1681 s
   PASS  power        4 of 4 items passed, 2598 s
   PASS  coverage     3 of 3 items passed, 2668 s
   PASS  rtl          6 of 6 items passed, 2671 s
   PASS  ir           2 of 2 items passed, 2753 s
   PASS  bench        16 of 16 items passed, 2905 s
   PASS  drc          3 of 3 items passed, 2917 s
   PASS  mutants      2 of 2 items passed, 3194 s
   PASS  clocks       22 of 22 items passed, 3259 s
   PASS  goals        8 of 8 items passed, 0 s
   figures: bench_retire_to_ring_cycles=5 bench_branches_per_cycle=4 bench_drain_bytes_per_mesh_cycle=32
     synth_cells=36166 die_area_um2=21061 core_area_um2=19821 cell_area_um2=7436.6 wire_length_um=5.2648e+05
     power_mw=77.352 period_ns=0.833 setup_slack_ns=0.054977 hold_slack_ns=0.011406 ...
   SIGNOFF PASS knapweed_btu: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The project's own checks then passed on the same layout: ``RESET CHECK
PASS``, ``SCAN FLUSH PASS`` (8 chains, 7,517 flops, longest 1,019, 768 bits
checked), ``LAYOUT SHARES PASS`` (hold buffers 8.48%, SLVT 0.78%),
``SPARE REPORT PASS`` (every spare present, in place and of its master at
each stage from placement on), the skew schedule (8 pins), ``clock report
... pass`` in func and shift at SS and FF (34 of 34 macro clock pins behind
their own gate, 37.3 ps of slew at worst), ``model check ... pass`` in both
modes at both corners (every slack within 8.74 ps), the path reports,
``knapweed_btu.lef: unchanged`` against release 1.1's views (so also 2.0's
and 3.0's), and ``sync resolution: 42 first stages, 0 under 500 ps``.

Against release 3.0
-------------------

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - signoff-8 (3.0)
     - signoff-9 (3.1)
   * - standard cells, with and without spares
     - 50,038
     - 52,330 and 50,528
   * - cell area, with and without spares
     - 7,204.2 um2
     - 7,436.6 and 7,237.2 um2
   * - utilization at the end, with and without spares
     - 59.71%
     - 60.88% and 59.87%
   * - setup, func SS
     - +63.3 ps
     - +55.0 ps
   * - hold, FF (both modes)
     - +9.7 ps
     - +11.4 ps
   * - insertion at SS, clk_core / clk_cfg / clk_mesh (mean)
     - 199.8 / 206.7 / 165.6 ps
     - 202.6 / 211.8 / 161.1 ps
   * - insertion at FF
     - 114.5 / 121.3 / 93.8 ps
     - 116.3 / 122.4 / 92.8 ps
   * - skew per domain at SS (clock report)
     - 31.3 / 24.6 / 52.2 ps
     - 25.0 / 19.0 / 58.0 ps
   * - skew per domain at FF
     - 25.5 / 16.2 / 48.6 ps
     - 20.6 / 11.7 / 56.1 ps
   * - clock sinks, clk_core / clk_cfg / clk_mesh
     - 5,054 / 414 / 1,986
     - 5,111 / 423 / 2,026
   * - hold buffers, SLVT cells
     - 8.24%, 0.74%
     - 8.48%, 0.78%
   * - power on the workload, TT
     - 76.98 mW
     - 77.35 mW
   * - scan chains, longest
     - 1,008 (clk_core chains 1,002 and 1,008)
     - 1,019 (within one flop in each domain)

The spare flops add 57, 9 and 40 sinks to the three trees. clk_mesh, which
took 40 of them along the east side, has 5.8 ps more skew at SS, still well
under its 80 ps. Power rose by 0.37 mW. The spare flops' clock pins and the
tree buffers they added are the likely part of it, but the power breakdown
was not run. The setup margin over the +30 ps goal is 25.0 ps.

.. image:: spare-field.png

The placement of this run, with the 106 clusters drawn in green: 14 um apart
over the standard-cell area and 7 um apart over the control region along
the east side.

Classes on the routed layout
----------------------------

The flow's extraction of the same layout (``make speed-report
SPEED_STAGE=6_final SPEED_SLACK_PS=80``), worst path of each class below
80 ps at SS:

.. list-table::
   :header-rows: 1
   :widths: 44 10 12 34

   * - Class
     - Ends
     - WNS (ps)
     - Worst path
   * - push and lanes (u_capture -> u_compressor)
     - 55
     - +50.9
     - 18 levels, cells 647.7 ps, wires 4.1 ps
   * - LBR freeze (u_csr -> u_lbr, clk_cfg -> clk_core)
     - 127
     - +55.7
     - 14 levels, cells 623.1 ps, wires 9.3 ps
   * - LBR write (u_capture -> u_lbr)
     - 148
     - +56.7
     - 11 levels, cells 605.8 ps, wires 18.5 ps
   * - packer window (u_packer -> u_packer)
     - 54
     - +56.9
     - 14 levels, cells 604.4 ps, wires 14.2 ps
   * - byte pointer and lane starts (u_compressor -> u_packer)
     - 55
     - +60.8
     - 14 levels, cells 585.4 ps, wires 14.9 ps
   * - lost words (u_ring_ctrl -> u_ring_ctrl)
     - 2
     - +61.3
     - 21 levels, cells 628.5 ps, wires 4.1 ps
   * - stack read (u_compressor -> u_compressor)
     - 9
     - +62.1
     - 14 levels, cells 595.6 ps, wires 10.1 ps
   * - u_ring_ctrl -> u_csr (clk_core -> clk_cfg)
     - 2
     - +62.6
     - 18 levels, cells 590.3 ps, wires 3.5 ps
   * - cycle counter (u_capture -> u_capture)
     - 2
     - +67.4
     - 16 levels, cells 568.8 ps, wires 24.0 ps
   * - u_csr -> u_ring_ctrl (clk_cfg -> clk_core)
     - 12
     - +68.8
     - 14 levels, cells 594.9 ps, wires 5.0 ps
   * - m_axi_wready -> u_spill (clk_mesh)
     - 42
     - +71.1
     - 6 levels, cells 237.9 ps, wires 15.1 ps
   * - top -> u_csr (clk_core -> clk_cfg)
     - 2
     - +76.4
     - 9 levels, cells 559.0 ps, wires 30.5 ps
   * - LBR read (u_lbr -> u_lbr)
     - 7
     - +78.3
     - 12 levels, cells 558.1 ps, wires 19.7 ps

The flow's figure for the worst class is 4 ps under the sign-off's, which
times the same paths with its own extraction. The stall output keeps
+138.8 ps, the retire inputs +145.1 ps, the stack gates' enables +116.2 ps
and the LBR's read word into the control port +191.0 ps (``make
path-reports``).

What was not checked
--------------------

- The layout at 1.06 GHz is in the release record (``make
  other-grade-timing``), not here.
- The macros' views are typical only, so the margin, power and IR drop are
  estimates, as in 3.0. The DRC deck ran on 45 of 224 windows.
- One mutant survives in the sign-off's draw, as in 3.0 (the packer's pad
  enable at a word-aligned flush).
