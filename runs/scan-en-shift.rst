scan_en timed in the shift mode
===============================

Both sign-off modes held ``scan_en`` by case analysis, at 0 in the
functional mode and at 1 in the shift mode, so the buffer tree from the
``scan_en`` pin to the 15,343 SE pins carried no check in any signed-off
mode, and the timing views had no arc for it. A tester that changes
``scan_en`` one shift cycle before a capture edge was untimed.

The shift mode now leaves ``scan_en`` free, with the 4 ns input delay of
every tester port, and keeps only ``rst_n`` held at 1, which the interface
specification requires in that mode. The mode then times the shift paths,
the transition of ``scan_en`` into every SE pin and clock gate, and the
capture paths, all at 100 MHz. The layout flow's multicycle from
``scan_en`` went from 13 to 8 functional cycles (5.9 ns less its 300 ps
input delay), below the 6 ns that the shift check leaves, so the flow never
budgets more than sign-off allows.

Run: ``signoff run signoff/sutlej_mdr.toml --only slack,sdc,exceptions,constrained``
on the final database of commit cd51ba3 with the new constraints (8 minutes).
All four checks passed. The worst shift-mode setup path is now the
``scan_en`` tree::

    pass setup/shift/SS: 4.3473 ns (at least 0), scan_en to lane[0].back.combiner.square_6[0][3]$_DFF_P_/SE
    pass setup/shift/FF: 5.1725 ns (at least 0), scan_en to lane[0].back.combiner.square_6[1][5]$_DFF_P_/SE
    pass hold/shift/FF: 0.007498 ns (at least 0), lane[0].back.combiner.weight_2[3][4]$_DFF_P_/QN to ...

The path leaves the pin at 4.330 ns (4 ns of input delay on the mean clock
arrival) and reaches the farthest SE pin at 5.826 ns, so the tree takes
1.50 ns at SS through eight buffers.

.. list-table::
   :header-rows: 1

   * - figure
     - before
     - after
   * - shift-mode setup slack at SS
     - +5.588 ns (``scan_in[6]`` to a scan flop)
     - +4.347 ns (``scan_en`` to an SE pin)
   * - shift-mode hold slack at FF
     - +7.5 ps
     - +7.5 ps
   * - timed endpoints
     - 64,027
     - 79,586
   * - exceptions (case analysis and multicycle)
     - 3
     - 2

The whole sign-off run of the released layout (commit 56f40aa and later,
``runs/release-1.0.rst``) gives the same picture::

    pass setup/shift/SS: 4.3538 ns (at least 0), scan_en to lane[0].back.combiner.weight_2[2][15]$_DFF_P_/SE
    pass setup/shift/FF: 5.164 ns (at least 0), scan_en to lane[0].back.combiner.weight_2[2][15]$_DFF_P_/SE
    pass hold/shift/FF: 0.008098 ns (at least 0), die[3].estimator.box_window.history_state[2][82]$_DFFE_PP_/QN to ...

with 78,755 timed endpoints and 2 exceptions. The shift Liberty views
(``sutlej_mdr_shift_ss.lib``, ``sutlej_mdr_shift_ff.lib``) carry setup and
hold arcs from ``scan_en`` to the clock, and the integration notes no
longer say that no mode times it.
