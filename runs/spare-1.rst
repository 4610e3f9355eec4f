spare-1: metal-only ECO trials on the 3.1 spare field
=====================================================

Release 3.1 carries a field of spare cells so that a late change costs only
metal and via masks. We tried the metal-only ECO stage twice on a routed
3.1 database, with two scratch changes that are not released: trial A takes
the idle timeout's compare back to release 1.0's equality, clock gate
enable included, and trial B adds a sticky ``STATUS.lbr_missed`` bit, a new
register in the LBR that the control port reads. Trial B was signed off as
an ECO. Trial A maps and routes, but misses setup by more than a nanosecond
after four attempts, and stays a miss.

Both trials ran on a copy of the routed 3.1 database of build s9 (75
clusters, 1,200 spares, release setup +50.7 ps at SS by its own final
report), at commit fcd81f1 of the stage. The patches are the trial patches
``spare_a.patch`` and ``spare_b.patch`` with their RTL parts, which
``make eco-source`` applies to a copy of the sources.

The stage
---------

``make signoff-eco-metal`` runs it from the patch on. Synthesis maps the changed RTL onto
the spare masters alone (the flop as ``DFFHQNx1``, which placement swaps to
the spare's ``SDFHx1``), plus the cells that the RTL instantiates.
``flow/eco_patch.py`` copies the cones of the named registers and clock
gate enables back to layout nets of equal value, or of complementary value
through one spare inverter, adds a new register under its RTL name, and
proves the patched netlist equal to the new one at every changed point.
``flow/eco_metal.tcl`` then maps each added cell onto a free spare of its
master by the distance to the nets it joins, a new register onto a spare
flop of its clock domain, which keeps its clock, scan enable and chain.
Spare buffers carry long and heavily loaded nets. Only the touched nets
are routed again, and the stage fails when any instance, master, place,
orientation or status differs from the start. Slew over 290 ps at SS after
routing gets another spare buffer and another route.

Trial B: a new sticky status bit
--------------------------------

::

    eco patch: 32 named registers, 1 change: u_csr.rdata_q[5]
    eco patch: 1 new registers: u_lbr.missed_q
    eco patch: proved equal to the new netlist at the 1 changed registers, 0 clock-gate enables and 1 new registers; 22 cells added, 3 removed, 1 inputs moved
    eco metal: 22 cells mapped onto spares: INVx1_ASAP7_75t_R 6 NAND2x1_ASAP7_75t_R 5 NOR2x1_ASAP7_75t_R 6 AO22x1_ASAP7_75t_R 3 SDFHx1_ASAP7_75t_L 1 OAI22x1_ASAP7_75t_R 1
    eco metal: farthest net of a used spare, 80.9 um away at worst (median over spares 26.6 um)
    eco metal: 7 spare buffers wired in, 7 layout nets reached through one, 0 nets split by load
    eco metal: 65 nets touched, 0 routing violations
    eco metal repair: 0 cells and 6 resizes needed; 218 free spare buffers

The register went onto ``spare_029_flop`` on ``clk_core``. Its QN net is
still the chain's link to the next flop, so ``scan_chains.txt`` is the
release's. The first run with this stage failed the electrical check at
one pin (``spare_043_ao22/B1``, 321.9 ps against 320 ps). There, an inverter
83 um from its load drove the wire alone, and the slew repair after routing
now covers such nets.

.. list-table::
   :header-rows: 1

   * - Figure
     - Trial B
   * - spares used
     - 29: 6 INVx1, 5 NAND2, 6 NOR2, 3 AO22, 1 OAI22, 1 SDFHx1, 7 BUFx4
   * - cells added, removed, moved
     - 0, 0, 0 (frozen check)
   * - nets rerouted
     - 126 (frozen check; 65 touched by the stage)
   * - repair a new placement would need
     - 0 cells, 6 resizes; 218 free spare buffers
   * - setup, func SS / FF
     - +45.2 ps / +205.3 ps
   * - hold, func SS / FF
     - +29.2 ps / +9.9 ps
   * - setup, shift SS / FF
     - +8.287 ns / +8.572 ns
   * - hold, shift SS / FF
     - +29.2 ps / +9.9 ps

The sign-off (``--only frozen,equiv,rtl,slack,electrical,routing,drc,lvs``)
and the own checks on the ECO layout::

    PASS  frozen       6 of 6 items passed, 290 s
    PASS  equiv        6 of 6 items passed, 410 s
    PASS  lvs          7 of 7 items passed, 428 s
    PASS  electrical   13 of 13 items passed, 616 s
    PASS  slack        48 of 48 items passed, 619 s
    PASS  rtl          6 of 6 items passed, 669 s
    PASS  routing      5 of 5 items passed, 793 s
    PASS  drc          3 of 3 items passed, 1122 s
    SIGNOFF PARTIAL knapweed_btu_spare_b (not signed off): 8 passed; not run: lock, design, ...
    clock report func ss: pass        (and func ff, shift ss, shift ff)
    SCAN FLUSH PASS

Trial A: the idle timeout back to 1.0's compare
-----------------------------------------------

The change touches 16 ``idle_q`` bits, ``flush_request_q`` and the enable
of the idle counter's clock gate. Every version of its patch needs far
more spares than lie near the counter, whose registers sit at x = 127 to
134 um, y = 55 to 58 um, on the edge of the control region. The patch of
attempt 1 against the free spares nearest to them (Manhattan distance from
the registers' middle):

.. list-table::
   :header-rows: 1

   * - Master
     - Needed
     - Within 20 um
     - Within 40 um
     - Distance of the last one needed
   * - NOR2x1
     - 53
     - 10
     - 32
     - 56.0 um
   * - NAND2x1
     - 37
     - 10
     - 32
     - 44.6 um
   * - XOR2x2
     - 32
     - 5
     - 15
     - 65.0 um
   * - AO22x1
     - 23
     - 5
     - 15
     - 47.6 um

The compare, the 16-bit increment and the select fan out from one signal
to all sixteen bits. On spares 30 to 60 um apart, each of some ten stages
drives tens of microns of wire with an x1 gate. Four attempts:

.. list-table::
   :header-rows: 1

   * - Attempt
     - Cells
     - Spare buffers
     - Setup SS
     - Setup FF
     - Gate enable SS
   * - 1. Mapping by distance alone
     - 150
     - 0
     - -1548.8 ps
     - -206.7 ps
     - -588.3 ps
   * - 2. Spare buffers for drive, nearest buffered copy of each signal
     - 150
     - 72
     - -1765.1 ps
     - -456.5 ps
     - -1072.9 ps
   * - 3. As 2, with XOR2 barred in synthesis (the scarcest master)
     - 198
     - 98
     - -1609.8 ps
     - -257.4 ps
     - -1015.7 ps
   * - 4. As 2, complements through one inverter, slew repair
     - 131
     - 107
     - -2233.7 ps
     - -616.0 ps
     - -946.1 ps

Hold stayed at +29.8 ps (SS) and +9.5 to +10.1 ps (FF) in each attempt. The
spare buffers of attempts 2 to 4 relieve the release's drivers, but they
stand where the groups of loads are and add wire of their own. Attempt 4
took all 75 BUFx4 spares of the field and 32 BUFx2. Its trial repair asks
for 196 more cells where 118 spare buffers remain. The timing figures
come from the stage's own reports.

A change of this size needs a cluster with more NOR2 and XOR2 gates or a
finer pitch around the ring controller. Without that, it can only go in
with a new placement. The stage and its checks work for it in every other
respect. The sign-off of attempt 4 failed
on slack and slew alone. The frozen check found no cell added, removed,
resized or moved, with 1,197 nets rerouted, and the equivalence, routing
and deck checks passed::

    PASS  frozen       6 of 6 items passed, 357 s
    PASS  equiv        6 of 6 items passed, 429 s
    PASS  lvs          7 of 7 items passed, 503 s
    PASS  rtl          6 of 6 items passed, 644 s
    FAIL  electrical   11 of 13 items passed, 681 s
            fail slew/func/SS: 8 pins over; worst spare_060_ao22/A1 0.4022 ns (at most 0.32), ...
    FAIL  slack        45 of 48 items passed, 683 s
            fail setup/func/SS: -2.127 ns (at least 0), u_ring_ctrl.idle_q[1]$_DFFE_PP_/QN to u_ring_ctrl.idle_q[15]$_DFFE_PP_/D; 18 of 17496 endpoints miss, by 22.24 ns in all
            fail setup/func/FF: -0.56888 ns (at least 0), ...
    PASS  routing      5 of 5 items passed, 719 s
    PASS  drc          3 of 3 items passed, 1076 s
    SIGNOFF FAIL knapweed_btu_spare_a (not signed off): 6 passed; failed: slack, electrical; ...

The clock report (both modes, SS and FF) and the scan flush passed on this
layout too. Hold stayed at +9.9 ps at FF, and shift-mode setup at +6.768 ns
at SS.

What was not checked
--------------------

- Both trials ran on the database of build s9, which the release may not
  keep. The trials have to be run again on the released database.
- The sign-off's goals were not run, because the locked ones need the
  bench, power and area checks. Cells added and nets rerouted come from
  the frozen check, and the +30 ps grade margin was read by hand (+45.2 ps
  for trial B).
- The stage counts repair cells with a trial repair on the touched nets.
  That count is an estimate, and the stage never wires a hold pad.
- A removed cell whose output still drives other removed cells keeps it, so
  dead cones stay connected to live nets and still switch.
- Trial A left 8 pins over the slew limit after the stage's three rounds
  of slew repair, with no word from the stage. The stage lists such nets
  since commit 252918d, which changes nothing else.
- The bench ran on the patched RTL by the trial patches' own runs, not on
  the ECO netlists here.
