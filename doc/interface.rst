knapweed-btu interface
======================

knapweed-btu takes retired branches from the retire bus on clk_core, writes
its trace over an AXI4 write master on clk_mesh, and is controlled through an
AXI4-Lite slave on clk_cfg, the block's own divide-by-2 of clk_core. The L2
fill bus passes through on clk_mesh. This document gives what is seen at these
ports and registers, including the outcome wherever two requests meet on one
address or resource. The design behind it is in the specification
(knapweed-btu specification).

Ports
-----

A budget is the delay outside the block, counted from the mean clock arrival
at the registers. The minimum input and output delays are 0. Lane ``i`` of a
retire-bus vector sits at the bit range given in the description.

.. list-table::
   :header-rows: 1
   :widths: 20 6 7 10 10 47

   * - Name
     - Dir
     - Width
     - Clock
     - Budget
     - Description
   * - ``clk_core``
     - in
     - 1
     -
     -
     - Core clock, 1.2 GHz (0.833 ns); 1.06 GHz (0.943 ns) up to release
       2.0.
   * - ``clk_mesh``
     - in
     - 1
     -
     -
     - Mesh clock, 900 MHz (1.110 ns); 800 MHz (1.25 ns) up to release
       2.0. Asynchronous to clk_core.
   * - ``rst_core_n``
     - in
     - 1
     - async
     -
     - Core reset, active low. Resets the clk_core and clk_cfg logic and stops
       clk_cfg. Also the reset of the AXI4-Lite port.
   * - ``rst_mesh_n``
     - in
     - 1
     - async
     -
     - Mesh reset, active low. Resets the clk_mesh logic. Also ARESETn of the
       AXI4 port.
   * - ``retire_valid``
     - in
     - 4
     - clk_core
     - 425 in
     - Lane ``i`` carries a record at bit ``i``.
   * - ``retire_source``
     - in
     - 184
     - clk_core
     - 425 in
     - Branch address of lane ``i`` at ``[46*i +: 46]``.
   * - ``retire_target``
     - in
     - 184
     - clk_core
     - 425 in
     - Target address of lane ``i`` at ``[46*i +: 46]``.
   * - ``retire_type``
     - in
     - 12
     - clk_core
     - 425 in
     - Record type of lane ``i`` at ``[3*i +: 3]``.
   * - ``retire_thread``
     - in
     - 4
     - clk_core
     - 425 in
     - Hardware thread (0 or 1) of lane ``i`` at bit ``i``.
   * - ``retire_stall``
     - out
     - 1
     - clk_core
     - 520 out
     - Stall request to retirement, from a register.
   * - ``cfg_phase``
     - out
     - 1
     - clk_core
     - 520 out
     - High in each core cycle that ends in a clk_cfg edge, from a register.
   * - ``fill_in``
     - in
     - 288
     - clk_mesh
     - 500 in
     - L2 fill bus from the west neighbour.
   * - ``fill_out``
     - out
     - 288
     - clk_mesh
     - 500 out
     - ``fill_in`` delayed by two clk_mesh cycles, toward the mesh stop.
   * - ``m_axi_awvalid``
     - out
     - 1
     - clk_mesh
     - 625 out
     - Write address valid.
   * - ``m_axi_awready``
     - in
     - 1
     - clk_mesh
     - 560 in
     - Write address ready.
   * - ``m_axi_awaddr``
     - out
     - 48
     - clk_mesh
     - 625 out
     - Byte address of the burst, a multiple of 32.
   * - ``m_axi_awlen``
     - out
     - 8
     - clk_mesh
     - 625 out
     - Beats minus one, 0 to 15.
   * - ``m_axi_wvalid``
     - out
     - 1
     - clk_mesh
     - 625 out
     - Write data valid.
   * - ``m_axi_wready``
     - in
     - 1
     - clk_mesh
     - 560 in
     - Write data ready.
   * - ``m_axi_wdata``
     - out
     - 256
     - clk_mesh
     - 625 out
     - One ring word, byte ``k`` at ``[8*k +: 8]``.
   * - ``m_axi_wlast``
     - out
     - 1
     - clk_mesh
     - 625 out
     - Last beat of a burst.
   * - ``m_axi_bvalid``
     - in
     - 1
     - clk_mesh
     - 560 in
     - Write response valid.
   * - ``m_axi_bready``
     - out
     - 1
     - clk_mesh
     - 625 out
     - Write response ready. Low in mesh reset and for one cycle after each
       response taken, high otherwise.
   * - ``m_axi_bresp``
     - in
     - 2
     - clk_mesh
     - 560 in
     - Write response.
   * - ``s_axil_awvalid``
     - in
     - 1
     - clk_cfg
     - 850 in
     - Write address valid.
   * - ``s_axil_awready``
     - out
     - 1
     - clk_cfg
     - 850 out
     - Write address ready.
   * - ``s_axil_awaddr``
     - in
     - 12
     - clk_cfg
     - 850 in
     - Byte address. Bits 1:0 are ignored.
   * - ``s_axil_wvalid``
     - in
     - 1
     - clk_cfg
     - 850 in
     - Write data valid.
   * - ``s_axil_wready``
     - out
     - 1
     - clk_cfg
     - 850 out
     - Write data ready.
   * - ``s_axil_wdata``
     - in
     - 32
     - clk_cfg
     - 850 in
     - Write data.
   * - ``s_axil_wstrb``
     - in
     - 4
     - clk_cfg
     - 850 in
     - Byte strobes.
   * - ``s_axil_bvalid``
     - out
     - 1
     - clk_cfg
     - 850 out
     - Write response valid.
   * - ``s_axil_bready``
     - in
     - 1
     - clk_cfg
     - 850 in
     - Write response ready.
   * - ``s_axil_bresp``
     - out
     - 2
     - clk_cfg
     - 850 out
     - Always OKAY.
   * - ``s_axil_arvalid``
     - in
     - 1
     - clk_cfg
     - 850 in
     - Read address valid.
   * - ``s_axil_arready``
     - out
     - 1
     - clk_cfg
     - 850 out
     - Read address ready.
   * - ``s_axil_araddr``
     - in
     - 12
     - clk_cfg
     - 850 in
     - Byte address. Bits 1:0 are ignored.
   * - ``s_axil_rvalid``
     - out
     - 1
     - clk_cfg
     - 850 out
     - Read data valid.
   * - ``s_axil_rready``
     - in
     - 1
     - clk_cfg
     - 850 in
     - Read data ready.
   * - ``s_axil_rdata``
     - out
     - 32
     - clk_cfg
     - 850 out
     - Read data.
   * - ``s_axil_rresp``
     - out
     - 2
     - clk_cfg
     - 850 out
     - Always OKAY.
   * - ``scan_en``
     - in
     - 1
     -
     - shift
     - Scan shift enable, 0 in functional mode.
   * - ``scan_mode``
     - in
     - 1
     -
     - static
     - Test mode. Holds the clk_cfg gate open. 0 in functional mode.
   * - ``scan_in``
     - in
     - 8
     -
     - shift
     - Chain inputs.
   * - ``scan_out``
     - out
     - 8
     -
     - shift
     - Chain outputs, 0 in the RTL and driven by the chains after layout.

Retire bus
----------

Each core cycle the retire bus carries up to four taken branches in program
order, lane 0 oldest. Lanes without a record can sit anywhere among the four.

.. list-table::
   :header-rows: 1
   :widths: 12 58 30

   * - Type
     - Record
     - Class
   * - 0
     - direct jump, conditional or unconditional
     - jump (0)
   * - 1
     - direct call
     - call (1)
   * - 2
     - indirect jump
     - jump (0)
   * - 3
     - indirect call
     - call (1)
   * - 4
     - return
     - return (2)
   * - 5
     - other (exception, interrupt, far transfer)
     - other (3)
   * - 6, 7
     - reserved, handled exactly like 5
     - other (3)

Instructions are 4 bytes, so the return address of a call is its source plus
4, modulo 2^46.

A record is accepted in every core cycle in which the core side is tracing
(``STATUS.tracing``) and neither in reset nor in a reset handshake, whatever
the state of ``retire_stall``. When ``retire_stall`` is first high in core
cycle ``n``, retirement may still deliver records in cycles ``n`` to ``n+2``,
and it delivers none from cycle ``n+3`` until ``retire_stall`` is low again.
Under that rule no accepted record is ever lost.

Trace format
------------

Each accepted record gives one packet, a header byte followed by ``D`` delta
bytes and then ``T`` target bytes, each group least significant byte first.
The packets of a cycle follow each other in lane order.

.. list-table:: Header byte
   :header-rows: 1
   :widths: 10 12 78

   * - Bits
     - Field
     - Meaning
   * - 7:6
     - dmode
     - cycle delta mode, below
   * - 5
     - thread
     - hardware thread of the record
   * - 4:2
     - tcode
     - 0 to 6 is the number of target bytes ``T``. 7 marks a compressed packet
       with no target bytes.
   * - 1:0
     - class
     - 0 jump, 1 call, 2 return, 3 other

.. list-table:: Cycle delta modes
   :header-rows: 1
   :widths: 10 60 10

   * - dmode
     - Use
     - ``D``
   * - 0
     - later packet of the same core cycle as the previous packet
     - 0
   * - 1
     - first packet of a new cycle, delta 1 to 255
     - 1
   * - 2
     - first packet of a new cycle, any other delta
     - 2
   * - 3
     - first packet after a discontinuity, delta is ``cycle[15:0]``
     - 2

The length of a packet is ``1 + D + T``, with ``T`` = 0 when tcode is 7.

.. list-table:: Packet lengths
   :header-rows: 1
   :widths: 50 25 25

   * - Packet
     - Shortest
     - Longest
   * - first of a cycle (dmode 1, 2 or 3)
     - 2
     - 9
   * - later in the cycle (dmode 0)
     - 1
     - 7
   * - a whole cycle of four records
     - 5
     - 30

The byte 0xFF is a pad byte and is never a header, because a packet with dmode
3 always carries a full target. A decoder skips pad bytes. A run of whole
words of them can mark the place where a mesh reset cut the stream (section
Stream in memory).

Cycle delta
~~~~~~~~~~~

``cycle`` is the free-running 32-bit core cycle count. It is 0 at the first
clk_core edge after the block's core reset ends and grows by one every core
cycle, and each record carries the count of the edge that samples it. The
reference is the cycle of the last earlier cycle that produced packets. The
delta is ``cycle[15:0] - reference[15:0]`` modulo 2^16. A decoder therefore
recovers the cycle count modulo 2^16, and gaps of 2^16 cycles or more are not
told apart.

Target bytes
~~~~~~~~~~~~

Each thread has a last target, the target of its latest record of any type,
updated in lane order within a cycle. For a packet that carries target bytes,
``T`` is the index of the most significant nonzero byte of
``target ^ last_target`` plus one, and 0 when they are equal. The target is six
bytes, with bits 45:40 in the top byte. The decoder replaces the low ``T``
bytes of the last target of the thread.

Compression and the return stack
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A compressed packet (tcode 7) is written for

- a direct jump (type 0),
- a direct call (type 1),
- a return (type 4) that uses the stack and hits.

Every other record gives a target packet. Each thread's first record after a
discontinuity is a target packet with tcode 6 (a full target), whatever its
type, and uses no stack. A direct jump or direct call in that position is
therefore not compressed.

Each thread has a return stack of 32 entries and a depth from 0 to 32. The
first record of class call or return of each thread in each cycle uses the
stack, and later calls and returns of that thread in the same cycle do not. A
call that uses the stack pushes its return address. The entry is written at the
pointer, the pointer advances modulo 32, and the depth grows up to 32, so the
oldest entry is overwritten when the stack is full. A return that uses the
stack at depth 0 is a miss and reads nothing. At a depth above 0 it pops (the
pointer and the depth go down by one), and it hits when the popped entry equals
its target in all 46 bits. A call that does not use the stack pushes nothing
and is still compressed when it is direct. A return that does not use the stack
pops nothing and gives a target packet. The first call or return of a thread
in a cycle is chosen by class alone. When it is also the thread's first record
after a discontinuity it uses no stack, and no later call or return of that
thread in the cycle uses it either.

Discontinuity
~~~~~~~~~~~~~

A discontinuity is marked when trace enable rises and at the end of every
reset handshake. Trace enable is ``CTRL.enable`` while no reset handshake
runs, so it also rises at the end of a handshake with ``CTRL.enable`` at 1. A
discontinuity clears the last targets of both threads to 0, both stack depths
and pointers to 0, and the cycle reference to 0. The next packet has dmode 3,
and each thread's next packet is a full target. Every record accepted after
the discontinuity is encoded against the cleared state, and every record
accepted before it against the old state. Each discontinuity also sets
``STATUS.discontinuity``.

Example
~~~~~~~

Take a cycle three core cycles after the last cycle with packets, with a
direct jump of thread 0 in lane 0 and an indirect jump of thread 1 in lane 2,
whose target differs from thread 1's last target in bytes 0 and 1 only.
Neither is the first record of its thread after a discontinuity. The cycle
gives five bytes: 0x5C (dmode 1, thread 0, tcode 7, class 0), the delta 0x03,
then 0x28 (dmode 0, thread 1, tcode 2, class 0) and the two low target bytes.

Flush and pad
~~~~~~~~~~~~~

A flush fills the rest of the current partial word with pad bytes and moves the
stream to the next word boundary. It is requested by writing 1 to
``CTRL.flush``, by trace enable falling, and by the idle timeout. A flush waits
in the packer until the first core cycle in which no packets reach it, and its
pad bytes follow every packet placed before that cycle. Trace enable falling
requests its flush eight core cycles after the fall. A flush at a word boundary
writes nothing. Every flush, padded or not, lets the spill engine send the
complete words without waiting for a 512-byte boundary, until the stream moves
again.

The idle timeout counts the core cycles in which the write pointer does not
move, while the ring holds a partial word or complete words not yet accepted by
memory, and while no flush has been applied since packets were last placed. Any
other cycle resets the count, and a ``TIMEOUT`` of 0 turns the timeout off and
holds the count at 0. The write pointer moves at the clock edge that writes
the packet's last bytes into the ring macros, and the core cycle that begins
at that edge is the first counting cycle, with a count of 1. The flush is
requested in the first counting cycle in which the count is at or above
``TIMEOUT``, and once for each idle period. A core cycle that ends with an
edge that moves the write pointer, by packets or by pads, is not a counting
cycle, so no request comes in it. After a request no other comes until the
count restarts. With ``TIMEOUT`` steady, the request comes in the
counting cycle in which the count equals ``TIMEOUT``. With no packets
arriving, the packer applies it in the next core cycle, and its pad bytes are
written into the ring macros three core clock edges after the edge that ends
the requesting cycle, so ``TIMEOUT`` plus 3 edges after the packet's own
write. A new ``TIMEOUT`` takes effect as section Registers says, and is
compared with the running count within three core cycles of taking effect
(the row on ``TIMEOUT`` in section Requests that meet).

Release 1.0 requested the flush only when the count reached ``TIMEOUT``
exactly, so that a value written at or below a running count fired late
(the same row).

Stream in memory
~~~~~~~~~~~~~~~~

The byte stream goes to the memory ring in 32-byte words, in order, byte ``k``
of a word at ``m_axi_wdata[8*k +: 8]`` and at address offset ``k`` in the beat.
After a core reset the first word goes to offset 0. Software reads the words
from ``MEM_READ_OFFSET`` up to ``MEM_WRITE_OFFSET``, every one of which has
been written.

After a mesh reset alone the stream goes on from the last committed write
offset with two words of pad bytes, and the word after them begins with the
new stream's first packet, a discontinuity packet (dmode 3). The old stream's
committed bytes can end inside a packet whose last bytes were lost with the
ring. The pad words of mesh resets come in pairs and end a run of whole words
of pad bytes. A decoder that reaches such a run inside a packet drops the
packet if the run has an even number of words, and otherwise ends the packet
in the run's first word. It goes on at the word after the run. A mesh reset
whose request reaches the core side before the last cycle of the stall after
a core reset writes no pad words, since the stream then restarts at offset 0.
One whose request reaches it in that cycle, which ends at the edge that would
release the stall, writes them, and the stall then stays high until the mesh
reset's handshake ends.

AXI4 write master
-----------------

The port uses the write channels only. Every burst is INCR with full 32-byte
beats and every strobe set, which are the AXI4 defaults of the signals that the
port does not have (the integration notes, section AXI4 write port, list the
ties). ``m_axi_awaddr`` is ``MEM_BASE`` plus the burst's offset in the memory
ring, a 48-bit sum. A burst has 1 to 16 beats and never crosses a 512-byte
boundary of its offset, so it stays inside 4 KB and inside the memory ring.
The length and start of each burst follow the specification, section Spill
engine.

The W beats follow the order of the bursts on AW. AW can run up to eight
bursts ahead of their responses, and no W beat of a burst is sent before its
AW: ``m_axi_wvalid`` never rises before the burst's ``m_axi_awvalid``, and its
beats can be taken before the AW is accepted. Each AW is first presented at
least four clk_mesh cycles after the previous one was, however long
``m_axi_awready`` holds it. ``m_axi_wlast`` marks the last beat of each
burst. All transactions have the same (absent) ID, so
responses return in order. ``m_axi_bready`` is low for one cycle after each
response that it takes. A response with ``m_axi_bresp[1]`` set (SLVERR or
DECERR) is an error. OKAY and EXOKAY both complete the burst. The bits of
``MEM_BASE`` below the ring size are ignored in ``m_axi_awaddr``.

While ``rst_mesh_n`` holds the mesh side in reset, ``m_axi_awvalid``,
``m_axi_wvalid`` and ``m_axi_bready`` are low. After a mesh reset the port
issues nothing until ``STATUS.mesh_ready`` is 1.

AXI4-Lite slave
---------------

The port has 12-bit byte addresses and 32-bit data, and runs on clk_cfg. The
slave takes one transaction at a time, and every output comes from a register.
It latches AW, W and AR each on its own. ``s_axil_bvalid`` rises one clk_cfg
cycle after the later of AW and W is taken, and ``s_axil_rvalid`` two clk_cfg
cycles after AR is taken. AW and W may arrive in either order or together, and
the write takes place when both have arrived. When AW, W and AR are all valid
in a cycle in which the slave is idle, it takes all three. The write goes
first, the read returns the written value, and ``s_axil_rvalid`` rises two
clk_cfg cycles after the write's response is taken. Otherwise the slave
accepts no new address or data until the response of the current transaction
has been taken. Bytes whose ``s_axil_wstrb`` bit is 0 are left unchanged. Reads of unmapped addresses
return 0, writes to them are ignored, and every response is OKAY. The port has
no PROT signals.

Every ready and valid output of the port is cleared asynchronously when
``rst_core_n`` falls. The edges after a core reset are counted from e1, the
first clk_core edge that samples ``rst_core_n`` high. clk_cfg stops after the
third clk_core edge that follows the fall of ``rst_core_n``, and its first
edge after the reset is e1 + 3, which ends the first core cycle with
``cfg_phase`` high. The readies rise at e1 + 5, the first clk_cfg edge after
``cfg_reset`` falls. ``cfg_reset`` follows the block's core reset by three
clk_core cycles at both ends. A transaction in
progress when ``rst_core_n`` falls is abandoned, so the master must be reset
with it. An access that is waiting when the reset ends is accepted once the
readies rise, and never earlier.

Registers
---------

Every register is 32 bits wide, and bits not listed read 0 and ignore writes.
Settings used on the core side take effect within three core cycles of the
clk_cfg edge that writes them. Spill settings take effect after they cross to
clk_mesh, for the first burst whose length is decided after that.

.. list-table::
   :header-rows: 1
   :widths: 14 20 14 14 38

   * - Address
     - Name
     - Access
     - Reset
     - Fields
   * - 0x000
     - ``ID``
     - RO
     - 0x4B420001
     - [31:0] block identifier and version
   * - 0x004
     - ``CTRL``
     - RW
     - 0
     - [0] enable, [1] flush, [2] lbr_freeze
   * - 0x008
     - ``STATUS``
     - RO, W1C
     - 0
     - [0] tracing, [1] stall, [2] error, [3] discontinuity, [4] mesh_ready
   * - 0x00C
     - ``WATERMARK``
     - RW
     - 384
     - [8:0] stall watermark in words: ``retire_stall`` is asserted while the
       occupancy, complete and partial words, is at or above the value in use
   * - 0x010
     - ``TIMEOUT``
     - RW
     - 4096
     - [15:0] idle timeout in core cycles, 0 turns it off
   * - 0x014
     - ``MEM_BASE_LO``
     - RW
     - 0
     - [31:12] memory-ring base bits 31:12
   * - 0x018
     - ``MEM_BASE_HI``
     - RW
     - 0
     - [15:0] memory-ring base bits 47:32
   * - 0x01C
     - ``MEM_SIZE``
     - RW
     - 12
     - [4:0] log2 of the memory-ring size in bytes
   * - 0x020
     - ``MEM_WRITE_OFFSET``
     - RO
     - 0
     - [31:0] committed write offset in bytes, 0 to the ring size less 32.
       It wraps to 0 at the end of the ring and otherwise never moves back
   * - 0x024
     - ``MEM_READ_OFFSET``
     - RW
     - 0
     - [31:5] software read offset in bytes, a multiple of 32
   * - 0x028
     - ``ERROR_OFFSET``
     - RO
     - 0
     - [31:0] offset of the failing burst in bytes, 0 to the ring size less
       32
   * - 0x02C
     - ``ERROR_RESP``
     - RO
     - 0
     - [1:0] response of the failing burst
   * - 0x030
     - ``LOST_WORDS``
     - RO, clear on write
     - 0
     - [31:0] ring words discarded by resets of one domain
   * - 0x034
     - ``LBR_INFO``
     - RO
     - 16
     - [4:0] ``LBR_DEPTH``
   * - 0x100 to 0x2FC
     - LBR window
     - RO
     - 0
     - entry ``e`` word ``k`` at ``0x100 + 32*e + 4*k``, section LBR window

.. list-table:: CTRL
   :header-rows: 1
   :widths: 8 14 78

   * - Bit
     - Field
     - Meaning
   * - 0
     - enable
     - Trace records. A rise marks a discontinuity, and a fall requests a
       flush eight core cycles later.
   * - 1
     - flush
     - Writing 1 requests a flush. Reads 0.
   * - 2
     - lbr_freeze
     - Stops the LBR from taking records.

.. list-table:: STATUS
   :header-rows: 1
   :widths: 8 16 10 66

   * - Bit
     - Field
     - Access
     - Meaning
   * - 0
     - tracing
     - RO
     - Trace enable, which is ``CTRL.enable`` while no reset handshake runs.
   * - 1
     - stall
     - RO
     - ``retire_stall``.
   * - 2
     - error
     - W1C
     - Set by an error response. Writing 1 clears it and restarts the spill.
       The bit can read 1 for tens of nanoseconds after the write, while the
       clear crosses to clk_mesh and back. Cleared by a core reset, and 0 in
       every read from the core reset until its handshake ends.
   * - 3
     - discontinuity
     - W1C
     - Set by every discontinuity.
   * - 4
     - mesh_ready
     - RO
     - The mesh side is out of reset, no reset handshake of either side is
       running, and it has loaded the memory-ring settings. Reads 0 from 8 ns
       after ``rst_mesh_n`` falls (four clk_mesh and four clk_core cycles at
       most) and from the fall of ``rst_core_n``.

The value in use of ``WATERMARK`` is clamped to 32 to 480 words, and that of
``MEM_SIZE`` to 12 to 30. Both registers read back the value written. The
memory-ring base must be aligned to the ring size. The spill engine uses
``MEM_READ_OFFSET`` modulo the ring size. Software changes ``MEM_BASE_LO``,
``MEM_BASE_HI`` and ``MEM_SIZE`` only while the spill is idle, with tracing
disabled and ``MEM_WRITE_OFFSET`` equal to ``MEM_READ_OFFSET``, because the
block does not move trace that is already in memory. ``ERROR_OFFSET`` and
``ERROR_RESP`` hold the first failing burst until the next error after a
restart.

``LOST_WORDS`` counts the ring words discarded by a reset of one domain
alone. Packets still in the pipeline are discarded without being counted.

- After a core reset, the register (cleared by the reset) takes the complete
  words that the mesh side had seen published and had not released by an OKAY
  response, 12 core cycles after the core side sees the acknowledge of the
  handshake fall. Complete words not yet published to the mesh side and the
  partial word are not counted.
- After a mesh reset, the core side adds its occupancy when it acknowledges.
  That is every complete or partial word that the synchronized release
  pointer does not show as released. Words released shortly before the reset
  are still counted, so the figure can be high by up to eight bursts (128
  words).
- A side that is itself in a handshake, or in the three cycles after one,
  counts nothing, so overlapping resets leave ``LOST_WORDS`` at 0. A core
  reset's count is dropped when a mesh request reaches the core side before
  it is added, which covers every ``rst_mesh_n`` that falls before the core
  side sees the acknowledge fall, or up to two core cycles after.

A write with any ``s_axil_wstrb`` bit set clears the whole register, whatever
its data. A write with no strobe bit set leaves it unchanged.

LBR window
----------

Entry 0 is the newest record. The records of one cycle enter in lane order, so
the highest valid lane of the latest cycle with records becomes entry 0.
Entries that hold no record yet read 0, and so do entries at or above
``LBR_DEPTH``. The LBR takes every record that the capture stage accepts
(which it does only while ``STATUS.tracing`` reads 1), except while
``CTRL.lbr_freeze`` is set. The core reset clears it.

.. list-table::
   :header-rows: 1
   :widths: 12 12 76

   * - Word ``k``
     - Offset
     - Contents
   * - 0
     - 0x00
     - source[31:0]
   * - 1
     - 0x04
     - [31] thread, [30:28] type, [13:0] source[45:32]
   * - 2
     - 0x08
     - target[31:0]
   * - 3
     - 0x0C
     - [13:0] target[45:32]
   * - 4
     - 0x10
     - cycle[31:0]
   * - 5 to 7
     - 0x14 to 0x1C
     - 0

Fill bus
--------

``fill_out`` is ``fill_in`` delayed by exactly two clk_mesh cycles, in every
cycle. The two register stages have no reset and no enable, so a mesh reset
does not interrupt the bus.

Requests that meet
------------------

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - Case
     - Outcome
   * - AXI4-Lite write and read valid together
     - With the slave idle, AW, W and AR are taken in one cycle. The write
       goes first, ``s_axil_rvalid`` rises two clk_cfg cycles after the
       write's response is taken, and the read returns the written value.
   * - AW and W in different cycles
     - The write takes place when the second arrives. Either order is
       accepted.
   * - AR valid while only one of AW and W has arrived
     - The order is free. The read returns either the old or the new value of
       the whole register.
   * - Write to ``CTRL.flush`` while a flush is pending, or with the idle
       timeout in the same cycle
     - One flush. A flush at a word boundary writes nothing.
   * - Flush requested while packets arrive every cycle
     - The flush stays pending until the first cycle in which no packets
       reach the packer.
   * - ``CTRL.enable`` falls with records in the pipeline
     - Every record accepted before the fall is packed, then the flush pads
       after the last of them.
   * - ``CTRL.enable`` written while records arrive
     - Records that arrive before the new value takes effect (section
       Registers) may or may not be accepted. The discontinuity at a rise and
       the flush at a fall bracket exactly the records that were accepted.
   * - Flush during a burst
     - The burst is never cut. The pad word enters the ring, and the spill
       then sends the complete words without waiting for a 512-byte boundary.
   * - ``MEM_READ_OFFSET`` written while a burst is decided or in flight
     - A burst whose length was decided on the old value keeps it. Software
       only moves the offset forward, so the old value gives a shorter burst or
       a wait, never an overwrite of unread trace.
   * - Error response while earlier bursts are still outstanding
     - Those bursts' responses are collected first, in order. The error
       records the first failing burst.
   * - Further responses after an error, OKAY or not
     - No word is released and ``ERROR_OFFSET`` and ``ERROR_RESP`` are kept.
   * - W1C of ``STATUS.error`` while responses are being collected
     - ``STATUS.error`` clears once the write has crossed to clk_mesh and
       back. The restart is held until the last response is in and the
       pointers are rewound, then the failing burst is sent again.
   * - W1C of ``STATUS.error`` when it is 0
     - Nothing happens.
   * - W1C of ``STATUS.discontinuity`` in the cycle of a new discontinuity
     - The bit stays set.
   * - Write to ``LOST_WORDS`` in the cycle of an increase
     - The register holds the increase alone.
   * - LBR reads while records arrive
     - Each 32-bit word comes from one record. Words of one entry read in
       separate transactions can come from different records. Reads are
       consistent while the LBR is frozen.
   * - ``CTRL.lbr_freeze`` written while records arrive
     - Records may enter until the new value takes effect. Every read issued
       after the write response sees a fixed window.
   * - ``WATERMARK`` written while the stall is asserted
     - The stall is recomputed against the new clamped value as soon as it
       takes effect.
   * - ``TIMEOUT`` written while the idle count runs
     - The count is not restarted, and the new value is compared with it
       within three core cycles of taking effect. A value at or below the
       count reached requests the flush in the first counting cycle in which
       the new value is compared, so within three core cycles of the value
       taking effect. A value above the count reached requests it in the
       cycle in which the count reaches the value. A value of 0 turns the
       timeout off and restarts the count, which begins again at 1 once a
       nonzero value takes effect. An idle period never sees a second
       request, whatever is written after the first. In release 1.0 a value
       equal to the count reached did not fire until the count restarted,
       and a lower value fired only after the 16-bit count wrapped, up to
       65,536 core cycles late.
   * - ``rst_mesh_n`` during a burst
     - The transaction is abandoned on both sides as AXI4 defines for ARESETn.
       Its words are not released and count as lost. ``MEM_WRITE_OFFSET``
       keeps the last committed offset.
   * - ``rst_core_n`` during a burst
     - The burst and every other started burst are completed and their
       responses taken before the ring is emptied.
   * - ``rst_core_n`` while the spill is stopped by an error
     - The outstanding responses are collected, then the error state clears
       with the ring. ``STATUS.error``, ``ERROR_OFFSET`` and ``ERROR_RESP``
       read 0.
   * - ``rst_mesh_n`` while the spill is stopped by an error
     - The error state clears with the mesh side, and the spill starts again
       without a clear. ``STATUS.error``, ``ERROR_OFFSET`` and ``ERROR_RESP``
       read 0 once ``STATUS.mesh_ready`` reads 1.
   * - ``rst_core_n`` during an AXI4-Lite transaction
     - The transaction is abandoned, and the master is reset with it.
   * - AXI4-Lite access in the first cycle after ``rst_core_n`` rises
     - Not accepted until the readies rise. Registers then read their
       reset values, ``STATUS.stall`` reads 1 and ``STATUS.mesh_ready`` reads 0
       until the handshake ends. ``STATUS.error``, ``ERROR_OFFSET`` and
       ``ERROR_RESP`` read 0 until then too, also when an error response to a
       burst started before the reset arrives during the handshake.
   * - AXI4-Lite access in the first cycle after ``rst_mesh_n`` rises
     - Accepted as usual. ``MEM_WRITE_OFFSET`` reads the last committed
       offset and ``STATUS.mesh_ready`` reads 0 until the handshake and the
       reload end.
   * - Memory-ring settings written while a handshake runs
     - Kept in the registers and used from the reload or the next burst
       decision. ``MEM_WRITE_OFFSET`` is defined once ``STATUS.mesh_ready``
       reads 1.
   * - ``rst_core_n`` during the handshake of a mesh reset, or
       ``rst_mesh_n`` during the handshake of a core reset
     - Both handshakes complete. The memory-ring offsets restart at 0, as
       after a core reset alone, with no pad words, and ``LOST_WORDS`` reads 0.
       For this row a core reset's handshake lasts until the core side sees
       the acknowledge fall, and two core cycles more (section Registers).
   * - ``rst_core_n`` and ``rst_mesh_n`` at power-up, in either order, from
       any state
     - After both handshakes ``LOST_WORDS`` and ``MEM_WRITE_OFFSET`` read 0,
       and the stream starts at offset 0, with two pad words when the mesh
       reset's request reaches the core side in the last cycle of the core
       reset's stall or later (section Stream in memory).
       No burst leaves before the first core reset. A state that already
       holds the settings key or its opening value is the exception (the
       specification, section Resets of one domain alone, gives the odds).
   * - Records while a reset or a handshake runs
     - Not accepted and not in the LBR. A discontinuity follows. Records
       sampled up to seven clk_core edges after ``rst_mesh_n`` falls (nine
       when a synchronizer resolves an edge late) can still be accepted. They
       enter the LBR, and their packets are discarded with the ring.
   * - Flush requested during a handshake
     - Ignored, because the ring is emptied.
   * - Two calls or returns of one thread in one cycle
     - Only the first uses the stack. If the first is the thread's first
       record after a discontinuity, neither uses it.
   * - A call and a return of one thread in consecutive cycles
     - The return reads the entry that the call just pushed.
