signoff-2: the ECO stage, and the whole sign-off passes
=======================================================

The layout of commit 0f7e8ba adds the ECO stage after detailed routing (see
signoff-1). It resized 4 cells and added 1 buffer on the extracted wires,
rerouted 9 nets with no routing violation, and left slack as it was. The
whole sign-off then passed in both modes at SS, TT and FF:

::

    PASS  electrical   13 of 13 items passed, 593 s
    PASS  slack        48 of 48 items passed, 594 s
    PASS  drc          3 of 3 items passed, 1800 s
    PASS  ir           2 of 2 items passed, 2054 s
    SIGNOFF PASS knapweed_btu: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The four checks that do not apply: nothing is frozen for an ECO, the kit
has no antenna rules, no view is committed for a rebuild, and the block has
no hardened level or planted fault. The record check wrote the figures to
runs/signoff.csv.

Worst paths, from the sign-off's own timing reports:

::

    func SS setup  u_capture.rec_cycle[0] -> u_compressor.g_lane[3].u_lane.delta_mode_q[0]   +0.0338 ns
    func FF hold   retire_target[148] -> u_capture.rec_target[148]                          +0.0063 ns
    func SS slew   hold10768/Y  limit 0.320000  slew 0.284308  slack 0.035692

The setup path is the cycle delta of the compressor (a 16-bit subtract and
its range compare). The hold path is a retire-bus input with a 0 ps
minimum input delay straight into its capture register, on a hold buffer.

.. list-table:: Figures of signoff-2 and the own checks on its layout
   :header-rows: 1

   * - Figure
     - Value
   * - setup slack, worst (func, SS)
     - +33.8 ps
   * - setup slack, shift mode (SS)
     - +8,526.8 ps
   * - hold slack, worst (func and shift, FF)
     - +6.3 ps
   * - clock latency, worst mean at SS (clk_core, clk_cfg, clk_mesh)
     - 205.1, 198.6, 165.0 ps
   * - clock skew (sign-off), port skew
     - 27.9 ps, 15.9 ps
   * - clock-pin slew at TT
     - 37.5 ps
   * - own clock report at SS: insertion mean, skew (clk_core, clk_cfg, clk_mesh)
     - 206.3 / 29.0, 198.3 / 3.4, 166.0 / 31.9 ps
   * - placed cells, standard-cell area
     - 48,297, 6,878.6 um2
   * - utilization at the floorplan and at the end (own check)
     - 51.6%, 58.1%
   * - hold buffers (own check)
     - 2,767, 3.41% of standard-cell area
   * - SLVT cells (own check)
     - 414, 0.86%
   * - power, workload at TT
     - 141.7 mW (macros 113.5 mW, leakage 2.3 mW)
   * - static IR drop
     - 2.94% (20.6 mV)
   * - DRC and routing violations
     - 0 and 0 (34,410 stock-class markers not judged)
   * - scan flush, four-state reset check
     - 8 chains of 409 to 984 flops pass; no unknown control output

Power and IR drop rest on the macros' Liberty power plus the
specification's macro figures, and the macros' timing views are typical
only with a 10% derate, so those figures are estimates. The deck ran on 45
of the die's 224 windows, as the sign-off draws them.

Two mutants survive, and the bars are met (29 of 30, 19 of 20). Survivor
27 forces the packer's pad enable on for a flush at a word-aligned
pointer. A simulation of the mutated RTL gave ring writes identical to the
real RTL's in all twelve runs (27,884 to 358,404 writes a run): the pad
length is zero there, so no bank is written, and the stale pad bytes only
ever reach the macro data pins with their mask off. The bench already
compares the bytes written into the ring with the model's stream after
every flush, so no port-level test can catch it. Survivor 104 reads a ring
bank every mesh cycle, and the read data is taken only when asked for.
Both stay listed as weaknesses of the bench.
