resets-2: resets of release 3.2, second pass
=============================================

Release 3.2 (commit 5f1b8dd) broke two rules of the interface document,
section Requests that meet. Each was first made a failing test against that
RTL, then mended in commit 60cc7b4, and the test passed on the mended RTL.
The mended RTL was laid out again from synthesis and signed off in run
signoff-12 (commit 5b03345).

Faults and tests
----------------

.. list-table::
   :header-rows: 1
   :widths: 22 34 44

   * - Fault
     - Test
     - On release 3.2's RTL
   * - 1. After a power-up with the core reset first, ``LOST_WORDS`` takes
       a count from a mesh side that was never reset
     - ``make bench``, run ``test=powerup +powerup=core_first_configured``:
       a mesh side that reads as configured, with both handshakes idle, a
       write pointer of 0 and a release pointer of 40, set at time 0 by
       ``tb/btu_powerup_state.sv``; and the same phase from 200 random
       starts in ``make powerup-random``
     - ``LOST_WORDS after power-up, core reset first, mesh side configured:
       register 030 reads 000003d8, expected 00000000`` (984) on seeds 1 to
       3, and in 200 of 200 random starts
   * - 2. A mesh reset that meets a core reset's handshake writes two pad
       words at offset 0
     - ``test=dr5``, part overlap_pads: 20 rounds, ``rst_mesh_n`` falling
       0 to 9 clk_core edges after ``rst_core_n`` rises, early and late in
       the cycle; ``LOST_WORDS``, then ``MEM_WRITE_OFFSET`` after a flush with
       nothing traced, then the first words in memory
     - ``MEM_WRITE_OFFSET reads 00000040 after a flush with nothing traced,
       mesh reset falling 4 core edges after the core reset's release``,
       ``the memory ring begins with two words of pad bytes``; 12 of 20
       rounds (falls of 4 to 9 edges), 24 errors on each of seeds 1 to 3

Both tests were written from the interface document apart from the RTL's
mend, and neither changes an existing check. The first sets about forty RTL
registers by name, which the synthesized and final netlists do not keep, so
its module is bound into the bench only by the project's own RTL runs
(``make bench``, the assertion cases and ``make powerup-random``). The
sign-off builds design.json's bench against the netlists too and does not
run it. Two bad cases (``tests/cases/assertions``) put each fault back into
the mended RTL: ``lost_count_unarmed`` and ``pad_words_in_window`` fail
their runs with the texts above.

A random power-up state that left ``LOST_WORDS`` at 2 after both handshakes
(core reset first) was traced to the first fault, not to pad words written
in a handshake: the two words were pad words written at power-up and
published before the core reset, whose count a never-reset mesh side then
reported. Nine such starts out of 4,200 showed 2, 58, 672 and 855, all the
first fault.

The mend
--------

A register beside the settings key records whether each core reset began
with the key armed. A core reset that began with it not armed is the first
since power-up, and the core side drops its pending count, because nothing
can have been traced before it. The pad words of a mesh reset now start only
on a mesh request that the core side sees with its handshake, the 12-cycle
lost-word window and the three settle cycles all over, the same condition
under which it counts its occupancy. The interface document, section Stream
in memory, says where that line lies against the stall.

.. list-table::
   :header-rows: 1

   * - ``make powerup-random``
     - Random starts
     - Failed
   * - release 3.2's RTL
     - 200 in each order, 200 configured
     - 200 (every configured start)
   * - commit 60cc7b4
     - 200 in each order, 200 configured
     - 0

``make bench`` on the mended RTL: the twelve design.json runs and the
configured power-up run pass. On release 3.2's RTL the configured power-up
run fails and so does ``dr5`` (26 errors, all in part overlap_pads); the
other eleven pass. The sweep first ran as a thirteenth design.json run, and
the sign-off's design check failed on it ("bench/runs: 13 runs (at most
12)"), so it became a second part of ``dr5``.

What is open
------------

- The configured power-up run names the RTL's registers, so a renamed
  register stops the bench from building until the list follows. Its state
  does not reproduce in a four-state simulation, and no target runs one.
- The bench cannot see when the core side sees the acknowledge fall. On this
  RTL that is 8 or 9 clk_core edges after the release, so ``overlap_pads``'s
  falls of 9 edges are less than one core cycle inside the row of the
  interface document.
- A random state that already holds the settings key or its opening value
  can still arm at power-up and take such a count.
