knapweed-btu design review
==========================

The plan was reviewed before design work by readers who had no part in it and
had only the requirements and the plan. They worked concrete cases through it
in three independent readings, each looking for one kind of failure (ordinary
operation, then limits, errors and mode changes, then the budgets), and
reported only faults that they could show with a failing case. Every finding
was checked against the plan, and the plan was changed. DR-1 to DR-11 come from
that round.

DR-12 to DR-16 are later findings on the plan's memory-ring and reset rules.
The specification (knapweed-btu specification) handles each of them as stated
in the fix column.

DR-17 to DR-23 are findings on the plan of release 2.0, the circular LBR and
the clock gates. The specification handles them in its sections Last-branch
record, Clock gates and Modes and scan.

DR-28 to DR-33 are findings on the plan of release 3.0, the 1.2 GHz grade.
The specification handles them in its sections Pipeline, Packer and ring,
Clocks and Speed grades.

DR-34 to DR-36 are findings on the plan of release 3.1, the spare field and
its trials. The specification handles them in its section Spare cells, and
the run record spare-1 gives the trials.

DR-37 to DR-45 are faults of release 3.1's resets and crossings, each shown by
a failing case against its RTL, and one in the synchronizer check. The
specification handles them in its sections Resets, Resets of one domain
alone, Control and Synchronizers at the grade, and the run record resets-1
gives the cases before and after.

DR-46 and DR-47 are faults of release 3.2's resets, each shown by a failing
test against its RTL. The specification handles them in its section Resets
of one domain alone, and the run record resets-2 gives the cases before and
after.

The last column names the testbench run that covers each row (run as
``test=NAME``) or the layout run or check that does. The testbench's memory
slave also checks every AW in every run: the burst stays inside the memory
ring, inside 4 KB and inside its 512-byte block, and it overwrites no unread
trace. The RTL's assertions (the Gray pointers, the 512-byte blocks and,
since release 2.0, one for each clock gate) run in every testbench run and
are proved by ``make assertion-proofs``.

.. list-table::
   :header-rows: 1
   :widths: 6 8 32 30 24

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - DR-1
     - high
     - A cycle that starts at byte 30 with four 9-byte packets completes
       words 21 and 22 on one edge. A Gray word pointer then steps from 21 to
       23 and changes two bits, a mesh sample can decode 20, which reads as
       1,023 words ready, and the spill sends unwritten words.
     - A published pointer follows the complete-word count one word per
       clk_core edge. The release pointer is published toward clk_core one
       word per clk_mesh edge.
     - ``test=dr1``, with 29- and 30-byte cycles at all 32 word offsets and a
       random mix. A cycle gives at most 30 bytes and a flush pads only a
       cycle without packets, so two words never complete on one edge with
       this format.
   * - DR-2
     - high
     - After an idle-timeout flush sends a three-beat burst at offset 0, the
       16-beat bursts start at 96, 608 and so on. The eighth runs from 3680 to
       4191, across 4 KB and past the end of a 4 KB memory ring.
     - Every burst ends at or before the next 512-byte boundary of its offset.
     - ``test=dr2``, with 124 flushes of every pad length into a 4 KB
       memory ring and all 16 burst lengths, and the slave's check of every
       AW in every run
   * - DR-3
     - high
     - The core reset is released asynchronously, so the block's divider and
       the AXI4-Lite master's can start one core cycle apart. The master then
       launches on the block's odd core edges, each port path keeps about
       37 ps, and handshakes are lost or taken twice.
     - The output ``cfg_phase`` is high in each core cycle that ends in a
       clk_cfg edge, and the master's clock controller gates its clk_core
       with it.
     - ``test=dr3``, with 32 core-reset releases over both clk_cfg phases and
       a scan shift under reset, and every run, whose AXI4-Lite master
       follows ``cfg_phase``. The port timing of ``cfg_phase`` is in the
       functional constraints.
   * - DR-4
     - high
     - A burst gets SLVERR after its words were released. At a 496-word
       watermark the core overwrites them within about 660 core cycles, and
       a restart skips them.
     - Separate fetch and release pointers, with release only on OKAY. On an
       error the outstanding responses are collected, and the fetch pointer
       and the issue offset go back to the failing burst.
     - ``test=dr4``, with eight SLVERR and DECERR responses under full load,
       one of them on a burst that was being sent again, and the trace
       compared to the reference model
   * - DR-5
     - high
     - A core reset alone clears the Gray write pointer from word 100 to 0,
       four bits at once. The mesh side can sample 120 and send 16 stale
       words as trace.
     - Published pointers and their synchronizer flops are cleared only
       inside the reset handshake, in a stated order.
     - ``test=dr5``, with 32 core resets at the minimum length 0 to 15 cycles
       after an AW, checking that no stale word reaches memory, and
       ``test=resets``
   * - DR-6
     - high
     - A mesh reset alone in mid-burst drops ``m_axi_wvalid`` after 5 of 16
       beats, and the slave takes the next burst's beats as the rest of the
       old one.
     - ``rst_mesh_n`` is the AXI4 port's ARESETn, shared with the mesh stop.
       A core reset, a flush or a trace disable never cuts a burst.
     - ``test=dr6``, with 32 mesh resets together with the slave's reset in
       mid-burst, and the integration notes, section Resets
   * - DR-7
     - medium
     - M4 is blocked over the ring macros. Over a band the fill bus would have
       only M6, about 66% of its free tracks for 99 um with no room for
       repeaters, on the layer where write-side wires jog.
     - The fill bus runs through the middle region on M4 and M6, about 12% of
       the tracks. The pin channels route on M3, M5 and M7.
     - global-route congestion map and layer use in the run records
   * - DR-8
     - low
     - A watermark below 17 words can hold the stall with fewer than 16
       complete words. No burst starts, and retirement waits for the idle
       timeout or forever.
     - The watermark in use is clamped to 32 to 480 words, and a burst also
       starts while ``retire_stall`` is asserted.
     - ``test=dr8``, with watermarks 0, 31, 480 and 511 and an overload at
       each
   * - DR-9
     - low
     - The stack macros are never cleared, so the first return after a reset
       compares an unwritten entry, which is unknown in a four-state run and
       a false hit after a discontinuity.
     - Each thread keeps a depth count in flops. A return at depth 0 is a
       miss and reads nothing.
     - the four-state reset simulation, and ``test=dr9`` with returns before
       any call after each discontinuity
   * - DR-10
     - low
     - With both spare stages used, 12 cycles of 36 bytes and two partial
       words make 16 words, which fill the ring exactly at a 496-word clamp.
     - Upper clamp at 480 words.
     - ``test=dr8`` at watermarks 480 and 511, with retirement using all
       three cycles after the stall, and ``test=overload``
   * - DR-11
     - low
     - North-band clock pins sit at the far end of a 32 um channel that holds
       no cells, about 106 ps of slew against the 60 ps limit.
     - The macros are oriented so that their clock pins face the middle
       region.
     - clock-slew figures of the sign-off's clocks check on the routed
       layout
   * - DR-12
     - high
     - The memory write offset advanced when a burst was issued, so it
       covered data not yet written. Software could read memory that held no
       trace yet, and an error then moved the offset back behind the read
       offset.
     - Handled. The issue offset is internal. ``MEM_WRITE_OFFSET`` is the
       committed write offset, which advances only on OKAY and never moves
       back.
     - ``test=dr4``, in which software reads up to ``MEM_WRITE_OFFSET``
       through the error responses and checks that every word below it holds
       trace
   * - DR-13
     - high
     - Burst length ignored the free space in the memory ring. With a full
       4 KB ring, software consumes one word and a 16-beat burst overwrites
       480 bytes of unread trace. Waiting for 512 free bytes instead would
       make equal offsets mean both full and empty.
     - Handled. A burst is also limited to the free space less one word and
       waits at zero, so equal offsets always mean empty.
     - ``test=dr2`` on a 4 KB memory ring, ``test=random`` with slow
       software on an 8 KB ring, and the slave's check of every AW
   * - DR-14
     - high
     - A core reset let new trace overwrite ring words that started bursts had
       yet to send, and their late responses advanced the release pointer
       after it was cleared.
     - Handled. The mesh side acknowledges the handshake only after every
       started burst has its response. The stall and the block on ring writes
       hold until the handshake ends.
     - ``test=dr5``, with core resets 0 to 15 cycles after an AW and delayed
       responses
   * - DR-15
     - high
     - After a mesh reset alone, the compressor kept encoding against last
       targets, stacks and a cycle reference that belonged to discarded
       trace, so the decoder lost track.
     - Handled. The end of the handshake is a discontinuity. It clears the
       last targets, the stack depths and the cycle reference, and each
       thread's first packet after it carries a full target.
     - ``test=dr6``, with the trace after each mesh reset compared to the
       reference model
   * - DR-16
     - high
     - A reset of one domain alone left the two domains with different
       memory-ring offsets.
     - Handled. After a mesh reset the base, size, read offset and last
       committed write offset are reloaded from the registers, from the
       second settings transfer, before any burst. After a core reset the
       mesh side clears its offsets inside the handshake once the started
       bursts have finished.
     - ``test=resets``, ``test=dr5`` and ``test=dr6``, checking the offsets
       and the trace once ``STATUS.mesh_ready`` reads 1. ``test=resets``
       found one fault. A mesh reset followed within a few cycles by a core
       reset left the spill at the old memory offset (0x200 while
       ``MEM_READ_OFFSET`` is 0), because a settings transfer sent before
       the core reset completed the pending reload after the clear. The
       clear now restarts the reload count (commit 8ee4517), and
       ``test=resets`` passes for seeds 1 to 200.
   * - DR-17
     - high
     - Every flop has a synchronous reset. A core reset while the LBR is
       frozen kept every entry gate closed, so the valid bits never cleared.
       A watermark register gated only by its write decode kept its value
       through ``cfg_reset``. The return-stack pointers clear on a
       discontinuity, and the spill's fetch pointer and write offset rewind on
       an error response, neither of which is a write.
     - Handled. A gate's enable is the OR of every condition under which the
       RTL assigns the bank, reset first and never masked by freeze, and the
       same signal loads the bank. The LBR valid bits are a bank of their own
       whose gate a core reset opens.
     - An assertion per gated bank that its gate is open whenever the bank
       changes, run in every testbench run and proved (``make
       assertion-proofs``), with cases that drop the core reset from the LBR
       valid bits, ``cfg_reset`` from the watermark and the crossing's
       status, the error rewind from the fetch pointer and the discontinuity
       from the return-stack pointers and the cycle reference. ``test=resets``,
       ``test=dr4``, ``test=dr6``, the sign-off's gate-level runs from three
       random starts and all ones, and the four-state reset check
   * - DR-18
     - high
     - The circular LBR's read selects entry ``(pointer - 1 - k) mod 16``
       while the pointer moves every core cycle. The subtraction, decode and
       select would land on the core-to-cfg path into the control port's read
       data, which had the smallest slack of 1.0.
     - Handled. The selected index and the read word are registered on
       clk_core, and the control port reads that register.
     - Setup at SS in the stage reports and the sign-off, with the LBR's
       read path listed in run signoff-5
   * - DR-19
     - high
     - The clock tree fed each macro clock pin from the net of the nearest
       leaf driver of its clock, which with gates in the tree can sit behind
       a gate. A trial layout put a return-stack macro behind an LBR entry
       gate, and the workload failed on the final netlist.
     - Handled. Macro clock buffers are fed only from nets that reach the
       clock port through buffers alone, and the clock report fails a macro
       clock pin behind a gate.
     - ``make clock-report`` on every layout, and ``make
       clock-report-case``, which moves a ring macro's clock pin onto a
       clk_cfg leaf net and must fail. The sign-off's gate-level runs on the
       final netlist
   * - DR-20
     - high
     - With four records every cycle the capture, compressor, packer,
       pointers and W path load every cycle. The first target of 128 mW (10%
       below 1.1) needed 14.1 mW and was not supported.
     - Handled. The breakdown was measured on 1.1 first, the records reach
       the LBR over four bank buses, and the target is 132.0 mW.
     - Run power-1 (the 1.1 breakdown) and the savings of each change in it,
       and the sign-off's power figure against the goal in run signoff-5
   * - DR-21
     - medium
     - A circular write that put lane 0 at the pointer reversed the order of
       the records of one cycle.
     - Handled. Records are written oldest first from the pointer.
     - The testbench's LBR checks, and ``make lbr-window-proof``, which proves
       the circular LBR's reads equal to 1.1's for every sequence of records,
       freezes, resets and reads, with a case that writes newest first
   * - DR-22
     - medium
     - A gate needs about 40 ps of enable setup at SS and sees the clock
       before its registers. Gates on the capture registers gain nothing on
       the workload and would sit on the worst hold path of 1.0.
     - Handled. The capture registers stay ungated, and gate enables are
       reported as a class of their own.
     - The gate-enable class in every stage report, and the sign-off's
       setup, hold and gating checks at SS and FF in run signoff-5
   * - DR-23
     - low
     - The plan's mode table said shift holds ``scan_en`` at 1, while the
       shift constraints time it from its port. A test enable held at 1
       would also hide the gated paths.
     - Handled. ``scan_en`` is timed from its port in shift, and it is the
       test enable of every new gate.
     - The shift constraints, the sign-off's shift-mode timing and the scan
       flush through all eight chains
   * - DR-24
     - high
     - A macro gate built from the smallest gate drives a 25 fF macro clock
       pin with about 290 ps of slew and 144 ps of delay at SS. The slew
       limits fail, every gated pin lands about 100 ps late against the
       80 ps skew limit, and some 700 macro inputs would need about 40 ps
       more hold delay.
     - Handled. Each macro gate is the kit's ``ICGx8DC_ASAP7_75t_L`` in its
       own wrapper, and the tree builder puts it at the pin in place of the
       leaf buffer, fed from an ungated leaf net.
     - ``make clock-report``, which reads slew, insertion and skew at SS and
       FF on all 34 macro clock pins, and the sign-off's hold and the
       hold-buffer share, in run signoff-6
   * - DR-25
     - medium
     - The return stacks' clocks run late by the skew schedule because their
       inputs need the time. A gate ahead of the delay chain would sample
       ``ce_in`` at the early edge and miss, and the plan's fallback of an
       ungated stack would fail its own clock report.
     - Handled. The gate is the last stage of the stack's chain and is
       listed in the skew schedule with its enable slack. A stack left
       ungated would be named with its path in the list of ungated macro
       clock pins, which the clock report reads. None is.
     - ``make skew-schedule`` and its case, the gate-enable class after the
       clock tree, and ``make clock-report`` with the list and its cases, in
       run signoff-6
   * - DR-26
     - low
     - One net drives each macro gate's enable and the macro's own enable,
       so the RTL assertion that the gate is open whenever the macro is
       enabled is true by construction and tests nothing after synthesis.
     - Handled. The clock report checks on the final netlist that each
       gate's enable pin and its macro's enable pin are driven from the
       same net through buffers alone. Placement leaves those nets as
       synthesis wrote them, since repair had split two of them with
       inverter pairs in trial gates-a.
     - ``make clock-report-case``, whose case ring_write_gate_on_read_enable
       drives a write gate from its macro's read enable and must fail
   * - DR-27
     - low
     - Balancing the gated register subtrees against the ungated sinks
       moves each register gate's clock earlier by its subtree's delay,
       which comes straight off its enable slack.
     - Handled. The gate-enable class is read in every stage report. The
       hold buffers were not brought down by that balance: on the routed
       layout most of them sat on paths with far more hold slack than the
       margin, so the ECO stage takes those out first (record power-2).
     - The stage reports' gate-enable class and ``make path-reports``,
       which gives the worst enable path of each clock's macro gates, in
       run signoff-6
   * - DR-28
     - high
     - Two new stages (a lane-length sum stage and a window select stage)
       take retire to ring from 5 to 7 edges. In ``test=timeout_lower`` the
       write then lands at L+7 and is logged as a pad, and the run reports no
       ring write at L+5.
     - Handled. No stage is added between retirement and the ring. The lane
       starts are registered one-hot at edge 3, with the window bytes'
       packet enables, and the byte pointer adds the lengths into its low
       six bits and selects a precomputed upper increment, all inside edge 3.
     - The locked testbench unchanged, every run at the grade's clocks
       (``make bench``, 12 of 12) and the workload's
       ``retire_to_ring_cycles`` of 5 in run signoff-8
   * - DR-29
     - medium
     - ``u_capture -> scan_out`` in the functional mode is at +24.3 ps after
       global route, and new registers re-stitch the chains and move every
       chain end, which puts ``u_lbr -> scan_out`` at risk too.
     - Handled. Scan stitching ends each chain on the register of its domain
       placed nearest its ``scan_out`` pin, found by query, taken from
       whichever chain holds it. The clk_core chains end 3 to 5 um from
       their pins.
     - The sign-off's slack at the grade, with the scan-out endpoints listed
       in record speed-2
   * - DR-30
     - medium
     - With the push registered, the stack's ``ce_in``, read enable and gate
       enable still start at the capture registers, and taking the stack
       clock back to the tree's mean leaves them about +14 ps by 2.0's
       schedule.
     - Handled. The pop is decoded for each thread straight from the capture
       registers, and the pending register holds the return address, so the
       adder ends at a flop. The skew schedule at the tree stage of the first
       grade build then gave the stacks' inputs +145.8 and +87.3 ps and
       their reads +149.7 and +152.9 ps without an offset, so the stacks take
       the tree's own arrival.
     - ``make tree-clock-checks`` in run s8-int3, the gate-enable class of
       the stage reports and ``make path-reports`` (stack gates) in run
       signoff-8
   * - DR-31
     - medium
     - A lost-words add split into halves with a registered carry reads
       0x00000008 for one core cycle when 16 words are added to 0x0000FFF8,
       and a write to ``LOST_WORDS`` at that edge keeps the half-updated base.
     - Handled. No split add. Synthesis builds late paths for a 10% late
       derate, 5% over the layout's, and the lost-words class left the list
       of endpoints below 60 ps at global route (run exp-derate).
     - The sign-off's slack on the ``u_ring_ctrl`` class and the testbench's
       ``LOST_WORDS`` checks in every run
   * - DR-32
     - low
     - At 0.833 and 1.111 ns the drain is 23.99 bytes a core cycle, below the
       24 bytes after which the requirement lets retirement stall.
     - Handled. Both periods are rounded down to the picosecond: clk_mesh
       1.110 ns, 24.01 bytes a core cycle. The goal is
       ``period_clk_mesh_ns`` at most 1.110.
     - ``make grade-check`` and its cases, the period goals, and the
       overload run's drain figure in run signoff-8
   * - DR-33
     - low
     - The sign-off's skew figure rose from 52.9 to 79.6 ps at the grade in
       the trial, against the 80 ps target, and the project's clock report
       was not run at the grade.
     - Handled. The skew schedule and the clock report run at the tree stage
       (``make tree-clock-checks``), where the first grade build showed the
       return stacks' 90 ps chain overshooting. The grade's layout has no
       such chain, and its clock report gives 31.2, 24.6 and 51.6 ps of skew
       per domain at SS (run s8-full1).
     - ``make tree-clock-checks`` in runs s8-tree and s8-int3, and the clock
       report and the sign-off's clocks check in run signoff-8
   * - DR-34
     - high
     - A trial judged by the frozen check alone passes a patch taken from the
       timeout compare's cone only. Since 2.0 the idle count has its own
       clock gate, whose enable holds the count below ``TIMEOUT`` and short
       of all ones, so with a count of 100 and ``TIMEOUT`` written as 50 the
       count stops at 0xFFFF and never fires. A mapping made too slow by the
       distance between spares passes the frozen check too.
     - Handled. Each trial is signed off by an ECO configuration with the
       release's limits: frozen (base layers, placement, ports, pins,
       outline), equivalence with the resynthesized and the patched RTL,
       slack at SS and FF in both modes, electrical, routing, DRC and LVS,
       then the clock report and the scan flush. The trial's patch names the
       gate's enable among the points it changes, and its bench run
       ``timeout_lower`` expects the late request after the wrap.
     - The trials' sign-off records in run record spare-1
   * - DR-35
     - medium
     - A trial that needs no new register and lies in the dense control
       region takes no spare flop into use, builds no synchronous reset from
       spare gates, proves no spare flop equal to an RTL register, and never
       tries the 14 um field, where a 16-bit compare needs XOR2 from
       clusters about 32 um apart.
     - Handled. Trial B adds ``STATUS.lbr_missed``, a sticky register in the
       LBR with a synchronous reset and a write-one-to-clear, whose flop is
       a spare in the 14 um field and whose read goes through the control
       registers. Trial A showed the XOR2 shortage in the control region as
       well, so each cluster also has an XNOR2 and the control pitch is
       7 um.
     - Trial B's sign-off (equivalence at the new register, clock report,
       scan flush) in run record spare-1
   * - DR-36
     - medium
     - The cluster was sized from the 87 cells of 1.1's patch, while 1.1's
       ECO added 137, 50 of them slew, capacitance, setup and hold repairs.
       A metal-only change can add none, and one buffer a cluster gives
       about 14 within 15 um of the ring controller against the 50 that 1.1
       used.
     - Handled. The cluster is sized from all 137 cells and has three
       buffers (BUFx4, BUFx2 and the HB1xp67 hold buffer). The ECO stage
       counts the repair cells that a new placement would need against the
       free spare buffers within 15 and 30 um.
     - The repair counts of both trials in run record spare-1
   * - DR-37
     - high
     - After a mesh reset alone the stream went on from the last committed
       write offset, a word boundary, so the old stream's bytes could end
       inside a packet, and a decoder read the new stream's first bytes as
       its rest and lost everything after the reset.
     - Handled. The new stream follows two whole words of pad bytes, which
       occur nowhere else, and a decoder that meets them drops its unfinished
       packet (interface document, section Stream in memory).
     - ``test=dr6`` (mesh_decode: software decoding of the memory ring across
       12 mesh resets)
   * - DR-38
     - high
     - Power-up with one reset before the other kept random state: each side
       took a stale acknowledge as the end of its new handshake, the
       registers took a committed offset from a mesh side never reset, and
       the mesh side loaded unreset settings and sent bursts before the core
       reset.
     - Handled. A request starts only against a low acknowledge, the status
       is taken only while the core side is settled, the mesh side counts
       only with loaded settings, and the settings cross only once a core
       reset has armed a 16-bit key. A mesh side whose random state equals a
       running one stays indistinguishable.
     - ``test=dr1`` and ``test=dr8`` with ``+powerup``, and ``make
       powerup-random`` (200 random starts in each order)
   * - DR-39
     - high
     - The domain resets were set asynchronously by the pin, so their rise
       reached the flops at no particular edge, and a register group (the
       packer's bank entry, write and byte enables) could reset in part and
       misdirect a ring write.
     - Handled. The domain reset samples the pin on two plain flops, and the
       asynchronous chains clear only the port registers that must fall at
       once.
     - ``make reset-structure`` and its five cases
   * - DR-40
     - medium
     - ``m_axi_awvalid``, ``m_axi_wvalid`` and ``m_axi_bready`` fell only at
       the next clk_mesh edge after ``rst_mesh_n`` fell.
     - Handled. Port registers of their own, cleared by the mesh reset's
       asynchronous chain, drive the three ports and nothing else.
     - ``test=dr6`` (reset_outputs)
   * - DR-41
     - medium
     - A mesh reset a few core cycles after a core reset's release left the
       core reset's count in ``LOST_WORDS``, and a mesh reset could clear the
       count while the core side was still sampling it.
     - Handled. The count loads only with the acknowledge, the core side
       takes it one edge after it sees the acknowledge and adds it after a
       window that any earlier mesh reset reaches.
     - ``test=dr5`` (lost_overlap), assertions ``mesh_lost_steady`` and
       ``lost_apart_from_mesh_request`` with their proofs
   * - DR-42
     - medium
     - ``STATUS.mesh_ready`` read 1 during a mesh reset, during a core
       reset's handshake and before a mesh reset's handshake ended.
     - Handled. The bit is ANDed with the core side's settled state, which
       the mesh side's request reaches while it is still in reset.
     - ``test=dr9`` (mesh_ready)
   * - DR-43
     - medium
     - The error registers read the old error during a core reset's
       handshake.
     - Handled. The status fields keep their reset values until the core
       side has settled and one transfer has passed.
     - ``test=dr4`` (error_reset)
   * - DR-44
     - medium
     - The synchronizer check's limit (500 ps) was below the 664.3 ps on
       which the specification's MTBF rests, a factor of about a million in
       MTBF.
     - Handled. The limit is 664.3 ps, and the specification gives the
       delivered layout's figures.
     - ``make sync-resolution`` in run signoff-11
   * - DR-45
     - low
     - The first burst after a handshake could be sized from the write
       pointer before its clear, because the length pipeline is three stages
       deep and the pointer's bits can settle an edge after the handshake
       level. Found by reading, not by a run.
     - Handled. A burst starts no sooner than three cycles after the pointer is
       live.
     - none (no run shows the race)
   * - DR-46
     - medium
     - After a power-up with the core reset first, a mesh side that was never
       reset but read as configured answered the core reset's handshake with
       a count, and ``LOST_WORDS`` read 984 after both handshakes.
     - Handled. The core side drops the count of a core reset that began
       with the settings key not armed, which only the first core reset
       since power-up does.
     - ``make bench``, run ``test=powerup +powerup=core_first_configured``
       (the power-up state set by the RTL runs' own module), and ``make
       powerup-random``
   * - DR-47
     - low
     - A mesh reset that met a core reset's handshake could write its two pad
       words at offset 0, because they started on any mesh request seen with
       the clear handshake idle, also in the lost-word window and the settle.
     - Handled. The pad words start only once the core side's handshake,
       lost-word window and settle are over, under the same condition as the
       occupancy count (the interface document, section Stream in memory,
       says where that line lies against the stall).
     - ``test=dr5`` (overlap_pads)
