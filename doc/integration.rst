knapweed-btu integration notes
==============================

knapweed-btu sits between the core's retire stage on the west, the mesh stop
on the east and the control bus on the north, and it carries the L2 fill bus
from its west neighbour to the mesh stop. It is one flat hard block of 158.544
x 132.840 um. These notes give what the surrounding logic and the top level
must do for the block to work as the specification (knapweed-btu
specification) and the interface document (knapweed-btu interface) describe.

Figures name the run that made them. Sign-off figures come from run signoff-3,
the whole sign-off of a layout built from a clean checkout of commit 85942da.
The hand-off views, the clock report and the model check were made from that
same layout in the same run (``make handoff``, ``make clock-report`` and
``make model-check``). A new layout brings new views, and the figures below
that come from the views change with it.

Views
-----

``make handoff`` writes the views into ``build/handoff``. They need neither
this repository nor the sign-off's installation.

.. list-table::
   :header-rows: 1
   :widths: 34 46 20

   * - File
     - Contents
     - Corner
   * - ``knapweed_btu.lef``
     - abstract: size, signal pins, supply pins, obstructions
     - any
   * - ``knapweed_btu_func_ss.lib``, ``knapweed_btu_shift_ss.lib``
     - timing model of each mode
     - SS 0.63 V 100 C
   * - ``knapweed_btu_func_ff.lib``, ``knapweed_btu_shift_ff.lib``
     - timing model of each mode
     - FF 0.77 V 0 C
   * - ``knapweed_btu_MODE_CORNER.sdc``
     - constraints of each mode at each corner
     - as named
   * - ``knapweed_btu.v``
     - netlist, without taps, fill and supplies
     - any
   * - ``knapweed_btu_ss.spef``, ``knapweed_btu_ff.spef``
     - parasitics of the routed block
     - as named
   * - ``knapweed_btu.gds``
     - layout
     - any

Each model is written in a session of its own, with only its corner's
libraries loaded, so the fast model has the fast clock-to-output times. It is
timed from that corner's hand-off constraints without their driving cells,
because a driving cell on a clock port would be counted into every arc. The
kit's extraction rules hold a single model, so the two SPEF files carry the
same resistance and capacitance, and the corners differ by their libraries
only. The ring and stack macros have no layout in the kit and stay empty cells
in the GDS, so a merge at the top must allow empty cells of those two names.

Release 1.1
~~~~~~~~~~~

Release 1.1 is release 1.0 with one functional ECO: the idle timeout now
requests its flush as soon as the count is at or above ``TIMEOUT`` (the
interface document, section Flush and pad). The change was made on the
routed 1.0 database, so ports, pins, outline, clock tree and the placement of
every cell the ECO did not replace are those of 1.0. ``make handoff-eco``
writes the 1.1 views into ``build/eco/handoff``, and ``make compare-views``
lists what changed against the 1.0 views. In run eco-1:

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - View
     - Change from 1.0
   * - ``knapweed_btu.lef``
     - none
   * - ``knapweed_btu_MODE_CORNER.sdc``
     - the same commands. Port budgets move by at most 0.05 ps at SS and
       0.27 ps at FF, because the clock latencies are read again on the new
       parasitics.
   * - ``knapweed_btu_MODE_CORNER.lib``
     - the same pins and arcs. The clock-to-output arc of ``scan_out[4]``
       is up to 20.77 ps slower at SS (9.85 ps at FF), because its chain
       ends on ``timeout_last_q[4]``, which now drives the new compare.
       Every other arc moves by at most 5.08 ps at SS (``cfg_phase``).
   * - ``knapweed_btu.v``, SPEF, GDS
     - the new cells and wires of the ECO

A top level that was closed on the 1.0 views needs the new Liberty, netlist,
SPEF and GDS. Its floorplan and pin assignment stay as they are.

Release 2.0
~~~~~~~~~~~

Release 2.0 has the function of 1.1, re-implemented from the RTL to draw less
power: the LBR is a circular buffer, register banks that do not load every
cycle sit behind clock gates, and every macro clock pin has a gate of its own,
opened by the macro's enable (the specification, sections Last-branch record,
Clock gates and Macro clock gates). The outline, the macros' places, every
port's layer and rectangle and the power grid are those of 1.0, so the
abstract and the top's floorplan and pin assignment stay as they are.
``make handoff`` writes the 2.0 views into ``build/handoff``, and ``make
signoff`` compares them with 1.1's (``make compare-release-views``, against
the digests in ``signoff/handoff_views_1.1.tsv``):

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - View
     - Change from 1.1
   * - ``knapweed_btu.lef``
     - none: the same file byte for byte, so outline, ports, layers and
       obstructions are 1.1's
   * - ``knapweed_btu_MODE_CORNER.sdc``
     - the same commands, with new port budgets, because the clock latencies
       differ on the new tree
   * - ``knapweed_btu_MODE_CORNER.lib``
     - the same pins and arcs, with new timing tables from the new layout,
       and the new power of the block
   * - ``knapweed_btu.v``, SPEF, GDS
     - a new netlist and layout

The clock gates, the macro gates among them, are inside the block and need
nothing from the top. Their test enable is ``scan_en``, which the top already
drives in shift and holds at 0 in func, so every gate, and every macro clock,
is open while scan shifts. A top that runs memory tests through the block's
macros would see each macro clocked only in the cycles in which the block
enables it; the block has no memory built-in self-test. The eight scan chains
are stitched by placement as before, so their order of flops is new. In
run signoff-6 the block draws 70.95 mW at TT on the workload (1.1: 142.14
mW), of which the macros draw 47.91 mW, its static IR drop is 0.92% on the
worse rail, hold at FF is +10.3 ps in both modes, and the hand-off models
agree with the flat block within 4.98 to 5.61 ps. Power and IR drop are
estimates on the kit's macro views, which charge every clock edge in full: a
production memory draws less clock power while idle, so on silicon the
saving of the macro gates is smaller.

Release 3.0
~~~~~~~~~~~

Release 3.0 is the 1.2 GHz grade of release 2.0's function: clk_core at
0.833 ns, clk_cfg at 1.666 ns and clk_mesh at 1.110 ns. Both periods are
rounded down to the picosecond, so that the spill drains 24.01 bytes a core
cycle, above the 24 at which retirement may start to stall. The block is a
drop-in for 2.0: outline, ports, pin rectangles, power grid and abstract are
the same, and the hand-off LEF equals 1.1's and 2.0's byte for byte. Every
packet and every cycle at the ports is 2.0's. The ring write still comes at
edge 5 and the flush pads three edges after the requesting cycle.

The external delays stay as they were in picoseconds, because the
neighbours' wires do not get faster with the core. The top therefore keeps
its budgets, and the block keeps less of each cycle: 380 ps from the retire
inputs, 285 ps to ``retire_stall`` and ``cfg_phase``, 572 ps at each edge of
the fill bus, 447 ps to and 512 ps from the AXI4 master, and 759 ps each way
at the AXI4-Lite port (the specification, section Speed grades). The
uncertainties stay 28.3, 56.6 and 37.5 ps with 8 ps of hold. The same layout
also meets the 1.06 GHz grade's clocks, so a top at 2.0's clocks can take the
3.0 views unchanged.

What changed inside that a top can see: ``retire_stall`` and ``cfg_phase``
each come from a register of their own placed at their pin, the eight scan
chains end on the register nearest their ``scan_out`` pin (the chain order of
flops is new), and the return stacks' clocks are no longer delayed by a
useful-skew chain. The hand-off Liberty views are written at the grade's
clocks. In run signoff-8 the trees have these insertion delays and skews at
SS (mean over every sink): clk_core 199.8 ps with 31.3 ps of skew, clk_cfg
206.7 ps with 24.6 ps, clk_mesh 165.6 ps with 52.2 ps (at FF 114.5, 121.3
and 93.8 ps). The block draws 76.98 mW on the workload at both grade clocks
(an estimate on the kit's macro views), hold at FF is +9.7 ps in both modes,
and the hand-off models agree with the flat block within 7.82 ps.

Each clock-domain crossing ends on a two-flop synchronizer, as in 2.0. At
the grade the first stages keep less of the capture clock's period to
resolve; the specification (section Speed grades) gives each crossing's
resolution time from the sign-off's timing and the MTBF with its
assumptions.

Release 3.1
~~~~~~~~~~~

Release 3.1 is release 3.0's function, outline, pins, grid and clocks with a
field of spare cells, built again from RTL. Its scan chains are balanced
within one flop in each domain, where 3.0's clk_core chains differed by six.
The hand-off LEF is 3.0's byte for byte. The chains are longer by the spare
flops, which sit on them in placement order, so a top that reads chain
lengths or the flop order from 3.0's netlist takes them again from 3.1's
(section Scan). Section Spare field says where the spares are and how a
metal-only change is made on them.

In run signoff-9 the trees have these insertion delays and skews at SS
(mean over every sink): clk_core 202.6 ps with 25.0 ps of skew, clk_cfg
211.8 ps with 19.0 ps, clk_mesh 161.1 ps with 58.0 ps (at FF 116.3, 122.4
and 92.8 ps). The block draws 77.35 mW on the workload at both grade clocks
(an estimate on the kit's macro views), setup at SS is +55.0 ps and hold at
FF +11.4 ps in both modes, and the hand-off models agree with the flat block
within 8.74 ps. Every port and its cycles are 3.0's.

Release 3.2
~~~~~~~~~~~

Release 3.2 is release 3.1 with its resets and crossings mended, built
again from RTL in the same outline, pins and grid, with the same hand-off
LEF. What an integrator sees:

- ``m_axi_awvalid``, ``m_axi_wvalid`` and ``m_axi_bready`` fall as soon as
  ``rst_mesh_n`` falls. Each comes from a port register of its own that the
  mesh reset clears asynchronously.
- The resets need no order at power-up. The spill sends nothing until a core
  reset has been applied, and after a mesh reset alone the stream in memory
  goes on after two words of pad bytes (section Resets).
- ``retire_stall`` rises at the third clk_core edge after ``rst_core_n``
  falls, and after a core reset alone it falls about 24 clk_core edges after
  the release, 12 more than in release 3.1, because the lost-word count is
  added after a window. The AXI4-Lite readies rise on the same edge as before.
- Each reset pin is timed against the clock that samples it (set_input_delay
  0 with the one-period bound), and each Liberty view has two tables more
  than release 1.1's (``make compare-release-views``). The model check
  matches the flat block within 6.96 ps.
- The chains are longer by the new flops (section Scan).

In run signoff-11 the trees have these insertion delays and skews at SS
(mean over every sink): clk_core 219.7 ps with 37.9 ps of skew, clk_cfg
221.8 ps with 12.5 ps, clk_mesh 170.1 ps with 44.8 ps (at FF 124.3, 129.6
and 96.6 ps). The block draws 77.71 mW on the workload at both grade clocks
(an estimate on the kit's macro views), setup at SS is +59.1 ps and hold at
FF +10.9 ps in both modes.

Release 3.3
~~~~~~~~~~~

Release 3.3 is release 3.2 with two reset faults mended, built again from
RTL in the same outline, pins and grid, with the same hand-off LEF. Every
port and its cycles are 3.2's, but for these:

- After a power-up with the core reset first, ``LOST_WORDS`` reads 0 also
  when the mesh side's random state reads as that of a configured one.
- A mesh reset that meets the stall after a core reset writes its pad words
  only in the case that the interface document, section Stream in memory,
  gives; otherwise the stream restarts at offset 0 without them.
- Each synchronizer's first stage stands beside its second stage on one
  clock net, and every first stage has at least 689.6 ps to resolve
  (specification, section Synchronizers at the grade).
- The spare field has 108 clusters, and the chains hold 418 (clk_cfg),
  1,028 (clk_core) and 1,005 (clk_mesh) flops each (section Scan).

In run signoff-13 the trees have these insertion delays and skews at SS
(mean over every sink): clk_core 208.6 ps with 26.2 ps of skew, clk_cfg
221.0 ps with 19.4 ps, clk_mesh 171.4 ps with 69.9 ps (at FF 119.2, 127.8
and 95.7 ps). The block draws 77.25 mW on the workload at both grade clocks
(an estimate on the kit's macro views), setup at SS is +43.0 ps and hold at
FF +9.5 ps in both modes, and the hand-off models agree with the flat block
within 11.28 ps.

Constraints
~~~~~~~~~~~

The hand-off constraints are made by ``flow/handoff_sdc.tcl`` from the mode
constraints, after the layout, and say so in their first lines. Every
clock, case analysis, driver, load, derate and exception is kept with the
comment that gives its reason. Only the port delays change. In the mode
constraints they count from the mean clock arrival at the block's registers,
which the sign-off finds on the built tree. In the hand-off constraints each is
a number, the budget plus the arrival at the register nearest that mean, and
counts from the clock edge at the block's own clock pin. The header of each
file lists those registers and their early and late arrivals. For example, at
SS the retire inputs get a late delay of 425 + 200.86 = 625.86 ps.

clk_cfg is generated inside the block, so its port delays carry
``-source_latency_included`` and ``-network_latency_included``. Without them
the timer would add the tree up to the clock gate a second time, which cost
105 ps at the AXI4-Lite inputs in a first trial.

At the inputs the hand-off constraints give the sign-off's slack exactly. At
the outputs they are more pessimistic, by up to 25.0 ps at SS
(``m_axi_wdata``) and 15.6 ps at FF (``s_axil_rdata``) in the model check of
signoff-3. The sign-off credits the part of the clock path that the launching
register shares with the reference register. A number has no clock path, and
the receiving register at the top shares nothing of the block's tree anyway,
so we keep the pessimistic figure. The model check holds every port to this:
never better than the sign-off's constraints, and never worse by more than the
spread between early and late arrival at the reference register.

Timing models
~~~~~~~~~~~~~

The models carry the block's insertion delay inside their arcs, and every arc
hangs on ``clk_core`` or ``clk_mesh``. The top level uses them as follows.

- The delay arcs carry no derate. The top applies the 5% early and late
  derates to the block's cell, as the sign-off did inside the block. In a trial
  without them, the clk_mesh outputs came out about 15 ps better than the flat
  block.
- clk_cfg has no pin of its own. The top creates it on the source of
  ``clk_core`` as an added clock with the block's edges (``-edges {1 2 5}`` in
  func, ``-divide_by 1`` in shift), and sets false paths between it and
  clk_core both ways, so that each port is timed on the clock of its budget.
- The models were written with the macros' 10% derate in place.

The model check (``make model-check``, ``flow/model_check.tcl``) does exactly
this. It instantiates the model in a wrapper whose ports pass straight
through, times it with the hand-off constraints, and compares each port's
worst setup and hold slack with the routed block timed flat with the same
constraints, in both modes at both corners. The tolerance is derived in the
script from three parts: the driver delays at the data inputs and at the clock
ports, which differ because the model lumps each port's net into its pin
capacitance, the linear interpolation error of the model's tables over the
slews and loads that occur at the pins, and the rounding of the constraints to
0.01 ps. It fails on a model with the clock-to-output of ``cfg_phase`` 5%
slower and on the fast model in the slow check (``make model-check-case``).

.. list-table:: Model check of signoff-3
   :header-rows: 1

   * - Mode and corner
     - Tolerance (data drivers + clock drivers + interpolation + rounding)
     - Largest difference, model against flat
     - Slacks compared
   * - func SS
     - 9.16 ps (0.47 + 2.71 + 5.96 + 0.01)
     - 2.09 ps (``m_axi_awaddr`` setup)
     - 2,802
   * - func FF
     - 5.70 ps (0.50 + 2.52 + 2.67 + 0.01)
     - 1.63 ps (``m_axi_awaddr`` setup)
     - 2,802
   * - shift SS
     - 11.06 ps (2.37 + 2.71 + 5.96 + 0.01)
     - 2.09 ps (``m_axi_awaddr`` setup)
     - 2,804
   * - shift FF
     - 7.58 ps (2.38 + 2.52 + 2.67 + 0.01)
     - 1.63 ps (``m_axi_awaddr`` setup)
     - 2,804

In shift mode ``scan_en`` is timed and adds its setup and hold slack to the
comparison. The model lumps its buffer tree into one pin capacitance, and that
sets the larger data-driver part in shift mode.

Arcs that the models leave out
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Every other port has its setup and hold arcs, or its clock-to-output arcs,
in both modes and at both corners. The top needs none of the following.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Ports
     - Why there is no arc
   * - ``scan_en`` (func mode)
     - held at 0 by case analysis in func mode, and the top holds it the same
       way. In shift mode it has setup and hold arcs like any other input.
   * - ``scan_mode``
     - held by case analysis in both modes, and changed only while the clocks
       stand still
   * - ``s_axil_bresp``, ``s_axil_rresp``
     - constant OKAY, driven by tie cells
   * - ``s_axil_awaddr[1:0]``, ``s_axil_araddr[1:0]``
     - read by nothing, because the registers are 32-bit words
   * - ``rst_core_n``, ``rst_mesh_n`` (hold)
     - each reset is sampled by a synchronizer in its domain and sets a second
       one asynchronously, so there is no removal or hold check at the pin
   * - mesh crossings
     - the maximum delays from clock to clock bound paths inside the block
       only; the model check matched every port within its tolerance, so no
       port path depends on them

The resets keep a setup arc to their clock. Inside the block their paths are
bounded to one core period without clock latency, with 866.5 ps (rst_core_n)
and 731.3 ps (rst_mesh_n) to spare at SS in func, in the model check of
signoff-3 with the mode constraints. The model's arc has the block's insertion
delay taken off, so it can't stand for that bound, and the model check leaves
these two ports and ``scan_mode`` out of the comparison.

Clocks and cfg_phase
--------------------

The block takes clk_core (1.2 GHz since release 3.0, 1.06 GHz before) on its
west edge and clk_mesh (900 MHz, 800 MHz before, asynchronous) on its east
edge, both on M4 halfway up the edge. The
constraints assume no source latency: the port delays count from the edge at
the block's clock pins, and the top adds its own latency to both sides. The
trees as built have these insertion delays, as mean, least and greatest
arrival over every sink, macros included (clock report on the layout of run
signoff-3).

.. list-table::
   :header-rows: 1

   * - Clock
     - SS mean (min to max)
     - FF mean (min to max)
     - Skew SS / FF
   * - clk_core
     - 186.7 ps (177.7 to 252.5)
     - 107.8 ps (101.9 to 143.9)
     - 38.1 / 24.5 ps
   * - clk_cfg
     - 188.9 ps (184.3 to 192.3)
     - 107.1 ps (103.2 to 109.9)
     - 8.0 / 6.7 ps
   * - clk_mesh
     - 170.3 ps (158.5 to 200.2)
     - 99.6 ps (91.6 to 118.8)
     - 41.7 / 27.2 ps

Some clk_core pins arrive late on purpose. The useful-skew schedule
(``signoff/skew_schedule.tsv``) delays the clock of the eight ``delta_mode_q``
registers of the compressor lanes by 45.8 to 52.5 ps and that of the two
return-stack macros by 84.2 and 84.4 ps at SS (24.6 to 28.2 ps and 45.5 and
45.6 ps at FF). The greatest clk_core arrival, 252.5 ps at SS, is therefore a
return-stack macro, about 66 ps after the mean. The skew column counts each
scheduled pin at its arrival less its offset at the same corner.

The Liberty models carry the insertion delay as the least and greatest clock
tree path of each clock pin, so a top-level tree can balance against them.
The greatest clk_core path includes the scheduled offsets.

The block makes clk_cfg itself, as a divide-by-2 of clk_core through a clock
gate, and runs the AXI4-Lite port on it. The AXI4-Lite master must run on the
same clk_cfg edges. Its clock controller gates its own clk_core with
``cfg_phase``, which is high in each core cycle that ends in a clk_cfg edge. A
master that divides clk_core on its own can start one core cycle off the
block's phase after a reset or a scan shift. The port's paths would then have
one core period instead of two, about 37 ps beyond the 850 ps budgets, and
handshakes would be lost or taken twice.

clk_cfg stops while the core domain is in reset, because ``cfg_phase`` is held
low then. The master's clock therefore stops with it, and both restart on the
same edge, two clk_core edges after the block's core reset synchronizer
releases. In test mode (``scan_mode`` 1) the gate is held open, and clk_cfg
follows clk_core.

Resets
------

``rst_core_n`` and ``rst_mesh_n`` are active low, may assert asynchronously,
and are synchronized inside the block. Each must be held low for at least
eight cycles of its own clock, and that clock must run during those cycles.
The two need no order, also at power-up, when every flop holds a random value
until its own reset. Asserted together, they clear everything, and the
handshakes that follow the release have nothing to send or count, so
``LOST_WORDS`` stays 0. The spill engine sends nothing before the first core
reset, because the memory ring's settings cross to it only after one.

Either reset may be pulsed alone. The block then empties its trace ring with a
handshake between the two domains after release and holds ``retire_stall``
asserted until the handshake ends. The words that the reset costs are counted
in ``LOST_WORDS``, which is not exact (specification, Resets of one domain
alone). After a mesh reset alone
the spill engine starts again only once it has the memory ring's settings from
the control registers, and ``STATUS.mesh_ready`` tells software when. The
stream in memory then goes on after two words of pad bytes, which tell a
decoder where the cut is (interface document, section Stream in memory).

``rst_mesh_n`` is the ARESETn of the AXI4 write port, and the mesh stop must
take the same signal as the ARESETn of its side of the port. A mesh reset then
ends the port's transactions on both sides as AXI4 defines, and neither side
can take beats of an abandoned burst as part of the next one. The block never
cuts a burst for any other reason.

``rst_core_n`` is the reset of the AXI4-Lite port, and the master must be
reset with it. The block's ready and valid outputs on that port clear
asynchronously as soon as ``rst_core_n`` falls, so a transaction in progress
is abandoned, and a master that is not reset would wait for its response
forever. The readies rise again at e1 + 5 (e1 as the interface document
defines it, section AXI4-Lite slave). ``rst_mesh_n`` clears ``m_axi_awvalid``,
``m_axi_wvalid`` and ``m_axi_bready`` as soon as it falls.

Scan
----

The block has eight scan chains of scan flops, stitched by placement, each
within one clock domain. The reset synchronizers' asynchronous chains, the
five AXI4-Lite handshake registers and the port registers of
``m_axi_awvalid``, ``m_axi_wvalid`` and ``m_axi_bready`` have asynchronous
clears and stay off the chains.

.. list-table:: Chains of the signoff-13 layout (release 3.3)
   :header-rows: 1

   * - Chain
     - Clock
     - Flops
   * - 0
     - clk_cfg
     - 418
   * - 1 to 5
     - clk_core
     - 1,028 each
   * - 6 and 7
     - clk_mesh
     - 1,005 each

The chains hold the spare flops of their domain (section Spare field), and
each ends on the register of its domain nearest its ``scan_out`` pin.

A chain runs from ``scan_in[i]`` to ``scan_out[i]``. In shift mode
``scan_mode`` is 1, every clock runs at 10 ns (100 MHz) with 300 ps of setup
and 8 ps of hold uncertainty, and clk_cfg follows clk_core through the open
gate. ``scan_en`` is not held in shift mode, because the tester changes it
between the shift cycles and the capture cycle. It is timed from its port with
a 425 ps input delay on each of the three clocks and must settle within one
shift cycle, so the top needs no multicycle path for it. In signoff-3 it
reaches every scan flop within one 10 ns shift cycle. The model check of
signoff-3, with the mode constraints, found 8.42 ns of setup slack on it at SS
and 83.0 ps of hold slack at FF. The scan ports take 425 ps on the way in and
520 ps on the way out in both modes, counted from the clock of the register at
their end of the chain. ``scan_mode`` is a static test setting and changes
only while the clocks stand still.

Spare field
-----------

The block carries 108 clusters of 17 spare cells (run signoff-13), so that a later change
to the function can be made in metal and via masks alone (the
specification, section Spare cells). Each cluster holds two NAND2x1, two
NOR2x1, an INVx1 and an INVx2, an AOI22x1, an OAI22x1, an XOR2x2 and an
XNOR2x2, an AO22x1, a BUFx4, a BUFx2, a HB1xp67 hold buffer (all RVT), an
SDFHx1 scan flop (LVT), and a TIEHI and a TIELO of its own. The clusters
stand 14 um apart over the standard-cell area and 7 um apart over the
control region along the east side. Spare instances are named
``spare_NNN_ROLE`` (``spare_017_nand2_0``, ``spare_017_flop``), and the tie
nets ``spare_NNN_one`` and ``spare_NNN_zero``.

Every spare gate input is on its cluster's tie net and every gate output is
open. A spare flop's D is tied low, its clock pin is a sink of the tree of
the domain given in the table below, and it sits on that domain's scan chain
at the place given, so it shifts and captures zero like any other flop. The
spares are FIRM and the gates dont_touch, and ``make spare-report`` checks
every stage's database and the final one against the placement's list.

A metal-only change is written as a patch of the RTL, model, bench and
interface document, as release 1.1's was, and made by
``make signoff-eco-metal ECO_PATCH=eco/NAME.patch ECO_REGISTERS='...'
ECO_SIGNOFF_CONFIG=signoff/knapweed_btu_eco_metal.toml``. Synthesis of the
patched RTL is limited to the spare masters, the patch is proved equal to
it at each named register, and ``flow/eco_metal.tcl`` wires the patch onto
free spares of the release's final database (a new register onto a spare
flop of its clock domain), takes the replaced cells' outputs off, and routes
the touched nets incrementally. The stage stops if any cell, place,
orientation or fill differs from the release. The sign-off then checks that
only metal and via layers changed (frozen with base layers, placement, ports,
pins and outline), equivalence with the resynthesized and the patched RTL,
slack, electrical rules, routing, DRC and LVS, and the project's clock
report and scan flush run on the ECO's layout. The run record spare-1 gives
two trial changes made so.

.. include:: spare_clusters.rst

Supplies and power
------------------

The block has one supply and one ground, ``VDD`` and ``VSS``. Their pins are
the grid's M9 stripes: seven of each, 1.6 um wide, running the block's height
(y = 2.151 to 130.689 um) at a pitch of 21.6 um, with VDD starting at x =
8.56 um and VSS at x = 5.36 um. The top joins its own grid to these stripes.
The abstract obstructs M1 to M9 over the whole block, so no top-level wire
crosses it.

The specification gives the block the whole static IR-drop limit of 3% per
rail. In signoff-3 the block used 1.60% on VDD (11.2 mV, at return stack 0)
and 1.44% on VSS (10.1 mV, at ring bank 2, macro 1), fed at its M9 pins, at
the typical corner where the sign-off judges drop. That leaves 1.40% of the
0.7 V supply, about 9.8 mV, for the top's grid down to the VDD pins, and 1.56%
(10.9 mV) on VSS. The figures rest on the macros' Liberty power plus the
specification's 1.5 mW a ring macro and 0.5 mW a stack macro, so they are
estimates, as is the power of 142.1 mW at TT (workload).

Pins
----

Signal pins sit on the four edges as below, read from the hand-off abstract.
Positions are the pin centres along the edge, from the south-west corner.

.. list-table::
   :header-rows: 1
   :widths: 10 40 20 30

   * - Edge
     - Ports
     - Layers
     - Position (um)
   * - west
     - ``retire_valid``, ``retire_source``, ``retire_target``,
       ``retire_type``, ``retire_thread``, ``retire_stall``
     - M4 and M6
     - y = 27.4 to 115.4
   * - west
     - ``fill_in``
     - M4 and M6, alternately
     - y = 39.0 to 93.9
   * - west
     - ``clk_core``
     - M4
     - y = 66.8
   * - east
     - ``fill_out``, bit ``i`` on the track of ``fill_in[i]``
     - M4 and M6, alternately
     - y = 39.0 to 93.9
   * - east
     - ``m_axi_*``
     - M4 and M6
     - y = 18.4 to 115.3
   * - east
     - ``clk_mesh``
     - M4
     - y = 66.8
   * - north
     - ``s_axil_*``, ``cfg_phase``
     - M5
     - x = 0.8 to 37.0
   * - south
     - ``scan_en``, ``scan_in``
     - M5
     - x = 9.3 to 10.1
   * - south
     - ``scan_out``, ``scan_mode``, ``rst_core_n``, ``rst_mesh_n``
     - M5
     - x = 35.3 to 37.0

AXI4 write port
---------------

The port has the write address, write data and write response channels only,
with 48-bit addresses and 256-bit data. The signals below are absent, and the
interconnect ties them to the values shown, which are the protocol's defaults
where it has one.

.. list-table::
   :header-rows: 1
   :widths: 20 20 60

   * - Signal
     - Tie
     - Meaning
   * - AWID, BID
     - 0
     - one ID, responses in order
   * - AWSIZE
     - 0b101
     - 32-byte beats, the full data width
   * - AWBURST
     - 0b01
     - INCR
   * - AWLOCK
     - 0
     - normal access
   * - AWCACHE
     - 0b0000
     - device, non-bufferable
   * - AWPROT
     - 0b000
     - unprivileged, secure, data, unless the system's memory map needs
       another value
   * - AWQOS, AWREGION
     - 0
     -
   * - WSTRB
     - all ones
     - every byte of every beat is written
   * - AWUSER, WUSER, BUSER
     - absent
     -
   * - read channels
     - absent
     - the port never reads

The block presents each AW at least four clk_mesh cycles after it presented
the previous one, however long ``m_axi_awready`` holds it, and keeps up to
eight bursts outstanding. It drops ``m_axi_bready`` for one cycle
after each response it takes, so it takes at most one response every two
clk_mesh cycles. With 16-beat bursts this costs no bandwidth, and the drain
stays at one beat every clk_mesh cycle. The slave may return OKAY or EXOKAY
for a completed burst. SLVERR and DECERR stop the spill until software clears
the error.

The AXI4-Lite port has no AWPROT or ARPROT, and the block ignores them.

Port budgets
------------

The budgets are the delays outside the block, counted from the mean clock
arrival at the registers. The minimum input and output delays are 0. The
hand-off constraints hold them as numbers (section Constraints).

.. list-table::
   :header-rows: 1
   :widths: 10 48 12 30

   * - Edge
     - Ports
     - Clock
     - Budget
   * - west
     - ``retire_valid``, ``retire_source``, ``retire_target``,
       ``retire_type``, ``retire_thread``
     - clk_core
     - input 425 ps
   * - west
     - ``retire_stall``
     - clk_core
     - output 520 ps
   * - west
     - ``fill_in``
     - clk_mesh
     - input 500 ps
   * - west
     - ``clk_core``
     -
     -
   * - east
     - ``fill_out``
     - clk_mesh
     - output 500 ps
   * - east
     - ``m_axi_aw*``, ``m_axi_w*``, ``m_axi_b*``
     - clk_mesh
     - output 625 ps, input 560 ps
   * - east
     - ``clk_mesh``
     -
     -
   * - north
     - ``s_axil_*``
     - clk_cfg
     - 850 ps each way
   * - north
     - ``cfg_phase``
     - clk_core
     - output 520 ps
   * - south
     - ``scan_in``, ``scan_out``
     - chain's clock
     - section Scan
   * - south
     - ``rst_core_n``, ``rst_mesh_n``, ``scan_mode``
     -
     - asynchronous or static

The retire stage must stop delivering records within three core cycles of
``retire_stall``, as the interface document states in section Retire bus.

Hold at FF is the tightest point of the boundary. The worst hold slack of the
whole block in signoff-3 is +8.9 ps at FF. The model check of signoff-3, timing
the block flat with the mode constraints, found 11.4 ps on the retire inputs
(``retire_source``), and 14.7 ps (``fill_in``) to 33.0 ps on the fill and AXI4
inputs, all with a minimum input delay of 0. A retire input must therefore not
change before the clock's mean arrival at the block's registers.

Fill bus
--------

The block passes the 288-bit L2 fill bus from ``fill_in`` on the west edge to
``fill_out`` on the east edge through two clk_mesh register stages, so
``fill_out`` is ``fill_in`` two clk_mesh cycles later. The stages have no reset
and no enable, so a mesh reset does not interrupt the bus. The whole crossing
adds exactly two cycles to the fill latency between the west neighbour and the
mesh stop.

The neighbours budget 500 ps at each edge. Inside the block the first stage
met its input with 493.8 ps of setup slack at SS and 14.7 ps of hold slack at
FF, and the second stage its output with 514.6 ps of setup slack at SS and
29.4 ps of hold slack at FF (model check of signoff-3, flat run with the
hand-off constraints).

Macro views
-----------

The ring macros (``fakeregfile_128x64``) and the return-stack macros
(``fakeram_32x46``) have a typical timing view only, the same at SS and FF.
The constraints give their cells a 10% derate either way, and the hand-off
models carry it. Timing through the macros, the ring read and write budgets of
the specification, and the power and IR-drop figures that use the macros'
power are therefore estimates. Real memories would need the block's timing
closed again with their own views.
