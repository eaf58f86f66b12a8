Release run: make signoff from a clean clone
============================================

``make signoff`` was run in a fresh clone of commit 1e828b1 with an empty
HOME. It rebuilt the block from synthesis through the ECO stage, the GDS
and the hand-off views, ran the command's whole sign-off on the final
database, and then the project's own checks of the final netlist. It took
17 minutes 23 seconds and exited 0. The routed picture and the trial
placement in the notch were made afterwards in the same clone
(``make picture abstract-check``); the picture is byte-identical to the one
of an earlier build of the same scripts, so the flow repeats exactly at
four threads.

::

    SIGNOFF PASS sutlej_mdr: 29 passed; not applicable: frozen, antenna,
    rebuilt, levels, faults
    PASS  SLVT 6.1% (at most 32%), RVT 76.4% (at least 30%)
    reset from x: pass (48 output beats)          (RTL and final netlist)
    scan shift: pass (16 chains of 958 to 959 flops, 4811 shifts)
    fakeram_256x64 sits in the notch at 168.494 114.224 um of the block,
    clear of its obstructions

The equivalence check found the final netlist equivalent to the RTL with
``scan_en`` held at 0 and exited with 0.

.. list-table::
   :header-rows: 1

   * - figure
     - routed database (4c9177f)
     - final database after the ECO stage (1e828b1)
   * - setup slack, func, SS / TT / FF
     - +13.4 / +129.4 / +183.0 ps
     - +13.3 / +126.0 / +180.8 ps
   * - hold slack, FF / TT / SS
     - +6.3 / not recorded / +23.8 ps
     - +6.3 / +13.8 / +23.7 ps
   * - setup slack, shift, SS
     - +5.66 ns
     - +5.59 ns
   * - static drop, VDD / VSS
     - 1.65% worst rail
     - 1.64% / 1.32%
   * - power at the workload, TT
     - 160.9 mW
     - 160.2 mW
   * - leakage, TT (sign-off, memories included)
     - 1.65 mW
     - 1.62 mW
   * - cell leakage, TT (scripts/vt_mix.py)
     - 162.1 uW
     - 116.9 uW
   * - SLVT / LVT / RVT cells
     - 9.2% / 30.6% / 60.2%
     - 6.1% / 17.5% / 76.4%
   * - record check against runs/signoff.csv
     - written by this run
     - 17 of 17 figures within their bounds

The ECO stage found no setup or hold miss to repair, so it only moved
cells toward RVT (``eco-recovery.rst``). The record check compared the
final database with the figures recorded from the routed one, and all
lay within their bounds, so runs/signoff.csv was left as it is.

What the command's notes leave out is listed in ``signoff-pass.rst`` and
holds here too: the memories' timing and power rest on typical-only views,
the rtl check rests some compare points of the box sums on random cycles,
DRC ran on a sample of the die's windows, and LVS traced metal to the
cells' pins with no device extraction.
