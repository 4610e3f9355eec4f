signoff-8: release 3.0, the 1.2 GHz grade, signed off
=====================================================

Run signoff-8 is ``make signoff SIGNOFF_FLAGS=--record`` in a clean checkout
of commit 013838e with an empty build folder and no HOME. It rebuilt the
whole layout (synthesis at 0.833 ns, the flow of record speed-2) and ran the
whole sign-off and the project's own checks, in 69 min 13 s beside a trial
of the 1.06 GHz timing. Its netlist and final DEF are the same byte for byte
as run s8-full6 in a developer's build folder. The recorded figures are in
``runs/signoff.csv`` (commit e2028d2).

.. code-block:: text

   PASS  electrical   13 of 13 items passed, 792 s
   PASS  slack        48 of 48 items passed, 797 s
   PASS  coverage     3 of 3 items passed, 970 s
   PASS  bench        16 of 16 items passed, 1512 s
   PASS  clocks       22 of 22 items passed, 2119 s
   PASS  drc          3 of 3 items passed, 2328 s
   PASS  gatesim      24 of 24 items passed, 2452 s
   PASS  mutants      2 of 2 items passed, 2587 s
   PASS  power        4 of 4 items passed, 2778 s
   PASS  ir           2 of 2 items passed, 2852 s
   PASS  goals        8 of 8 items passed, 0 s
   figures: bench_retire_to_ring_cycles=5 bench_branches_per_cycle=4 bench_drain_bytes_per_mesh_cycle=32
     synth_cells=36166 die_area_um2=21061 core_area_um2=19821 cell_area_um2=7204.2 wire_length_um=5.1997e+05
     power_mw=76.976 period_ns=0.833 setup_slack_ns=0.06331 hold_slack_ns=0.009739 ...
   SIGNOFF PASS knapweed_btu: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The project's own checks then passed on the same layout: ``RESET CHECK
PASS`` (12 samples of ``retire_stall`` during core reset, all stalled),
``SCAN FLUSH PASS`` (8 chains, 7,411 flops, longest 1,008, 768 bits checked),
``LAYOUT SHARES PASS`` (hold buffers 8.24%, SLVT 0.74%), ``clock report ...
pass`` in func and shift at SS and FF (34 of 34 macro clock pins behind
their own gate, 37.1 ps of slew at worst), the skew schedule (8 pins),
``model check ... pass`` in both modes at both corners (every slack within
7.82 ps), the path reports, ``knapweed_btu.lef: unchanged`` against release
1.1's views, and ``sync resolution: 42 first stages, 0 under 500 ps``.

Against release 2.0 and the grade's trial
-----------------------------------------

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Figure
     - signoff-7 (2.0, 1.06 GHz)
     - speed-1 (2.0's RTL, 1.2 GHz)
     - signoff-8 (3.0, 1.2 GHz)
   * - setup, func, SS
     - +33.4 ps
     - +15.0 ps
     - **+63.3 ps**
   * - hold, FF (both modes)
     - +10.3 ps
     - +10.6 ps
     - +9.7 ps
   * - power on the workload, TT
     - 70.95 mW
     - 76.61 mW
     - 76.98 mW (macros 50.17, clock 3.72, sequential 9.73,
       combinational 13.36, leakage 2.36)
   * - sign-off's clock skew figure
     - 52.9 ps
     - 79.6 ps
     - 53.4 ps
   * - insertion at SS, clk_core / clk_cfg / clk_mesh (mean)
     - 205.0 / 207.3 / 191.8 ps
     - not run
     - 199.8 / 206.7 / 165.6 ps
   * - skew per domain at SS (clock report)
     - 47.6 / 12.6 / 55.1 ps
     - not run
     - 31.3 / 24.6 / 52.2 ps (FF 25.5 / 16.2 / 48.6)
   * - useful-skew offsets
     - delta_mode 45.8 to 52.5 ps, stacks 90.0 and 89.6 ps
     - as 2.0
     - delta_mode only, 44.8 to 47.9 ps
   * - hold buffers, SLVT cells
     - 8.22%, 0.46%
     - 7.75%, not counted
     - 8.24%, 0.74%
   * - placed cells, cell area
     - 51,909, 7,139.5 um2
     - not counted
     - 50,038, 7,204.2 um2
   * - static IR drop, worse rail
     - 0.92%
     - not run
     - 0.90%
   * - coverage, lines and branches
     - 99.3%, 95.7%
     - not run
     - 99.3%, 95.7%
   * - mutants caught, all and control
     - 29 of 30, 20 of 20
     - not run
     - 29 of 30, 20 of 20
   * - retire to ring, branches a cycle, drain
     - 5, 4.000, 32.000
     - 5, 4.000, 32.000 (bench only)
     - 5, 4.000, 32.000

The setup figure is the worst over clk_core, clk_cfg and clk_mesh. The
sign-off's skew figure is back at 2.0's: the trial's 79.6 ps did not come
back once the return stacks lost their 90 ps chain (record speed-2). The
surviving mutant is the one of 2.0 (the packer's pad enable at a
word-aligned flush).

Classes on the routed layout
----------------------------

The flow's extraction of the same layout (``make speed-report
SPEED_STAGE=6_final SPEED_SLACK_PS=80`` on run s8-full6), worst path of each
class below 80 ps at SS:

.. list-table::
   :header-rows: 1
   :widths: 40 10 12 38

   * - Class
     - Ends
     - WNS (ps)
     - Worst path
   * - stack read (u_compressor -> u_compressor)
     - 6
     - +58.3
     - 12 levels, cells 449.7 ps, wires 15.4 ps, from a stack macro
   * - byte pointer and lane starts (u_compressor -> u_packer)
     - 47
     - +58.5
     - 14 levels, cells 607.0 ps, wires 12.2 ps
   * - push and lanes (u_capture -> u_compressor)
     - 54
     - +58.6
     - 13 levels, cells 577.1 ps, wires 15.1 ps
   * - lost words (u_ring_ctrl -> u_ring_ctrl)
     - 4
     - +60.2
     - 21 levels, cells 618.0 ps, wires 3.7 ps
   * - cycle counter (u_capture -> u_capture)
     - 1
     - +61.1
     - 18 levels, cells 581.2 ps, wires 24.4 ps
   * - u_ring_ctrl -> u_csr (clk_core -> clk_cfg)
     - 2
     - +62.2
     - 18 levels, cells 571.2 ps, wires 3.4 ps
   * - m_axi_wready -> u_spill (clk_mesh)
     - 78
     - +62.3
     - 10 levels, cells 388.1 ps, wires 9.1 ps
   * - packer window (u_packer -> u_packer)
     - 100
     - +62.5
     - 9 levels, cells 568.6 ps, wires 30.3 ps
   * - u_csr -> u_ring_ctrl (clk_cfg -> clk_core)
     - 4
     - +63.6
     - 16 levels, cells 607.7 ps, wires 4.3 ps
   * - LBR write (u_capture -> u_lbr)
     - 73
     - +67.9
     - 15 levels, cells 591.1 ps, wires 19.5 ps
   * - LBR read (u_lbr -> u_lbr)
     - 4
     - +73.7
     - 13 levels, cells 573.8 ps, wires 23.9 ps

The stall output keeps +127.4 ps of its 285 ps (one cell from its register
to the pin), the stack's address and enable +143.0 ps, the retire inputs
+144.3 ps. The scan outputs are not in the list: each chain ends 3 to 5 um
from its ``scan_out`` pin. The stack gates' enables keep +111.5 ps at SS,
the ring's write and read gates +375.9 and +205.6 ps, and the LBR's read word
into the control port +185.2 ps (``make path-reports``).

The same layout at 1.06 GHz
---------------------------

``make other-grade-timing`` wrote the sources of grade 1.06 beside the build
and ran the sign-off's slack, clocks and electrical checks on this run's
netlist and layout:

.. code-block:: text

   PASS  electrical   13 of 13 items passed, 818 s
   PASS  slack        48 of 48 items passed, 818 s
   PASS  clocks       22 of 22 items passed, 2102 s
   figures: period_ns=0.943 setup_slack_ns=0.17331 hold_slack_ns=0.009739
   SIGNOFF PARTIAL knapweed_btu (not signed off): 3 passed; not run: lock, design, ...

So one layout serves both grades, with +173.3 ps of setup at 1.06 GHz. The
other checks of the sign-off were not run at 1.06 GHz; the bench passed all
12 runs at 0.943 and 1.25 ns (``make grade GRADE=1.06 GRADE_GOALS=bench``),
with ``retire_to_ring_cycles`` 5, ``branches_per_cycle`` 4.000 and a drain
of 32.000 bytes a mesh cycle.

What failed first
-----------------

The first clean run (commit f5fdbd5) failed the electrical check:
``fail port_buffers: 1 ports meet logic with no buffer or pad between:
scan_en``. At the grade the shift-mode hold from scan_en needed no trunk
stage, so the port drove the clock gates' test enables directly. The ECO
stage now always inserts the first stage. The second attempt (c54bbd3)
stopped in its own flow, because the port-buffer fix of speed-2 had also
frozen a buffer on scan_en's net, before which the trunk could not be
inserted; scan_en's net is now left free. Run s8-full6 (commit 013838e)
then passed the slack and electrical checks alone (setup +63.3 ps) before
this run was started.

Found after the run
-------------------

A CI trial at commit e2028d2 (ci-16) failed the project's floorplan check on
the same placement: ``FAIL: chains in clk_core differ in length by 6
flops`` (its limit is 2). Stitching had ended each chain on the register
nearest its ``scan_out`` pin by taking that register out of whichever chain
held it, and chain 1 was left at 1,002 flops against
1,008 for the other four clk_core chains. The sign-off does not trace chains,
and the scan flush passed, so this layout keeps the miss; the longest chain,
which sets the shift time, is 1,008 flops either way. The flow at the tip now gives back a unit
of the same size in exchange, and its clk_core chains are 1,006 and 1,007
flops long (``make place floorplan-check``: 130 passed). That changes the
layout, which was not signed off again in this round; the sign-off's slack
and electrical checks alone passed on it (run s8-full7, commit 62a29ff:
setup +50.5 ps at SS, hold +9.8 ps at FF).

The layout
----------

.. image:: ../doc/layout.png

The routed block as drawn by ``make readme-picture``: ring macros in two
bands along the north and south edges, the return stacks in the south-west
corner, the logic between them.
