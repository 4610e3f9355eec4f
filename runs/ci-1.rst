ci-1: where CI's time went, and CI in under 12 minutes
======================================================

CI (``.ci/run``, which calls ``make ci``) took 42 min 37 s in the last
trial of release 2.0, against an aim of 20 minutes. This record measures
each step's wall time and cores on an idle machine, gives the changes, and
the table after them. No step, case, proof, mutant or bench run was dropped
and no test changed.

How it was measured
-------------------

``CI_TIMES_LOG=FILE .ci/run`` runs ``make ci`` with ``flow/timed_shell.sh``
as make's shell, which logs each recipe line's start, end, wall time and
CPU time (user and system of the line and every child it waited for).
``flow/ci_times.py FILE --steps tools/ci_steps.tsv`` sums the lines that do
the work into CI's steps by the patterns of that table (make's own recursive
calls and the compiler lines inside the simulator's builds are counted by
the lines that started them) and fails on a line of a second or more that
no step takes (it did once, on the equivalence references, before they had
a row of their own), a line it cannot read or a table row it cannot read
(seen with a row of one field). "Cores" is CPU time over wall time. The
tables below are its output, set as tables here; the trials' logs stay in
the build cache.

Each trial ran ``.ci/run`` in a fresh clone with an empty HOME and an empty
build folder, on the 15-core, 47 GB machine (Xeon at 2.0 GHz), with nothing
else running but the trial, except ci-10, during whose first two minutes a
bench build of two compile jobs ran beside it.

.. list-table::
   :header-rows: 1
   :widths: 10 12 12 66

   * - Trial
     - Commit
     - Time
     - What changed before it
   * - ci-9
     - eb30f88
     - 41 min 48 s
     - nothing: 2.0's CI with the timing log (the before table)
   * - ci-10
     - a1eb80b
     - 18 min 15 s
     - one job server of 7 slots for every step, function checks at -j 8,
       early sign-off at -j 6, bench and case builds unoptimized, the grade
       table's check and cases added; synthesis waited 8 minutes for a slot
   * - ci-11
     - 114b99a
     - 15 min 15 s
     - the flow's steps in a make of their own; the bench's build waited
       until the 13th minute
   * - ci-12
     - aaf3225
     - 15 min 58 s
     - the bench listed ahead of the cases; its build still waited, until
       the 12th minute
   * - ci-13
     - fd9e2c3
     - 11 min 41 s
     - the bench in a make of its own (the after table)

ci-13 ended "ci: 19 passed, 0 failed": the 17 steps of 2.0's CI and the
grade table's check with its two cases. Each trial from ci-9 on printed the
same outcome counts but for those two cases: 46 lines "failed as expected"
(44 in ci-9), 46 "proved" (the 45 assertion proofs and the LBR window), all
12 bench runs passing, and PASS for sign-off's lock, design, bench (16 of
16), coverage (3 of 3) and mutants (2 of 2), and for the early sign-off's
placement, sdc, constrained and exceptions checks.

Before: ci-9
------------

.. list-table::
   :header-rows: 1
   :widths: 40 12 12 12 12 12

   * - Step
     - First s
     - Last s
     - Wall s
     - CPU s
     - Cores
   * - sign-off lock
     - 0
     - 1
     - 1
     - 3
     - 3.1
   * - function checks (sign-off, -j 4)
     - 2
     - 1,038
     - 1,036
     - 2,686
     - 2.6
   * - synthesis and placement
     - 2
     - 39
     - 36
     - 104
     - 2.9
   * - assertion proofs (45)
     - 3
     - 179
     - 177
     - 196
     - 1.1
   * - bench build
     - 3
     - 1,179
     - 1,176
     - 1,269
     - 1.1
   * - reset check and cases
     - 39
     - 40
     - 1
     - 1
     - 1.6
   * - enable-share cases
     - 40
     - 41
     - 1
     - 1
     - 0.9
   * - equivalence: synthesized netlist
     - 42
     - 56
     - 14
     - 41
     - 2.9
   * - equivalence: references
     - 42
     - 156
     - 114
     - 3
     - 0.0
   * - equivalence: placed netlist
     - 56
     - 169
     - 113
     - 46
     - 0.4
   * - floorplan check and cases
     - 56
     - 83
     - 27
     - 27
     - 1.0
   * - equivalence: placed netlist's case
     - 84
     - 154
     - 70
     - 172
     - 2.4
   * - early sign-off (-j 6)
     - 170
     - 829
     - 659
     - 2,455
     - 3.7
   * - assertion proof cases (16)
     - 179
     - 264
     - 85
     - 96
     - 1.1
   * - LBR window proof and cases
     - 265
     - 644
     - 380
     - 383
     - 1.0
   * - bench runs (12)
     - 1,179
     - 1,198
     - 18
     - 18
     - 1.0
   * - assertion cases (17)
     - 1,198
     - 2,508
     - 1,310
     - 2,614
     - 2.0
   * - CI
     - 0
     - 2,508
     - 2,508
     - 10,117
     - 4.0

Where the time went:

- The bench build, 1,176 s on about one core. The bench's main process
  becomes one coroutine of about 69,000 lines of C++ in each of two files,
  and the compiler, optimizing for size, took 601 s and 534 s for them, one
  after the other, since the build ran under a make with two slots.
  Compiled by itself, the larger file took 191 s at -O1 and 34 s
  unoptimized, and a whole bench build at -Os with its jobs free 652 s.
- The 17 assertion cases, 1,310 s, two at a time and only after the bench,
  since both stood in one sequence.
- The function checks, 1,036 s at -j 4. Their mutant build (one bench with
  every mutant behind a switch, built by the sign-off) takes most of it.
- The early sign-off, 659 s: it times six scenes at once, and the slowest
  (func at SS) takes most of ten minutes alone.
- The proofs ran one after another beside the bench's sequence.

Changes
-------

- One job server (``CI_JOBS``, 7 slots) for every step, each starting once
  what it needs is built. The flow's steps (synthesis, placement, the early
  sign-off, the equivalence and floorplan checks) and the bench each run in
  a make of their own, which always holds a slot, since make starts waiting
  steps in no set order (trials ci-10 to ci-12).
- The function checks run at -j 8 and the early sign-off at -j 6, beside
  the rest, without make's job server in their environment.
- ``make bench`` and the assertion cases build the bench without the C++
  optimizer: the build takes about 100 s and the twelve runs about 140 s
  together, against 1,176 s and 18 s. The cases were already unoptimized.
- Not changed: what each step runs, its cases, the proofs' engines and
  time-outs, the sign-off's own builds (its checks build the bench with its
  own options).

After: ci-13
------------

.. list-table::
   :header-rows: 1
   :widths: 40 12 12 12 12 12

   * - Step
     - First s
     - Last s
     - Wall s
     - CPU s
     - Cores
   * - sign-off lock
     - 0
     - 2
     - 1
     - 3
     - 2.1
   * - LBR window proof and cases
     - 2
     - 624
     - 621
     - 375
     - 0.6
   * - function checks (sign-off, -j 8)
     - 2
     - 634
     - 632
     - 2,588
     - 4.1
   * - assertion proofs (45)
     - 2
     - 195
     - 192
     - 213
     - 1.1
   * - bench build
     - 3
     - 100
     - 97
     - 161
     - 1.7
   * - synthesis and placement
     - 3
     - 67
     - 64
     - 102
     - 1.6
   * - equivalence: synthesized netlist
     - 18
     - 32
     - 14
     - 39
     - 2.9
   * - equivalence: references
     - 18
     - 114
     - 96
     - 3
     - 0.0
   * - early sign-off (-j 6)
     - 67
     - 664
     - 597
     - 2,202
     - 3.7
   * - equivalence: placed netlist
     - 73
     - 136
     - 63
     - 50
     - 0.8
   * - floorplan check and cases
     - 75
     - 112
     - 36
     - 31
     - 0.9
   * - bench runs (12)
     - 100
     - 241
     - 141
     - 130
     - 0.9
   * - equivalence: placed netlist's case
     - 104
     - 194
     - 90
     - 174
     - 1.9
   * - assertion proof cases (16)
     - 178
     - 231
     - 53
     - 88
     - 1.6
   * - reset check and cases
     - 210
     - 211
     - 1
     - 1
     - 1.2
   * - enable-share cases
     - 211
     - 212
     - 1
     - 1
     - 0.9
   * - grade table check and cases
     - 211
     - 212
     - 1
     - 1
     - 0.8
   * - assertion cases (17)
     - 212
     - 693
     - 482
     - 2,258
     - 4.7
   * - CI
     - 0
     - 693
     - 693
     - 8,422
     - 12.1

``.ci/run`` took 701 s in all (11 min 41 s), against 2,508 s before. The
machine averaged 12.1 busy cores; at its 15 cores the 8,422 CPU seconds
cannot take less than about 560 s. Three chains now end within a minute of
each other: the function checks (632 s, most of it the sign-off's mutant
build), the early sign-off (597 s after placement, most of it one timing
scene), and the LBR window proof (621 s), with the assertion cases filling
the slots beside them. The proof ran in 369 s alone in ci-9 and shares its
two jobs with the rest here. The one-minute load average read 11 to 13 in
the middle of ci-13.

A further trial, ci-14, ran ``.ci/run`` on commit 2840da8 (records and a
script that CI does not run added) and took 881 s (14 min 41 s), "ci: 19
passed, 0 failed"; for about two minutes of it a trial report of eight
threads ran beside it. Its function checks took 805 s, its LBR window proof
835 s and its assertion cases 656 s, against 632, 621 and 482 s in ci-13.
The last trial, ci-15, ran on commit e5e8ecb alone on the machine and took
800 s (13 min 20 s), "ci: 19 passed, 0 failed", with 46 cases failing as
expected and 46 proofs: function checks 717 s, LBR window proof 714 s,
early sign-off 691 s after placement at 92 s. On this machine CI takes
about 12 to 15 minutes.
