Release 1.2
===========

Run R13 is the release run of sign-off at both levels. It ran in a clean clone of d4357ab, with
``build/`` an empty folder and the locked files beside the clone for the lock check::

   make signoff SIGNOFF_FLAGS=--release

which rebuilt the block from synthesis through the hold ECO, the Vt swap and the GDS, wrote the
block's views, rebuilt the tile from its netlist to the merged GDS, ran ``signoff run
signoff/fluorite_mpe.toml --release`` and ``make own-checks``, then ``signoff run
signoff/fluorite_mpe_quad.toml --release`` and ``make quad-own-checks``. It took 48 minutes, 8 of
them in the Vt swap and 29 in the two sign-off runs. Both ``report.json`` files have
``release: true`` and no check left out, and nothing is pending::

   SIGNOFF PASS fluorite_mpe: 30 passed; not applicable: antenna, rebuilt, levels, faults
   own checks: all pass
   PASS  levels       1 of 1 items passed, 0 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS fluorite_mpe_quad: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   quad-flat: pass, flat worst setup SS +12.8 ps, setup FF +210.0 ps, hold SS +24.8 ps, hold FF +11.6 ps, over 8 sessions
   quad-clock-spread: pass, spread core_clk SS 4.3 ps, fab_clk SS 6.7 ps, core_clk FF 3.4 ps, fab_clk FF 5.7 ps, at most 10 ps
   quad-scan-shift: pass, 64 chains and 41276 flops of u_mpe0 to u_mpe3 shifted from the tile ports and read in place, lengths 533 to 653, each chain on its own clock
   quad-drop: pass, worst 0.322% (limit 0.6%), with the block's 1.279% 1.601% (limit 2.0%)
   tile own checks: all pass
   signoff: both levels and their own checks pass

The layouts came out byte for byte those of the runs before it:

.. list-table::
   :header-rows: 1

   * - File
     - SHA-256
     - Same as
   * - Block, hold ECO's DEF
     - 97396c65...2751d1
     - release 1.0 (runs R6 to R9)
   * - Block, final DEF
     - 96302999...4f83267
     - release 1.1 (runs R8 and R9)
   * - Block, synthesized netlist
     - 17a18d01...
     - runs R8 to R12
   * - Tile, final DEF
     - cbdb3800...
     - run R12

So every figure of runs R8, R10 and R12 stands for R13, and the record checks of both levels
found the main figures within 2% of ``runs/signoff.csv``. Release 1.1 still builds from its
commit: a clean clone of 74bc10c rebuilt its final DEF byte for byte (96302999...4f83267) in
11 minutes.
