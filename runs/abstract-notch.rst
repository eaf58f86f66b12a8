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

    [ERROR DPL-0033] detailed placement checks failed during check placement.

    Error: abstract_check.tcl, 66 the block's obstructions on M4 cover the memory in the notch

A top that reads the kit's technology LEF unchanged gets a warning of an
undefined OVERLAP layer and treats the block as its bounding box, although
the metal obstructions still leave the notch free for routing. The
integration notes must say that the top enables that layer. The abstract
was not read by any tool other than the layout flow and OpenROAD.
