assertions: the RTL's assertions in the bench, and the ring read check
======================================================================

The RTL holds three concurrent assertions. ``write_gray_single_step``
(``btu_ring_ctrl``) and ``release_gray_single_step`` (``btu_spill``) say that a
published ring pointer changes at most one Gray bit an edge outside a
handshake clear, which the pointer crossings rest on. ``burst_inside_block``
(``btu_spill``) says that no burst runs past its 512-byte block. Until now no
build evaluated them, because the simulator only does so with ``--assert``.
``make bench`` now builds with it, so all three run in every bench run. The
sign-off's own build of the same bench still leaves them out, and so do its
mutants.

With the assertions on, ``make bench`` passed all twelve runs and none fired.
Each assertion was then seen to fire on a mutated copy of its module with
``make assertion-cases``, which builds the bench with the copy and passes only
if the run stops at that assertion's file and line (the simulator names an
assertion by its place, not by its property):

.. list-table::
   :header-rows: 1

   * - Case
     - Mutation
     - Run
     - First failure printed
   * - write_gray_single_step
     - published write pointer sent in binary
     - workload
     - ``[113000] %Error: btu_ring_ctrl.sv:332: Assertion failed in knapweed_btu_tb.dut.u_ring_ctrl``
   * - release_gray_single_step
     - published release pointer sent in binary
     - workload
     - ``[176000] %Error: btu_spill.sv:598: Assertion failed in knapweed_btu_tb.dut.u_spill``
   * - burst_inside_block
     - burst length ignores the words left to the boundary
     - dr2
     - ``[8850000] %Error: btu_spill.sv:605: Assertion failed in knapweed_btu_tb.dut.u_spill``
   * - ring_read_due
     - a ring bank read every clk_mesh cycle
     - dr2
     - ``BENCH ERROR [dr2] at 14.997 ns: ring read with no beat due: 1 words read, 0 beats presented on AW``

A case that the bench does not catch fails the target. We saw this once with
the mutation of survivor 27 (below) given as a case, and the target failed
with "the run passed". That case was not kept.

The target is part of ``make ci``, in a third job beside the sign-off's
function checks and the flow, after the proofs below and ``make bench``. The
case builds skip the C++ optimizer, because each case runs one short run.
That took one case build from 160 s to 49 s at the same load, and the four
cases from 9 to 12 minutes on a busy machine to 3 min 7 s (load average
about 4). The whole job (``make ci-assertions``, with the bench built from
scratch) took 5 min 15 s at a load average of 2 to 9, so it should end
before the flow does. The whole ``make ci`` was not timed.

Proofs
------

``make assertion-proofs`` proves each assertion on its module alone with abc
pdr. The formal front end reads no concurrent assertions, so each property is
stated again as an immediate assertion under ``tests/formal`` and bound into
the module, and the module's own are stripped from the copy that the proof
reads. The proof assumes a reset in the first cycle, because the published
pointers have no reset, and leaves every other input free from then on, so it
also covers requests and settings that the other side would never send. All
three were decided (a8666b8, about 10 s together):

::

    SBY [proof] DONE (PASS, rc=0)    proved: burst_inside_block
    SBY [proof] DONE (PASS, rc=0)    proved: release_gray_single_step
    SBY [proof] DONE (PASS, rc=0)    proved: write_gray_single_step

``make assertion-proof-cases`` applies the same three sed cases, and each
proof then ends FAIL with a counterexample (burst_inside_block at step 9,
release_gray_single_step at step 9, write_gray_single_step at step 8).

Ring reads
----------

Survivor 104 of signoff-2 read a ring bank every mesh cycle. The spill engine
reads one word per clk_mesh cycle, driven by its fetch pointer, and only for
words of bursts that it has issued (Specification, Spill engine). In the RTL the
fetch pointer moves at the edge that raises ``m_axi_awvalid``, so every read
belongs to a burst that is on AW or already accepted. The ring macro model now
counts its read enables through the probe package, and the bench checks at
every clk_mesh edge that the four macros of at most one bank were read, and
that the words read never exceed the beats of the bursts presented on AW. A
mesh reset drops its bursts, so the count starts again while ``rst_mesh_n`` is
low. At the end of a run the two counts must be equal. The model's pins behave
as before.

On the real RTL (``make bench`` at commit ab2fbe6) the counts were equal in
every run:

.. list-table::
   :header-rows: 1

   * - Run
     - Words read
     - Beats presented
     - Beats dropped at mesh resets
   * - workload
     - 16,464
     - 16,464
     - 0
   * - overload
     - 14,205
     - 14,205
     - 0
   * - dr1
     - 3,930
     - 3,930
     - 0
   * - dr2
     - 2,480
     - 2,480
     - 0
   * - dr3
     - 2,213
     - 2,213
     - 0
   * - dr4
     - 10,093
     - 10,093
     - 0
   * - dr5
     - 11,818
     - 11,818
     - 0
   * - dr6
     - 11,665
     - 11,769
     - 104
   * - dr8
     - 11,310
     - 11,310
     - 0
   * - dr9
     - 2,892
     - 2,892
     - 0
   * - resets
     - 25,623
     - 25,998
     - 375
   * - random
     - 12,126
     - 12,126
     - 0

Sign-off runs
-------------

On commit d2bfa7a, ``signoff run --only bench,coverage`` and then
``--only mutants`` (each with ``-j 4`` and its own ``--out``) gave:

::

    PASS  bench        16 of 16 items passed, 344 s
    PASS  coverage     3 of 3 items passed, 350 s
    PASS  mutants      2 of 2 items passed, 306 s
            note: all: set aside by rule, without proof, and redrawn: 10. Each changes only a RAM's idle pins, unused reads or order of words, or scan mode
            note: survivor 27 (all): rtl/btu_packer.sv:151: '|span_base[4:0]' stuck at 1 in 'span_flush & (|span_base[4:0])', in the logic of u_packer.pad_enable

.. list-table::
   :header-rows: 1

   * - Figure
     - signoff-2
     - this run
   * - mutants caught, all
     - 29 of 30
     - 29 of 30 (96.7%)
   * - mutants caught, control
     - 19 of 20
     - 20 of 20
   * - line and branch coverage
     - 99.1%, 98.6%
     - 99.1%, 98.6%
   * - RTL simulation, all twelve runs
     - not in the record
     - 12.6 s

Mutant 104 is now caught by the dr3 run, whose log begins with
``ring read with no beat due: 17 words read, 16 beats presented on AW`` at
1,613 ns. Survivor 27 stays. It forces the pad enable on for a flush at a
word-aligned pointer, where the pad length is zero, so no bank is written and
no output changes (signoff-2 gives the analysis). Mutant 10 (a return-stack
macro enabled at every cycle) was set aside by the sign-off's rule for idle
RAM pins and redrawn.

Not run
-------

Gate-level simulation with the new check was not run, because this build
folder holds no netlist. The bench reads only the probe and the ports, and
starts its count again while the mesh reset is low, so random start states
should not upset it. The proofs check the restated properties, not the
text of the RTL's own, which only the simulator reads. The whole ``make ci``
was not run here, only its new job.
