speed-2: the 1.2 GHz grade from RTL, class by class
====================================================

Release 3.0 makes the 1.2 GHz grade (clk_core 0.833 ns, clk_cfg 1.666 ns,
clk_mesh 1.110 ns) the block's default build and needs +30 ps of setup at SS
at sign-off. Trial speed-1 had built 2.0's RTL at these clocks and found
every clk_core class between +1.0 and +47 ps at global route. This record
gives each class's slack before and after its change, the flow changes that
came with them, and the runs that decided each step.

Every run below is ``make speed-report SPEED_STAGE=4_global_route
SPEED_SLACK_PS=60`` (global route after the flow's repair, classes of every
endpoint below 60 ps at SS), in a developer's build folder of the commit
named, unless the row says otherwise. Runs at placement (``SPEED_STAGE=2_place
SPEED_REPAIR=1``) were used inside a change only. The same RTL moved by 15 to
20 ps from one placement to the next, so a gain of a few picoseconds in one
run means little, and each change was kept for the structure it removes from
the path, not for its figure alone.

The runs
--------

.. list-table::
   :header-rows: 1
   :widths: 14 40 14 32

   * - Run
     - What changed against the run before
     - clk_core WNS
     - Endpoints below 60 ps
   * - speed-1
     - 2.0's RTL and flow at the grade's clocks (mesh 1.111 ns)
     - +1.0 ps
     - 190 in 11 classes
   * - s8-base
     - the grade as the default build (mesh 1.110 ns); hold repair keeps
       30 ps of setup slack; a buffer of its own before each stack input
       that shares its net; scan chains end by their ports (first form)
     - +12.1 ps
     - 263 in 10 classes
   * - exp-derate
     - synthesis builds late paths for a 10% late derate
     - +17.3 ps
     - 56 in 6 classes
   * - exp-int1
     - the LBR's one-hot selects, capture's registered carry and the stall
       port's own register (branch of the LBR, counter and stall change);
       the packer's one-hot lane starts, packet enables and pointer add;
       the return stacks' pending push holding the call's source, with the
       return address formed behind it
     - +37.4 ps
     - 21 in 3 classes
   * - s8-int2
     - the pending register holds the return address instead
     - +8.1 ps
     - 148 in 10 classes
   * - s8-int3
     - cfg_phase from a register of its own at its pin; setup repair at the
       tree and global-route stages aims at +30 ps
     - +33.5 ps
     - 17 in 4 classes
   * - s8-full1
     - no useful-skew chain on the return stacks; taken to GDS
     - +48.2 ps (flow)
     - final +54.1 ps by the flow, +63.1 ps by the sign-off's slack check
   * - s8-full4
     - port buffers kept as placed; taken to GDS
     - +48.2 ps (flow)
     - final +36.5 ps by the flow
   * - s8-full6
     - the scan_en port always buffered, scan_en's net left free; taken to
       GDS (the layout of signoff-8)
     - see signoff-8
     - final +58.3 ps by the flow, +63.3 ps by the sign-off's slack check

Runs exp-derate and exp-int1 were made in a second worktree at the commit of
the row above with that change on top; s8-int2 and later in the main build
folder. The RTL changes were first measured on their own branches against
2.0's RTL (commit 73badfa), with the grade built by ``make grade GRADE=1.2``:

- Return stacks: push class +1.0 to +32.3 ps and stack read +34.4 to
  +28.2 ps at global route with the pending push (commit 15e6984). A second
  form that stored call sources and compared targets against source plus 4
  without an adder (commit 364d4d1) gave +37.3 and +20.5 ps and was not
  taken: the read class is the one that the stacks' clock leaves no room in.
- Packer: window class +8.3 to +45.9 ps, byte pointer +29.9 to +52.3 ps at
  global route (commits 0191862, 9b700aa, 550ecc2), 296 more flops and 2,500
  fewer cells, since the select OR trees are gone.
- LBR read +22.8 to +105.4 ps, cycle counter +41.8 to +161.1 ps, stall
  output +47.0 to +59.9 ps at global route (commits ea40860, 4e658b8,
  c0ec11c, one build with all three).

Classes at global route
-----------------------

.. list-table::
   :header-rows: 1
   :widths: 34 13 13 13 13 14

   * - Class
     - speed-1
     - s8-base
     - exp-derate
     - exp-int1
     - s8-int3
   * - return-stack push (u_capture -> u_compressor)
     - +1.0
     - +15.4
     - +17.3
     - above 60
     - +55.0
   * - packer window (u_packer -> u_packer)
     - +8.3
     - +20.9
     - +26.3
     - +50.5
     - +56.4
   * - LBR read (u_lbr -> u_lbr)
     - +22.8
     - +21.3
     - +46.2
     - above 60
     - above 60
   * - lost words (u_ring_ctrl -> u_ring_ctrl)
     - +25.2
     - +24.7
     - above 60
     - above 60
     - above 60
   * - byte pointer (u_compressor -> u_packer)
     - +29.9
     - +12.1
     - above 60
     - above 60
     - above 60
   * - stack read (u_compressor -> u_compressor)
     - +34.4
     - +18.1
     - +33.8
     - +44.2
     - +33.5
   * - cycle counter (u_capture -> u_capture)
     - +41.8
     - +28.6
     - above 60
     - above 60
     - above 60
   * - stall output (port retire_stall)
     - +47.0
     - +77.4
     - +83.6
     - +122.9
     - +132.5
   * - scan outputs (to port scan_out)
     - +24.3
     - +47.6
     - above 60
     - above 60
     - above 60
   * - cfg_phase output
     - above 60
     - above 60
     - +38.9
     - +37.4
     - above 60
   * - packer to ring control
     - +35.3
     - above 60
     - +56.1
     - above 60
     - +37.5

In s8-int3 the push class is led by the lanes' target count, not the stack.
The worst of each named risk in s8-int3: stack read +33.5 ps, stack pointer
+111.7 ps, stack address and enable +135.0 ps, byte pointer +176.2 ps, lane
starts into the window +110.9 ps, lane bytes into the window +56.4 ps, cycle
counter +106.5 ps, stall output +132.5 ps, retire inputs +157.2 ps, AXI4
master outputs +181.1 ps. SLVT cells fell from 5.05% (speed-1) to 2.05%.

What each change did
--------------------

Return stacks. The pending register first held the call's source, and the
return address was formed between it and the macro's write data. That left
an adder of 19 levels into ``wd_in`` (+45.5 ps in exp-int1), which still
leaned on the stacks' 90 ps late clock. With the return address formed ahead
of the pending register, the macro's write data, address and write enable
come straight from flops and only ``ce_in`` starts at the capture registers.
``make tree-clock-checks`` on the tree stage of s8-int3 then gave:

.. code-block:: text

   skew schedule ss: u_compressor.g_stack[0]...u_ram/clk offset 92.4 ps,
       setup in 238.2 ps (145.8 without), out 57.3 ps (149.7 without)
   FAIL: u_compressor.g_stack[0]...u_ram/clk overshoots, setup out 57.3 ps is below setup in 238.2 ps
   skew schedule ss: u_compressor.g_stack[1]...u_ram/clk offset 91.3 ps,
       setup in 178.6 ps (87.3 without), out 61.6 ps (152.9 without)

The chain of three buffers in front of the stack gates was taken out, and
both sides of each stack keep over +80 ps at the tree's own arrival. With
the chain, the stack read class had led the block at +33.5 ps in s8-int3;
without it, the flow's own report gave +48.2 ps for the whole block at
global route (s8-full1).

Lost words. No RTL change (a split add with a registered carry is ruled
out). Synthesis had built the 32-bit add as a ripple because its estimate
gave it time. With the late derate at 10% for synthesis, 5% over the
layout's, it builds faster adders and selects wherever the estimate is
short, and the lost-words, byte-pointer and cycle-counter classes all left
the list (exp-derate against s8-base), for 0.05% more synthesized area.

cfg_phase. Once the other classes cleared, the divider's enable register
into the cfg_phase port came to +38.9 and +37.4 ps (exp-derate, exp-int1)
and then to +8.1 ps (s8-int2): the register sat by the
divider's gate with a clock 63 ps later than the mean, and three cells drove
the pin. The port now has its own register holding the phase inverted,
placed in a 6 um region at the pin like the stall's.

Hold repair. Hold repair keeps 30 ps of setup slack in hand, and each stack
input whose net also feeds registers gets a buffer first, so that padding
stays on the branch into the macro: the push went from +1.0 to +15.4 ps on
2.0's RTL (s8-base), with the same 80 ps of macro hold paid elsewhere.

Scan chain ends. Each chain now ends on the register of its domain nearest
its ``scan_out`` pin (3 to 5 um for the clk_core chains; 9 to 99 um with the
nearest of the chain's own registers only, in the first form of s8-base).

The final flow
--------------

Run s8-full4 is the flow at commit f5fdbd5, taken to GDS; a first clean
build of signoff-8 at that commit gave the same netlist and final DEF byte
for byte, and failed the sign-off's electrical check on the scan_en port
(record signoff-8). Two fixes to the ECO stage and the port buffers followed,
and the released layout is run s8-full6; its classes are in record
signoff-8. At the tree stage of s8-full4 ``make tree-clock-checks`` passed in both modes at both corners:
8 pins in the skew schedule (the lanes' ``delta_mode_q``, 44.8 to 47.9 ps),
insertion 203.9, 212.6 and 171.1 ps and skew 31.4, 26.8 and 55.6 ps at SS for
clk_core, clk_cfg and clk_mesh, every macro clock pin behind its own gate,
38.7 ps of slew at worst. The flow's own reports at SS: tree +51.2 ps,
global route +48.2 ps, final +36.5 ps; hold at FF +10.3 ps.

Classes below 80 ps on the routed layout of s8-full4 (``make speed-report
SPEED_STAGE=6_final SPEED_SLACK_PS=80``, wires extracted as the flow's last
stage does):

.. list-table::
   :header-rows: 1
   :widths: 40 12 12 36

   * - Class
     - Ends
     - WNS (ps)
     - Worst path
   * - lost words (u_ring_ctrl -> u_ring_ctrl)
     - 4
     - +36.5
     - 20 levels, cells 646.6 ps, wires 3.8 ps
   * - u_compressor -> u_packer
     - 37
     - +42.3
     - 17 levels, cells 623.3 ps, wires 8.4 ps
   * - cycle counter (u_capture -> u_capture)
     - 3
     - +43.4
     - 18 levels, cells 600.6 ps, wires 18.8 ps
   * - u_capture -> u_compressor
     - 61
     - +50.0
     - 18 levels, cells 639.0 ps, wires 4.4 ps
   * - u_ring_ctrl -> u_csr (clk_core -> clk_cfg)
     - 6
     - +50.1
     - 18 levels, cells 572.7 ps, wires 3.4 ps
   * - u_capture -> u_lbr
     - 311
     - +50.8
     - 14 levels, cells 589.1 ps, wires 18.3 ps
   * - stack read (u_compressor -> u_compressor)
     - 8
     - +52.5
     - 10 levels, cells 456.9 ps, wires 10.4 ps, from a stack macro
   * - packer window (u_packer -> u_packer)
     - 148
     - +52.5
     - 10 levels, cells 621.3 ps, wires 24.9 ps
   * - LBR read (u_lbr -> u_lbr)
     - 14
     - +59.6
     - 9 levels, cells 554.1 ps, wires 17.6 ps
   * - m_axi_wready -> u_spill (clk_mesh)
     - 170
     - +67.6
     - 8 levels, cells 248.4 ps, wires 10.0 ps

The stall output has +120.8 ps (one cell from the register to the pin), the
byte pointer +66.7 ps, the stack pointer +90.5 ps and the stack's address and
enable +154.5 ps. The lost-words add led this layout: it is a ripple of 20
levels that synthesis still builds where its estimate sees time, and it is
the first place to look for more margin. On the released layout it has
+60.2 ps, and the stack read leads with +58.3 ps.

What failed on the way
----------------------

- s8-full1 passed the sign-off's slack check (setup +63.1 ps, hold +9.7 ps)
  but failed its electrical check: ``fail port_buffers: 1 ports meet logic
  with no buffer or pad between: s_axil_wdata[23]``. Synthesis had put a
  buffer at that port, ``buffer_ports`` left it, and the setup repair rebuilt
  it into an AO22 gate. Port buffers are now kept as placed.
- The first form of that fix searched every port's net, the supply nets too,
  and so kept every buffer of the design as placed (4,179 of them). Its
  layout (s8-full2) still met with +56.8 ps, but the repairs could not size
  those buffers. The search now takes signal nets only (1,416 buffers).

Not done
--------

Each class was measured in one or two runs; no run was repeated with
another placement seed. The tree-stage checks ran on estimated wires.
