Memory clock targets
====================

The memory clock pins hung on tree buffers with no planned arrival. The
line memories came about 60 ps after the register mean and their inputs
took hold buffers (693 on the memory inputs on the layout of commit
cd51ba3), and the column-sum memories came 16 to 55 ps early.

Each memory now has a target lead of 60 ps on the register mean at SS,
with a tolerance of 15 ps, derived in the specification from its read and
write paths (``flow/memory_clock_targets.txt``). The tree stage picks for
each memory the tree buffer whose arrival, plus its own two buffers and the
wire, comes nearest to the target, and measures again until the choice
settles. ``make memory-clocks`` reads every memory's arrival and slew on the
clock-tree and final databases and fails on any outside its bounds.

Runs: ``make memory-clocks`` on the layouts of commit 12aaeb3 and commit
56f40aa (part of ``make signoff``).

.. list-table::
   :header-rows: 1

   * - figure
     - cd51ba3
     - 12aaeb3, final database
     - 56f40aa, final database
   * - memory clock lead on the register mean at SS
     - -55 to +60 ps, no target
     - 41.4 to 68.3 ps (target 45 to 75)
     - 50.9 to 70.1 ps
   * - memory clock slew at SS
     - up to 42 ps at TT
     - 35.8 to 37.1 ps (at most 60)
     - 21.5 to 37.0 ps
   * - hold buffers on the memory inputs
     - 693
     - 37
     - 19
   * - memories within their bounds
     - no bounds
     - 7 of 12
     - 12 of 12

On the layout of 12aaeb3 three line memories and two column-sum memories
led by 41 to 44 ps, short of the 45 ps bound, on the clock-tree database as
well as on the final one. The tree stage had not converged: each of them sat
15 to 24 ps from its target already at placement parasitics. A BUFx4 feed
buffer and a BUFx8 pin buffer took about 115 ps over the 95 um from the
tree to a line memory (62 ps in the feed wire, 52 ps in the pin buffer
driving the 25 fF clock pin), and even the earliest ungated tree net near
the top edge, at about 169 ps, then landed 20 ps late. The tap choice also
moved between candidates on its wire model, which misses by up to 25 ps on
long wires, and stopped after five passes wherever it was.

Both buffers are now BUFx16f, which take about 78 ps over the same wire.
Each memory tries a tap only once, keeps the best one measured, and when a
tap comes early it first slows the pin buffer one size at a time (BUFx12,
BUFx10, BUFx8), since the tree levels near the top edge are further apart
than the 30 ps window. At the clock-tree stage every memory then lands
within 7 ps of its target, and the final database keeps them all within
the bounds.

::

          parasitics                                         extracted
          register mean                                      308.3 ps
    PASS  die[1].estimator.column_sums.lower_memory.macro    lead 66.9 ps (45 to 75), slew 37.0 ps (at most 60), 0 hold buffers on its inputs
    PASS  die[2].estimator.column_sums.upper_memory.macro    lead 50.9 ps (45 to 75), slew 21.5 ps (at most 60), 0 hold buffers on its inputs
    PASS  die[0].estimator.gradient.line_memory.macro        lead 65.9 ps (45 to 75), slew 28.4 ps (at most 60), 7 hold buffers on its inputs
    PASS  die[2].estimator.gradient.line_memory.macro        lead 70.1 ps (45 to 75), slew 36.5 ps (at most 60), 0 hold buffers on its inputs
    memory clocks failed: 0, open: 0

The check is seen to fail on a bad input by ``tests/checks/test_memory_clocks.py``.
The sign-off checks of setup and hold, which time the memories at every
corner, pass on both layouts.
