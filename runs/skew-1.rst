skew-1: useful-skew groups from the slack on either side of each register
========================================================================

We looked for clk_core, clk_cfg and clk_mesh registers and macros whose
incoming setup paths are the slowest of their clock while the paths that
start from them have slack to spare. ``make skew-candidates`` lists, for
every clock pin of the signoff-2 layout, the worst setup slack into and out
of its instance at SS and the same for hold at FF, from the router's
extraction (which reads about 10 ps worse than the sign-off's here). Port
registers are left out, because they are judged for skew at the ports.

.. list-table::
   :header-rows: 1

   * - Group (clk_core)
     - Pins
     - Setup in at SS (ps)
     - Setup out at SS (ps)
     - Hold in at FF (ps)
   * - compressor lanes, ``delta_mode_q``
     - 8
     - +23.4 to +46.4
     - +267 to +453
     - +16.3 to +22.7
   * - return-stack macros, ``u_stack_ram.u_ram/clk``
     - 2
     - +36.4, +40.8
     - +88.9, +91.1
     - +20.3, +20.5
   * - packer window bits, ``window_q``
     - 16 of 512 below +60
     - +42.7 to +70
     - +520 to +650
     - +15.7 to +40.5

No clk_cfg or clk_mesh register came within 60 ps of its period. The packer
window was not taken, because only scattered bits of it are slow and it
would have to be split by bit. The other two groups were tried in the
clock-tree stage (``flow/cts.tcl``, useful skew), each pin behind a chain of
buffers on its leaf net, and judged at global route.

.. list-table::
   :header-rows: 1

   * - Trial
     - Setup WNS at SS (ps)
     - Hold WNS at FF (ps)
     - Hold buffers (% of cell area)
   * - no offset (signoff-2 layout)
     - +18.8
     - +10.0
     - 3.41
   * - lanes, 2 x BUFx2
     - +26.7
     - +10.0
     - 3.50
   * - lanes 2 x BUFx2, stacks 1 x BUFx4
     - +28.2
     - +10.0
     - 3.69
   * - lanes 2 x BUFx2, stacks 2 x BUFx4
     - +40.6
     - +10.1
     - 4.02

With one buffer on the stacks, the stack macros stayed the slowest
endpoints. With two, the worst path moved to the register read data
(``u_lbr.entry_valid`` to ``u_csr.rdata_q``, clk_core to clk_cfg), which no
offset on clk_core can help. The last trial was kept. Its hold cost is
555 more hold buffers (0.6% of the cell area), well inside the 10% budget.

After routing, the flow's own report gave +58.0 ps of setup at SS. The
offsets came out at 47.8 to 50.6 ps for the lane registers and 84.8 ps for
the stack macros at SS, and the schedule's hold slack at FF after extraction
is +13.5 to +35.9 ps. The stacks' outgoing paths keep +73 ps against +62 ps
coming in, so the offset does not overshoot. The figures of the signed-off
layout are in signoff/skew_schedule.tsv, which ``make skew-schedule``
writes, and in the signoff-3 record.

The clock report counted every macro clock pin that the timer already lists
among the registers a second time. A scheduled macro pin then kept its raw
arrival in the skew, and clk_core read 85.6 ps. Each pin now counts once,
and the ring macros' read clocks no longer inflate the clk_mesh count
(2,002 became 1,986 sinks).

The sign-off's ``slack``, ``electrical`` and ``clocks`` checks passed on
this layout (commit 7b79f43, before the power-grid change of ir-grid):
setup +66.6 ps at SS in func mode, hold +7.8 ps at FF, both modes timed with
``scan_en`` free in shift mode.

::

    PASS  electrical   13 of 13 items passed, 703 s
    PASS  slack        48 of 48 items passed, 704 s
    PASS  clocks       22 of 22 items passed, 1794 s
    figures: period_ns=0.943 setup_slack_ns=0.066586 hold_slack_ns=0.007802
