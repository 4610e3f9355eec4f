eco-1: release 1.1, the idle-timeout ECO on the 1.0 database
============================================================

Release 1.0 fired the idle timeout only when the count equalled ``TIMEOUT``,
so a value written at or below a running count fired after the 16-bit count
wrapped, up to 65,536 core cycles late. Release 1.1 requests the flush in the
first counting cycle in which the count is at or above ``TIMEOUT``, once for
each idle period (the interface document, section Flush and pad). We made the
change as a functional ECO on the routed 1.0 database, which stays as
released: ``make signoff`` still rebuilds and signs off 1.0 (run signoff-4).

This record is of ``make signoff-eco SIGNOFF_FLAGS=--record`` from a clean
clone of commit 502c31c with an empty build folder and no HOME: 1.0 rebuilt
from its sources, the ECO, the whole sign-off of ``knapweed_btu_eco``, and the
project's own checks on the ECO layout. It took 1 h 7 min 36 s, of which the
sign-off took 52 min 20 s.

The change
----------

In the ring controller the compare became ``idle_q >= timeout_last_q``, and a
request sends ``idle_q`` to all ones, a value that counting never reaches,
where it holds until the count restarts. That gives one request an idle period
without a new register, so the scan chains and the clock tree stay as they
are. The first version let ``idle_q`` count on from all ones to 0 while the
flush was being applied, and the new bench run found it: with ``TIMEOUT`` at
1, a second request padded the next record's word three cycles early. The
increment now stops at all ones as well.

The model gained an idle timer that predicts, cycle by cycle, when a flush is
requested under every timing of a ``TIMEOUT`` write that the interface
document allows. The bench's new test ``timeout_lower`` writes ``TIMEOUT``
below, equal to (four timings) and just above a running count, raises it, sets
it to 0 in mid-count and back, and sets it to 1 with a record right behind the
flush. Each pad write must match one allowed timing of the model, and the
ring's bytes are checked after each flush. The sign-off allows twelve bench
runs, so the test runs as the second part of the run ``+test=dr2
+then=timeout_lower``, after the dr2 part is drained and checked and both
domains are reset. On the 1.0 RTL the run fails, alone and chained
(``make eco-bench-case``, part of CI)::

    BENCH ERROR [timeout_lower] at 1399.983 ns: TIMEOUT lowered below the count: pad writes none,
        expected at (+4) or (+5) or (+6) or (+7) or (+8) or (+9) edges from the write 1444
    BENCH ERROR [timeout_lower] at 1399.983 ns: 11443 bytes written to the ring TIMEOUT lowered
        below the count, the stream holds 11456

The RTL, model and bench changes are one patch, ``eco/timeout_lower.patch``,
which ``make eco-source`` applies to a copy under ``build/eco/src``.

The ECO stage
-------------

Synthesis of the changed RTL uses 1.0's script and settings.
``flow/eco_patch.py`` then compares that netlist with the 1.0 netlist. Only
the ring controller's ``idle_q``, ``timeout_last_q`` and ``flush_request_q``
may change. A random simulation shows that no other register, output or macro
input does, and Z3 decides which of the 33 named registers changed: 17,
``flush_request_q`` and all of ``idle_q``. Their new cones are copied from the
new netlist back to the first nets whose values equal a net of the layout in
8,192 random vectors, biased so that wide compares are excited. Z3 then proves
the patched netlist equal to the new one at each changed register. A cut at a
net that only looked equal gives a counterexample, which joins the vectors for
another round, and this run needed two rounds. Cells left without loads are
removed. ``make eco-patch-case`` swaps two inputs of an added cell, and the
proof fails.

``flow/eco_change.tcl`` reads 1.0's ``6_final.odb`` and checks, by a query
from the named registers, that every removed cell lies in their fan-in. It
applies the patch, places the new cells by their registers with every other
cell locked, routes the touched nets incrementally, repairs slew,
capacitance, setup and hold on the touched nets only, and writes
``5_eco.odb``. ``flow/finish.tcl`` and the GDS stream follow as for 1.0.

The first trial placed each new cell at the middle of everything it connects
to. Long nets pulled the cone apart, and the ripple compare that synthesis
built missed setup by 385 ps. The cells now start at the middle of the named
registers and move only by nets of eight pins or fewer, and a setup repair
on the touched nets follows the slew repair. Legalization needed fill taken
out within 0.5 um of the new cells' places (247 fill cells), and filling
afterwards put 255 back.

::

    eco patch round 1: 86 cells added, 79 removed, 89 nets of the layout reused, 1 registers differ
    eco patch round 2: 87 cells added, 79 removed, 88 nets of the layout reused, 0 registers differ
    eco change: 33 named registers, 246 cells in their fan-in
    eco change: 79 cells removed, 87 added, 17 register inputs moved, 79 nets emptied
    eco change: design repair changed 111 cells
    eco change round 1: 242 nets touched, 0 routing violations
    eco change round 1: worst hold 9.8 ps
    eco change timing: ss setup WNS     28.3 ps TNS        0.0 ps, 0 endpoints failing

From the patched sources to the GDS took 3 min 22 s: synthesis 17 s, the
patch and its proof 64 s, the ECO stage 62 s, finishing 37 s, the GDS 22 s.

Sign-off
--------

``signoff/knapweed_btu_eco.toml`` includes the same locked limits as 1.0, and
its frozen table compares the ECO's DEF with 1.0's final DEF. It keeps ports,
pins, pin order, outline, clock tree and placement, with the 79 removed cells
as the only exceptions (``make eco-frozen`` writes the table from the patch,
and ``make eco-frozen-check`` fails the run when they differ). The size goals,
200 added cells and 600 rerouted nets, are about twice the figures of the
first complete trial of the stage (100 cells added, 321 nets rerouted), so
that a repair round more or a longer cone still fits while a patch that
spreads beyond the ring controller does not.

::

    PASS  frozen       7 of 7 items passed, 294 s
    PASS  equiv        6 of 6 items passed, 437 s
    PASS  slack        48 of 48 items passed, 1081 s
    PASS  mutants      2 of 2 items passed, 2854 s
    PASS  goals        6 of 6 items passed, 0 s
    N/A   record       16 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS knapweed_btu_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The frozen check's figures: 137 cells added (87 from the patch, 50 from the
repairs), 79 removed, 0 resized, 0 moved, 464 nets rerouted. Fill cells are
not counted. The equivalence check proved the ECO's netlist equal to the
resynthesized RTL, and the rtl check proved it against the patched RTL.

The own checks on the ECO layout, with the patched RTL for the reset check::

    RESET CHECK PASS
    SCAN FLUSH PASS
    LAYOUT SHARES PASS
    clock report func ss: pass        (and func ff, shift ss, shift ff)
    model check func ss: 2802 slacks within 9.17 ps
    model check shift ss: 2804 slacks within 11.07 ps

``make compare-views`` then listed what changed in the hand-off views: the
LEF is unchanged, the constraints keep their commands with port budgets
moved by at most 0.27 ps, and the models keep their arcs, the largest change
being 20.77 ps on ``scan_out[4]`` at SS, whose chain ends on
``timeout_last_q[4]`` (the integration notes, section Release 1.1).

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.0 (signoff-4)
     - 1.1 (eco-1)
   * - setup, func SS
     - +37.6 ps
     - +37.3 ps
   * - hold, FF
     - +8.9 ps
     - +8.9 ps
   * - shift setup, SS (scan_en)
     - +8.436 ns
     - +8.435 ns
   * - standard cells
     - 49,889
     - 49,947
   * - cell area
     - 7,018.8 um2
     - 7,023.6 um2
   * - SLVT cells
     - 1.51%
     - 1.66%
   * - hold buffers
     - 4.81%
     - 4.81%
   * - utilization at the end
     - 58.77%
     - 58.80%
   * - wire length
     - 547,092 um
     - 547,822 um
   * - power, TT
     - 142.13 mW
     - 142.14 mW
   * - IR drop, VDD / VSS
     - 1.60% / 1.44%
     - 1.60% / 1.44%
   * - clk_core skew, SS / FF
     - 38.1 / 24.5 ps
     - 38.3 / 24.6 ps
   * - coverage, lines / branches
     - 99.1% / 98.6%
     - 99.1% / 98.6%
   * - mutants, all / control
     - 29 of 30 / 20 of 20
     - 29 of 30 / 20 of 20

What was not checked, and weaknesses
------------------------------------

- The bench checks a lowered value anywhere in the six-cycle window that the
  document allows, so the exact compare latency is reported, not enforced.
  Every case keeps a partial word in the ring, so flushes at a word boundary
  and their requests are not covered, nor ``TIMEOUT`` near 65,535, a write
  while a flush is pending, or a reset during an idle count.
- The second part of the chained run inherits the first part's random
  generators, and its closing summary counts both parts.
- The patch proof covers the named registers' next states. The rest of the
  design is compared by random simulation in the patch script, and proved by
  the sign-off's equivalence and rtl checks.
- The new compare is a ripple chain, which the setup repair sized. The
  stage's own report gives +28.3 ps as the worst setup slack at SS, and the
  sign-off's worst path (+37.3 ps) is the capture stage's cycle counter, as
  in 1.0; the slack of the compare's own paths was not listed.
- Hold at FF keeps 1.0's 8.9 ps of margin, and the caveats of 1.0 on power,
  IR drop, the DRC windows and survivor 27 stand.
