LEF abstract and the trial placement in the notch
==================================================

The abstract is written by ``flow/abstract.tcl`` from the final database
(``make lef``). Its obstructions are the die polygon cut into horizontal
slabs, which for the L gives two rectangles, (0, 0) to (279.990, 113.670)
and (0, 113.670) to (167.994, 174.960) um. They stand on every well,
implant, device and metal layer up to M9, and on the OVERLAP layer. All 220
pins are written with every shape, the M9 supply straps of VDD and VSS
included. ``make abstract-check`` builds a small top of the block and one
``fakeram_256x64``, places the memory 0.5 um off both inner edges of the
notch, runs check_placement and then tests every obstruction of the block
against the memory.

The first trial read the kit's technology LEF as it ships. The layout
flow's check_placement then compared the two instances by their bounding
boxes and failed the L abstract as well as the stock one. OpenROAD's own
check_placement passed both, because it did not compare the two macros at
all, so neither could tell the abstracts apart. LEF gives a rectilinear
block its shape on an OVERLAP layer, which the kit defines in its
technology LEF but leaves commented out. The check now reads a run-time
copy with that layer enabled, and the abstract carries the L on it.

.. list-table::
   :header-rows: 1

   * - abstract
     - result
   * - L abstract of ``flow/abstract.tcl``
     - passes, the memory sits at 168.494, 114.224 um of the block
   * - stock abstract (write_abstract_lef -bloat_occupied_layers)
     - fails, check_placement finds the memory overlapping the block
   * - L abstract with M4 obstructed over the whole rectangle
     - fails, the obstructions on M4 cover the memory

::

    fakeram_256x64 sits in the notch at 168.494 114.224 um of the block, clear of its obstructions

    detailed placement check failed (the memory overlaps the block's obstructions)

    abstract_check.tcl stopped: the block's obstructions on M4 cover the memory in the notch

A top that reads the kit's technology LEF unchanged gets a warning of an
undefined OVERLAP layer and treats the block as its bounding box, although
the metal obstructions still leave the notch free for routing. The
integration notes must say that the top enables that layer. The abstract
was not read by any tool other than the layout flow and OpenROAD.

Pin access from the top
-----------------------

The placement trial routed no net, so it could not show whether a top
reaches the pins. The ``s_axis_*`` pins on M4 end 0.096 um short of the
notch's inner edge, inside the abstract's M4 obstruction of (0, 113.670) to
(167.994, 174.960) um, so a wire of the top that comes from the notch must
enter the obstruction to reach them. The trial is now a small top: the
block, the memory in the notch, and one net of the top from outside the
block to each of the 218 signal pins (from the notch for ``s_axis_*``,
from below for ``m_axis_*``, from the left for clock, reset and scan),
placed and routed by the detailed router.

On the first run every input pin stayed unconnected, with 200 router
violations. The abstract now opens M4 in one column between the pins' ends
and the notch's edge, from 167.898 to 167.994 um and from 125.880 to
173.040 um, and the abstract script fails if the opening would uncover any
metal of the block other than the pins it serves. The block's own routing
is unchanged.

.. list-table::
   :header-rows: 1

   * - figure
     - first routed trial, before commit 99d2258
     - commit 99d2258 and later
   * - ``s_axis_*`` pins left unconnected
     - 100 of 100
     - 0 (218 of 218 signal pins routed)
   * - router violations
     - 200
     - 0

::

    opening on M4 at 167.898 125.880 167.994 173.040 um for 100 pins
    218 of 218 block pins routed from outside the block with 0 router violations in 0.3 s

``make abstract-check`` runs this top in CI. The figures above are from the
layout of commit 56f40aa.
