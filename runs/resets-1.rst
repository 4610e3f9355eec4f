resets-1: resets and crossings of release 3.1
==============================================

Release 3.1 (commit aba6e24, the same RTL as 58eaf22) broke rules of the
interface document and the specification around resets. Each fault below was
first made a failing test against that RTL, then mended, and the test passed
on the mended RTL (commit d88fd15). That RTL was laid out and signed off in
run signoff-10, whose clock report failed, and again with a mended clock
tree in run signoff-11 (commit 5f1b8dd), the delivered layout.

Faults and tests
----------------

.. list-table::
   :header-rows: 1
   :widths: 22 34 44

   * - Fault
     - Test
     - On release 3.1's RTL
   * - 1. After a mesh reset alone a decoder loses the stream
     - ``test=dr6``, part mesh_decode: software reads the memory ring in
       order and decodes it with the pad rule across 12 mesh resets
     - ``software decode: packet 780150221aa4f8fd differs from the model's
       780150221aa4e407 ... (epoch byte 13314)``, ``0 marker pairs in the
       memory ring after 12 mesh resets``
   * - 2. Power-up with one reset first keeps random state
     - ``test=dr1 +powerup=core_first``, ``test=dr8 +powerup=mesh_first``,
       and ``make powerup-random`` (the power-up phase from 200 random
       start states in each order)
     - 8 of 400 random starts fail: ``LOST_WORDS ... reads 000003af``,
       ``MEM_WRITE_OFFSET ... reads 01042ce0``, ``burst 00005b752ce0 + 288
       bytes outside the ring 00005a710000 + 65536``
   * - 3. The reset's asynchronous assertion resets a group in part
     - ``make reset-structure`` on the synthesized netlist (a zero-delay
       simulation cannot show it)
     - ``FAIL: rule 3: core_reset from the asynchronous chain reaches pins
       other than asynchronous pins of allowed flops: 669 flop data inputs``
       (316 for mesh_reset)
   * - 4. AXI4 outputs high after ``rst_mesh_n`` falls
     - ``test=dr6``, part reset_outputs (16 resets 1 to 500 ps after a valid
       rose)
     - ``m_axi_awvalid 1 m_axi_wvalid 0 m_axi_bready 1 1 ps after rst_mesh_n
       fell``, all 16
   * - 5. ``LOST_WORDS`` when a mesh reset meets a core reset's handshake
     - ``test=dr5``, part lost_overlap (30 rounds, mesh reset 0 to 9 core
       edges after the core release); assertions ``mesh_lost_steady`` and
       ``lost_apart_from_mesh_request`` with their proofs for the crossing
     - ``LOST_WORDS reads 10 after a mesh reset asserted 5 core edges after
       the core reset's release``, 12 of 30; both proofs end FAIL on the old
       RTL
   * - 6. ``STATUS.mesh_ready`` during resets and handshakes
     - ``test=dr9``, part mesh_ready (144 core resets with a response held,
       16 mesh resets of 8 to 11 and 30 to 40 cycles)
     - ``STATUS reads 00000012 ..., mesh_ready 1 together with the stall``,
       ``STATUS reads 0000001a ..., mesh_ready 1 before the handshake ended``
   * - 7. Error registers during a core reset's handshake
     - ``test=dr4``, part error_reset (34 core resets)
     - ``register 008 reads 00000006 ... 28.634 ns after the core reset's
       release``
   * - 8. Synchronizer check below the MTBF's figure
     - ``make sync-resolution`` with ``RESOLUTION_LIMIT_PS`` 664.3
     - the limit was 500 ps; run signoff-11 gives the new layout's figures

The tests were written from the problem reports and the documents, apart from
the RTL's mend. The bench still has twelve runs. The new parts ride on
existing runs, and ``+powerup`` adds a power-up phase in front of a run.

The mend
--------

The domain resets sample their pins on two plain flops, so every flop sees
them on one edge. The asynchronous chains clear only the five AXI4-Lite
handshake registers and new port registers of the three AXI4 outputs. A
handshake request starts only against a low acknowledge. The status fields
are taken only while the core side is settled, and the first transfer after
it is dropped. The lost-word count loads only with the acknowledge and is
added 12 core cycles after the acknowledge falls, unless a mesh request has
come. After a mesh reset the packer writes two pad words before the new
stream. A 16-bit key, armed by a core reset, holds the settings back from the
mesh side until then.

Two power-up guards were tried before that key. An 8-bit key written by a run
of seven reset edges still let 3 of 400 random starts (mesh reset first)
arm, load unreset settings and count the two pad words as lost, and it never
armed in the four-state reset check, whose resets start unknown. The final
key is written with an opening value by every reset edge and becomes the key
only after four more reset edges that saw that value.

.. list-table::
   :header-rows: 1

   * - ``make powerup-random``
     - Random starts
     - Failed
   * - release 3.1's RTL
     - 200 in each order
     - 8
   * - the first mend, with the 8-bit key
     - 200 in each order
     - 3 (mesh reset first, ``LOST_WORDS`` 2)
   * - commit d88fd15
     - 500 in each order
     - 0

Tracing the one run that still failed (``dr9`` with mesh_ready, also on the
old RTL) found two faults of the bench, both mended in commit 15db831. The
checker placed the first packet of an epoch with the window of the latest
core reset, while a burst held over the next reset was decoded only after it.
The memory slave checked the valids' stability in the 100 ps after a clk_mesh
edge, in which a falling ``rst_mesh_n`` may clear them. Reading the handshake
at the same time found a race (DR-45): the first burst after a handshake
could be sized from the pointer before its clear. The start of a burst now waits
three more cycles. No run showed that race.

Cycles of the mended design
---------------------------

Measured in simulation at clk_core 0.833 ns and clk_mesh 1.110 ns. F\ *n* is
the *n*\ th clk_core edge after ``rst_core_n`` falls, E1 the first clk_core
edge that samples it high, and M\ *n* the same on clk_mesh for ``rst_mesh_n``.

.. list-table::
   :header-rows: 1

   * - Event
     - Edge
   * - ``core_reset`` rises, flops reset, stall high
     - F2, F3, after F3 (before: at the fall)
   * - last clk_cfg edge before it stops
     - F3
   * - ``core_reset`` falls, cycle 0
     - E1+1 (unchanged), a record sampled at E1+2 has cycle 0
   * - first clk_cfg edge, ``cfg_phase`` first high
     - E1+3, in the core cycle that ends at E1+3
   * - AXI4-Lite readies rise
     - E1+5, the first clk_cfg edge after ``cfg_reset`` falls (unchanged)
   * - ``mesh_reset`` rises, mesh request rises
     - M2, M3 (before: M1)
   * - last record accepted after ``rst_mesh_n`` falls
     - the 7th clk_core edge at most, over 62 mesh resets of ``test=dr6``
   * - ``STATUS.mesh_ready`` 0 after ``rst_mesh_n`` falls
     - 5.68 ns worst over 40 phases (bound 7.8 ns)
   * - core reset alone, stall falls
     - E1+24 (before: 11 to 12 edges after the release)

What is open
------------

- A mesh side whose random power-up state equals that of a running,
  configured mesh side cannot be told apart from one, so a core reset that
  comes first can still take a count from it. The key arms falsely about once
  in 60,000 power-ups.
- The core side still runs for two edges after ``rst_core_n`` falls. Ring
  writes registered by then take place, and a word they complete by the
  second edge can be published and sent or counted. The mesh side likewise
  runs for two edges after ``rst_mesh_n`` falls, and a B, AW or W handshake
  of its internal registers in that time is not made at the port.
- The mesh_ready window of case 6A is about one read wide. The run judges
  1,371 reads and failed on 2 of them with the old RTL.
- The bench's check that no burst leaves before the first core reset never
  fired on the old RTL in 200 starts. No bad case for it is committed.
- The sign-off's mutant draw has a new survivor (28 of 30 caught, the bar is
  26): ``configured_q & (own_state == OWN_IDLE)`` stuck at 1 in the spill's
  ready status. Probes in three runs showed it letting ``STATUS.mesh_ready``
  read 1 for a few nanoseconds before the mesh side has loaded its settings
  after a core reset. No port or register behaviour that the interface
  document gives depends on that order, and no test was found that tells the
  two apart. The other survivor is release 3.1's (the packer's pad enable at
  a word-aligned flush).
- ``make bench`` takes 93 s for the twelve runs without the C++ optimizer
  (75 s before), and 15 s in the sign-off's optimized build.
