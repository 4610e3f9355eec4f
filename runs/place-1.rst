place-1: first synthesis and placement
======================================

The first synthesis of the whole RTL, with ``LBR_DEPTH`` 12, gave 37,221
cells (6,363 registers, 5,233.6 um2 of standard cells). The floorplan took
that area and the macros' 4,630.5 um2 to a core of 151.632 x 126.360 um at
51.5%. Placement with scan flops swapped in and stitched gave 41,470
placed cells without taps, and these slacks at SS:

.. list-table::
   :header-rows: 1

   * - Clock
     - WNS (ps)
     - TNS (ps)
     - Failing endpoints
   * - clk_core
     - +119.5
     - 0
     - 0
   * - clk_cfg
     - -57.0
     - -269.5
     - 5
   * - clk_mesh
     - +279.6
     - 0
     - 0

All five clk_cfg misses started at ``cfg_reset_delay[2]``, a clk_core
register, and ran through an AND gate to the AXI4-Lite ready and valid
outputs. Such a path is timed as clk_core to clk_cfg, one core period, so
it had 943 - 850 ps against the port's output budget. The gate was there
because clk_cfg stops while the core side is in reset.

Fix: the five handshake registers now clear asynchronously with the core
reset and drive the ports directly. They stay off the scan chains.

The placed cell count set ``LBR_DEPTH``. Clock and hold buffers were
expected to add about 2,000 cells, and each LBR entry costs about 650, so a
depth of 16 comes nearest the planned 50,000 placed cells.

A trial global route of this placement, outside the flow, overflowed by 200
tracks on 191 edges, with the tightest spot in the packer's part of the
middle region (107% at 83, 72 um). M4 carried 44.7% and M6 42.0% of their
tracks, with the fill bus on both.
