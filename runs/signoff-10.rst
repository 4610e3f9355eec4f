signoff-10: the mended resets, signed off, with a clock report that failed
=========================================================================

Run signoff-10 is ``make signoff SIGNOFF_FLAGS=--record`` in a clean checkout
of commit d88fd15 (the RTL of record resets-1) with an empty build folder and
no HOME. The whole flow and the whole sign-off passed, beside CI trials
ci-21 and ci-22:

.. code-block:: text

   PASS  equiv        6 of 6 items passed, 311 s
   PASS  crossings    15 of 15 items passed, 453 s
   PASS  slack        48 of 48 items passed, 505 s
   PASS  rtl          6 of 6 items passed, 1262 s
   PASS  routing      5 of 5 items passed, 1895 s
   PASS  mutants      2 of 2 items passed, 2527 s
   PASS  goals        8 of 8 items passed, 0 s
   SIGNOFF PASS knapweed_btu: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Setup was +63.1 ps at SS in func, hold +11.0 ps at FF, power 77.51 mW, and
the sign-off's own clock skew figure 98.8 ps. Of the project's own checks,
``RESET CHECK PASS``, ``SCAN FLUSH PASS``, ``LAYOUT SHARES PASS``, ``RESET
STRUCTURE PASS`` and ``SPARE REPORT PASS`` came first. The clock report then
failed, and ``make signoff`` stopped before the model check, the path reports,
the view comparison and the synchronizer check::

   clock func ss clk_mesh   2030 sinks, insertion mean  169.0 min  154.6 max  253.9 ps, skew  99.3 ps, slew  51.8 ps, macros 161.5 to 237.8
   FAIL: clk_mesh skew 99.3 ps is over 80 ps (func, ss)

The latest clk_mesh sinks were four spare flops at 253.6 to 253.9 ps, three
more at about 239.5 ps, and the read clocks of the north ring macros at up to
237.8 ps. The tree builder had hung two leaf buffers (clkbuf_leaf_17 and
clkbuf_leaf_18) below another leaf, clkbuf_leaf_2, for the spare flops at
the west end of the mesh side, and the clock-tree stage then fed ten of the
sixteen macro read-clock gates from clknet_leaf_2, the input net of their
nearest leaf drivers. That net's load slowed everything below it.

Commit 5f1b8dd changes the clock-tree stage: a feed net takes four macro
gates at most, a feed must arrive within 10 ps of its clock's median, and a
leaf buffer whose registers arrive more than 35 ps after their clock's mean
is fed from the feed of the nearest leaf driver on another net. A trial on
this run's placement moved clkbuf_leaf_17 and two clk_core leaf buffers up a
level and gave 37.9 / 12.5 / 44.8 ps of skew and +48.5 ps of setup at the
flow's final extraction. Run signoff-11 is the whole sign-off of that commit.
