place-2: LBR depth 16, handshake registers, fill stages at the edges
====================================================================

Synthesis of the RTL with ``LBR_DEPTH`` 16 and the asynchronously cleared
AXI4-Lite handshake registers gave 39,396 cells (6,879 registers,
5,594.8 um2 of standard cells). The floorplan script derived a core of
154.224 x 128.520 um (476 rows of 2,856 sites) and a die of
158.544 x 132.840 um, at 51.6% utilization. Placement gave 43,843 placed
cells without the 2,259 taps.

The first placement of this netlist left the fill bus's west stage spread
over x = 43 to 152 um, far from its pins. The placement script now keeps
each stage in a 6 um strip inside its edge, as tall as the fill pins' span.
The west stage then lies at x = 4.1 to 6.8 um.

.. list-table::
   :header-rows: 1

   * - Clock
     - WNS before the strips (ps)
     - WNS with the strips (ps)
   * - clk_core
     - +47.3
     - +32.9
   * - clk_cfg
     - +115.1
     - +86.7
   * - clk_mesh
     - +235.0
     - +201.4

No endpoint fails. The worst clk_core paths run from the LBR valid bits and
the lost-word count to the register read data (clk_core to clk_cfg, one
core period), the lost-word adder in the ring control, and the packer's
byte pointer and placement network (+60 to +70 ps). Clocks are ideal at
this stage, and global routing was not run on this placement.
