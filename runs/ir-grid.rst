ir-grid: power grid for the static drop
=======================================

signoff-2 passed with a static drop of 2.94% on VDD and 2.63% on VSS, close to
the specification's 3% a rail. Because the drops of the block and of the chip
add, we wanted real margin here. The grid was changed in ``flow/pdn.tcl`` only,
the layout was rebuilt, and the sign-off's ``ir`` and ``grid`` checks were run
on it (run ir-grid, commit 7025e9d), followed by ``slack``, ``electrical``,
``routing`` and ``drc``.

Where the drop was
------------------

The sign-off feeds each rail over its seven M9 pin straps. Every worst node in
signoff-2 was a macro (``flow/ir_map.py`` on its voltage files):

::

    VDD: worst 20.61 mV (2.94%), mean 4.02 mV over 108404 nodes
       20.61 mV     5.200   20.544  u_compressor.g_stack[1].u_return_stack.u_stack_ram.u_ram
       16.83 mV    84.826  113.736  u_ring.g_bank[2].g_macro[1].u_ram.u_macro
       16.22 mV   120.274  113.736  u_ring.g_bank[0].g_macro[3].u_ram.u_macro
    VSS: worst 18.41 mV (2.63%), mean 4.00 mV over 108404 nodes
       18.41 mV    84.826  114.120  u_ring.g_bank[2].g_macro[1].u_ram.u_macro

The worst standard cell saw 10.1 mV on VDD and 10.7 mV on VSS. The macros
draw 113.5 of the 141.7 mW, and a ring macro takes about 9.5 mA, so the drop
is set by how the grid reaches the two macro bands. The north band was a third
worse than the south band (left VDD, right VSS, full red at 21 mV):

.. image:: ir-grid-before.png

To see which layer took the drop, we solved the signoff-2 layout again with
OpenROAD's ``analyze_power_grid`` outside the flow. It used the sign-off's
layer resistances, the same M9 feed and signoff-2's instance power, and gave
the same 2.94% and 2.63% on the unchanged grid. The drop at each layer, read
over the worst two macros, was:

.. list-table:: VDD drop by layer in signoff-2 (mV, worst point over the macro)
   :header-rows: 1

   * - Macro
     - M8
     - M7
     - M6
     - M5
     - M4 pins
   * - ring bank 2 lane 1 (north)
     - 7.3
     - 14.0
     - 15.9
     - 16.7
     - 16.8
   * - return stack 1
     - none above
     - 14.0
     - 16.7
     - 20.1
     - 20.6

There were two causes:

* M8 had the M9 pitch of 21.6 um. The top M8 pair sat at y = 114 to 117 um,
  so the top 13 um of the north band (16.5 um on VSS) was fed down M7 alone,
  whose 0.544 um straps are 10.8 um apart. In the south band, the first pair
  is 4 to 7 um from the core edge, which is why the bands differed. About 7 mV
  of the north band's 17 mV came from M7, and 7 mV more from M8 between two
  M9 straps.
* A return stack draws 5 mA, twice a ring macro's current per area, and the
  macro grid gave it only two M5 straps a rail. From M7 down to its pins it
  lost 6.6 mV, against 2.8 mV for a ring macro.

The M2 to M5 via stacks of the rows and the M9 pin count were not the limit.
The rows' worst drop was 10 mV, and doubling the M9 straps gained only 0.03
points once M8 was denser (table below).

Fix
---

M8 now runs at 10.8 um, half the M9 pitch, with the same offset, so that every
row lies within about 5 um of an M8 pair and the north band has one at
y = 125 to 128 um. M8 carries no signal (routing stops at M7), so this costs
no track. The return stacks got a macro grid of their own with M5 straps at
1.35 um, twice as dense as over the ring macros. The offset of 0.8 um keeps
the outer straps 0.8 um from the west edge and 0.9 um from the pin edge. The
ring macros keep their grid, and the M9 pins are unchanged at seven a rail.

Trials, each solved as above on the signoff-2 layout with only the grid
rebuilt:

.. list-table:: Worst static drop of each trial grid (% of 0.7 V)
   :header-rows: 1

   * - Grid
     - VDD
     - VSS
   * - signoff-2 as built
     - 2.94
     - 2.63
   * - M8 pair at 21.6 um moved up by 4 um
     - 3.58
     - 2.71
   * - M8 at 10.8 um
     - 2.09
     - 1.76
   * - M8 and M9 at 10.8 um
     - 2.06
     - 1.74
   * - M8 at 10.8 um, M5 at 1.35 um over every macro
     - 1.59
     - 1.28
   * - M8 at 10.8 um, M5 at 1.35 um over the stacks (chosen)
     - 1.60
     - 1.44
   * - as chosen, with M6 straps at 2.7 um over the stacks
     - 1.40
     - 1.44

Denser M5 over the ring macros lowered only VSS, while VDD stayed at the
stacks' figure, so we kept the ring macro grid as it was. M6 straps over the
stacks gained another 0.2 points on VDD. We left them out because they add V6
arrays over the stacks, where the deck's V6 spacing needs care, and take M6
tracks, all for 1.4 mV.

Result
------

.. image:: ir-grid-after.png

.. list-table:: Static drop before and after (sign-off's ``ir`` check)
   :header-rows: 1

   * - Figure
     - signoff-2
     - ir-grid
   * - worst drop VDD
     - 20.61 mV, 2.94%
     - 11.18 mV, 1.60%
   * - worst VDD node
     - return stack 1
     - return stack 0
   * - worst drop VSS
     - 18.41 mV, 2.63%
     - 10.08 mV, 1.44%
   * - worst VSS node
     - ring bank 2 lane 1 (north)
     - ring bank 2 lane 1 (north)
   * - worst standard cell, VDD and VSS
     - 10.10, 10.73 mV
     - 5.97, 6.26 mV
   * - mean drop, VDD and VSS
     - 4.02, 4.00 mV
     - 2.01, 2.01 mV
   * - power at TT (workload)
     - 141.7 mW
     - 141.8 mW

The rebuilt layout still routes clean and meets timing. The sign-off's
``slack``, ``electrical``, ``routing`` and ``drc`` checks all passed on it
(``--only slack,electrical,routing,drc``):

::

    PASS  electrical   13 of 13 items passed, 793 s
    PASS  slack        48 of 48 items passed, 794 s
    PASS  routing      5 of 5 items passed, 1028 s
    PASS  drc          3 of 3 items passed, 1329 s

.. list-table:: Routing and timing before and after
   :header-rows: 1

   * - Figure
     - signoff-2
     - ir-grid
   * - setup slack, worst (func, SS)
     - +33.8 ps
     - +58.4 ps
   * - hold slack, worst (FF)
     - +6.3 ps
     - +7.4 ps
   * - router violations, DRC violations
     - 0, 0
     - 0, 0
   * - signal wire, vias
     - 540,055 um, 649,959
     - 544,740 um, 644,276
   * - signal wire on M3, M5, M6
     - 123,728, 101,352, 82,279 um
     - 115,235, 110,331, 85,783 um
   * - stock-class DRC markers (not judged)
     - 34,410
     - 40,200

The slack and layer figures move as much as any rebuild of the layout moves
them, because placement and routing were run again from the floorplan. The
grid itself only added M5 straps over the two stacks and M8, which no signal
uses. The fill bus took 8.0% of M4's and 16.1% of M6's middle-region tracks
(``flow/fill_bus_layers.py``), against 6.7% and 14.4% in signoff-2. Global
routing ended with 72 derated overflow tracks and none short, against 48, and
detailed routing with no violation. Standard-cell area went from 6,878 to
6,919 um2, with 2,835 hold buffers (3.43%) against 2,767.

Among the stock-class markers, V7.M8.AUX.2 rose from 5,215 to 11,291 because
there are now twice as many M7 to M8 via arrays. It is one of the rules that
the kit's own blocks break, and the sign-off does not judge it.

Both maps were drawn by ``flow/ir_map.py`` from the ``ir`` folder of each run
(``python3 flow/ir_map.py build/signoff/NAME/ir MAP.png --def
build/layout/6_final.def --lef LEF...``).

What was not checked
--------------------

The drop is still an estimate. The macros have typical-only views, and their
power is the Liberty figure plus the specification's 1.5 mW and 0.5 mW. The
drop is static, with ideal sources on the whole length of each M9 strap. Real
bumps or a chip grid that reach the block at fewer points will add to it. The
layer table and the trials come from our own solve, not from the sign-off,
and only the chosen grid was run through the sign-off. The whole sign-off was
not rerun, so ``runs/signoff.csv`` still holds signoff-2's figures.
