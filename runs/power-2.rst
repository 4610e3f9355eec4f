power-2: the macros' clocks
===========================

Release 2.0 reached 137.18 mW in run signoff-5, and record power-1 put
113.58 mW of it in the 18 macros. The kit's views of both macros charge
1.345 pJ on every rising and every falling edge of each clock pin, whether
the macro is written, read or neither. That is 2.85 mW for a write clock at
1.06 GHz, 2.15 mW for a read clock at 800 MHz and 2.85 mW for a return
stack's clock, 85.7 mW of clock-pin power in all. This record measures how
often each macro clock is needed on the workload, estimates what a gate at
each pin saves, and gives what each change saved in routed trials on the
2.0 floorplan.

Enabled shares
--------------

``make enable-shares`` binds a counter into every ring macro wrapper and
every return-stack RAM of the RTL testbench (``tests/power/enable_shares.sv``)
and counts, over the workload run, the clk_core edges at which a ring macro
has its write enable and one of its eight byte enables high, the clk_mesh
edges at which it is read, and the clk_core edges at which a stack's
``ce_in`` is high. ``flow/enable_shares.py`` turns the log into a table and
fails on a run that does not pass, a line it cannot read, a pin that saw no
edge or fewer than 34 pins. ``make enable-shares-case`` feeds it four bad
logs, and each fails (for example ``FAIL: 33 pins counted, fewer than 34``).

The run counted 25,147 clk_core and 18,970 clk_mesh edges. The RTL of
commit 66d1b90 (signoff-5's) and of commit 4053dd8 (with the macro gates)
gave the same table to the last count.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Clock pins
     - Enabled share
     - Edges enabled, each
   * - 16 ring write clocks
     - 21.40 to 21.72%, mean 21.59%
     - 5,382 to 5,462 of 25,147
   * - 16 ring read clocks
     - 21.70%
     - 4,116 of 18,970
   * - return stack 0 and 1
     - 48.52% and 47.58%
     - 12,202 and 11,966 of 25,147

A cycle writes about 22 bytes, so about 3.5 of the 16 ring macros take a
byte in a cycle, and each bank is read in one mesh cycle of four and a bit.

Estimates
---------

The saving of a gate is the views' clock-pin energy times the share of
edges that it stops. The plan's figures assumed three quarters idle.

.. list-table::
   :header-rows: 1
   :widths: 28 24 24 24

   * - Change
     - The plan
     - From the shares
     - Derivation
   * - write clocks
     - 34.2 mW
     - 35.75 mW
     - 16 x 2.85 mW x (1 - 0.2159)
   * - read clocks
     - 25.8 mW
     - 26.94 mW
     - 16 x 2.15 mW x (1 - 0.2170)
   * - stack clocks
     - not counted
     - 2.96 mW
     - 2.85 mW x (0.5148 + 0.5242)
   * - the 34 gates
     - about -1 mW
     - about -1 mW
     - the gates' internal power on every edge of their clock
   * - total
     - about 78 mW
     - about 72.5 mW
     - 137.18 mW less the above

The goal of the configuration is at most 90.0 mW. It holds (89.6 mW) even if
each cycle wrote two of the four banks whole, so that only half the write
clocks idled, and it counts no stack saving.

Savings of each change
----------------------

Each trial is a routed layout of the whole flow on the 2.0 floorplan, whose
power is ``signoff run --only power`` on the workload at TT with the
activity of the gate-level run, read apart with ``make power-breakdown``.

.. list-table::
   :header-rows: 1
   :widths: 12 40 12 36

   * - Trial
     - Change
     - Power (mW)
     - Where it moved (mW)
   * - signoff-5
     - release 2.0 before this record, commit 47c9acc
     - 137.18
     - macros 113.58 (ring 106.57, stacks 7.01), clock 3.49, flops 7.74,
       logic 12.37
   * - gates-a
     - commits 4053dd8 and f2aa7b0: a gate at every one of the 34 macro
       clock pins, one write enable per ring macro, the gates at the pins
       in place of the leaf buffers
     - 70.91
     - macros 47.90 (ring 43.87, stacks 4.04), clock 3.15, flops 7.77,
       logic 12.09
   * - gates-b
     - gates-a without the 64 window-byte gates, each window byte loading
       every cycle as in 1.1
     - 72.09
     - 1.18 mW more than gates-a, and 7.44% of hold buffers at global
       route against 6.50%
   * - gates-g
     - gates-a with the hold changes below (commit 8613ada), the flow of
       the release
     - 70.95
     - macros 47.91, clock 3.15, flops 7.78, logic 12.12

The macros' class fell by 65.68 mW. The activity of the same run splits it:
the write clock pins toggled 4.56 to 4.66 x 10^8 times a second against
2.12 x 10^9 ungated, and the read pins 3.48 x 10^8 against 1.60 x 10^9,
which at 1.345 pJ an edge is 9.9 mW of write clocks and 7.5 mW of read
clocks in place of 45.6 mW and 34.4 mW. The stack clocks fell from 5.7 mW to
2.7 mW. The clock tree drew 0.34 mW less, since 34 leaf buffers and their
25 fF loads left it, and the 34 gates drew 0.16 mW between them (the
breakdown's gate table).

The window-byte gates stay. Record power-1 found that they cost about what
they saved, but that was with every ring macro written on every bank write.
With the macros gated, a window byte that holds its value also keeps the
macros' write-data pins still, and trial gates-b, which loaded every byte
every cycle as 1.1 did, drew 1.18 mW more and needed more hold buffers. No
other register-bank gate was found to cost what it saves.

Hold buffers
------------

Run signoff-5 had 7,121 hold buffers, 8.13% of the cell area, against the
limit of 10%. The plan put the cause at gated subtrees that are clocked
later than the ungated registers that launch into them. The hold buffers of
trial gates-a were sorted by the clock path of the register that launches
into the end they pad, and of the one that captures there:

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Launch to capture
     - Ends
     - Buffers
     - Capture less launch clock at FF
   * - ungated register to ring macro input
     - 1,090
     - 2,088
     - -37.8 ps
   * - gated register to ring macro input
     - 1,046
     - 2,443
     - -36.5 ps
   * - gated to gated register
     - 1,895
     - 2,512
     - -34.2 ps
   * - ungated to gated register
     - 310
     - 4,323
     - -27.1 ps

(Buffers shared by several ends count at each.) The capture clock was
earlier than the launch clock in every class, by about 35 ps, so no gated
subtree was late against its launching registers, and balancing them would
have taken nothing out. Half the buffers pad the ring macros' inputs, whose
views ask 50 ps of hold at every corner. Many of them sat on paths with far
more hold slack than the margin on the routed wires (five buffers ahead of
a mask input with 92 ps at FF), so two changes were tried:

- Trial gates-c removed every hold buffer whose path kept 15 ps without it
  on the routed wires, 1,584 of 6,458, before the ECO's repair. The repair
  then added more than it lost, and the share rose to 8.98%. Not kept.
- The shift-mode hold round of the ECO had a margin of 12 ps, 2 ps above the
  functional round, and padded every path that the functional round had
  left between 10 and 12 ps: 831 buffers in gates-a, and on a return
  stack's address it took the setup of that path below zero. The round now
  uses the functional margin, and the worst shift paths, from ``scan_en``,
  get a buffer at the port, which covers every scan flop at once.

A placement that kept the macro enable nets away from the placer (trials
gates-c to gates-f) needed about a fifth more hold buffers (9.6% in
gates-f). The enable nets are therefore placed as any other net, and the
inverter pairs that the placer puts on them (three in gates-g) are taken out
afterwards.

The trials' figures, from the flow's own reports of the final stage (setup
at SS, hold at FF, no OCV):

.. list-table::
   :header-rows: 1
   :widths: 12 46 14 14 14

   * - Trial
     - Change
     - Hold buffers
     - Setup (ps)
     - Hold (ps)
   * - gates-a
     - the macro gates, shift round at 12 ps
     - 7,190, 8.37%
     - +21.7
     - +10.4
   * - gates-c
     - enable nets frozen through the flow, recovery of hold buffers
     - 8,035, 8.98%
     - +26.7
     - +9.1
   * - gates-e
     - gates-c's placement, no recovery, shift round at 10 ps with the
       buffer on ``scan_en``
     - 9,215, 10.18%
     - -7.5
     - +10.0
   * - gates-f
     - enable nets frozen through placement only
     - 8,656, 9.62%
     - -3.8
     - +9.5
   * - gates-g
     - enable nets placed freely, inverter pairs taken out, shift round at
       10 ps with three buffers on ``scan_en``
     - 7,097, 8.22%
     - +26.8
     - +10.1
   * - gates-h
     - gates-g without the power-recovery stage's own hold repair
     - 7,008, 8.13%
     - -22.4
     - +10.0

The shift round took 168 buffers in gates-g against 831 in gates-a. In
gates-h the recovery stage left its hold to the ECO, which saved 858
buffers there, but the shift round then took 725 and a return stack's
address missed setup by 22 ps, so gates-g stayed. The share did not come
down: 8.22% in gates-g against 8.13% in signoff-5, under the limit of 10%.
What bought the shift round's saving was the buffer on ``scan_en``; what
took the rest back was the recovery stage's repair, which pads every path
below its level. The share of the final layout is given in run signoff-6.

What was not checked, and weaknesses
------------------------------------

- The figures rest on the kit's macro views, which charge the full clock-pin
  energy on every edge. A production memory draws less clock power while its
  enable is low, so on silicon a memory clock gate saves less than this.
- The split of the macros' saving between write, read and stack clocks is
  computed from the trial's activity and the views' energy, not measured
  by separate trials.
- The enabled shares are of one workload. The goal leaves room for twice
  the write traffic, but a workload that read every bank every cycle would
  draw about 26 mW more.
- The launch and capture classes of the hold buffers come from the worst
  hold path of each end, and the clock skew from the earliest arrival at the
  two clock pins. Neither was cross-checked against full path reports, and
  a skew that favours hold on average, with thousands of buffers still in
  place, is not explained by this record.
