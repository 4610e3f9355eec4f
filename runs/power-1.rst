power-1: where release 1.1's power goes
=======================================

Release 1.1 draws 142.14 mW at TT on the testbench's workload run, and four
fifths of it is the 18 macros. This record splits the figure by class, by
unit, by register bank and by clock gate, so that each change of release 2.0
can be judged against what its logic draws now.

The layout is that of run eco-1 (``make signoff-eco`` on release 1.1,
commit 502c31c). The release-1.1 run (the sign-off with ``--release`` on
21b2ad5) signed off the same layout in the same run folder and was the last
to write it, so ``report.json`` and the power table ``power/instances.tsv``
come from the release run. Its power figure, 142.137 mW, is the one that
eco-1 recorded in runs/signoff.csv. The netlist is the ``6_final.v`` written
beside the ECO's ``6_final.def``, whose checksum is the one the report lists
as its input.

The sign-off computes power at TT with the TT parasitics and with the
activity of every pin from the gate-level workload run (23.7 us, without cell
delays, so glitches are left out). It then adds ``macro_mw`` from the
``[power]`` table of the limits to each macro instance: 1.5 mW for each
``fakeregfile_128x64`` and 0.5 mW for each ``fakeram_32x46``.

The breakdown
-------------

``flow/power_breakdown.py`` reads the run folder and the final netlist::

    make power-breakdown POWER_RUN_DIR=<run folder> POWER_NETLIST=<final netlist>

The defaults are the release's sign-off folder ``build/signoff/knapweed_btu``
and ``build/layout/6_final.v``; for this record they named the eco-1 run
folder and the ECO's netlist. The script takes the libraries that the
sign-off used from its ``power/power.tcl``, for pin directions, clock pins
and the kind of each cell. It fails when a file or a figure of the report's
power section is missing, when a line of the power table, the activity or
the netlist cannot be parsed, when a netlist instance has no row, and when
the rows plus ``macro_mw`` differ from ``power_mw`` by more than 0.5%. It
also rebuilds the sign-off's four classes from the netlist and fails on the
same margin. Here all of them matched::

    workload 23711.3 ns; instances.tsv 117.137 mW, macro_mw 25.000 mW, sum 142.137 mW against power_mw 142.137 mW
    classes of the netlist's cells, mW: sequential 12.136 (12.136), combinational 12.779 (12.779),
        clock 3.656 (3.656), macro 113.567 (113.567) (report.json in parentheses)

``make power-breakdown-case`` cuts the last column off row 5000 of a copy of
the power table, and the script must stop on it::

    power breakdown FAIL: build/power-cases/truncated_row/power/instances.tsv line 5000: 5 fields where 6 are expected
    failed as expected: tests/cases/power_breakdown/truncated_row.sed

By class
--------

::

    class               mW   share
    -------------  -------  ------
    clock            3.656    2.6%
    sequential      12.136    8.5%
    combinational   12.779    9.0%
    macro          113.567   79.9%
    internal       101.045   71.1%
    switching       13.737    9.7%
    leakage          2.355    1.7%
    total          142.137  100.0%

The first four classes add up to the total, and so do internal, switching and
leakage, which leave out ``macro_mw``. Each ring macro draws 6.66 mW (5.16 mW
from its Liberty view and 1.5 mW added), and each return-stack RAM 3.50 mW.
Of the 2.355 mW of leakage, 2.320 mW is the macros' and 0.035 mW is the
standard cells'.

By unit
-------

Registers, macros and clock gates carry their unit in the instance name, the
first level of the hierarchy (``u_lbr`` in ``u_lbr.entry[5]$_DFF_P_``). The
three reset-delay registers of the top level have a row of their own. A cell
whose output leads through logic to a clock pin of a register, macro or clock
gate belongs to the clock tree, and these 189 buffers plus the divider's gate
are exactly the sign-off's clock class.

Every other cell of the netlist is attributed by its connectivity. We walk
forward from its output through combinational cells, one level at a time, and
stop at the first level that reaches registers, macro inputs or clock-gate
inputs. The unit with the most of them wins, and a tie goes to the first unit
by name. A cell that reaches none of them forward is walked backward in the
same way. Of the 42,878 combinational cells, 41,385 were attributed forward
and 1,091 backward. Ties decided 207 of them, which draw 0.007 mW. The 402
cells left unattributed draw less than 0.0001 mW: a tree of 397 buffers and inverters on
``scan_en`` whose 250 last outputs drive nothing, and a tie-low cell with four
buffers that drive constant AXI4-Lite response bits. The 61,151 fill, decap
and tap cells draw nothing.

::

    unit               cells  flops  sequential  combinational  clock    macro    total   share  leakage
    -----------------  -----  -----  ----------  -------------  -----  -------  -------  ------  -------
    u_ring              1681      2       0.006          1.083  0.000  106.566  107.654   75.7%    2.063
    u_compressor        4639    687       1.525          1.547  0.000    7.001   10.073    7.1%    0.261
    u_packer           17261   1074       2.213          4.784  0.000    0.000    6.997    4.9%    0.011
    u_lbr               9839   2064       3.970          2.184  0.000    0.000    6.154    4.3%    0.007
    u_fill_pipe         3099    576       1.092          1.514  0.000    0.000    2.605    1.8%    0.002
    u_spill             6018   1237       1.441          0.886  0.000    0.000    2.327    1.6%    0.004
    u_capture           1878    452       1.142          0.696  0.000    0.000    1.839    1.3%    0.001
    u_ring_ctrl          947    211       0.298          0.035  0.000    0.000    0.333    0.2%    0.002
    u_cfg_bridge        1122    307       0.259          0.018  0.000    0.000    0.278    0.2%    0.001
    u_csr               2860    261       0.177          0.027  0.000    0.000    0.204    0.1%    0.002
    u_clock_divider        5      1       0.004          0.004  0.002    0.000    0.010    0.0%    0.000
    top level              7      3       0.004          0.000  0.000    0.000    0.004    0.0%    0.000
    u_core_reset_sync      7      2       0.003          0.000  0.000    0.000    0.003    0.0%    0.000
    u_mesh_reset_sync     11      2       0.002          0.000  0.000    0.000    0.002    0.0%    0.000
    clock tree           189      0       0.000          0.000  3.654    0.000    3.654    2.6%    0.001
    unattributed         402      0       0.000          0.000  0.000    0.000    0.000    0.0%    0.000
    all                49965   6879      12.136         12.779  3.656  113.567  142.137  100.0%    2.355

Power is in mW. The macro column includes ``macro_mw``, and leakage is part of
the other columns. The clock tree can also be shared out among the units. Each
tree cell is split by the clock pins below it, through the divider's gate, so
the LBR takes 27% of the tree. The ring's 34 clock pins (32 of them on the
macros) take 15%, because a macro clock pin loads its buffer with 25 fF, some fifty
times a flop's clock pin.

::

    unit               clock pins     mW  share
    -----------------  ----------  -----  -----
    u_lbr                    2064  0.995  27.2%
    u_ring                     34  0.555  15.2%
    u_packer                 1074  0.555  15.2%
    u_spill                  1237  0.459  12.6%
    u_compressor              689  0.382  10.5%
    u_capture                 452  0.209   5.7%
    u_fill_pipe               576  0.201   5.5%
    u_ring_ctrl               211  0.113   3.1%
    u_cfg_bridge              307  0.105   2.9%
    u_csr                     261  0.076   2.1%
    top level                   3  0.002   0.0%
    u_core_reset_sync           2  0.001   0.0%
    u_mesh_reset_sync           2  0.001   0.0%
    u_clock_divider             2  0.001   0.0%

With its share of the tree, the LBR draws 7.15 mW, which is 5.0% of the block
and a quarter of everything outside the macros.

Register banks and the largest cells
------------------------------------

A bank is a register name without its bit index. The script lists all 244 of
them in ``build/power/banks.tsv``. These are the ten largest::

    bank                         unit         flops     mW  uW a flop  of sequential
    ---------------------------  -----------  -----  -----  ---------  -------------
    u_lbr.entry                  u_lbr         2048  3.948       1.93          32.5%
    u_packer.window_q            u_packer       512  0.882       1.72           7.3%
    u_packer.lane_bytes          u_packer       288  0.759       2.64           6.3%
    u_fill_pipe.west_stage       u_fill_pipe    288  0.598       2.08           4.9%
    u_spill.skid_data_q          u_spill        512  0.525       1.03           4.3%
    u_capture.rec_source         u_capture      184  0.506       2.75           4.2%
    u_fill_pipe.east_stage       u_fill_pipe    288  0.494       1.71           4.1%
    u_capture.rec_target         u_capture      184  0.489       2.66           4.0%
    u_spill.wdata_q              u_spill        256  0.421       1.64           3.5%
    u_packer.bank_byte_enable_q  u_packer       128  0.263       2.06           2.2%

Banks that hold their value on this workload draw about 1.27 fJ a flop for
each clock cycle, for example ``u_ring_ctrl.watermark_q`` (1.35 uW a flop at
clk_core), ``u_spill.size_mask_q`` (1.02 uW at clk_mesh) and
``u_csr.timeout_q`` (0.67 uW at clk_cfg). This is the flop's own clock-pin
power, without the tree. The skid buffer is at that floor, so it hardly
loads, while the LBR entries draw about 0.6 uW a flop above it.

Outside the registers and macros no single cell stands out. The ten largest
are leaf clock buffers (``BUFx12_ASAP7_75t_L``) of clk_core at 0.025 to
0.026 mW each, ``clkbuf_leaf_32_clk_core`` first.

Clock gates
-----------

Release 1.1 has one gate, the divider's::

    clock gate                    unit             cell               enable high  enable toggles (MHz)  gated clock toggles (MHz)     mW
    ----------------------------  ---------------  -----------------  -----------  --------------------  -------------------------  -----
    u_clock_divider.u_gate.u_icg  u_clock_divider  ICGx1_ASAP7_75t_L       49.98%                1060.0                     1060.0  0.002

Its enable is high in half of the time and changes every core cycle, which
makes clk_cfg. The script lists every cell whose Liberty marks it as a clock
gate, or whose name begins with ``ICG``. It stops when the activity has no
entry for the enable or the output of a gate, so the gates of release 2.0 will
each get a row with the share of time they are enabled.

What this means for release 2.0
-------------------------------

This record took the macros' 113.57 mW as fixed, and that was wrong: their
views charge the clock-pin energy on every edge, so a gate that stops the
edges of an idle macro takes most of it out (record power-2, 65.7 mW). With
the macros taken as fixed, the target of the plan (section Release 2.0) of
at most 132.0 mW had to come out of the 28.57 mW that the logic, the clock
tree and the standard cells' leakage draw. That is
10.14 mW, or 35% of it. The plan's estimates against what the same logic
draws in 1.1:

.. list-table::
   :header-rows: 1

   * - Change
     - Plan's estimate
     - What that logic draws in 1.1 (power-1)
   * - LBR clock
     - 4 mW
     - 3.8 mW, of which 2.78 mW is at the flops' clock pins (2,064 flops at
       1.27 fJ and 1.06 GHz) and 1.0 mW in the tree. That is 1.72 fJ a flop a
       cycle, where the plan assumed 2 to 2.5 fJ.
   * - LBR data toggling
     - 3 mW
     - 3.4 mW, of which 2.18 mW is select logic and 1.19 mW is in the flops
       above their clock-pin power
   * - Other gated banks
     - 2 mW
     - about 2.4 mW in about 2,000 flops, about 2.1 mW of it at their clock
       pins
   * - Downsizing and threshold recovery after routing
     - about 2 mW
     - 12.78 mW of combinational cells. Standard-cell leakage is 0.035 mW at TT.
   * - All
     - about 11 mW
     - 28.57 mW outside the macros

The other gated banks are those that the plan names: the window bytes, the
skid buffer, the compressor's last targets, the return-stack pointers and
depths, the spill engine's registers other than the W data, the crossing's
holding registers and the clk_cfg registers.

The LBR estimate is larger than the LBR's clocking can give back on this
workload. Its whole clock draws 3.8 mW, and a circular LBR still loads four
of its sixteen entries every cycle, so gating saves at most about 2.8 mW,
less the gates' own power. The other-banks estimate needs nearly all of their
clock-pin power, so their gates would have to stay shut most of the time.
Threshold recovery saves almost nothing at TT, so the 2 mW of recovery has to
come from downsizing, which is about 16% of the combinational power. The
10.14 mW that the target needs is therefore at the limit of what these changes
can take out, and the record of each trial should be read against this table.

Savings by change
-----------------

Each change was measured by ``signoff run --only power`` on a routed trial
of the whole flow, on the same workload run at TT. The trials are named
power-2a to power-2e, and each builds on the one it names. These trials ran
before the floorplan kept 1.0's outline and ports: their die was sized from
the netlist (155.952 x 130.680 um) and the pin placer put the ports, so their
figures compare with each other and not exactly with the final layout's
(run signoff-5).

.. list-table::
   :header-rows: 1
   :widths: 12 40 12 12 24

   * - Trial
     - Change
     - Power (mW)
     - Against 1.1
     - Where it moved (mW)
   * - power-2a
     - commit 232a2dd: circular LBR with a gate per entry, 29 gates on the
       control registers, the crossing and the spill engine, and the
       power-recovery stage
     - 137.45
     - -4.69
     - LBR 6.15 to 2.79, clock tree 3.65 to 2.99, spill 2.33 to 1.66,
       control registers and crossing 0.48 to 0.19
   * - power-2b
     - commit 0aeda81: 2a with the other gates of the plan, 64 window bytes,
       last targets, reference, return-stack pointers, published pointer and
       idle count (every gate of the plan)
     - 138.13
     - -4.00
     - packer sequential 2.23 to 1.67, packer logic 4.72 to 5.43, clock
       tree 2.99 to 3.23, repair buffers 5.15 to 5.93
   * - power-2c
     - 2b with the tree's buffers cut to BUFx4 and BUFx6f and the macro
       clock buffers to BUFx6f (not kept)
     - 138.13
     - -4.00
     - clock class 3.38 to 3.22, logic 13.40 to 13.52
   * - power-2d
     - commit d323301: 2b with a gate for each of the packer's 36 lane
       bytes, which now keep their value beyond the packet's length
     - 137.31
     - -4.83
     - packer 7.20 to 6.31, the lane bytes' buffer trees 2.15 to 1.53
   * - power-2e
     - 2d without the power-recovery stage
     - 138.09
     - -4.05
     - the stage saves 0.78 mW against power-2d: logic 13.33 to 12.68,
       flops 7.67 to 7.54, leakage 2.360 to 2.352

The plan's estimates were 7 mW for the LBR, 2 mW for the other gates and
about 2 mW for recovery after routing. The recovery stage downsized 3,787
cells and returned 640 from SLVT to LVT in power-2d's layout, which saved
0.78 mW, nearly all of it in switching and internal power of the logic:
the standard cells leak only 0.03 mW at TT. The LBR gave 3.4 mW in its own unit
and about 0.5 mW of clock tree. The window-byte gates took 0.56 mW out of
the packer's flops, but the gated bytes' hold multiplexers, their enable
trees and the buffers that repair added there cost more, so power-2b is
0.7 mW above power-2a. Between two layouts of the same design the logic's
power moves by a few tenths of a milliwatt with the repair buffers, so a
change below about 0.3 mW cannot be told from that noise. Smaller clock
buffers took 0.15 mW out of the tree, which the logic gave back, so they
were not kept.

What is left after power-2d is mostly logic that loads every cycle on the
workload by design: the capture registers and the fill pipeline (4.6 mW
together), the compressor's lanes, the packer's placement network and the W
path, with 5.2 mW of repair buffers and 1.7 mW of hold buffers on the same
nets. The 132.0 mW goal is therefore open in the sign-off's configuration
(``signoff/pending``), with the figure of run signoff-5.

What was not checked, and weaknesses
------------------------------------

- The breakdown is of one workload at one corner, and the activity has no
  glitches. The macros' power is their Liberty figure plus ``macro_mw``, an
  estimate, as in the sign-off.
- The attribution of combinational cells is a rule about connectivity, not a
  measurement. Logic that is shared, such as the ``scan_en`` buffers, goes to
  the unit with the most registers nearest ahead of it. The tree's share by
  unit counts clock pins and not wire length.
- The clock-pin energy of 1.27 fJ is read off banks that hold their value, not
  from the Liberty tables, and the split between clock and data power of the
  LBR and the other banks rests on it.
- The 397 buffers and inverters on ``scan_en`` with 250 unloaded outputs are
  in the final netlist of release 1.0 too. They cost area but no measurable power, and
  no check of the flow or the sign-off reports them.
- Only the truncated row is kept as a case. A missing file, a report without
  its power section, activity without the gate's enable, an unparsed activity
  line, a configuration without ``macro_mw`` and an unparsed netlist statement
  each made the script fail once on an edited copy.
