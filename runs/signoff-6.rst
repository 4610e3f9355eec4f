signoff-6: release 2.0 with the macros' clocks gated
====================================================

Every macro clock pin now has a gate of its own, opened by the macro's own
enable: the sixteen ring write clocks, the sixteen ring read clocks and the
two return stacks' clocks (the specification, section Macro clock gates). The
packer registers one write enable for each ring macro, and each gate is a
large ICG that stands at its pin in place of the leaf buffer. Record power-2
measured how often each clock is needed on the workload and what each change
saved in routed trials. The power goal of the sign-off configuration became
at most 90.0 mW, derived there.

This record is of ``make signoff SIGNOFF_FLAGS=--record`` from a clean clone
of commit 06b6cc8 with an empty build folder and no HOME: the whole flow, the
whole sign-off and the project's own checks on the final layout, in 1 h 9 min
20 s beside a CI trial. Every check passed::

    PASS  slack        48 of 48 items passed, 1424 s
    PASS  gatesim      24 of 24 items passed, 2140 s
    PASS  mutants      2 of 2 items passed, 2325 s
    PASS  power        4 of 4 items passed, 2337 s
    PASS  ir           2 of 2 items passed, 2424 s
    PASS  goals        5 of 5 items passed, 0 s
    N/A   record       16 figures were written to runs/signoff.csv, not compared
    figures: ... cell_area_um2=7139.5 ... power_mw=70.95 period_ns=0.943 setup_slack_ns=0.033412 hold_slack_ns=0.010326 ...
    SIGNOFF PASS knapweed_btu: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    RESET CHECK PASS
    SCAN FLUSH PASS          (8 chains, the longest 984 flops, 768 bits checked)
    LAYOUT SHARES PASS       (hold buffers 8.22% of cell area, SLVT 0.46% of cells)
    clock macros func ss: 34 pins, 34 behind their own gate, 0 listed as ungated, slew worst 36.8 ps at u_ring.g_bank[2].g_macro[2].u_ram.u_macro/rclk, 3 to 6 buffers from the port
    clock report func ss: pass        (and func ff, shift ss, shift ff)
    model check func ss: 2802 slacks within 5.61 ps     (and the other three, within 4.98 to 5.61 ps)
    path report ss: worst setup slack 466.8 ps from u_packer.macro_write_q[7]$_DFF_P_/QN to u_ring.g_bank[1].g_macro[3].u_ram.u_wclk_gate.u_icg/ENA
    knapweed_btu.lef: unchanged

The release run followed on the same layout (record release-2.0).

Before and after
----------------

Release 1.1 is run eco-1 (its power split from record power-1), release 2.0
before this change is run signoff-5. Power is at TT on the workload, timing
is the sign-off's with 5% OCV, clock figures are the clock report's.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Figure
     - 1.1 (eco-1)
     - 2.0 (signoff-5)
     - 2.0 (signoff-6)
   * - power, total
     - 142.14 mW
     - 137.18 mW
     - **70.95 mW**
   * - by class: macro, clock, sequential, combinational
     - 113.57, 3.66, 12.14, 12.78
     - 113.58, 3.49, 7.74, 12.37
     - 47.91, 3.15, 7.78, 12.12
   * - by macro kind: 16 ring macros, 2 return stacks (with ``macro_mw``)
     - 106.57, 7.00
     - 106.57, 7.01
     - 43.87, 4.04
   * - by unit: ring, compressor, packer, LBR, fill pipe, clock tree
     - 107.65, 10.07, 7.00, 6.15, 2.61, 3.65
     - 107.79, 10.08, 6.21, 2.95, 2.77, 3.28
     - 45.27, 7.19, 6.25, 2.85, 2.59, 2.77
   * - leakage
     - 2.36 mW
     - 2.35 mW
     - 2.35 mW
   * - enabled share of the macro clocks: ring write, ring read, stacks
     - all 100% (no gate)
     - all 100% (no gate)
     - 21.5 to 22.0%, 21.8%, 47.6 and 48.1%
   * - standard cells, cell area
     - 49,947, 7,024 um2
     - 52,158, 7,112 um2
     - 51,909, 7,140 um2
   * - setup at SS, func
     - +37.3 ps
     - +39.4 ps
     - +33.4 ps
   * - hold at FF, func and shift
     - +8.9 ps, +8.9 ps
     - +9.4 ps, +5.5 ps
     - +10.3 ps, +10.3 ps
   * - worst gate enable at SS (flow's final report), and the macro gates'
       by clock (write, read, stack)
     - no gate
     - +63.2 ps
     - +64.2 ps; +466.8, +287.5, +213.6 ps
   * - insertion delay, mean at SS, clk_core / clk_cfg / clk_mesh
     - 186.7 / 188.9 / 170.3 ps
     - 212.7 / 219.1 / 196.3 ps
     - 205.0 / 207.3 / 191.8 ps
   * - skew at SS and at FF
     - 38.3 / 8.1 / 41.8 ps, 24.6 / 6.7 / 27.3 ps
     - 27.5 / 14.5 / 58.6 ps, 20.6 / 9.7 / 34.3 ps
     - 47.6 / 12.6 / 55.1 ps, 37.1 / 8.9 / 34.5 ps
   * - slew at the 34 macro clock pins, worst at SS and FF
     - within 60 ps
     - within 60 ps
     - 36.8 ps, 19.7 ps
   * - hold buffers, SLVT cells
     - 4.81%, 1.66%
     - 8.13%, 0.94%
     - 8.22%, 0.46%
   * - static IR drop, worse rail (estimate)
     - 1.60%
     - 1.58%
     - 0.92% (6.4 mV)
   * - line and branch coverage
     - 99.1%, 98.6%
     - 99.3%, 95.7%
     - 99.3%, 95.7%
   * - mutants caught, all and control
     - 29 of 30, 20 of 20
     - 29 of 30, 20 of 20
     - 29 of 30, 20 of 20
   * - hand-off models against the flat block
     - within 5.69 to 11.07 ps
     - within 6.28 to 7.35 ps
     - within 4.98 to 5.61 ps

The macros' class fell by 65.68 mW, nearly all of it clock-pin energy of
edges that did nothing, and the clock tree lost 34 leaf buffers and their
25 fF loads. IR drop fell with the current. Skew at SS rose on clk_core,
because the return-stack pins run 90 ps late by the schedule and the gates
put the macro pins between 196 and 281 ps, within the 80 ps limit against the
schedule. Hold in shift mode is back above 1.0's +8.9 ps. The worst shift
path at FF is now a chain step between two capture registers,
``u_capture.rec_target[142]`` to the scan input of
``u_capture.rec_target[37]`` at +10.3 ps, which the functional mode times
too. In signoff-5 it was ``scan_en`` into a gated LBR flop at +5.5 ps: the
shift constraints time ``scan_en`` from the mean arrival of each clock, so
the later branches of clk_core saw it early from the clk_cfg and clk_mesh
edges. Three buffers at the ``scan_en`` port now pay that for every scan
flop at once, and the ECO's shift round added 168 hold buffers.

The hold-buffer share did not come down (8.22% against 8.13%). Record
power-2 gives the trials and why the plan's cause, late gated subtrees, was
not found on this layout.

What was run and what was not
-----------------------------

- The skew schedule, clock report, model check, path reports and the
  comparison of views ran inside this ``make signoff``, on its layout. The
  bad cases of the clock report, the skew schedule and the comparison of
  views ran on the layout of trial gates-g, whose DEF the clean build
  reproduced (the same skew schedule to the last figure).
- The sign-off's bench does not run the RTL's assertions. ``make ci`` runs
  them, and their proofs, in the CI trial.
- Mutant 27 survives as in signoff-5, and branch coverage stays at 95.7%
  (the non-loading branch of a gated bank needs ``scan_en`` high).
- Power and IR drop are estimates on the kit's typical macro views. A
  production memory draws less clock power while idle, so the gates save
  less on silicon.
