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

Run: ``make memory-clocks`` on the layout of commit 12aaeb3 (part of
``make signoff``).

.. list-table::
   :header-rows: 1

   * - figure
     - cd51ba3
     - 12aaeb3, final database
   * - memory clock lead on the register mean at SS
     - -55 to +60 ps, no target
     - 41.4 to 68.3 ps (target 45 to 75)
   * - memory clock slew at SS
     - up to 42 ps at TT
     - 35.8 to 37.1 ps (at most 60)
   * - hold buffers on the memory inputs
     - 693
     - 37
   * - memories within their bounds
     - no bounds
     - 7 of 12

The check fails. Three line memories and two column-sum memories lead by
41 to 44 ps, short of the 45 ps bound, on the clock-tree database as well
as on the final one. The taps are chosen by the tree stage's estimate of
the arrival at placement parasitics, against the register mean of that
stage, and the line memories on the top edge are far from any tree buffer
that arrives early enough. This stays open. The sign-off checks of setup
and hold, which time the memories at every corner, pass.
