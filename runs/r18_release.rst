Release 1.3
===========

Run R18 is the release run of sign-off at both levels, ``make signoff SIGNOFF_FLAGS=--release``,
in a clean checkout of e7db21d (tag v1.3) beside the project's lock, with an empty build folder.
It rebuilt the block from synthesis to GDS with its spare stage, wrote the views, signed off the
block and ran its own checks, then rebuilt and signed off the tile and ran the tile's own checks,
in 48 minutes::

   SIGNOFF PASS fluorite_mpe: 30 passed; not applicable: antenna, rebuilt, levels, faults
   own checks: all pass
   SIGNOFF PASS fluorite_mpe_quad: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   tile own checks: all pass
   signoff: both levels and their own checks pass

Both reports mark the run as a release run with nothing pending and nothing left out. The lock
check compared the project's copies of the locked files at both levels. The block's frozen
check held the final layout to the Vt swap's output of the same run (every layer from M3 up,
V0 and V2 up, placement, pins, pin order, outline and clock tree, the 96 spare flops excepted).
The layouts are byte for byte those of runs R15 (the block, final DEF 4051d503...) and R16 (the
tile, b113494f...).

Own checks of the block::

   spare-reach: pass, worst 24.7 um (limit 25 um), TAP_TAPCELL_ROW_342_3305 to group 31, 46538 cells and 48 groups, ...
   spare-structure: pass, 48 groups, 838 spares (LVT 96, RVT 742) alike in the list, netlist and DEF, every input on its group's tie net, outputs open, 96 spare flops on no chain and no clock
   leakage: pass, SS standard-cell leakage 329.5 uW, 48.0% of the start layout's 686.0 uW (limit 50%), ..., 838 of them spares with 1.34 uW at SS, ...
   guard-band: pass, func SS setup +30.6 ps (625 within 50 ps), shift SS setup +459.7 ps (0 within 50 ps), hold func SS +22.7 FF +12.0 ps, shift SS +22.7 FF +12.0 ps
   scan-shift: pass, 16 chains and 10319 flops shifted and read in place, lengths 533 to 653, parity by length, 96 spare flops off every chain and unclocked

and of the tile::

   quad-flat: pass, flat worst setup SS +12.9 ps, setup FF +213.8 ps, hold SS +24.8 ps, hold FF +11.6 ps, over 8 sessions
   quad-clock-spread: pass, spread core_clk SS 5.2 ps, fab_clk SS 2.7 ps, core_clk FF 3.8 ps, fab_clk FF 2.1 ps, at most 10 ps
   quad-scan-shift: pass, 64 chains and 41276 flops of u_mpe0 to u_mpe3 shifted from the tile ports and read in place, lengths 533 to 653, each chain on its own clock
   quad-drop: pass, worst 0.322% (limit 0.6%), with the block's 1.279% 1.601% (limit 2.0%)

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.2 (R13)
     - Release 1.3 (R18)
   * - Block setup, func SS
     - +35.0 ps
     - +35.0 ps
   * - Block hold, SS and FF
     - +24.7, +11.6 ps
     - +24.7, +11.6 ps
   * - Block placed cells
     - 42,970
     - 43,808 (838 spares)
   * - Block workload power at TT
     - 59.26 mW
     - 59.26 mW
   * - Block drop
     - 1.28%
     - 1.28%
   * - Tile setup, func SS, by the copies' models
     - +63.3 ps (func models)
     - +46.5 ps (shift models)
   * - Tile hold, SS and FF
     - +83.5, +29.8 ps
     - +84.5, +31.0 ps
   * - Tile setup, shift SS
     - +233.3 ps
     - +243.1 ps
   * - Tile flat setup at SS, hold at FF
     - +12.8, +11.6 ps
     - +12.9, +11.6 ps
   * - Drop of both levels
     - 1.58%
     - 1.60%

The ECO trial is not part of the release run. ``make eco-trial`` ran afterwards in the same
checkout (run R17).
