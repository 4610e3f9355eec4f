knapweed-btu specification
==========================

knapweed-btu is the branch-trace unit of one core. Every core cycle it takes up
to four retired taken branches from the retire bus, compresses each into a
packet of 1 to 9 bytes, and packs the packets at a running byte offset into
32-byte words of a 16 KB ring on the block. A spill engine copies complete
words over an AXI4 write master into a ring in memory, where software reads
the trace. The core's dynamic translator picks hot regions from this trace, so
a record must never be dropped. When the on-block ring fills past a watermark
the unit stalls retirement instead.

The block also keeps the latest records uncompressed in a last-branch record
(LBR), holds its controls behind an AXI4-Lite port, and carries the 288-bit L2
fill bus from its west neighbour to the mesh stop in the east through two
register stages.

The block is built in ASAP7 for 1.2 GHz at SS 0.63 V 100 C (release 3.0; the
1.06 GHz grade of release 2.0 runs on the same layout) and is also signed
off at FF 0.77 V 0 C, with 5% OCV at both. It is implemented flat as one level,
``knapweed_btu``, with about 50,000 placed cells and 18 SRAM macros. A
partition would only add a boundary through the packer-to-ring wiring, which
is the densest part of the design. The ports, the registers and the exact
packet encoding are given in the interface document (knapweed-btu interface).
Measured figures name the synthesis, placement, sign-off or testbench run
they come from. Figures that rest on the macros' typical-only timing views are
marked as estimates.

Units
-----

.. list-table::
   :header-rows: 1
   :widths: 16 30 14 40

   * - Unit
     - Modules
     - Clock
     - Contents
   * - capture
     - ``btu_capture``
     - clk_core
     - retire-bus registers at the west edge, free-running 32-bit cycle
       counter with a registered carry out of its low byte, trace enable
   * - compressor
     - ``btu_compressor``, four ``btu_compress_lane``
     - clk_core
     - classification, last target per thread, differing-byte selection,
       cycle delta, packet assembly
   * - return stacks
     - two ``btu_return_stack``, each with ``btu_stack_ram``
     - clk_core
     - one ``fakeram_32x46`` per hardware thread, pointer, depth, pending
       push, pop, compare
   * - packer
     - ``btu_packer``
     - clk_core
     - prefix sums, byte pointer, 64-byte placement network, flush, byte
       enables
   * - ring
     - ``btu_ring``, sixteen ``btu_ring_ram``
     - write clk_core, read clk_mesh
     - ``fakeregfile_128x64`` macros in four banks, read mux
   * - ring control
     - ``btu_ring_ctrl``
     - both
     - occupancy, watermark, stall, pointer crossings, reset handshakes
   * - spill engine
     - ``btu_spill``
     - clk_mesh
     - ring reads, AXI4 write master, memory-ring offsets, error recovery
   * - last-branch record
     - ``btu_lbr``
     - clk_core
     - latest ``LBR_DEPTH`` records in flops
   * - control
     - ``btu_csr``
     - clk_cfg
     - AXI4-Lite slave, registers, LBR read window
   * - configuration crossing
     - ``btu_cfg_bridge``
     - clk_cfg and clk_mesh
     - request and acknowledge handshakes for spill settings and status
   * - fill pipeline
     - ``btu_fill_pipe``
     - clk_mesh
     - two 288-bit register stages
   * - clocking
     - ``btu_clock_divider``, ``btu_clock_gate``, ``btu_sync``,
       ``btu_reset_sync``
     - all
     - divider, wrapper of the ICG cell, synchronizers, reset synchronizers

Pipeline
--------

The core pipeline is counted in clk_core edges from the edge that samples the
retire bus.

.. list-table::
   :header-rows: 1
   :widths: 8 20 72

   * - Edge
     - Unit
     - Work registered at this edge
   * - 0
     - capture
     - retire bus, stamped with the cycle count
   * - 1
     - compressor
     - lanes classified, return-stack pop issued and push made pending,
       target XOR against the last target of the thread
   * - 2
     - compressor
     - pending push written into the return stack, return-stack data
       compared (46 bits), packets and lengths formed
   * - 3
     - packer
     - new byte pointer (the lengths added into its low six bits, the
       upper bits chosen from a precomputed increment), each lane's start
       one-hot and the window bytes' packet enables
   * - 4
     - packer
     - bytes placed into the 64-byte window register with byte enables
   * - 5
     - ring
     - masked writes into the ring words that the cycle touches

A record sampled at edge 0 is in the ring at edge 5, five edges against the
limit of eight core cycles. The idle-timeout flush of the interface document
(section Flush and pad) fixes the ring write at edge 5 and the pads three
edges after the requesting cycle, so no stage may be added between
retirement and the ring, and the 1.2 GHz grade's timing fixes each stay
inside their stage. The stall headroom below would allow for two more.

The cycle count that stamps a record at edge 0 comes from a counter in two
parts. The low byte counts on its own, and a carry register (``low_carry_q``),
set on the edge where the low byte reaches 0xFF, lets the upper 24 bits step
on the edge where the low byte wraps to 0. Neither add waits for the other's
carry, and the count equals a plain 32-bit counter in every cycle, through a
core reset, which clears the carry with the count, and through the wrap at
2^32.

At edge 1 each lane also selects the last target of its thread from the lanes
before it in the same cycle, because the last target is updated in lane order.
At edge 2 the number of target bytes is taken from the highest nonzero byte
of the XOR.

The return stack pops on every first return of its thread, hit or miss, so the
pointer update at edge 1 never waits for the compare at edge 2, and
back-to-back returns read consecutive entries. Each thread also keeps a depth
count from 0 to 32 in flops. A return at depth 0 is a miss and reads nothing.
An entry that was never written is therefore never compared, and the stack
macros need no clearing.

Pending push and bypass
~~~~~~~~~~~~~~~~~~~~~~~

A push is not written into the stack macro at the edge of its call. At that
edge the stack moves its pointer and depth as before and loads the pending
registers of its thread: the call's return address (its source plus 4), the
entry it will write (the pointer before the push) and the pending flag. At
the next edge the macro writes the pending address into the pending entry,
with the pending flag as its write enable. The macro's write data,
address and write enable therefore all start at flops, and the only input that still comes from the
capture registers through logic is the macro's enable ``ce_in``, which is
also its clock gate's enable. We decode the pop for each thread directly from
the capture registers' valid, thread and type bits and the full-target flags,
so that this enable has as few levels as the record allows.

The stacks hold return addresses, as in release 2.0. The adder that forms
them now ends at the pending register instead of the macro's write data, so
it no longer shares its cycle with the macro's setup and hold padding.

A pop is still issued at the edge of its return, and its lane compares the
popped source at the next edge. When its thread pushed in the cycle before,
the pop wants exactly the pending entry, which is one below the pointer, and
the macro's single port is busy writing that entry at the same edge. The stack
then reads nothing from the macro and sets its bypass flag instead, and the
popped return address is the pending address. That address is still
there in the next cycle, because a pop's cycle holds no push of the same thread and only a push
loads it. Hit or miss, popped return address and depth are the same in every
cycle as with a write of the return address at the call's own edge. A pop
that takes the bypass shares its edge with the pending write, so the macro is
enabled on fewer edges than release 2.0's shares in the clock gate tables
show.

To keep the bypass off the macro's read path, every lane compares its
record's target with the pending address of its thread already at edge 1 and
keeps the result (``pending_match_q``). At edge 2 a lane whose thread's bypass
flag is set takes that result instead of the compare with the read data.

.. list-table::
   :header-rows: 1
   :widths: 26 8 28 38

   * - Register
     - Bits
     - Loaded
     - Holds
   * - ``pending_valid``, each stack
     - 1
     - every edge, cleared by core reset
     - a push in the cycle before, without a discontinuity or core reset in
       that cycle
   * - ``pending_address``, each stack
     - 46
     - at a push, behind ``u_pending_gate``
     - the return address of the latest call that pushed
   * - ``pending_index``, each stack
     - 5
     - at a push, behind ``u_pending_gate``
     - the entry that the latest push writes
   * - ``read_bypass``, each stack
     - 1
     - every edge, cleared by core reset
     - a pop was issued at that edge while a push was pending, so the popped
       return address is ``pending_address``
   * - ``pending_match_q``, each lane
     - 1
     - every edge
     - the lane's target equals the pending address of its thread, as both
       stood before that edge

At each edge the macro sees one of the following, by the pending flag and
the pop of the cycle (a return that uses the stack at a depth above 0).

.. list-table::
   :header-rows: 1
   :widths: 14 14 12 12 22 26

   * - Pending
     - Pop
     - ``ce_in``
     - ``we_in``
     - ``addr_in``
     - Popped return address next cycle
   * - 0
     - 0
     - 0
     - 0
     - pointer - 1 (unused)
     - none
   * - 1
     - 0
     - 1
     - 1
     - ``pending_index``
     - none
   * - 0
     - 1
     - 1
     - 0
     - pointer - 1
     - the macro's read data
   * - 1
     - 1
     - 1
     - 1
     - ``pending_index``, which equals pointer - 1
     - ``pending_address``

For example, two calls of a thread in consecutive cycles followed by two
returns: the second call's edge writes the first call's return address and
makes the second call pending, the first return's edge writes the second
call's and takes it from the bypass, and the second return's edge reads the
first from the macro.
A call at depth 32 wraps the pointer and leaves the depth at 32, and its
pending entry is the oldest one, which the next edge overwrites.

A call in a cycle with a discontinuity or a core reset leaves the pending flag
at 0, so it is never written. The depth is cleared at that edge, so the entry
could never be popped, and the macro differs from a write at the call's edge
only in entries that no pop can reach before they are written again. A pending
push whose write edge comes with a discontinuity or a core reset is still
written, which is harmless for the same reason. A discontinuity leaves the
read and bypass flags as they are at the edge of a pop, because that pop
belongs to a record encoded before it, and a core reset clears both. Each
thread has its own stack, pending registers and bypass, and at most one call
or return of a thread uses the stack in a cycle, so the two threads never meet
and no push of a thread is made pending at the edge of its pop.

Packets
-------

Each record becomes one packet, made of a header byte, then 0 to 2 bytes of
cycle delta, then 0 to 6 target bytes. Direct jumps and direct calls become a
bare header, which acts as a taken bit, and so does a return that matches the
top of its thread's return stack. Every other target keeps only the bytes up to
the most significant byte that differs from the last target of the same thread.
Only the first packet of a core cycle carries a delta. The header fields, the
codes and the rules the decoder follows are in the interface document, section
Trace format.

A packet is at most 9 bytes (header, two delta bytes, and a 46-bit target in
six bytes). Later packets of the same cycle have no delta, and a cycle gives
at most 9 + 3 x 7 = 30 bytes. The packer is sized for four 9-byte packets, 36
bytes, which leaves room for a format change that keeps packets within 9
bytes.

A discontinuity (trace enable rising, or the end of a reset handshake) clears
the compressor's history, which is the last targets, the stack depths and the
cycle reference. The first packet after it carries the low 16 bits of the
cycle count, and each thread's first packet after it carries a full target, so
a decoder can start at any discontinuity. A mesh reset also cuts the stream in
memory, and two words of pad bytes after the cut lead the decoder to the new
stream's first packet.

Packer and ring
---------------

The ring holds 512 words of 32 bytes in sixteen ``fakeregfile_128x64``
macros, written on clk_core with a bit mask and read on clk_mesh. Word ``w``
lives in bank ``w mod 4`` at entry ``w div 4``, and macro ``m`` of a bank holds
bytes ``8m`` to ``8m+7`` of the word.

The packer keeps a 15-bit byte pointer, 14 bits of byte address and a wrap bit,
and places the packets of a cycle at consecutive stream positions in lane
order, skipping lanes without a packet. Stream byte ``p`` lands in ring word
``p[13:5]`` at byte ``p[4:0]``. The pointer update, a five-operand sum, is
the packer's tightest loop. Only the pointer's low six bits take the four
lengths, in one seven-bit add. A cycle adds at most 36 bytes, so the carry
out of bit 5 is 0 or 1, and it selects either the pointer's upper nine bits
or their increment, which is formed from the register alone. The prefix sums
for the four lanes are formed beside the loop.

At edge 3 the packer also registers where each lane's packet starts in the
64-byte window, as a one-hot select of 64 bits a lane, and which window bytes
take a packet byte in the cycle. A start is the product of two 8-bit
one-hots, for bits 5:3 and 2:0 of the pointer, each rotated by its part of
the lane's prefix sum, and the carry out of the low part rotates the high
one-hot by one more place. Window byte ``i`` takes a packet byte when
``(i - pointer) mod 64`` is below the cycle's total.

.. list-table::
   :header-rows: 1
   :widths: 24 12 64

   * - Register
     - Bits
     - Contents after edge 3
   * - ``lane_start_select``
     - 4 x 64
     - bit ``(pointer + prefix) mod 64`` of each lane, the others 0
   * - ``packet_enable``
     - 64
     - the window bytes that take a packet byte at edge 4, cleared by core
       reset and during a reset handshake

Both load every cycle and have no clock gate. The lane starts have no reset,
because a start is read only where its lane's length mask is set.

At edge 4 the placement network steers every byte into a 64-byte window
register, where window byte ``i`` holds the stream byte ``p`` with
``p mod 64 = i``. Window byte ``i`` takes byte ``j`` of lane ``l`` when bit
``(i - j) mod 64`` of the lane's start is set and the packet has more than
``j`` bytes. A window byte's gate opens on its packet enable or its pad
enable, which comes from the span registers, and each macro's write comes
from the packet enables and the pad's reach in its word. No start decode
sits on these enables. Window bytes 0 to 31 drive the write data of banks 0
and 2, and bytes 32 to 63 drive banks 1 and 3. The write data of each macro is
therefore wired to one fixed half of the window, and no data mux sits in front
of the macros. Three consecutive words always fall in three different banks,
so every word that a cycle touches is written at edge 5. Byte enables are
expanded to each macro's 64-bit mask next to the macro and keep the earlier
bytes of a partial word. The packer never stalls, and the only back-pressure in
the unit is the stall to retirement.

For example, with the pointer at byte 60 a cycle of 30 bytes writes bytes 60 to
63 of word 1 (bank 1, window bytes 60 to 63) and bytes 0 to 25 of word 2 (bank
2, window bytes 0 to 25). With packets of 9, 7, 7 and 7 bytes, the lanes start
at window bytes 60, 5, 12 and 19. The pointer moves to byte 90: its low six
bits come to 26 with a carry, so the upper bits take their increment. A 30-byte
cycle touches at most two words, and the write into a third word is reached
only at the 36-byte sizing.

A flush pads the partial word with pad bytes (0xFF) and moves the pointer to
the next word boundary, so that every record reaches memory. It is requested by
a write to ``CTRL.flush``, by trace enable falling, or by the idle timeout. The
packer applies a flush in the first cycle in which no packets reach it and
holds it pending until then, because padding beside a full cycle of packets
could run past the 64-byte window. A flush therefore never completes two words
in one cycle. A flush at a word boundary writes nothing. While a reset
handshake runs, the packer holds its pointer at 0 and drops its packets and any
pending flush. In the handshake of a mesh reset it then writes ring words 0
and 1 as pad, through the pad path with a span of the whole window, and holds
its pointer at byte 64. Both come from the handshake's hold of the pointer,
so the pointer's add gains no input.

Every flush, padded or not, raises a flush indication. This level crosses to
clk_mesh and lets the spill engine send the complete words without waiting for
a 512-byte boundary. It falls when the packer writes again or a reset
handshake starts.

Trace enable falling requests its flush eight core cycles later, so that the
records still in the capture, compressor and packer stages are placed first.
The idle timeout counts core cycles in which the write pointer does not move.
It also runs with the pointer at a word boundary while the ring holds words
that memory has not yet accepted, because complete words below a 512-byte
boundary would otherwise wait for more trace. The exact rules are in the
interface document, section Flush and pad.

Pointer crossings
~~~~~~~~~~~~~~~~~

A word is visible to the spill engine only when it is complete. At the packer's
36-byte sizing two words can complete in one cycle. The pointer that crosses to
clk_mesh is therefore a separate published pointer, which follows the count of
complete words by one word per clk_core edge. Its Gray code changes one bit at
a time, and each bit crosses through a two-flop synchronizer. The spill
engine's release pointer jumps by a whole burst when a response arrives, and it
is published toward clk_core one word per clk_mesh edge in the same way. Both
published pointers are 10 bits, the word index and a wrap bit.

Watermark and stall
-------------------

Occupancy on the core side counts complete and partial words, from the packer's
own pointer, against the synchronized release pointer, and runs from 0 to 512
words. The release pointer arrives late, which can only overstate the
occupancy. The occupancy is taken from the pointer beside the window register
and registered before the compare, and ``retire_stall`` is a register too, so
the stall rises two edges after the window register. It is also asserted while
the core side is in reset or in a reset handshake.

The stall is held in two registers that load the same value on every edge.
The port has its own, ``retire_stall_n_q``, which holds the stall inverted.
The kit's scan flops have only an inverted output, so that output is the stall
itself and drives the port buffer with no other cell between, and the register
is placed by the port on the west edge. The second register,
``retire_stall_q``, holds the stall as it is and feeds ``STATUS.stall`` and the
spill engine's synchronizer, so the port register drives nothing else. Core
reset loads 1 into the stall and 0 into the port register, so the port reads
stalled from the third clk_core edge after ``rst_core_n`` falls, the first
edge of the domain reset.

After ``retire_stall`` rises, retirement still delivers records for up to three
cycles, and the block accepts them. From the cycle whose records take the
occupancy to the watermark, we count at most 12 cycles of records that can
still reach the ring: that cycle, eight more up to the stall register (edges 1
to 6 and both spare stages), and three from retirement. At the packer's sizing
of 36 bytes a cycle that is 432 bytes, 13.5 words, and the partial words at
either end bring it to 16 words. The programmed watermark is clamped in
hardware to 32 to 480 words. The upper clamp leaves 512 - 480 = 32 words, twice
the headroom, so no setting can overrun the ring. The lower clamp keeps at
least 32 words in the ring whenever the stall holds, which is more than one
burst. A burst also starts early while the stall is asserted (below), so a low
setting can never hold the stall with no burst to drain it. The reset value is
384 words.

Spill engine
------------

The spill engine reads one ring word per clk_mesh cycle and issues INCR bursts
of 32-byte beats into the memory ring. The memory ring's size is a power of two
from 4 KB to 1 GB, and its base is aligned to its size. The address of a burst
is the base plus its byte offset in the memory ring.

The engine keeps two pointers into the on-block ring. The fetch pointer drives
the reads. The release pointer advances by a burst's length when its OKAY
response arrives (responses come in order), and only the release pointer frees
ring space. A word stays in the ring until memory has accepted it.

It also keeps two offsets into the memory ring. The issue offset is internal
and advances by a burst's length when its address is issued. The committed
write offset advances only on an OKAY response and never moves back, and it is
what software reads as ``MEM_WRITE_OFFSET``. Software writes the read offset
(``MEM_READ_OFFSET``) as it consumes trace. Every byte between the read offset
and the committed write offset has been written, and equal offsets always mean
that the memory ring is empty.

The length of the next burst, in words, is the smallest of these:

- 16,
- the complete words in the on-block ring that have not been fetched,
- the words up to the next 512-byte boundary of the issue offset,
- the free words, where the free bytes are
  ``size - ((issue offset - read offset) mod size) - 32``.

One word is always left free. A full memory ring has its write offset one
word behind the read offset, and equal offsets never mean full. While the
length is 0 the engine waits. A burst starts when the words up to the boundary
are ready and free. It starts earlier, with the length above, while the flush
indication or ``retire_stall`` (both synchronized into clk_mesh) is raised.
Every burst ends at or before a 512-byte boundary, so a burst after a short one
realigns, and no burst crosses 4 KB or the end of the memory ring.

For example, take a 4 KB memory ring with the read offset at 0. Full bursts
fill it up to offset 3584. The next burst would reach the 4 KB boundary with 16
words, but only 15 are free (4096 - 3584 - 32 = 480 bytes). It waits, or under
a stall it is sent with 15 words, which leaves the issue offset at 4064 and the
ring full. When software moves the read offset to 32, one word is free and one
word is left to the boundary, and a one-word burst goes to offset 4064.

The burst length takes three register stages after each change of the issue
offset, so a new AW follows at most every four mesh cycles. AW runs ahead of
W, and up to eight bursts can be outstanding. W then carries one beat every
mesh cycle while the ring has data and the slave is ready. That is 32 bytes a
mesh cycle, or 24.01 bytes a core cycle at the 1.2 GHz grade. A response is registered before it
moves the committed write offset, and ``m_axi_bready`` drops for the mesh
cycle after each response so that the next offset is ready in its register. A
flush, a trace disable or a core reset never cuts a burst that has started.

Errors
------

An SLVERR or DECERR response sets the sticky ``STATUS.error`` and records the
failing burst's offset in ``ERROR_OFFSET`` and its response in ``ERROR_RESP``.
No new burst starts after the clk_mesh edge that follows the one that takes
the response. A burst started at either edge is sent and its response
collected, none of its words is released, and it is sent again after the
restart. The responses of the bursts already issued are collected,
and none of their words are released, even on OKAY. The fetch pointer then goes
back to the release pointer and the issue offset to the committed write offset,
which are both the start of the failing burst. Writing 1 to ``STATUS.error``
clears the error, and the spill restarts once the outstanding responses are in
and the pointers are rewound. The failing burst is sent again from its words,
which are still in the ring, and the bursts that followed it are sent again
too. The clear crosses to clk_mesh and the bit returns through the status
crossing, so ``STATUS.error`` can read 1 for tens of nanoseconds after the
write. A core reset clears the error state, ``ERROR_OFFSET`` and
``ERROR_RESP`` inside its handshake, and the registers read 0 from the core
reset on, also for an error response that arrives during the handshake.

While the spill is stopped nothing is released, so the on-block ring fills and
retirement stalls. No record is lost, however long software takes.

Last-branch record
------------------

The LBR keeps the latest ``LBR_DEPTH`` records uncompressed in flops, each with
source, target, type, thread and the 32-bit cycle count (128 bits). It takes
the records that the capture stage accepts, up to four a cycle at edge 1,
unless it is frozen by ``CTRL.lbr_freeze`` or by tracing being disabled.
Software reads it through a window of the control port, laid out in the
interface document, section LBR window, where entry 0 is the latest record.

Since release 2.0 the LBR is a circular buffer. A write pointer moves on by
the number of records taken in the cycle, 0 to 4, and the records are written
into the entries from the pointer on, oldest first, so that the order within
a cycle is that of the retire lanes (lane 0 is the oldest). Entry ``e`` sits
in bank ``e mod 4``. The taken records are compacted by age and rotated by
the pointer mod 4 onto four bank buses, so each record bit drives four
entries, one of each bank. Each entry has its own clock gate, open when a
record is written into it, so with four records a cycle four of the sixteen
entries get a clock edge. The valid bits are a bank of their own, whose gate
opens for a written record and for a core reset, frozen or not. The core
reset clears the valid bits and the pointer, and an entry that is not valid
reads 0.

A read of window entry ``k`` selects entry ``(pointer - 1 - k) mod
LBR_DEPTH``. The pointer moves every core cycle, so the selection is kept off
the clk_core to clk_cfg path into the control port's read data. On every
clk_core edge the LBR registers the selected index, from the pointer value
that the same edge writes, and on the next edge it registers the read word.
The index itself only picks the entry's valid bit. The word is picked by 80
one-hot selects (``read_select_q``), one for each word number and entry,
registered at the same edge from the same index and the word number, so no
decode sits in the read path. One select for each entry would do as well
logically, but it drives all 128 bits of its entry, and at the 1.2 GHz grade
its buffer tree cost more than the decode saved. A select per word drives at
most 32 bits. The control port looks the word up two
clk_cfg cycles after it takes the address, so the pipeline is full by then.
A read therefore returns the window as it stood one core cycle earlier than
in release 1.1, which software cannot tell apart, and a frozen LBR reads the
same in both. The proof ``make lbr-window-proof`` shows that the read word
equals release 1.1's one edge later for every sequence of records, freezes,
resets and reads.

``LBR_DEPTH`` is 16. It must be a power of two, because the pointer wraps at
the depth, so 8 and 16 are the depths the block accepts. The depth moves the
cell count more than any other parameter, so it was set after the first
synthesis, which ran at 12 with the shifting LBR of release 1.0. Placement of
that netlist (place-1) gave 41,470 cells without taps. The 2.0 figures are of
the synthesis of run signoff-5, with the area of its netlist at the
floorplan; the circular LBR needs no five-way select, and the register count
adds the pointer and the read registers.

.. list-table::
   :header-rows: 1
   :widths: 25 25 25 25

   * - LBR
     - Synthesized cells
     - Registers
     - Cell area (um2)
   * - shifting, depth 12 (1.0)
     - 37,221
     - 6,363
     - 5,233.6
   * - shifting, depth 16 (1.0)
     - 39,396
     - 6,879
     - 5,594.8
   * - circular, depth 16, with every clock gate (2.0)
     - 36,729
     - 6,922
     - 5,373.9

Control
-------

``btu_csr`` is an AXI4-Lite slave on clk_cfg that takes one transaction at a
time, with every output from a register. The register map is in the interface
document, section Registers. The core-side settings (enable, flush, freeze,
watermark and timeout) are clk_cfg registers that clk_core logic reads
directly, timed as one synchronous pair. The flush bit lasts one clk_cfg
cycle, which is two core cycles, so it is ANDed with ``cfg_phase`` to give the
packer a single pulse. In the other direction a discontinuity is a one-cycle
clk_core pulse, held in a clk_core flop until the next clk_cfg edge sets the
sticky ``STATUS.discontinuity``. ``LOST_WORDS`` is counted on the core side
and never cleared across the clock boundary. A write with any strobe bit set
saves the current count, and reads return the count less the saved value.

The spill settings (memory-ring base, size and read offset, the last
committed write offset, and the error clear) cross to clk_mesh through
``btu_cfg_bridge``, and the spill status (committed write offset, error, error
offset and response, and readiness) returns the same way. Each direction is a
request and acknowledge handshake that starts again as soon as the last one
ends, so each side keeps getting the other's current values. An error clear
rides in exactly one transfer. Settings start to cross only once a core reset
has armed them (section Resets of one domain alone).

The registers take the status only while the core side is settled, with no
handshake of either side running and its three cycles after one done. At
other times they hold its reset values, and they drop the first transfer after
the core side settles again, because it can have left the mesh side before
the handshake's clear. ``STATUS.mesh_ready`` is the last bit taken ANDed with
the core side's settled state, a clk_core register that clk_cfg reads as a
synchronous pair. It therefore reads 0 from the core reset on, and from the
moment the mesh side's clear request reaches the core side, which it does
while the mesh side is still in reset. The registers keep the committed write
offset only from transfers that report the mesh side ready, so after a mesh
reset they still hold the last committed offset. The spill engine takes its
settings from the second transfer after a mesh reset, because the first can
have left before the registers held that offset.

Clocks
------

.. list-table::
   :header-rows: 1
   :widths: 12 30 10 16 12 20

   * - Clock
     - Source
     - Period
     - Setup / hold uncertainty
     - Insertion target
     - Contents
   * - clk_core
     - port ``clk_core``
     - 0.833 ns
     - 28.3 / 8 ps
     - 350 ps
     - capture, compressor, stacks, packer, ring writes, LBR, stall
   * - clk_cfg
     - ``btu_clock_divider``
     - 1.666 ns
     - 56.6 / 8 ps
     - 420 ps
     - AXI4-Lite, registers
   * - clk_mesh
     - port ``clk_mesh``
     - 1.110 ns
     - 37.5 / 8 ps
     - 350 ps
     - ring reads, spill engine, fill pipeline

The periods are the 1.2 GHz grade's. Both are rounded down to the
picosecond, so that the drain stays above 24 bytes a core cycle (section
Speed grades). The uncertainties are 3% of the 1.06 GHz periods and stay as
they were, 3.4% of the new periods.

clk_cfg is a divide-by-2 of clk_core made by gating. A clk_core register, the
divider enable, toggles every core cycle and enables an ICG cell
(``ICGx1_ASAP7_75t_L`` behind the wrapper ``btu_clock_gate``) whose output is
clk_cfg. Its rising edges are clk_core edges after the gate. The two domains
are therefore synchronous, and paths between them are timed both ways with one
core period. The constraints define clk_cfg as a generated clock on the gate's
output with ``-edges {1 2 5}``, whose high phase is one core half-period. The
core and cfg trees are balanced as one. The cfg sinks aim at the core
insertion, and the 70 ps more that the clk_cfg target allows is spare for the
gate.

The divider enable is cleared by the core reset. clk_cfg stops while the core
domain is in reset, and its first edge comes two core edges after the core
reset ends. Which core edges carry a clk_cfg edge depends on when the reset
ends, and a scan shift can leave either phase. The block gives the phase at its
boundary. The output ``cfg_phase`` equals the divider enable, high in each
core cycle that ends in a clk_cfg edge. It comes from a copy of the enable
register (``phase_n_q``, holding the phase inverted) placed at its pin,
because at the 1.2 GHz grade the port leaves only 285 ps inside the block. The AXI4-Lite master's clock controller
gates its own clk_core with it, and both sides of the port then see the same
clk_cfg edges. The test enable of the gate is ``scan_mode``, which holds the
gate open in test mode.

clk_mesh is asynchronous to both. Every crossing has a two-flop synchronizer
(``btu_sync``) or a handshake, and its paths are bounded by a maximum delay
that ignores clock latency and are excluded from hold checks.

Skew within each domain is at most 80 ps, apart from scheduled useful-skew
offsets of at most 100 ps each. Each offset is listed with its endpoints and
the slack it bought, and rechecked for hold at FF.

The schedule follows from the slack on both sides of each register. One
clk_core group ends some of the slowest paths of the block while the paths
that leave it have slack to spare: the compressor lanes' ``delta_mode_q``
registers, which take the cycle delta from ``rec_cycle`` and feed the header
and packet length of the next stage. The clock-tree stage puts their clock
pins behind a chain of two buffers on their leaf net, about 45 ps at SS
(run s8-int3 at the tree stage: +49.6 ps in, +4.8 ps without the offset,
+245.7 ps out). Hold repair then covers the incoming short paths.

Up to release 2.0 the two return-stack macros were a second group, delayed
by about 90 ps, because their write data, address and enable came from the
capture registers through the push logic. With the pending push (section
Pipeline) only their enable still does, and ``make tree-clock-checks`` at
the tree stage of the first 1.2 GHz build gave the stacks +145.8 and
+87.3 ps into their inputs and +149.7 and +152.9 ps out of their reads
without any offset, against +57.3 and +61.6 ps out with the old chain. The
stacks therefore take the tree's own arrival. No clk_cfg or clk_mesh register
comes within 60 ps of its period, so those clocks have no offset.

``make skew-schedule`` measures the schedule on the routed layout after
extraction and writes it to ``signoff/skew_schedule.tsv``, one line per
delayed clock pin. An offset is the delay from the input of the pin's chain
to the pin, each taken midway between its early and late arrival, and it is
measured at each corner in a session of its own. The delayed edge captures
the incoming paths later and launches the outgoing ones later, so without
the offset the slack in would be smaller by the offset and the slack out
larger by as much.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Column
     - Content
   * - ``clock``, ``pin``
     - the clock and the delayed clock pin
   * - ``offset_ss_ps``, ``offset_ff_ps``
     - the offset at SS and at FF
   * - ``ss_setup_in_ps``
     - the worst setup slack into the pin's register or macro at SS
   * - ``ss_setup_in_no_offset_ps``
     - the same less the SS offset
   * - ``ss_setup_out_ps``
     - the worst setup slack out of the register or macro at SS
   * - ``ss_setup_out_no_offset_ps``
     - the same plus the SS offset
   * - ``ff_hold_slack_ps``
     - the worst hold slack into the register or macro at FF

For example, the offset of 84.4 ps on the second return stack raises its
slack in from -53.8 to +30.6 ps and lowers its slack out from +130.0 to
+45.6 ps. An offset overshoots when the slack out ends below the slack in,
and the schedule then fails, as it does on a negative hold slack. The clock
report reads the offset of its own corner and counts each scheduled pin at
its arrival less that offset when it measures skew.

Cells are LVT by default.
RVT is allowed, and SLVT is used only on paths that need it, on at most 25% of
the cells.

Speed grades
------------

The same RTL and layout serve two grades. The 1.2 GHz grade of release 3.0
is the default build and the one signed off. The 1.06 GHz grade of release
2.0 is timed on the same layout by the sign-off's timing checks, and can be
built from the same sources with ``make grade GRADE=1.06``.

.. list-table::
   :header-rows: 1
   :widths: 16 14 14 14 22 20

   * - Grade
     - clk_core
     - clk_cfg
     - clk_mesh
     - Drain
     - Setup goal at SS
   * - 1.2 (default)
     - 0.833 ns
     - 1.666 ns
     - 1.110 ns
     - 24.01 bytes a core cycle
     - +30 ps
   * - 1.06
     - 0.943 ns
     - 1.886 ns
     - 1.250 ns
     - 24.15 bytes a core cycle
     - met

The mesh moves with the core, so that the spill still drains more than the
24 bytes a core cycle above which retirement may stall. At 1.111 ns the drain
would be 23.99 bytes, so both periods are rounded down to the picosecond.

The neighbours' wires do not get faster with the core, so the external delays
stay as they are in picoseconds and the block keeps less of each cycle. The
time left inside the block is the period less the external delay and the
setup uncertainty, counted from the mean clock arrival at the port
registers.

.. list-table::
   :header-rows: 1
   :widths: 30 14 16 20 20

   * - Ports
     - Clock
     - External delay
     - Inside, 1.2 GHz grade
     - Inside, 1.06 GHz grade
   * - retire bus in
     - clk_core
     - 425 ps
     - 380 ps
     - 490 ps
   * - ``retire_stall``, ``cfg_phase`` out
     - clk_core
     - 520 ps
     - 285 ps
     - 395 ps
   * - fill bus, each edge
     - clk_mesh
     - 500 ps
     - 572 ps
     - 712 ps
   * - AXI4 master out
     - clk_mesh
     - 625 ps
     - 447 ps
     - 587 ps
   * - AXI4 master in
     - clk_mesh
     - 560 ps
     - 512 ps
     - 652 ps
   * - AXI4-Lite, each way
     - clk_cfg
     - 850 ps
     - 759 ps
     - 979 ps

Synchronizers at the grade
~~~~~~~~~~~~~~~~~~~~~~~~~~

Every crossing ends on a two-flop synchronizer (``btu_sync``, and
``btu_reset_sync`` for the resets). The first stage has what is left of the
capture clock's period to resolve: the period less its own clock-to-output,
the wire and the second stage's setup. ``make sync-resolution`` takes this
as the setup slack from each of the 44 first stages to its second stage at
SS in the functional mode, with the sign-off's extracted parasitics, its 5%
derate and the setup uncertainty, so each figure is a lower bound. It fails
any first stage under 664.3 ps. The placement puts each first stage beside
its second stage, and the clock tree clocks both from one net, so that a
pair loses no time to wire or skew. In run signoff-13:

.. list-table::
   :header-rows: 1
   :widths: 14 50 18 18

   * - Capture clock
     - Synchronizers
     - Least resolution time
     - Launch clock
   * - clk_core
     - ring control's release pointer (10), lost words (10) and handshakes
       (2)
     - 689.6 ps
     - clk_mesh
   * - clk_core
     - the core reset: asynchronous chain, sampling stage
     - 697.5 ps, 690.0 ps
     - the pin
   * - clk_mesh
     - spill's write pointer (10) and control (4), the settings request and
       status acknowledge
     - 956.8 ps
     - clk_core
   * - clk_mesh
     - the mesh reset: asynchronous chain, sampling stage
     - 969.5 ps, 957.5 ps
     - the pin
   * - clk_cfg
     - the settings acknowledge and status request
     - 1,500.7 ps
     - clk_mesh

The mean time between failures of one first stage is
MTBF = exp(t_r / tau) / (T_w f_c f_d), with t_r its resolution time, f_c the
capture clock and f_d the rate at which its input changes. We take f_d as the
launch clock's frequency, which bounds a Gray pointer that steps once a
launch cycle and every handshake, and add the failure rates of the 40 data
synchronizers' first stages. The kit gives no resolution time constant tau or window T_w for its
flops, so the figures below take T_w = 20 ps and three values of tau:

.. list-table::
   :header-rows: 1
   :widths: 16 28 28 28

   * - tau
     - worst clk_core stage
     - worst clk_mesh stage
     - whole block
   * - 10 ps
     - 1.3e15 years
     - 5.2e26 years
     - 7.1e13 years
   * - 15 ps
     - 1.4e5 years
     - 7.4e12 years
     - 6.9e3 years
   * - 20 ps
     - 1.4 years
     - 8.8e5 years
     - 0.07 years

A circuit simulation of the kit's flops at SS 0.63 V 100 C (``make
metastability``, tests/metastability, one run of about an hour) measured
tau 11.9 ps and T_w 4.8 ps for the scan flop ``SDFHx1_ASAP7_75t_L`` of the
data synchronizers (slope over the deepest decade; 11.5 ps by the whole fit)
and 15.8 ps for the reset synchronizers' ``DFFASRHQNx1_ASAP7_75t_L``. With
those figures and the resolution times of run signoff-13, the 40 data
synchronizers give 9.0e10 years for the worst clk_core stage and 4.7e9 years
for the block. The reset
synchronizers change only at a reset and are left out. The measurement
rests on the kit's transistor models, without mismatch, noise or supply
droop.

The core side decides the block's figure, since it has 1.2 GHz to capture
with and 900 MHz of data. The result turns on tau: at 10 to 15 ps two
stages are enough by far, at 20 ps they are not. At the 1.06 GHz grade the
core side has about 110 ps more, a factor of exp(110 / tau) in its MTBF.

Clock gates
-----------

Since release 2.0 every register bank of eight bits or more whose load is not
always on has a clock gate, the kit's ``ICGx1_ASAP7_75t_L`` behind
``btu_clock_gate``, one for each enable and clock. A bank's enable is the OR
of every condition under which the RTL assigns it: writes, synchronous
resets, clears, flush, discontinuity, error rewinds and handshake clears.
Reset comes first, and freeze or any other hold never masks it. The same
signal opens the gate and loads the bank, so a bank holds exactly what it
would hold without its gate. Each bank has an RTL assertion, named
``<bank>_gate_open``, that its gate is open in every cycle in which its next
value differs from the value it holds. The testbench runs every assertion,
and ``make assertion-proofs`` proves each one.

The test enable of every gate is ``scan_en``, so a shift clocks every flop
and a capture cycle keeps the functional enables. The divider keeps its own
gate, whose test enable is ``scan_mode``. The capture registers stay
ungated: they load every cycle, and their paths hold the smallest hold
margin of the block. The fill pipeline has no valid signal and stays
ungated, and so do the compressor's lanes, the packer's edge-3 registers
other than the lane bytes, the ring pointers and the AXI4 write address and
response paths, which load every cycle by construction.

A gate sees the clock earlier than its registers by the delay of the tree
below it, and it needs about 40 ps of enable setup at SS. Gates are placed
at the centre of their registers, and the enable paths are reported as a
class of their own in every stage report. A macro clock pin hangs below its
own gate only, never below a register bank's (see Macro clock gates).

The table gives each gate with its bank, its width, the conditions of its
enable and the share of core, configuration or mesh cycles in which it was
open on the workload run (the share of time the enable is high, from the power breakdown of run
signoff-5; trial power-2d of record power-1 gave the same shares).

.. list-table::
   :header-rows: 1
   :widths: 30 5 23 7 9 18 8

   * - Gate
     - Count
     - Bank
     - Bits
     - Clock
     - Enable (OR of)
     - Open (%)
   * - ``u_lbr.g_entry[i].u_entry_gate``
     - 16
     - entry ``i`` of the LBR
     - 128
     - clk_core
     - a record is written into the entry
     - 23.9
   * - ``u_lbr.u_valid_gate``
     - 1
     - LBR valid bits
     - 16
     - clk_core
     - core reset, any record taken
     - 95.5
   * - ``u_packer.g_lane[i].g_byte[i].u_lane_byte_gate``
     - 36
     - byte ``j`` of lane ``l``'s packet bytes
     - 8
     - clk_core
     - the lane's packet has byte ``j``
     - 0.0 to 95.5
   * - ``u_packer.g_window[i].u_window_gate``
     - 64
     - window byte ``i``
     - 8
     - clk_core
     - a packet byte or a pad byte is placed at ``i``
     - 32.8
   * - ``u_compressor.g_last_target[i].u_last_target_gate``
     - 2
     - last target of thread ``t``
     - 46
     - clk_core
     - a valid record of thread ``t``
     - 89.6 to 89.7
   * - ``u_compressor.u_reference_gate``
     - 1
     - cycle reference and pending discontinuity
     - 17
     - clk_core
     - core reset, discontinuity, any valid record
     - 95.5
   * - ``u_compressor.g_stack[i].u_return_stack.u_pointer_gate``
     - 2
     - return-stack pointer and depth of thread ``t``
     - 11
     - clk_core
     - core reset, discontinuity, push, a pop at a depth above 0
     - 47.6 to 48.2
   * - ``u_compressor.g_stack[i].u_return_stack.u_pending_gate``
     - 2
     - pending return address and entry of thread ``t``
     - 51
     - clk_core
     - push
     - not measured
   * - ``u_ring_ctrl.u_write_published_gate``
     - 1
     - published write pointer, binary and Gray
     - 20
     - clk_core
     - handshake clear, publish step
     - 65.7
   * - ``u_ring_ctrl.u_idle_gate``
     - 1
     - idle count
     - 16
     - clk_core
     - core reset, not counting, timeout request, count below TIMEOUT and not all ones
     - 100.0
   * - ``u_csr.u_write_address_gate``
     - 1
     - write address
     - 10
     - clk_cfg
     - AW handshake
     - 6.7
   * - ``u_csr.u_write_data_gate``
     - 1
     - write data and strobes
     - 36
     - clk_cfg
     - W handshake
     - 6.7
   * - ``u_csr.u_read_address_gate``
     - 1
     - read address
     - 10
     - clk_cfg
     - AR handshake
     - 8.2
   * - ``u_csr.u_watermark_gate``
     - 1
     - ``WATERMARK``
     - 9
     - clk_cfg
     - cfg_reset, register write
     - 0.1
   * - ``u_csr.u_timeout_gate``
     - 1
     - ``TIMEOUT``
     - 16
     - clk_cfg
     - cfg_reset, register write
     - 0.1
   * - ``u_csr.u_mem_base_low_gate``
     - 1
     - ``MEM_BASE_LO``
     - 20
     - clk_cfg
     - cfg_reset, register write
     - 0.1
   * - ``u_csr.u_mem_base_high_gate``
     - 1
     - ``MEM_BASE_HI``
     - 16
     - clk_cfg
     - cfg_reset, register write
     - 0.1
   * - ``u_csr.u_mem_read_offset_gate``
     - 1
     - ``MEM_READ_OFFSET``
     - 27
     - clk_cfg
     - cfg_reset, register write
     - 6.8
   * - ``u_csr.u_lost_words_base_gate``
     - 1
     - saved ``LOST_WORDS`` count
     - 32
     - clk_cfg
     - cfg_reset, a write with any strobe
     - 0.0
   * - ``u_csr.u_mem_write_offset_gate``
     - 1
     - committed write offset
     - 32
     - clk_cfg
     - cfg_reset, a transfer from a ready mesh side
     - 99.8
   * - ``u_csr.u_rdata_gate``
     - 1
     - read data
     - 32
     - clk_cfg
     - cfg_reset, read lookup
     - 8.5
   * - ``u_cfg_bridge.u_hold_settings_gate``
     - 1
     - settings held for the crossing
     - 92
     - clk_cfg
     - a settings transfer starts, outside cfg_reset
     - 12.5
   * - ``u_cfg_bridge.u_cfg_status_gate``
     - 1
     - status taken from the crossing
     - 54
     - clk_cfg
     - cfg_reset, a status transfer taken
     - 12.5
   * - ``u_cfg_bridge.u_mesh_settings_gate``
     - 1
     - settings taken from the crossing
     - 91
     - clk_mesh
     - a settings transfer taken, outside the mesh reset
     - 8.3
   * - ``u_cfg_bridge.u_hold_status_gate``
     - 1
     - status held for the crossing
     - 54
     - clk_mesh
     - a status transfer starts, outside the mesh reset
     - 8.3
   * - ``u_spill.u_mesh_lost_gate``
     - 1
     - lost-word count of the mesh side
     - 10
     - clk_mesh
     - mesh reset, serve clear
     - 0.1
   * - ``u_spill.u_published_gate``
     - 1
     - published release pointer, binary and Gray
     - 20
     - clk_mesh
     - handshake clear, publish step
     - 87.0
   * - ``u_spill.u_awlen_gate``
     - 1
     - burst length
     - 8
     - clk_mesh
     - mesh reset, burst start
     - 5.5
   * - ``u_spill.u_burst_gate``
     - 1
     - burst address and last-beat words
     - 80
     - clk_mesh
     - burst start
     - 5.5
   * - ``u_spill.u_beat_gate``
     - 1
     - beat count and fetch state
     - 8
     - clk_mesh
     - mesh reset, ring read
     - 87.1
   * - ``u_spill.u_wdata_gate``
     - 1
     - W data
     - 256
     - clk_mesh
     - the W register is free
     - 100.0
   * - ``u_spill.g_skid[i].u_skid_gate``
     - 2
     - skid entry ``s``
     - 257
     - clk_mesh
     - a push into entry ``s``
     - 0.0
   * - ``u_spill.u_issue_word_gate``
     - 1
     - issue word pointer
     - 10
     - clk_mesh
     - mesh reset, serve clear, rewind, burst start
     - 5.5
   * - ``u_spill.u_fetch_gate``
     - 1
     - fetch pointer
     - 10
     - clk_mesh
     - mesh reset, serve clear, rewind, ring read
     - 87.1
   * - ``u_spill.u_release_gate``
     - 1
     - release pointer
     - 10
     - clk_mesh
     - mesh reset, serve clear, release
     - 5.5
   * - ``u_spill.u_issue_offset_gate``
     - 1
     - issue offset
     - 25
     - clk_mesh
     - mesh reset, serve clear, reload, rewind, burst start
     - 5.5
   * - ``u_spill.u_write_offset_gate``
     - 1
     - write offset
     - 25
     - clk_mesh
     - mesh reset, serve clear, reload, release
     - 5.5
   * - ``u_spill.u_error_offset_gate``
     - 1
     - error offset and response
     - 27
     - clk_mesh
     - mesh reset, serve clear, error response
     - 0.1

Macro clock gates
~~~~~~~~~~~~~~~~~

Each macro clock pin has a gate of its own, opened by the enable that the
macro reads, so a macro that is neither written nor read in a cycle takes no
clock edge. The gate is the kit's ``ICGx8DC_ASAP7_75t_L`` behind
``btu_macro_clock_gate``. A macro clock pin loads its driver with about
25 fF, which the smallest gate would drive with about 290 ps of slew and
144 ps of delay at SS, so the large gate (about 44 ps and 37 ps) stands at
the pin where a leaf buffer of the tree would otherwise be, and the pin keeps
a leaf's arrival. Its test enable is ``scan_en``, as for the register banks.

.. list-table::
   :header-rows: 1
   :widths: 34 6 20 9 23 8

   * - Gate
     - Count
     - Macro pin
     - Clock
     - Enable
     - Open (%)
   * - ``u_ring.g_bank[b].g_macro[m].u_ram.u_wclk_gate``
     - 16
     - ``wclk`` of ring macro ``m`` of bank ``b``
     - clk_core
     - the macro's write enable, also its ``wen_in``: the bank writes and
       one of the macro's eight byte enables is set
     - 21.5 to 22.0
   * - ``u_ring.g_bank[b].g_macro[m].u_ram.u_rclk_gate``
     - 16
     - ``rclk`` of ring macro ``m`` of bank ``b``
     - clk_mesh
     - the bank's read, also the macro's ``ren_in``
     - 21.8
   * - ``u_compressor.g_stack[t].u_return_stack.u_stack_ram.u_clk_gate``
     - 2
     - ``clk`` of thread ``t``'s return stack
     - clk_core
     - a pending push, or a pop at a depth above 0, also the stack's
       ``ce_in``
     - 47.6 to 48.1

The shares are those of the workload run in trial gates-a (record
power-2), read from the sign-off's activity of the gated netlist.

The packer registers one write enable for each of the sixteen ring macros.
A macro whose eight byte enables are all low in a cycle is therefore not
written, and it holds what it would have held with a write under an empty
mask. A bank that is not read keeps its read data, and the bank of the last
read still selects the output.

The return stacks' clocks run about 90 ps late by the skew schedule, which was
set for their address and write data. Those now start at the pending
registers, so the late edge serves only the enable. The gate is the last stage
of the stack's delay chain, so it samples ``ce_in`` at the late edge, and the
schedule gives its enable slack. A stack whose enable missed the gate's setup
after the clock tree would stay ungated and be named, with its path, in the
list of ungated macro clock pins (``signoff/ungated_macro_clock_pins.tsv``).
No pin is listed.

Each macro gate has an RTL assertion (``wclk_gate_open``, ``rclk_gate_open``
and ``clk_gate_open``) that it is open at every edge at which its macro's
enable is high. The gate and the macro read one signal in the RTL, so the
clock report also checks the final netlist: every macro clock pin has
exactly its own gate between it and the clock port, and each gate's enable
pin and its macro's enable pin are driven from the same net through buffers
alone. Placement leaves those enable nets as synthesis wrote them, so that
repair cannot split them with inverter pairs.

The power figures rest on the kit's macro views, which charge 1.345 pJ on
every edge of each clock pin whatever the enables. A production memory draws
less clock power while its enable is low, so on silicon a memory clock gate
saves less than these figures show.

Modes and scan
--------------

.. list-table::
   :header-rows: 1
   :widths: 12 38 25 25

   * - Mode
     - Constraints
     - Clocks
     - Held by case analysis
   * - func
     - ``constraints/knapweed_btu_func.sdc``
     - as above
     - ``scan_mode`` 0, ``scan_en`` 0
   * - shift
     - ``constraints/knapweed_btu_shift.sdc``
     - all 10 ns, uncertainty 300 / 8 ps
     - ``scan_mode`` 1

In shift mode the divider's gate is held open by its test enable, so clk_cfg
follows clk_core at the scan clock. The gates of the register banks take
``scan_en`` as their test enable, so every flop gets the shift clock, and in
the capture cycle each bank loads under its own enable. The flops are scan flops (``SDFHx*``),
which have no asynchronous reset. The logic uses synchronous resets taken
from each domain's reset synchronizer. The exceptions are the reset
synchronizers' asynchronous chains, the five AXI4-Lite handshake registers
and the three AXI4 port registers (section Resets), which have asynchronous
clears and stay off the chains. There are eight
chains (``scan_in[7:0]`` to ``scan_out[7:0]``). Each chain stays within one
clock domain, is stitched by placement after a first global placement, and
never ends on the first stage of a synchronizer. In the RTL ``scan_in`` is
read by nothing and ``scan_out`` is tied to 0 until the chains are
stitched.

In shift mode ``scan_en`` is not held. The tester changes it between the
shift cycles and the capture cycle, so it is timed from its port with the
shift budget (425 ps input delay) on each of the three clocks, and both the
shift paths and the capture paths are timed at 10 ns. ``scan_en`` reaches the
flops through a buffer tree that placement builds, a buffer for each chain
and a leaf buffer for every 24 flops. It must settle within one shift cycle,
and no multicycle path is allowed for it.

Resets
------

.. list-table::
   :header-rows: 1
   :widths: 14 16 50 20

   * - Port
     - Domains
     - What it resets
     - Minimum low time
   * - ``rst_core_n``
     - clk_core, clk_cfg
     - capture, compressor, stacks, packer, ring write side, LBR, registers,
       divider
     - 8 clk_core cycles
   * - ``rst_mesh_n``
     - clk_mesh
     - spill engine, ring read side, AXI4 port
     - 8 clk_mesh cycles

Each reset pin is sampled in its domain by two plain flops (``btu_reset_sync``),
whose output is the domain reset, ``core_reset`` or ``mesh_reset``. It is an
ordinary register output, so every flop that uses it, which is every other
flop, sees it on the same clock edge and is reset on the next one. It rises
two clock edges after the pin falls and falls two edges after the pin rises,
one edge later for either when the pin changes too close to the first edge.
The cfg domain uses ``cfg_reset``, which is ``core_reset`` delayed by three
more clk_core registers, so that clk_cfg flops see it on their first edge
after the divider restarts.

A few outputs must go low as soon as the pin falls. Each reset synchronizer
therefore also has an asynchronous chain, two flops that the pin sets at once
and that release on the same edge as the domain reset. The core reset's chain
clears the AXI4-Lite handshake registers (``s_axil_awready``,
``s_axil_wready``, ``s_axil_arready``, ``s_axil_bvalid`` and
``s_axil_rvalid``), because clk_cfg stops while the core side is in reset.
``cfg_reset`` also clears them synchronously, and the readies rise at the
first clk_cfg edge after it falls. The mesh reset's chain clears the port
registers of ``m_axi_awvalid``, ``m_axi_wvalid`` and ``m_axi_bready``, so that
all three are low from the fall of ``rst_mesh_n``, as AXI4 asks of a master in
reset. Each of these three loads the same value as the register that the
spill engine reads, and drives only its port, so no clocked logic samples a
signal that changes between edges. The fill pipeline has no reset.

The logic itself would need fewer cycles. A reset seen by two sampling edges
holds the domain reset for two edges after release, and every pipeline stage
clears on one edge of a synchronous reset. The longest
chain is ``cfg_reset``, which outlasts ``core_reset`` by three core cycles and
so covers the first clk_cfg edge, two core edges after release. We specify
eight cycles of each reset's own clock, which leaves margin over these five
core edges, and the resets are tested at that length. The handshake that
follows a reset of one domain alone is not covered by the reset. It runs after
release, with ``retire_stall`` asserted.

Resets of one domain alone
~~~~~~~~~~~~~~~~~~~~~~~~~~

A reset of one domain alone empties the ring in both domains through a reset
handshake, marks a discontinuity in the trace and counts the words lost. The
published pointers and their synchronizer flops have no reset, because a reset
would change several Gray bits at once. Each published pointer is cleared only
inside the handshake, while the other side is not using it. The side that
acknowledges clears its own published pointer at the edge that raises the
acknowledge, and the side that requests clears its own when it sees the
acknowledge. The synchronizer flops then follow the cleared pointers during
the three cycles that each side waits after the handshake.

A core reset alone (``rst_core_n`` pulsed while clk_mesh runs) goes in this
order:

1. The core and cfg logic and the registers reset. The core side holds
   ``retire_stall`` asserted and writes nothing into the ring. A ring write
   already registered when the reset reaches the packer, at the third
   clk_core edge after ``rst_core_n`` falls, still takes place. A word that
   the writes complete by the second edge can still be published and counts
   in ``LOST_WORDS`` unless it is sent, and a word completed later is neither
   published nor counted. Once it sees
   the mesh side's acknowledge low, which it normally is, it raises its clear
   request, a level that crosses into clk_mesh. It does so already in the
   reset, so that the mesh side stops starting bursts early. A request never
   starts against an acknowledge that is still high, which would end it at
   once.
2. The mesh side stops starting bursts and reports not ready. Every burst that
   has started is sent in full and its response collected. The ring words it
   sends cannot be overwritten, because the core side writes nothing.
3. The mesh side clears its fetch and release pointers, its published release
   pointer, its error state with ``ERROR_OFFSET`` and ``ERROR_RESP``, and the
   issue and committed write offsets (to 0, matching the reset value of
   ``MEM_READ_OFFSET``). It loads the count of complete words it had seen
   published and that were not released into a register that changes at no
   other time, and raises its acknowledge on the same edge.
4. One edge after the core side first sees the acknowledge, every bit of the
   count has crossed, and it takes the count as pending. It clears its
   published write pointer and drops its request, and the mesh side drops its
   acknowledge when the request falls.
5. The core side waits 12 core cycles after it sees the acknowledge fall. It
   then adds the pending count to ``LOST_WORDS``, unless a mesh request has
   reached it since the core reset or the reset began with the settings key
   not armed (below), and waits three more cycles before it marks a
   discontinuity. It releases the stall at the next edge, which ends the
   stall's last cycle, unless a mesh request reaches it in that cycle (the
   interface document, section Stream in memory, gives what such a mesh reset
   writes). The mesh side waits three of its own cycles before it uses the
   synchronized pointer again, and three more before it starts a burst, so
   that the burst length, which takes three register stages from that
   pointer, comes from the cleared pointer.

A mesh request reaches the core side within nine core cycles of the fall of
``rst_mesh_n`` (four clk_mesh and three clk_core cycles at most, 6.9 ns). The
12 cycles of step 5 therefore cover a mesh reset whose pin falls before the
core side sees the acknowledge fall, and up to two core cycles after it. With
no burst outstanding, a core reset alone releases the stall at e1 + 23 or
e1 + 24, by the phase of clk_mesh (e1 as the interface document defines it,
section AXI4-Lite slave).

A mesh reset alone (``rst_mesh_n`` pulsed while clk_core runs) goes in this
order:

1. The spill engine and the ring read side reset, and the AXI4 port goes idle.
   ``rst_mesh_n`` is also the port's ARESETn, shared with the mesh stop, so
   both sides abandon any transaction as AXI4 defines.
2. At the first edge of its domain reset, the third clk_mesh edge after the
   pin falls, the mesh side raises its clear request, once it sees the core
   side's acknowledge low, and it starts no burst. The core side stalls while
   the mesh side is still in reset.
3. The core side asserts ``retire_stall`` and stops writing into the ring. It
   adds its occupancy (the complete and partial words that its synchronized
   release pointer does not yet show as released) to ``LOST_WORDS``, clears
   its published write pointer and acknowledges. The packer's pointer goes to
   0, and packets still in the pipeline are dropped. Two edges after the
   acknowledge the packer writes ring words 0 and 1 as pad and holds its
   pointer at byte 64, so that the new stream begins with two words of pad
   (the interface document, section Stream in memory, gives the rule that a
   decoder follows).
4. On the acknowledge the mesh side clears its published release pointer and
   drops its request. The core side drops its acknowledge when the request
   falls.
5. Each side waits three of its own cycles. The core side marks a
   discontinuity and releases the stall. The mesh side loads the memory-ring
   base, size and read offset and the last committed write offset from the
   second settings transfer after the reset (section Control). Only then does
   it report ready and start bursts, so the memory-ring offsets agree across
   the reset, and its first burst sends the two pad words at the last
   committed write offset.

When both resets are asserted together everything clears, both handshakes run
after release with nothing to send or count, and ``LOST_WORDS`` stays 0. A
side counts no words while it is itself in a handshake, so a reset of one
domain during the other's handshake adds nothing either.

At power-up every flop holds a random value until its domain is reset, and
the two resets may come in either order. A side therefore never takes a
handshake from a stale acknowledge (step 1), the mesh side counts lost words
only once it has loaded its settings since its own reset, and the core side
ignores an occupancy above the ring's 513 words, which only a release pointer
published by a mesh side that was never reset can give. The settings do not
cross to the mesh side at all until a core reset has armed them. A 16-bit key
register holds the arming: each edge of the core reset writes an opening
value into it, and the first edge after four more reset edges that saw that
value turns it into the key. A random state drives the domain reset for two
edges at most, so it arms only when it already holds the key or the opening
value, about once in 60,000 power-ups. Until then the mesh side, which starts
bursts only with loaded settings, sends nothing, so no burst leaves before the
core side has been reset. A mesh side whose random state equals that of a
running, configured one cannot be told apart from one by any logic, and it
can report a count to the first core reset. That reset began with the key not
armed, which a register beside the key records for each core reset, so the
core side drops the count, since nothing can have been traced before it. Only a state that already holds the key or the opening value can
still give such a count. In run resets-2, 200 random power-ups in each order
and 200 in which the bench also set a configured mesh side's registers
(``make powerup-random``) gave none.

Records that retire while a reset or a handshake runs are not traced and do not
enter the LBR. The discontinuity packet that follows tells the decoder.
``LOST_WORDS`` is not exact. After a mesh reset it includes the partial word
and can overstate by up to eight bursts (128 words), because released words
reach the core side one word per mesh cycle while responses can release a
burst every other mesh cycle. After a core reset it leaves out the partial word
and complete words that had not yet crossed to the mesh side. The rules that
verification checks are in the interface document, section Requests that meet.

Floorplan
---------

The core is a rectangle of 1.2:1 width to height at a starting utilization of
52%. The floorplan script adds the cell area of the synthesized netlist to the
macro area, 4,630.5 um2 (sixteen ring macros of 8.36 x 33.6 um and two stack
macros of 6.08 x 11.2 um), and divides by 0.52. It rounds the height to a row
count of the form 8k + 4, so that macros flush with the north and the south
core edge both have their M4 pins on M4 tracks, and the width to whole sites.

With ``LBR_DEPTH`` at 16 the cells take 5,594.8 um2. The target area is then
(5,594.8 + 4,630.5) / 0.52 = 19,664 um2, and a height of sqrt(19,664 / 1.2) =
128.0 um rounds to 476 rows of 0.27 um. The core is 154.224 x 128.520 um (476
rows of 2,856 sites), 51.6% utilized at the floorplan, and a margin of eight
rows (2.16 um) on each side gives a die of 158.544 x 132.840 um. These figures
are from the placement run place-2 at commit dbb9240, which met setup at SS on
every clock (WNS +47.3 ps on clk_core, +115.1 ps on clk_cfg and +235.0 ps on
clk_mesh). The RTL was frozen at commit 8ee4517, after the first whole
sign-off of the routed block (run signoff-1), so this outline is final. After
the freeze an RTL change needs a reason from a report, a review or a failing
test.

::

           x=0             x~38                                x~141     x~159
           +---------------+-----------------------------------+---------+
   north   | s_axil_*,     | 4 pairs: bank 0 | channel | bank 2 |         |
   band    | cfg_phase     |          R180               MX     | m_axi_* |
           +---------------+-----------------------------------+         |
   middle  | clk_core      | standard cells                    |clk_mesh |
           | fill_in --------------- M4 and M6 ----------------------> fill_out
           +---------------+-----------------------------------+         |
   south   | return stacks | 4 pairs: bank 1 | channel | bank 3 | m_axi_* |
   band    | rst_*, scan_* |          MY                 R0     |         |
           +---------------+-----------------------------------+---------+

The ring macros have all their signal pins on one edge on M4 and obstruct M1
to M4. They stand in two bands of four pairs, flush with the north and south
core edges. The two macros of a pair face each other across a pin channel of
8.208 um, which lets the 210 signal pins of both leave on M3, M5 and M7 at 80%
of the tracks. The channels are placement blockages. Pair ``m`` holds macro
``m`` (bytes ``8m`` to ``8m+7`` of the word) of two banks. Banks 0 and 2, which
both take window bytes 0 to 31, stand in the north band, and banks 1 and 3,
which take bytes 32 to 63, in the south band. Each write-data bit therefore
reaches two facing pins across one channel, and a byte enable reaches the
eight mask pins of its macro by wiring alone. Read data goes through the 4:1
bank mux to the spill engine. With halos of 1.08 um between the pairs, each
band runs from x = 38.1 um to 141.0 um, about 103 um, which leaves an east
strip wide enough for rows with taps.

Each macro is oriented so that its signal pins face the channel and its clock
pins, near one end of the pin edge, face the middle region. That gives MY
(bank 1) and R0 (bank 3) in the south band and R180 (bank 0) and MX (bank 2)
in the north band, and keeps the clock stubs short for the clock-pin slew
limit of 60 ps at TT. The two return-stack macros sit one above the other in the south-west
corner, oriented MY so that their pins face east toward the compressor.

The write-side wires run upright on M5 and M7. The fill bus pins sit in the
middle region, with bit ``i`` on the same track at both edges, alternately on
M4 and M6, because M4 is blocked over the macros and M6 there would be
two-thirds full with no room for repeaters. clk_core and clk_mesh enter
halfway up the west and east edges on M4. Both fill stages are left to the
placer. In place-2 it spread them from x = 43 um to 155 um, and the fill paths
met their 500 ps budgets with the rest of clk_mesh. The other pins are placed
by side as listed in the integration notes, section Port budgets.

Power grid
----------

Signals use M1 to M7. The grid has M1 and M2 rails, M5 and M6 straps at a
5.4 um pitch, M7 straps at 10.8 um, M8 straps at 10.8 um and M9 straps at
21.6 um, whose stripes carry the block's supply pins. Over the ring macros,
M5 straps at 2.7 um cross the macros' M4 supply stripes and join the M6
straps. The return-stack macros draw about twice the ring macros' current
per area, so their M5 straps are at 1.35 um. M8 runs at half the M9 pitch
because at 21.6 um the top 13 um of the north macro band hung on M7 alone
(run ir-grid). M8 carries no signal, so the denser M8 costs no routing. The block is flat,
and the whole static IR-drop limit of 3% per rail applies to it, 18.9 mV at
0.63 V. The macros are assumed to draw 1.5 mW per ring macro and 0.5 mW per
stack macro, 25 mW or about 40 mA in all. The cell power comes from the
activity of the workload run of the testbench.

Spare cells
-----------

A change to the function after the base layers are made must cost only
metal and via masks, so the block carries a field of spare gates and flops
from release 3.1 on. A metal-only change connects spares to the nets it
needs and reroutes those nets, and every cell keeps its place.

Cluster
~~~~~~~

The cluster holds what a small control change and its repairs need. We took
the mix from two sources: the 137 cells that release 1.1's ECO added to the
1.0 database (87 from the patch and 50 from slew, capacitance, setup and
hold repair, run eco-1, listed again from its layout), and the cells in the
fan-in of the control units' registers (ring control, control registers,
configuration bridge and spill) in the 3.0 layout. Complex gates are given
by function, since a change can build them from NAND2, NOR2 and the AOI and
OAI forms.

.. list-table::
   :header-rows: 1
   :widths: 22 14 14 22 28

   * - Function
     - 1.1 patch
     - 1.1 repairs
     - Control fan-in
     - In each cluster
   * - inverter
     - 14
     - 19
     - 2,849 (40.0%)
     - INVx1, INVx2
   * - buffer
     - 0
     - 31
     - 455 (6.4%)
     - BUFx4, BUFx2, HB1xp67
   * - AND-OR, OR-AND (AO, OA)
     - 54
     - 0
     - 2,974 (41.7%)
     - AO22, and AOI22 or OAI22 with NAND2 or NOR2
   * - AND, NAND
     - 4
     - 0
     - 342 (4.8%)
     - 2 NAND2
   * - OR, NOR
     - 12
     - 0
     - 268 (3.8%)
     - 2 NOR2
   * - AOI, OAI
     - 1
     - 0
     - 57 (0.8%)
     - AOI22, OAI22
   * - XOR, XNOR
     - 2
     - 0
     - 82 (1.2%)
     - XOR2x2, XNOR2x2
   * - full adder, majority
     - 0
     - 0
     - 97 (1.4%)
     - none
   * - flop
     - 0
     - 0
     - the registers
     - SDFHx1
   * - tie
     - 0
     - 0
     - none
     - TIEHIx1, TIELOx1

Repairs were over a third of 1.1's cells, and all of them buffers and
inverters, so each cluster has three buffers: a BUFx4 to drive a rerouted
net, a BUFx2, and the hold buffer HB1xp67, whose delay pads a hold miss that
the other two would not. The flow bars the ``xp`` cells from synthesis and
repair, but a spare is placed by name. The gates are RVT, the flavour of 77%
of the cells and 96% of the control fan-in, so that a change has the timing
of the logic around it. The flop is LVT, as every register is. A cluster is
17 cells, 1.88 um2, in three rows 2.38 um wide.

Each cluster has its own TIEHI and TIELO. NAND2 inputs are tied high and
every other gate input low, and gate outputs have no net. The flop's D is
tied low, its clock pin is a sink of the tree of the domain that most of its
16 nearest registers use, and it is on a scan chain of that domain, so that
a flop taken into use is already clocked, balanced and scannable. The gates
and ties are dont_touch. The flops are not, because the tree builder stops
on a dont_touch sink.

Field
~~~~~

The clusters stand on a grid, at a pitch of 14 um over the standard-cell
area and 7 um over the control region. The control region is every 10 um
bin in which at least half of the registers belong to the control units,
counted after global placement (synthesis keeps unit names on registers
only). In run s9-full3 it is 35 bins and in run signoff-13 36, which lie
along the east side, where the ring controller, control registers, bridge
and spill stand, and in the north-west corner, where some control registers
sit by the control port's pins.

``flow/spares.tcl`` builds the field in the placement stage, right after
global placement and before the scan chains are stitched. Each grid point
takes the free three-row place nearest to it within 4 um, searched site by
site and row by row around the taps. No cluster lies within 3 um of a macro
(its pin-access strip), in a pin channel, within 1 um of the port-register
and fill-stage regions, or within 8 um of the clock ports and the divider's
gate, where the tree builder puts its first buffers. Every spare is FIRM, so
the later legalizations move around it, and the repair, power-recovery, ECO
and finishing stages leave the dont_touch cells alone. ``make spare-report``
checks each stage's database against the placement's list.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure
     - Run s9-full3 (release 3.1)
     - Run signoff-13
     - Estimate
   * - clusters (field, control region)
     - 106 (54, 52)
     - 108 (53, 55)
     - about 80
   * - spare cells
     - 1,802
     - 1,836
     - about 1,350
   * - share of the standard cells
     - 3.44% of 52,330
     - 3.53% of 52,052
     - 2.7%
   * - share of the cell area
     - 2.68%, 199.4 um2
     - 2.74%, 203.1 um2
     - 1.7%
   * - utilization at the end, with and without spares
     - 60.88%, 59.87%
     - 60.77%, 59.74%
     - about one point more
   * - spare flops by domain (clk_core, clk_mesh, clk_cfg)
     - 57, 40, 9
     - 60, 39, 9
     -
   * - largest distance from a standard cell to a cluster
     - 15.4 um
     - 15.3 um
     -
   * - grid points without a place (under macros and keep-outs)
     - 40
     - 35
     -

The field was first laid out at a 10 um pitch over the control region, with
one XOR2 in the cluster. The first trial of a metal-only change (the idle
timeout's compare taken back to release 1.0's, run record spare-1) needed 32
XOR2 and about 90 NAND2 and NOR2 around the ring controller, where that field
gave 8 clusters within 20 um. It used spares up to 77 um from their nets and
missed setup by 1.77 ns. The XNOR2 and the denser control pitch brought the
farthest spare to 36 um, at the cost of 24 more clusters than planned.

The field costs no timing that we could see. The first build with it (run
s9-full1) had +55.3 ps of setup at global route and +50.7 ps at the end, the
first field with the final control region (run s9-full2) +52.6 and +52.5 ps,
and the final field (run s9-full3) +41.8 and +50.9 ps, against +39.9 and
+50.5 ps without a field (run s8-full7). Placement noise is 15 to 20 ps.

Timing at the macros
--------------------

The ring macros' timing views are typical only and carry a 10% derate. The
following budgets are therefore estimates. A ring read has 1,110 - 1.1 x 218 -
37.5 = 833 ps from the clk_mesh edge, less the setup of the capture flop in the
spill engine, for the 4:1 bank mux and the wire east. A ring write has 833 -
28.3 - 1.1 x 50 = 750 ps, less the clock-to-output of the window register, for
the write-data and mask wires. The return-stack read and compare loop rests on
the same kind of views.

Sizes and margins
-----------------

.. list-table::
   :header-rows: 1
   :widths: 34 46 20

   * - Figure
     - Derivation
     - Value
   * - packet length
     - header, 2 delta bytes, 6 target bytes
     - 1 to 9 bytes
   * - bytes a cycle, format
     - first packet 9, three more of 7
     - 30
   * - bytes a cycle, packer sizing
     - four packets of 9
     - 36
   * - packer throughput
     - four packets a core cycle, never stalls
     - 4 branches and at least 32 bytes a core cycle
   * - drain
     - one 32-byte beat a mesh cycle, 32 x 833 / 1,110
     - 24.01 bytes a core cycle
   * - stall headroom
     - 12 cycles x 36 bytes plus two partial words
     - 16 words
   * - watermark clamp
     - 512 - 2 x 16 at the top, more than a burst at the bottom
     - 32 to 480 words
   * - retire to ring
     - edges 0 to 5, two spare stages
     - 5 edges against 8
   * - core outline (place-2)
     - (5,594.8 + 4,630.5) um2 / 0.52 at 1.2:1, rounded to rows and sites
     - 154.224 x 128.520 um
   * - IR-drop limit
     - 3% of 0.63 V per rail
     - 18.9 mV

Retirement stalls only when the compressed trace averages more than 24.01
bytes a core cycle, because the packer takes 30 bytes a cycle with room to
spare and the spill drains 24.01. The testbench measures three figures, which
the design must meet. Its workload run averages 21.95 bytes a core cycle.

.. list-table::
   :header-rows: 1
   :widths: 28 40 14 18

   * - Figure
     - Condition
     - Limit
     - Measured
   * - ``retire_to_ring_cycles``
     - core cycles from the edge that samples a record to the ring write of
       its last byte
     - at most 8
     - 5 (workload)
   * - ``branches_per_cycle``
     - workload run, four records every cycle, trace averaging below 24.01
       bytes a core cycle
     - at least 4.0
     - 4.000 (workload)
   * - ``drain_bytes_per_mesh_cycle``
     - while the ring has data and the AXI4 slave is always ready
     - at least 32.0
     - 32.000 (overload)

Testbench clocks
----------------

The testbench takes both clock periods as settings: ``+period_ns`` for
clk_core (0.943 ns when it is not given) and ``+mesh_period_ns`` for clk_mesh
(1.25 ns when it is not given). Each period is split into a high and a low
phase of whole picoseconds, and clk_mesh starts at a phase drawn from the
run's seed, spread over one mesh period. The sign-off and ``make bench`` run
each entry of the bench's run list in design.json with ``+period_ns`` set to
the first clock's period in design.json.

The clock periods of each speed grade stand in one table,
``constraints/clock_periods.tsv``. At the default grade, 1.2 GHz, which the
committed files hold (``make grade-check``), design.json gives clk_core
0.833 ns and every run of the list names ``+mesh_period_ns=1.110``, so that
the bench, gate-level, coverage, mutant and power runs all apply both of the
grade's periods. A build of another grade (``make grade GRADE=1.06``) writes
a copy of the committed files in which design.json holds that grade's
periods and each run names that grade's mesh period, or none where it equals
the testbench's own default of 1.25 ns. clk_cfg is always clk_core divided by
two, and the scan shift runs of the bench use the same clocks as every other
run.
