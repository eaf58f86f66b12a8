DRC on further windows of the release layout
============================================

Sign-off runs the kit's DRC deck on a fifth of the die, 101 of its 504
windows of 10 um, drawn by a seed. The release run and ``signoff run
--release`` use the default draw. To look at more of the released layout,
the DRC check alone was run six more times on the database of the release
run of commit a723272, each with another draw::

    signoff run signoff/sutlej_mdr.toml --only drc --seed N --out <folder>    (N = 1 to 6)

.. list-table::
   :header-rows: 1

   * - seed
     - result
     - markers in rules that stock blocks also break (not judged)
     - run time
   * - default (release run)
     - PASS, 3 of 3 items
     - 187,703 in 13 rules
     - part of the whole run
   * - 1
     - PASS, 3 of 3 items
     - 185,796 in 13 rules
     - 7 min 23 s, beside a CI run
   * - 2
     - PASS, 3 of 3 items
     - 190,035 in 14 rules
     - 5 min 37 s
   * - 3
     - PASS, 3 of 3 items
     - 188,884 in 14 rules
     - 6 min 4 s
   * - 4
     - PASS, 3 of 3 items
     - 188,120 in 14 rules
     - 5 min 45 s
   * - 5
     - PASS, 3 of 3 items
     - 177,142 in 14 rules
     - 5 min 29 s
   * - 6
     - PASS, 3 of 3 items
     - 187,573 in 14 rules
     - 6 min 10 s

Every draw found 0 violations in the judged rules, and the GDS matched the
database in wires and cells each time. The draws overlap, and how much of
the die the seven draws cover together was not counted, so the layout is
still not checked on every window.
