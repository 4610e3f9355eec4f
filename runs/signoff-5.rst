signoff-5: release 2.0, power recovery from the RTL
===================================================

Release 2.0 has the function of release 1.1 and is re-implemented from the
RTL to take power out of registers that load when nothing changes. The LBR
is a circular buffer with a clock gate on each entry, 153 more gates sit on
the register banks that do not load every cycle, and a stage after routing
downsizes cells with setup slack to spare. The outline, macro places, ports
and power grid are those of 1.0. The power breakdown of 1.1 and the savings
of each change are in record power-1.

This record is of ``make signoff SIGNOFF_FLAGS=--record`` from a clean clone
of commit 47c9acc with an empty build folder and no HOME: the whole flow,
the whole sign-off and the project's own checks on the final layout. It took
1 h 12 min 7 s beside a CI trial. Every check passed but the power goal,
which is open in ``signoff/pending``, so release 2.0 is signed off as OPEN
and not released, and no ``--release`` run was made::

    PASS  electrical   13 of 13 items passed, 1146 s
    PASS  slack        48 of 48 items passed, 1148 s
    PASS  power        4 of 4 items passed, 2022 s
    PASS  drc          3 of 3 items passed, 2145 s
    PASS  gatesim      24 of 24 items passed, 2215 s
    PASS  mutants      2 of 2 items passed, 2374 s
    OPEN  goals        4 of 5 items passed, 0 s
            fail power_mw: 137.18 (at most 132) [open: 137.18 mW ... after three attempts ...]
    N/A   record       16 figures were written to runs/signoff.csv, not compared
    SIGNOFF OPEN knapweed_btu (not signed off): 27 passed; open: goals; not applicable: frozen, antenna, rebuilt, levels, faults, record
    RESET CHECK PASS
    SCAN FLUSH PASS          (8 chains, the longest 984 flops)
    LAYOUT SHARES PASS       (hold buffers 8.13% of cell area, SLVT 0.94% of cells)
    clock report func ss: pass        (and func ff, shift ss, shift ff)
    model check func ss: 2802 slacks within 7.16 ps      (and the other three, within 6.28 to 7.35 ps)

The pending row was committed before the run with the trials' figure (about
137.3 mW) and now gives the run's figure.

Runs that failed on the way
---------------------------

Four whole or partial runs failed before this one, and each showed a fault
of the flow that the plan's review did not name.

- A trial with the circular LBR alone failed the sign-off's workload on the
  final netlist: one return-stack macro's clock hung below an LBR entry
  gate, so the stack clocked only when that entry loaded (DR-19). The clock
  tree stage now feeds macro clock buffers only from ungated nets, and the
  clock report fails a macro clock pin behind a gate.
- The floorplan derived the core from the netlist's area, so the smaller 2.0
  netlist shrank the die to 155.952 x 130.680 um, and the pin placer moved
  837 ports with the new netlist. The trials of power-1 ran on that outline.
  The core is now the 476 rows of 2,856 sites fixed at RTL freeze, the ports
  are drawn with 1.0's rectangles from a list written from 1.0's final DEF
  (``flow/pin_places.py``), and the floorplan check holds the outline. The
  hand-off LEF is now byte for byte that of 1.1.
- The first whole sign-off on the frozen outline failed ``electrical``: 1,062
  scan-enable pins had 488 ps of slew at SS against 320 ps. The recovery
  stage times func, where ``scan_en`` is held at 0, so the scan-enable tree
  had no slack and was downsized to INVx1 cells driving 27 flops each. The
  stage now leaves cells on untimed nets alone and checks the edge at every
  load of a changed cell and of the cells it drives. The flow's own slew
  report missed it too, because it reads func alone.
- A CI trial beside that run failed the LBR proof's bad case on time: its
  inductive tasks ran past 900 s after the bounded task had already found
  the counterexample. The cases now run the bounded task alone.

Against release 1.1
-------------------

Figures of run eco-1's layout (the release-1.1 run folder) and of this run.
Slack is the sign-off's, clock figures are the clock report's at SS.

::

    figure                                   1.1 (eco-1)   2.0 (signoff-5)
    power, workload at TT (mW)                   142.14         137.18
      clock                                       3.656          3.488
      sequential                                 12.136          7.738
      combinational                              12.779         12.369
      macro                                     113.567        113.582
      leakage                                     2.355          2.354
    placed cells                                 49,947         52,158
    registers                                     6,879          6,922
    clock gates                                       1            154
    standard-cell area (um2)                    7,023.6        7,112.0
    setup slack, func SS (ps)                      37.3           39.4
    hold slack, func FF (ps)                        8.9            9.4
    hold slack, shift FF (ps)                       8.9            5.5
    gate enables, SS, flow's report (ps)    not reported        +63.2
    mean insertion clk_core/cfg/mesh, SS (ps)   186.7/188.9/170.3   212.7/219.1/196.3
    skew clk_core/cfg/mesh, SS (ps)              38.3/8.1/41.8      27.5/14.5/58.6
    hold buffers, share of cell area (%)           4.81           8.13
    SLVT cells (%)                                 1.66           0.94
    IR drop, VDD (%)                               1.60           1.58
    line and branch coverage (%)              99.1, 98.6     99.3, 95.7
    mutants caught, all and control            29 of 30, 20 of 20   29 of 30, 20 of 20

Power by unit, from ``make power-breakdown`` on this run (mW):

::

    unit            1.1 (power-1)   2.0
    u_ring               107.654   107.788
    u_compressor          10.073    10.077
    u_packer               6.997     6.211
    u_lbr                  6.154     2.948
    u_fill_pipe            2.605     2.771
    u_spill                2.327     1.730
    u_capture              1.839     1.863
    u_ring_ctrl            0.333     0.323
    u_csr                  0.204     0.091
    u_cfg_bridge           0.278     0.065
    clock tree             3.654     3.283

The LBR and the control side lost most of their power, the packer some of
it, and the rest moved by layout noise. The hold buffers nearly doubled, to
8.13% of cell area against the 10% limit. The gated banks see their clock
after the gate's own delay, and hold repair pads the paths into them from
ungated flops and ports.

Hold at FF keeps 1.0's margin in func (+9.4 ps against +8.9 ps) but not in
shift: the worst shift hold path is +5.5 ps, from the ``scan_en`` port to the
test-enable pin of an LBR entry flop (``u_lbr.g_entry[12].record_q[25]``),
whose clock comes through its gate. The flow repairs hold with func's
constraints, where ``scan_en`` is held, so this path is not padded. It meets
hold and was left as it is. Branch coverage fell to 95.7% because the branch
of a gated bank that does not load is reached only with ``scan_en`` high.

The layout in a developer's folder
----------------------------------

The flow is deterministic at its eight threads: the same commit built in a
developer's folder gave the final DEF that the run rebuilt (sha256
fc0f0ceba77b9a6e...), so the reports of that folder are of the signed-off
layout. On it:

::

    final timing: ss setup WNS     28.2 ps TNS        0.0 ps, 0 endpoints failing
    final timing: ss hold  WNS     32.4 ps TNS        0.0 ps, 0 endpoints failing
    final timing: ff setup WNS    234.6 ps TNS        0.0 ps, 0 endpoints failing
    final timing: ff hold  WNS     10.6 ps TNS        0.0 ps, 0 endpoints failing
    final timing: ss gate-enable WNS     63.2 ps TNS        0.0 ps, 0 endpoints failing, 154 of 154 gates timed
    power recovery: 1790 of 35538 cells with over 60 ps changed, 1427 downsized, 458 from SLVT to LVT, 8635 trials
    clock func ss clk_core   4556 sinks, insertion mean  212.7 min  204.3 max  283.2 ps, skew  27.5 ps
    clock func ss clk_cfg     414 sinks, insertion mean  219.1 min  211.8 max  226.3 ps, skew  14.5 ps
    clock func ss clk_mesh   1986 sinks, insertion mean  196.3 min  183.9 max  242.5 ps, skew  58.6 ps
    clock macros func ss: 34 pins, 34 on buffers alone, 4 to 7 buffers from the port
    path report ss: worst setup slack 121.9 ps from u_lbr.read_data_q*/CLK to u_csr.rdata_q*/D
    knapweed_btu.lef: unchanged   (make compare-views against release 1.1's views)

The LBR's read path (DR-18) runs one core cycle from ``read_data_q`` on
clk_core into ``rdata_q`` on clk_cfg and has +121.9 ps at SS, where 1.0's
path from the LBR's entries into the control port had +40.6 ps in its first
skew run. The gate enables are the closest class after the data paths, at
+63.2 ps with the gate's setup and early clock counted.

Not run or not checked
----------------------

- No ``--release`` run: the power goal is open, and the release bars allow
  nothing open.
- The own checks of this run read the layout the run built. The path report
  and the comparison of views were made in the developer's folder on the same
  layout, not in the run.
- The trials of record power-1 ran on the earlier outline, so the saving of
  each change was measured there and not on the final floorplan.
- Gate-level runs from random starts and all ones are the sign-off's gatesim
  (24 of 24 passed); no other gate-level run was made.
