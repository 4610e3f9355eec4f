speed-1: release 2.0's RTL at the 1.2 GHz grade's clocks
=========================================================

The next release is a faster grade of the same block: clk_core at 1.2 GHz
(0.833 ns), clk_cfg at its divide-by-2 (1.666 ns) and clk_mesh at 900 MHz
(1.111 ns), in 1.0's outline, pins and grid, with the port budgets in
picoseconds and the other targets unchanged. This trial builds release 2.0's
RTL, unchanged, at those clocks with the layout scripts of 2.0, measures the
failing and nearly failing path classes at SS, and gives for each the fix it
needs. It changes neither the design nor its layout: the default build stays
2.0's.

How the trial is built
----------------------

``constraints/clock_periods.tsv`` holds each grade's periods: grade 1.06
(943 and 1,250 ps, the default that the committed files hold, checked by
``make grade-check``) and grade 1.2 (833 and 1,111 ps).
``make grade GRADE=1.2 GRADE_GOALS=...`` copies the committed files to
``build/grade-1.2/src``, sets the two periods in the functional constraints
and in design.json, adds ``+mesh_period_ns=1.111`` to every bench run, and
makes the goals there, in the build folder ``build/grade-1.2/build``. Run
speed-1 is these commands, one after another, in a clean checkout of commit
fd9e2c3 with an empty build folder and no HOME, beside that checkout's
``make signoff``; the first four gave the same figures to the last digit as
a first run of them in a developer's build folder at commit 3c44cfd:

.. code-block:: text

   make grade GRADE=1.2 GRADE_GOALS='speed-report SPEED_SLACK_PS=60'
   make grade GRADE=1.2 GRADE_GOALS='speed-report SPEED_SLACK_PS=60 SPEED_REPAIR=1'
   make grade GRADE=1.2 GRADE_GOALS='speed-report SPEED_SLACK_PS=60 SPEED_STAGE=3_cts'
   make grade GRADE=1.2 GRADE_GOALS='speed-report SPEED_SLACK_PS=60 SPEED_STAGE=4_global_route'
   make grade GRADE=1.2 GRADE_GOALS='speed-signoff'
   make grade GRADE=1.2 GRADE_GOALS='speed-signoff SPEED_SIGNOFF_ONLY=power'

Each of the first four builds what its stage needs with the flow's own scripts (synthesis at
833 ps, floorplan, placement with scan stitching and its design repair,
clock trees with the skew schedule, macro and register clock gates and the
timing repair after the tree, global route with its repair) and then runs
``flow/speed_report.tcl`` on that stage's database: setup slack at SS by
capture clock, every endpoint below 60 ps sorted into classes (the unit or
port group at each end and the two clocks), and the worst path of each risk
that the grade's plan names (``flow/speed_paths.tsv``). At placement,
``SPEED_REPAIR=1`` first repairs setup with ideal clocks, since the flow
itself repairs timing only once the trees are built. At global route the
report routes again with the flow's layer settings, since the database
keeps no routes.

The constraints are 2.0's with the two periods changed: 5% OCV (0.95 early,
1.05 late), 10% on the macros' typical views, setup uncertainty 28.3, 56.6
and 37.5 ps and hold 8 ps (the locked values, 3.4% of the new periods), and
the same external delays, so the block keeps 380 ps from the retire inputs,
285 ps to the stall output, 574 ps at each edge of the fill bus, 449 ps to
and 514 ps from the AXI4 master and 760 ps each way at the AXI4-Lite port.

Since global route left every clock met, the fifth command took the grade
on through the rest of the flow (detailed routing, power recovery, the ECO
stage with its shift-mode hold round, finishing and the GDS) and ran the
sign-off's timing checks alone on the routed layout: slack, clocks and
electrical (``make speed-signoff``, a trial, not a sign-off of the grade),
and the sixth its power check alone (the fifth run's folder was copied
aside first, since a run empties its folder).

Run and not run. Run: the grade's synthesis, floorplan, placement, clock
trees, global route and the rest of the flow, each stage's own report
(setup and hold at SS and FF, clock gate enables), the trial report at
placement (before and after setup repair), after the trees and after global
route, and the sign-off's slack, clocks, electrical and power checks on
the routed layout. Not run at the grade: the rest of the sign-off (IR drop,
gate-level runs, mutants, equivalence, DRC and LVS among them), the bench on
a netlist other than the power run's, and the project's own checks (clock
report, skew schedule, scan flush, layout shares). The classes and named paths are the timer's estimate on placement
or global-route parasitics, not extracted.

Bench at the grade's clocks
---------------------------

The bench takes clk_mesh's period as ``+mesh_period_ns`` with 1.25 ns as
its default, and draws clk_mesh's start phase over one mesh period; a period
outside 0.1 to 100 ns ends the run in BENCH FAIL (seen with 250). No run,
test, seed, check or watchdog changed, and at the default every run draws
the same random numbers as before. The whole change against release 2.0
(``git diff a516a30 -- tb/``):

.. code-block:: diff

   diff --git a/tb/knapweed_btu_tb.sv b/tb/knapweed_btu_tb.sv
   index 2d7e620..5043cfd 100644
   --- a/tb/knapweed_btu_tb.sv
   +++ b/tb/knapweed_btu_tb.sv
   @@ -162,7 +162,9 @@ module knapweed_btu_tb;
      real     period_ns;
      realtime core_high;
      realtime core_low;
   -  realtime mesh_half;
   +  real     mesh_period_ns;
   +  realtime mesh_high;
   +  realtime mesh_low;
      realtime mesh_start;
      real     watchdog_ns;
    
   @@ -240,9 +242,9 @@ module knapweed_btu_tb;
        forever begin
          mesh_edge++;
          clk_mesh = 1'b1;
   -      #(mesh_half);
   +      #(mesh_high);
          clk_mesh = 1'b0;
   -      #(mesh_half);
   +      #(mesh_low);
        end
      endtask
    
   @@ -2026,7 +2028,11 @@ module knapweed_btu_tb;
        end
        core_high = real'($rtoi(period_ns * 500.0 + 0.5)) * 1ps;
        core_low = real'($rtoi(period_ns * 1000.0 + 0.5)) * 1ps - core_high;
   -    mesh_half = 625ps;
   +    if (!$value$plusargs("mesh_period_ns=%f", mesh_period_ns)) begin
   +      mesh_period_ns = 1.25;
   +    end
   +    mesh_high = real'($rtoi(mesh_period_ns * 500.0 + 0.5)) * 1ps;
   +    mesh_low = real'($rtoi(mesh_period_ns * 1000.0 + 0.5)) * 1ps - mesh_high;
        watchdog_ns = 400000.0;
        run_name = test_name;
    
   @@ -2038,7 +2044,10 @@ module knapweed_btu_tb;
        live_stream = new();
        traffic.stream = live_stream;
        traffic.shadow_compressor = live_compressor;
   -    mesh_start = real'(random.below(1250)) * 1ps;
   +    if (mesh_period_ns < 0.1 || mesh_period_ns > 100.0) begin
   +      abort_run($sformatf("+mesh_period_ns=%0f is outside 0.1 to 100 ns", mesh_period_ns));
   +    end
   +    mesh_start = real'(random.below($rtoi(mesh_period_ns * 1000.0 + 0.5))) * 1ps;
    
        rst_core_n = 1'b0;
        rst_mesh_n = 1'b0;
   @@ -2046,9 +2055,9 @@ module knapweed_btu_tb;
        scan_mode = 1'b0;
        scan_in = '0;
        fill_in = '0;
   -    $display("run %s%s, seed %0d, clk_core %0.3f ns, clk_mesh 1.250 ns starting at %0.3f ns",
   +    $display("run %s%s, seed %0d, clk_core %0.3f ns, clk_mesh %0.3f ns starting at %0.3f ns",
                 test_name, then_name == "" ? "" : {" then ", then_name}, seed, (core_high + core_low) / 1ns,
   -             mesh_start / 1ns);
   +             (mesh_high + mesh_low) / 1ns, mesh_start / 1ns);
        // only a run that starts from clean_start's resets can be a second part
        if (then_name != "" && then_name != "timeout_lower") begin
          abort_run($sformatf("test %s cannot run as a second part", then_name));

The workload and overload runs at 2.0's clocks and at the grade's, with the
bench of commit a58aab1 built as ``make bench`` builds it (RTL assertions
on, C++ unoptimized). Bytes a core cycle are over the 24,000 measured
cycles; stall edges are over the whole run, power-on reset included (none
fell inside the measured window of either workload run).

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Figure
     - Run
     - 0.943 / 1.25 ns
     - 0.833 / 1.111 ns
   * - result
     - both
     - BENCH PASS
     - BENCH PASS
   * - ``branches_per_cycle``
     - workload
     - 4.000
     - 4.000
   * - trace bytes a core cycle
     - workload
     - 21.95
     - 21.98
   * - ``retire_to_ring_cycles``
     - workload
     - 5
     - 5
   * - stall edges (longest)
     - workload
     - 27 (28)
     - 26 (27)
   * - ``drain_bytes_per_mesh_cycle``
     - overload
     - 32.000
     - 32.000
   * - stall edges (longest)
     - overload
     - 3,531 (28)
     - 3,518 (27)
   * - mesh start phase
     - workload
     - 1.225 ns
     - 0.349 ns

The drain is one 32-byte beat a mesh cycle at both grades, 24.15 bytes a
core cycle at 1.06 GHz and 32 x 0.833 / 1.111 = 23.99 at the grade, so the
workload's 21.98 bytes a core cycle stays below it and retirement is not
held back.

Slack by clock
--------------

Setup at SS, worst slack, total of the failing endpoints and their count
for each capture clock, from the trial report:

.. list-table::
   :header-rows: 1
   :widths: 28 24 24 24

   * - Stage
     - clk_core
     - clk_cfg
     - clk_mesh
   * - placement, ideal clocks, before repair
     - -18.5 ps, -31.9 ps, 3
     - +80.3 ps, 0, 0
     - +73.2 ps, 0, 0
   * - placement, after the trial's setup repair
     - +55.0 ps, 0, 0
     - +174.1 ps, 0, 0
     - +74.4 ps, 0, 0
   * - clock trees, after the flow's repair
     - +7.0 ps, 0, 0
     - +62.9 ps, 0, 0
     - +77.4 ps, 0, 0
   * - global route, after the flow's repair
     - +1.0 ps, 0, 0
     - +80.5 ps, 0, 0
     - +99.7 ps, 0, 0

The flow's own stage reports give the slack before each repair as well:
after the trees, -58.2 ps with 43 failing endpoints before the repair and
+7.0 ps after it; at global route, -26.2 ps with 15 failing endpoints before
the repair and -0.2 ps at one endpoint after it (the trial report, which
routes again, gives +1.0 ps). Hold after global route: +29.5 ps at SS and +10.1 ps
at FF; clock gate enables +25.8 ps at SS (188 gates). Global route left 27
gcell edges over their derated capacity by one track each, all with free
tracks.

For comparison, the same flow at 2.0's clocks reads +26.8 ps after the
trees and +20.2 ps at global route, and signed off at +33.4 ps (signoff-6):
the routed and extracted layout came out about 13 ps better than the
global-route estimate.

Through routing, at the grade
-----------------------------

The flow's own reports after global route, and the sign-off's timing
checks on the routed layout (worst over the three clocks):

.. list-table::
   :header-rows: 1
   :widths: 40 15 15 15 15

   * - Stage
     - SS setup (ps)
     - SS hold (ps)
     - FF setup (ps)
     - FF hold (ps)
   * - global route (flow)
     - -0.2
     - +29.5
     - +144.1
     - +10.1
   * - detailed route (flow)
     - +5.2
     - +27.2
     - +155.7
     - +8.4
   * - power recovery (flow)
     - +5.1
     - +31.3
     - +155.4
     - +10.3
   * - ECO stage (flow)
     - +5.1
     - +31.3
     - +155.0
     - +11.2
   * - final (flow)
     - +5.0
     - +31.5
     - +155.0
     - +11.3
   * - sign-off, func
     - +15.0
     - +30.2
     - +168.1
     - +10.6
   * - sign-off, shift
     - +8,073.4
     - +30.2
     - +8,669.0
     - +10.6

The sign-off's checks, as printed:

.. code-block:: text

   PASS  electrical   13 of 13 items passed, 405 s
   PASS  slack        48 of 48 items passed, 406 s
   PASS  clocks       22 of 22 items passed, 1750 s
   figures: period_ns=0.833 setup_slack_ns=0.015036 hold_slack_ns=0.010593
   SIGNOFF PARTIAL knapweed_btu (not signed off): 3 passed; not run: lock, design, ...

Its clock figures at the grade against release-2.0's run at 2.0's clocks:
insertion at SS 197.2 ps (clk_core mean; 206.1 ps), clock skew 79.6 ps
(52.9 ps), port skew 66.5 ps (40.0 ps), clock slew 38.8 ps (42.4 ps). The
skew is the sign-off's own figure, within its limits; the project's clock
report, which holds each domain to 80 ps against the skew schedule, was not
run at the grade, and the tree's skew has grown by 27 ps with the
tighter period. The worst setup path at sign-off is the return-stack push
of the class below, ``u_capture.rec_thread[2]`` into ``wd_in[43]`` of the
first stack, +15.0 ps.

Power recovery took the standard cells' leakage at SS from 457.8 to
392.8 uW. The final layout has 6,643 hold buffers, 7.75% of 7,084.7 um2 of
cells, by the flow's count (8.22% at 2.0's clocks in signoff-6's layout).

The sign-off's power check ("PASS power 4 of 4 items passed, 1090 s") took
its activity from the workload run without cell delays, with clk_core at
0.833 ns and clk_mesh at 1.111 ns (its log: "run workload, seed 4228770892408, clk_core 0.833 ns,
clk_mesh 1.111 ns starting at 0.349 ns") and gave 76.61 mW at TT: macros
50.55, clock 3.56, sequential 8.74, combinational 13.76 and leakage
2.37 mW, against 70.95 mW at 2.0's clocks (signoff-7). That is 8.0% more for
13.2% faster clocks: the 25 mW that the sign-off configuration adds for the
macros (1.5 mW for each ring macro, 0.5 mW for each stack) and the leakage
stay as they are, and the remaining 43.6 mW scaled by 1.132 gives 76.7 mW.
The grade's goal is at most 90.0 mW, and the plan's estimate was about
81 mW.

Cells
-----

.. list-table::
   :header-rows: 1
   :widths: 40 15 15 30

   * - Stage
     - Cells
     - Area (um2)
     - SLVT cells (area)
   * - placement, before repair
     - 43,544
     - 6,471.0
     - 1,367, 3.14% (107.8 um2)
   * - placement, after setup repair
     - 43,500
     - 6,457.1
     - 1,492, 3.43% (120.4 um2)
   * - clock trees
     - 48,221
     - 6,900.9
     - 1,286, 2.67% (105.7 um2)
   * - global route
     - 49,487
     - 7,013.6
     - 2,499, 5.05% (210.4 um2)

Cells are standard cells without taps and fill. Hold buffers: 4,059 (4.92%
of cell area) after the trees and 4,996 (5.99%) after global route, against
4,561 and 5,386 (6.37%) at 2.0's clocks in the same stages. At placement
the grade's netlist has 3.14% SLVT cells against 2.22% at 2.0's clocks
(43,616 cells, the same report on the default build); the repairs took it
to 5.05% at global route, against the limit of 25%.

Classes at global route
-----------------------

Every endpoint below 60 ps after the global route's repair, 190 in 11
classes:

.. list-table::
   :header-rows: 1
   :widths: 36 10 12 42

   * - Class (start -> end)
     - Ends
     - WNS (ps)
     - Worst path
   * - u_capture -> u_compressor
     - 73
     - +1.0
     - 18 levels, cells 676.2 ps, wires 13.8 ps, into a return-stack macro
   * - u_packer -> u_packer
     - 80
     - +8.3
     - 13 levels, cells 632.2 ps, wires 20.5 ps
   * - u_lbr -> u_lbr
     - 14
     - +22.8
     - 15 levels, cells 639.0 ps, wires 13.5 ps
   * - u_capture -> port scan_out
     - 1
     - +24.3
     - 2 levels, cells 97.9 ps, wires 15.9 ps
   * - u_ring_ctrl -> u_ring_ctrl
     - 4
     - +25.2
     - 23 levels, cells 595.6 ps, wires 26.8 ps
   * - u_compressor -> u_packer
     - 4
     - +29.9
     - 18 levels, cells 636.1 ps, wires 13.3 ps
   * - u_compressor -> u_compressor
     - 7
     - +34.4
     - 13 levels, cells 391.0 ps, wires 9.3 ps, from a return-stack macro
   * - u_packer -> u_ring_ctrl
     - 2
     - +35.3
     - 15 levels, cells 598.3 ps, wires 16.9 ps
   * - u_lbr -> port scan_out
     - 1
     - +36.6
     - 2 levels, cells 89.1 ps, wires 17.7 ps
   * - u_capture -> u_capture
     - 3
     - +41.8
     - 20 levels, cells 633.0 ps, wires 13.5 ps
   * - u_ring_ctrl -> port retire_stall
     - 1
     - +47.0
     - 2 levels, cells 86.5 ps, wires 25.6 ps

All are clk_core to clk_core. Cell delay is most of every path: wires are
2 to 5% of it, so macro or pin placement buys little. At placement with
ideal clocks, before repair, the classes below 60 ps were 117 endpoints in 9
classes, led by u_packer -> u_packer (87 endpoints, -18.5 ps) and
u_capture -> port scan_out (-11.8 ps).

The named risks
---------------

The worst setup path at SS of each risk in ``flow/speed_paths.tsv``, at
placement (ideal clocks, before repair), after the trees and at global
route, with levels and the cell and wire delay of the global-route path:

.. list-table::
   :header-rows: 1
   :widths: 34 11 11 11 33

   * - Path
     - Placement (ps)
     - Trees (ps)
     - Global route (ps)
     - At global route (ps)
   * - return stack read to any register
     - +108.0
     - +40.4
     - +34.4
     - 13 levels, cells 391.0, wires 9.3; macro access 239.8
   * - return stack pointer update
     - +180.1
     - +92.0
     - +35.1
     - 18 levels, cells 647.2, wires 15.0
   * - return stack write data, address and enable
     - +47.0
     - +7.0
     - +1.0
     - 18 levels, cells 676.2, wires 13.8
   * - byte pointer (sum of the lane lengths)
     - +21.0
     - +81.7
     - +29.9
     - 18 levels, cells 636.1, wires 13.3
   * - lane start into the window muxes
     - -18.5
     - +55.0
     - +21.9
     - 13 levels, cells 619.8, wires 11.6
   * - packer into the window registers
     - -18.5
     - +26.0
     - +18.3
     - 12 levels, cells 564.1, wires 40.5
   * - capture cycle counter
     - +30.0
     - +47.2
     - +41.8
     - 20 levels, cells 633.0, wires 13.5
   * - into the compressor cycle delta
     - +136.9
     - +151.1
     - +140.4
     - 16 levels, cells 522.7, wires 5.1
   * - out of the compressor cycle delta
     - +545.0
     - +509.5
     - +511.0
     - 2 levels
   * - write data into the ring macros
     - +452.8
     - +366.0
     - +342.0
     - 7 levels, cells 305.2, wires 10.9
   * - write mask into the ring macros
     - +552.8
     - +416.1
     - +357.3
     - 4 levels
   * - write address into the ring macros
     - +448.1
     - +375.7
     - +345.0
     - 2 levels
   * - write enable into the ring macros
     - +578.4
     - +484.9
     - +475.1
     - 2 levels
   * - ring read address into the macros (clk_mesh)
     - +470.0
     - +519.9
     - +490.3
     - 5 levels
   * - ring read enable into the macros (clk_mesh)
     - +263.6
     - +239.6
     - +247.7
     - 10 levels, cells 617.7, wires 44.7
   * - ring macro read to the spill engine (clk_mesh)
     - +371.5
     - +307.6
     - +300.8
     - 5 levels
   * - stall output (285 ps inside the block)
     - +61.4
     - +65.9
     - +47.0
     - 197.1 from the clock pin to the port
   * - retire inputs (380 ps inside the block)
     - +260.4
     - +191.4
     - +164.2
     - 97.8 of it in hold buffers
   * - fill bus in (574 ps inside the block)
     - +518.0
     - +383.6
     - +344.2
     - 5 levels
   * - AXI4 master outputs (449 ps inside the block)
     - +73.2
     - +144.9
     - +122.0
     - 4 levels
   * - AXI4-Lite read data (760 ps inside the block)
     - +566.7
     - +519.1
     - +525.5
     - 2 levels

Worst paths, and the fix for each
---------------------------------

Lines are from the global-route report (delay, then arrival, in ps).

**Return-stack push: capture to the stack macro's write data** (+1.0 ps,
the worst path of the block). The record's thread and type select the
return address, and an adder's last XOR drives ``wd_in``; two hold buffers
(80.2 ps) sit on it, put there for the macro's 50 ps of hold against its
late clock:

.. code-block:: text

   234.1   u_capture.rec_thread[0]/CLK
   110.3  344.4 v u_capture.rec_thread[0]/QN (SDFHx1)
    ... 14 cells ...
    43.6  951.9 v hold13348/Y (BUFx4)
    45.3  997.2 ^ _39499_/Y (XOR2x2)
    36.6 1033.8 ^ hold8987/Y (BUFx2)
         1034.5 ^ u_compressor.g_stack[1]...u_ram/wd_in[33]
   266.9 clock at the macro, -28.3 uncertainty, -50.0 library setup: required 1035.5

Fix in the flow, no RTL: let hold repair keep a setup margin
(``repair_timing -hold -setup_margin``) and pad the macro's hold on the
short branches into its pins rather than on this path's last net; that
should buy up to the 80 ps of hold buffers on it. Fix in the RTL: register
the return address and the push one stage ahead of the stack (in the
compressor, within the eight-cycle retire-to-ring budget, now 5), with a
bypass for a return in the next cycle; the write then starts at a register,
about +550 ps on this path, but the bypass puts a 46-bit compare and a mux
level (about 40 ps) on the return-stack read below.

**Back-to-back return: stack read, compare, pointer and packet length**
(+34.4 ps from the macro, +35.1 ps into the pointer). The stack's clock
runs late by the skew schedule's chain (310.5 ps at the macro against 195.7
ps at the capturing register), so that its inputs meet; the read pays for
it:

.. code-block:: text

   310.5   ...u_stack_ram.u_ram/clk
   239.8  550.3 v ...u_ram/rd_out[35] (fakeram_32x46, 10% derated)
    62.6  612.9 v _51755_/Y (AO32x1)
    ... 10 cells, one full adder ...
    30.6  950.6 ^ _51877_/Y (OA211x2)
          950.7 ^ u_compressor.g_lane[0].u_lane.packet_length[2]/D
   195.7 clock at the register: required 985.0

The pointer update from the capture registers carries three hold buffers
(126.2 ps: hold13398, hold13969, hold14266) on nets that it shares with the
stack's address and enable. Fix: the same hold-repair change should give
the pointer path up to 126 ps. Each picosecond that the stack's clock moves
earlier moves one from the push path to the read path, so once the push is
registered, taking the stack clock back to the tree's mean (about 90 ps
earlier, the schedule's offset) should give the read path about +90 ps;
without the push register, a balance gives both about +18 ps.

**Packer window: lane start and length masks into the 512 window byte
muxes** (class +8.3 ps over 80 endpoints; -18.5 ps at placement). The first
half of each path decodes the lane start and mask into byte selects with
fanouts up to 11, the second half is the select's OR tree:

.. code-block:: text

   261.0   u_packer.lane_start[22]/CLK
    80.4  341.4 ^ u_packer.lane_start[22]/QN (SDFHx2)
    ... 7 cells, fanout 10, 6, 11, 9 ...
    77.0  728.2 v _60438_/Y (AO332x1)
    49.6  777.8 v _60440_/Y (OR3x1)
    66.7  844.5 v _60446_/Y (OR5x1)
    80.6  925.1 v _60451_/Y (OR5x1)
    47.7  972.8 v _60452_/Y (AO32x1)
          972.9 v u_packer.window_q[261]/D
   202.6 clock at the register: required 994.7

Fix: a register stage between the byte pointer and the window (edge 4
splits into select and load, retire-to-ring 5 to 6 of 8), which takes the
decode (about 390 ps with its clock-to-output) off the load: about +300 ps.
The window gates' enables, which come from the same decode (+25.8 ps at
global route), move with it. Cheaper in latency but not in area: register
the decoded per-byte selects instead of the lane starts.

**Byte pointer: the lane lengths' sum into the pointer** (+29.9 ps). The
path runs from the compressor's packet lengths through five full adders
(the four lengths' sum) and the pointer's add and rounding. The packer's
own comment says the lengths are summed outside the pointer loop; in the
netlist the sum still shares the cycle with the add:

.. code-block:: text

   240.2   u_compressor.g_lane[0].u_lane.packet_length[0]/CLK
    77.9  318.1 v .../packet_length[0]/QN
    ... 2 full adders, 4 cells, 3 full adders, 7 cells ...
    22.2  967.5 ^ _51425_/Y (AO32x1)
          967.5 ^ u_packer.byte_pointer[14]/D
   207.9 clock at the register: required 997.5

Fix: register the four lengths' sum at the end of the compressor stage
(one more edge, within the budget), which leaves the 15-bit add alone in
the pointer stage: about +250 ps.

**LBR read: entry index into the read word** (+22.8 ps, 14 endpoints).
``read_index_q`` selects one of 16 entries across the four banks through a
fanout of 32 and an AND tree of five levels. The control port reads the
registered word on clk_cfg over several cycles, so a second register stage
costs no visible latency: about +300 ps; a one-hot index register (16
flops) instead saves the decode, about +100 ps.

**Ring control: the lost-words count** (+25.2 ps, 23 levels). The 32-bit
add of ``lost_add_q`` into ``lost_words_q`` ripples through about 20
carry cells. Fix: split the add into two 16-bit halves with a registered
carry (software reads the count through the control port), about +250 ps;
or a carry-lookahead adder at synthesis.

**Capture's cycle counter** (+41.8 ps, 20 levels). The 32-bit increment
is an AND chain followed by a chain of OR cells. Fix: a registered carry out of the low
byte (set when the low byte is 0xFE), which leaves an 8-bit and a 24-bit
increment, about +250 ps; the count stays exact every cycle.

**Compressor cycle delta** (+140.4 ps into it, +511.0 ps out of it): no
fix needed.

**Write bus into the ring macros** (+342.0 ps data, +357.3 mask, +345.0
address, +475.1 enable): the packer's registers drive the macros' pins
through 2 to 7 levels; no fix needed. The ring reads on clk_mesh keep over
+240 ps.

**Stall output** (+47.0 ps of the 285 ps inside the block). The flop has
only an inverted output, so an inverter (64.0 ps at a fanout of 2) and the
port buffer follow it:

.. code-block:: text

   246.0   u_ring_ctrl.retire_stall_q/CLK
    85.1  331.1 v u_ring_ctrl.retire_stall_q/QN (SDFHx4)
    64.0  395.1 ^ _46088_/Y (INVx1)
    44.3  439.3 ^ output7575/Y (BUFx2)
          443.1 ^ retire_stall (out)
   197.8 mean clock arrival, -520.0 external: required 490.1

Fix: keep the register's value inverted so that its output drives the port
buffer alone, and place the register by the port: about +60 ps.

**Retire inputs** (+164.2 ps of the 380 ps inside the block): the port
buffer and two hold buffers (97.8 ps) before the capture registers; no fix
needed.

**Scan outputs in functional mode** (capture +24.3 ps, LBR +36.6 ps): the
functional constraints time each chain's last register to its scan_out
port; -11.8 ps at placement, met after repair. No fix needed; the shift
mode's timing of these ports was not run.

Reading
-------

Release 2.0's RTL, unchanged, meets the grade's clocks in this trial: every
clock met at SS at global route by the estimate (clk_core +1.0 ps), and on
the routed layout the sign-off's own timing checks passed with +15.0 ps of
setup (func, SS) and +10.6 ps of hold (FF), with 5.05% SLVT cells at global
route and 7.75% hold buffers in the final layout, and the workload drew
76.61 mW at the grade's clocks. That margin is thin, and it rests on the
macros' typical-only views with their 10% derate; the rest of the sign-off
and the project's own checks were not run. The tree's skew by the
sign-off's figure grew from 52.9 to 79.6 ps.

The paths are cell-bound (wires 2 to 5% of the delay), so macro or pin
placement buys little. In order of what the fixes buy for what they cost:

1. Hold repair that keeps a setup margin and pads the return stacks' inputs
   on their short branches (flow only): up to +80 ps on the push, the worst
   path at sign-off, and +126 ps on the pointer update.
2. A register stage for the packer window's selects and one for the lane
   lengths' sum (two edges, retire-to-ring 5 to 7 of 8): about +300 and
   +250 ps on the two largest classes.
3. The return address registered ahead of the stack, with the stack's clock
   back at the tree's mean: about +550 ps on the push and +90 ps on the
   back-to-back return, less the bypass's 40 ps.
4. The LBR read, the lost-words add and the cycle counter, each with a
   registered partial result: +100 to +300 ps each, no visible latency.
5. The stall output from a register of the right polarity by the port:
   about +60 ps of the 285 ps budget.

The figures of what each fix buys are read off these paths, not measured
on a changed design.
