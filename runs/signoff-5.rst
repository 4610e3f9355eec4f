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
the whole sign-off and the project's own checks on the final layout. The run
started at 09:49 UTC and had not ended when this record was first committed;
its results follow below once it ends.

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

What the layout of 47c9acc gives before the sign-off
----------------------------------------------------

The flow is deterministic at its eight threads: the same commit built in a
developer's folder gave the final DEF that the run rebuilt (sha256
fc0f0ceba77b9a6e...), so the own reports of that folder are of the signed-off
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
