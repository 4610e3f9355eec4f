signoff-12: the second reset mend, signed off, with two synchronizers under the limit
=====================================================================================

Run signoff-12 is ``make signoff SIGNOFF_FLAGS=--record`` in a clean checkout
of commit 7835746 (the RTL of record resets-2) with an empty build folder and
no HOME. The layout was made again from synthesis, and the clock-tree stage
shared clk_mesh's sixteen macro read-clock gates over its two feed nets, eight
a net (commit df7d965), since this placement gave clk_mesh only two feed nets
within 10 ps of its median. The whole sign-off passed:

.. code-block:: text

   PASS  equiv        6 of 6 items passed, 468 s
   PASS  slack        48 of 48 items passed, 933 s
   PASS  crossings    15 of 15 items passed, 956 s
   PASS  rtl          6 of 6 items passed, 1488 s
   PASS  routing      5 of 5 items passed, 1650 s
   PASS  clocks       22 of 22 items passed, 3267 s
   PASS  power        4 of 4 items passed, 3317 s
   PASS  mutants      2 of 2 items passed, 3388 s
   PASS  goals        8 of 8 items passed, 0 s
   SIGNOFF PASS knapweed_btu: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Setup was +59.2 ps at SS in func (TT +175.4, FF +204.8), hold +10.2 ps at
FF, power 77.41 mW, 52,301 placed cells and 7,465.7 um2 of cell area. The
project's own checks passed up to the last (``RESET CHECK PASS``, ``SCAN
FLUSH PASS``, ``LAYOUT SHARES PASS``, ``RESET STRUCTURE PASS``, ``SPARE
REPORT PASS``, the clock report at both corners and modes with clk_mesh skew
64.2 ps at SS, the model check, the path reports and the LEF unchanged). The
synchronizer check failed on two first stages::

   FAIL: sync u_core_reset_sync.sample_first_stage$_DFF_P_ has 528.3 ps to resolve, under 664.3 ps
   FAIL: sync u_ring_ctrl.u_handshake_sync.first_stage[1]$_DFF_P_ has 639.3 ps to resolve, under 664.3 ps
   sync resolution: 44 first stages, 2 under 664.3 ps

The placer had put the core reset's sampling stage at (37.6, 72.9) um, toward
its pin, and its second stage at (122.4, 64.5) um among the domain reset's
loads: 21.5 fF on the first stage's output and 126 ps of clock-to-output.
The handshake stage lost 28.5 ps to a hold buffer (BUFx2) between the
inverter and the second stage, and 38 ps to a second stage clocked from
another leaf, earlier than the first. In signoff-11 only the sampling stage
had missed (594.8 ps).

Commit 56d4799 puts each first stage beside its second stage in the
placement stage, with the inverter between them, and connects each first
stage's clock pin to its second stage's clock net in the clock-tree stage.
A first trial that also kept the nets between the stages from the repairs
left two hold misses at the tree stage (-26.4 ps at SS), from first stages
on leaves 72 ps earlier than their second stages. On the layout of the
commit every first stage had 689.6 ps or more. Run signoff-13 is the whole
sign-off of that commit.

CI trial ci-26 on commit 502acec failed one step: the proof case
``lost_apart_from_mesh_request`` named the ``pending_add`` line as it was
before the mend, so it changed nothing and its proof passed. Commit 7ec701a
mends the case, and trial ci-27 on it passed all 31 steps in 21 min 38 s
beside this run.
