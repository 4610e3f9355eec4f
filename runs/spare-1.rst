spare-1: metal-only ECO trials on the 3.1 spare field
=====================================================

Release 3.1 carries a field of spare cells so that a late change costs only
metal and via masks. We tried the metal-only ECO stage with two scratch
changes, which are not released: trial A takes the idle timeout's compare
back to release 1.0's equality, the enable of the idle counter's clock gate
included, and trial B adds a sticky ``STATUS.lbr_missed`` bit, a new
register in the LBR that the control port reads. Trial B is signed off as
an ECO on the final field. Trial A maps, routes and passes every other
check, but misses setup at SS by 373 ps at best, and stays a miss.

The final trials ran on copies of the routed database of run s9-full3, the
final field (106 clusters of 17 cells), which is the layout of run
signoff-9 (the same DEF, byte for byte). The patches are
``eco/spare_a.patch`` and ``eco/spare_b.patch``, with the RTL, model, bench
and interface document of each change. ``make eco-bench`` passes their
twelve runs on the patched RTL, and ``make eco-bench-case`` fails the
changed run on the release RTL, for each patch.

The stage
---------

``make signoff-eco-metal`` runs it from the patch on. Synthesis maps the
changed RTL onto the spare masters alone (the flop as ``DFFHQNx1``, which
placement swaps to the spare's ``SDFHx1``), plus the cells that the RTL
instantiates. ``flow/eco_patch.py`` copies the cones of the named
registers and clock-gate enables back to layout nets of equal value, or of
complementary value through one spare inverter, adds a new register under
its RTL name, and proves the patched netlist equal to the new one at every
changed point. ``flow/eco_metal.tcl`` maps each added cell onto a free
spare of its master by the distance to the nets it joins. A layout net
weighs 1 to 5 there, by its setup slack at SS from the routed wires, so that
a late signal keeps the gates it feeds close to its driver. A new register
goes onto a spare flop of its clock domain, which keeps its clock, scan
enable and chain. Spare buffers carry long and heavily loaded nets. Only the
touched nets are routed again, and the stage fails when any instance,
master, place, orientation or status differs from the start. Slew over
290 ps at SS after routing gets another spare buffer and another route.
Its bad cases (a master that no spare has, a spare used twice, a moved
cell, a new register behind a clock gate, and two swapped inputs for the
patch's proof) fail as they must (``make eco-metal-case``,
``make eco-metal-patch-case``).

The sign-off runs the configuration ``signoff/knapweed_btu_eco_metal.toml``
with the release's limits and the frozen table against the release's final
DEF (base layers, placement, ports, pins, pin order, outline), with
``--only frozen,equiv,rtl,slack,electrical,routing,drc,lvs``. The goals are
left out, since the locked ones need the function, power and area checks.
The clock report and the scan flush then run on the ECO's layout.

Trial B: a new sticky status bit
--------------------------------

The flag sets when a record reaches the frozen LBR, clears on a core reset
and on a write of 1 to ``STATUS`` bit 5, and keeps a record that comes in a
clearing cycle. Its register went onto ``spare_026_flop``, a clk_core flop
in the 14 um field at (49.7, 64.5) um, whose QN net stays the chain's link to
the next flop, so ``scan_chains.txt`` is the release's. The equivalence
checks proved it equal to ``u_lbr.missed_q`` of the resynthesized and of the
patched RTL.

The first mapping on the final field missed setup by 16.7 ps at SS (run
spare1-b). The patch had rebuilt the last two levels of the read select
behind the lost-words adder, on spares up to 23 um apart. Two changes
closed it. The trial's RTL keeps the existing select as a net
(``rdata_base``) and ORs the new bit behind it, so that the patch cuts at
the flop's old input and removes no cell, and the mapping weighs each
layout net by its slack, since the new gates had followed the early LBR
flag 80 um to the west::

    eco patch: 32 named registers, 1 change: u_csr.rdata_q[5]
    eco patch: 1 new registers: u_lbr.missed_q
    eco patch: proved equal to the new netlist at the 1 changed registers, 0 clock-gate enables and 1 new registers; 21 cells added, 0 removed, 1 inputs moved
    eco metal: 21 cells mapped onto spares: NAND2x1_ASAP7_75t_R 8 INVx1_ASAP7_75t_R 4 NOR2x1_ASAP7_75t_R 6 OAI22x1_ASAP7_75t_R 1 SDFHx1_ASAP7_75t_L 1 AO22x1_ASAP7_75t_R 1
    eco metal: farthest net of a used spare, 79.2 um away at worst (median over spares 27.6 um)
    eco metal: 5 spare buffers wired in, 5 layout nets reached through one, 0 nets split by load
    eco metal slew round 1: 2 nets buffered, 0 routing violations
    eco metal repair: 0 cells and 24 resizes needed; 311 free spare buffers

The sign-off (run spare1-b5) and the own checks on the ECO layout::

    PASS  frozen       6 of 6 items passed, 283 s
    PASS  lvs          7 of 7 items passed, 399 s
    PASS  electrical   13 of 13 items passed, 565 s
    PASS  slack        48 of 48 items passed, 568 s
    PASS  equiv        6 of 6 items passed, 607 s
    PASS  routing      5 of 5 items passed, 919 s
    PASS  rtl          6 of 6 items passed, 921 s
    PASS  drc          3 of 3 items passed, 1305 s
    SIGNOFF PARTIAL knapweed_btu_spare_b (not signed off): 8 passed; not run: lock, design, bench, ...
    clock report func ss: pass        (and func ff, shift ss, shift ff)
    SCAN FLUSH PASS

The sign-off calls the run partial because ``--only`` leaves out its
function, power and area checks and the goals. Every check that the ECO
configuration names passed.

.. list-table::
   :header-rows: 1

   * - Figure
     - Trial B (spare1-b5)
   * - spares used
     - 20 gates (8 NAND2, 6 NOR2, 4 INVx1, 1 OAI22, 1 AO22), the flop
       ``spare_026_flop``, and 7 BUFx4 (5 for drive, 2 for slew)
   * - cells added, removed, resized, moved
     - 0, 0, 0, 0 (frozen check); no release cell out of use
   * - nets rerouted
     - 89 (frozen check; 61 touched by the stage, then the slew rounds)
   * - repair a new placement would need
     - no cell and 24 resizes, 311 free spare buffers
   * - setup, func SS / TT / FF
     - +40.8 / +178.8 / +205.1 ps
   * - hold, func SS / FF
     - +31.1 / +11.4 ps
   * - setup, shift SS / FF
     - +8.229 / +8.593 ns
   * - release, for comparison (signoff-9)
     - setup +55.0 ps (func SS), hold +11.4 ps (FF)

The ECO keeps 40.8 ps of the release's 55.0 ps at SS, above the grade's
goal of +30 ps.

Trial A: the idle timeout back to 1.0's compare
-----------------------------------------------

The change touches the 16 ``idle_q`` bits, ``flush_request_q`` and the
enable of the idle counter's clock gate (DR-34). Its patch needs two 16-bit
compares (the count against ``TIMEOUT`` for the gate and against
``TIMEOUT - 1`` for the request) and the increment, about 120 cells of
the spare masters, around a counter whose registers sit at x = 105 to
135 um, y = 55 to 63 um. Each attempt changed one cause that the paths
showed:

.. list-table::
   :header-rows: 1

   * - Attempt
     - Field
     - Cells
     - Farthest, median spare
     - Setup, func SS
   * - 1. Mapping by distance alone (build s9-full1)
     - first: 75 clusters, 10 um control pitch, one XOR2
     - 150
     - 77 um, 37 um
     - -1548.8 ps (stage)
   * - 2. Spare buffers for drive, the nearest copy of a buffered signal,
       complements through one inverter, slew repair (s9-full1)
     - first
     - 131
     - 70 um, 29 um
     - -2127 ps (sign-off)
   * - 3. An XNOR2 in each cluster and a 7 um control pitch (s9-full3)
     - final: 106 clusters
     - 119
     - 36 um, 17 um
     - -378 ps (sign-off)
   * - 4. The flops take the increment without the hold term, which their
       gate makes (s9-full3)
     - final
     - 118
     - 39 um, 15 um
     - -373 ps (sign-off)
   * - 5. As 4, with the mapping weighed by slack (s9-full3)
     - final
     - 118
     - 53 um, 19 um
     - -398.1 ps (stage)

The denser field took the miss from over 2 ns to under 0.4 ns. What is left
is depth. The worst path of attempt 4 starts at ``u_csr.timeout_q[4]``,
passes the release's own ``TIMEOUT != 0`` logic (0.62 ns into the cycle)
and then nine spare stages, each an x1 gate or a spare buffer on 5 to 40 um
of wire, to ``u_ring_ctrl.idle_q[9]``. The release met the same function
with two placed gates. Attempt 4's sign-off (run spare1-a)::

    PASS  frozen       6 of 6 items passed, 318 s
    PASS  lvs          7 of 7 items passed, 413 s
    PASS  equiv        6 of 6 items passed, 833 s
    PASS  rtl          6 of 6 items passed, 934 s
    PASS  routing      5 of 5 items passed, 1163 s
    PASS  electrical   13 of 13 items passed, 1277 s
    FAIL  slack        47 of 48 items passed, 1279 s
            fail setup/func/SS: -0.373 ns (at least 0), u_csr.timeout_q[4]$_DFFE_PP_/QN to u_ring_ctrl.idle_q[9]$_DFFE_PP_/D; 17 of 17527 endpoints miss, by 4.829 ns in all
    PASS  drc          3 of 3 items passed, 1986 s
    SIGNOFF FAIL knapweed_btu_spare_a (not signed off): 7 passed; failed: slack

.. list-table::
   :header-rows: 1

   * - Figure
     - Trial A, attempt 4
   * - spares used
     - 118 gates (25 NAND2, 29 NOR2, 15 INVx1, 1 INVx2, 20 XOR2, 3 XNOR2, 25 AO22) and 27 BUFx4
   * - cells added, removed, resized, moved
     - 0, 0, 0, 0 (frozen check); 75 release cells out of use
   * - nets rerouted
     - 313 (frozen check)
   * - repair a new placement would need
     - 67 cells and 83 resizes, 291 free spare buffers
   * - setup, func SS / TT / FF
     - -373.0 / +18.5 / +205.1 ps
   * - hold, func SS / FF
     - +31.1 / +11.4 ps
   * - clock report (func and shift, SS and FF), scan flush
     - pass, SCAN FLUSH PASS

The miss is at SS alone. The change would need a cluster with stronger
gates, or more of them within 10 um of the counter, or a new placement.
The field was not changed a third time, because each field change needs a
new layout and a whole sign-off of the release.

What was not checked
--------------------

- The sign-off's goals were not run on either trial (see above). Cells
  added and nets rerouted come from the frozen check.
- The stage's repair count is an estimate from a trial repair on the
  touched nets, and the stage never wires a hold pad. Neither trial needed
  one.
- A removed cell whose output still drives other removed cells keeps it, so
  dead cones stay connected to live nets and still switch.
- The bench ran on the patched RTL, not on the ECO netlists.
- Trial B's register has no scan test of its own beyond the flush, which
  shifts through it.
- Attempts 1 and 2 of trial A ran on the first field, whose layout was not
  released.
