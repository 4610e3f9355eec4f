fill-bus: congestion and layer use of the L2 fill bus
=====================================================

The design review's finding DR-7 moved the 288-bit fill bus into the middle
region, on M4 and M6, because M4 is blocked over the ring macros. This
record reads the layout of signoff-2 (commit 0f7e8ba) with
``make congestion``, which runs flow/congestion_map.py on the global
router's congestion report and flow/fill_bus_layers.py on the final DEF.

.. image:: congestion.png

All 40 congested gcells are horizontal and lie in the middle region, none
in the macro bands. 34 of them stand in one gcell column at x = 99.2 to
99.8 um, with usage up to 25 against a capacity of 23. Every fill-bus bit
crosses that column, but fill-bus nets are only 103 of the 847 nets the
report lists there. A full-height M5 power strap at x = 99.852 um, with
via stacks down to M2 on every row, takes horizontal tracks at exactly that
place and is the likely cause. That was read from the DEF, not proved.
Detailed routing finished with no violation.

.. list-table:: Fill bus by layer, cut at x = 79.27 um across the middle region (y = 35.76 to 97.08 um)
   :header-rows: 1

   * - Layer
     - Fill-bus wire (um)
     - Share of all wire on the layer
     - Fill-bus wires crossing the cut
     - Tracks in the middle region
     - Share of the tracks
   * - M2
     - 6,980
     - 10.0%
     - 63
     - 1,589
     - 4.0%
   * - M4
     - 19,157
     - 17.2%
     - 85
     - 1,278
     - 6.7%
   * - M6
     - 22,541
     - 27.8%
     - 138
     - 958
     - 14.4%
   * - M3, M5, M7
     - 3,717
     - 0.9 to 2.0%
     - 0
     - vertical
     - 

On M4 and M6 together the bus takes 223 of 2,236 tracks, 10.0%, near the
plan's 12%. The router moved 63 bits to M2, which the plan did not expect,
and the pin-channel layers M3, M5 and M7 carry only short jogs. 286 of the
288 bits cross the cut inside the middle region. One more crosses on M4 at
y = 102.4 um, inside the north band but in a gap between macros, not over
one.

The counts follow the bus through port and hold buffers. They also take in
one scan-out net and 17 scan links that share the pipeline registers'
outputs, which changes the figures by little.
