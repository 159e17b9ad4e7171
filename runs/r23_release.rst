Release 1.4
===========

Run R23 is the pair of runs that makes release 1.4: ``make signoff`` and then ``make signoff
SIGNOFF_FLAGS=--release``, each in a clean checkout beside the project's lock, with an empty build
folder and four threads. Each rebuilt the base block and the tile of release 1.3 from synthesis
to GDS, carried out the spike-reject ECO on the block's layout, wrote the changed block's views
and the tile's views with the changed copies, signed off the changed block and ran its own
checks, ran the mask-change reports and the digest check, then signed off the tile with the
changed copies and ran the tile's own checks.

- The first, on commit e23a315, took 67 minutes.
- The release run, on commit 3189ebd (tag v1.4), took 60 minutes.

Between the two commits only the ECO trial's record (``make eco-trial``, run R22), which ``make
signoff`` does not run, and documents changed.

The release run
---------------

::

   eco-record: pass, spike_reject patched with 28 spares and 0 hold cells, layers M1, V1, M2, V2, M3, V3, M4, every patched pin and patch net within the goals
   SIGNOFF PASS fluorite_mpe_spike_reject: 30 passed; not applicable: antenna, rebuilt, levels, faults
   patched block own checks: all pass
   mask-change: pass, 7 layers differ, all metal or via: ...
   quad-mask-change: pass, 7 layers differ, all metal or via: ...
   base-identity: pass, 6 files of build alike with release 1.3: ...
   SIGNOFF PASS fluorite_mpe_quad_spike_reject: 31 passed; not applicable: antenna, rebuilt, faults
   tile own checks with the patched copies: all pass
   signoff: the patched block, the tile with its copies and their own checks pass

The first run ended in the same lines. The changed block's sign-off, in part::

   PASS  coverage     3 of 3 items passed
   PASS  frozen       5 of 5 items passed
   PASS  mutants      2 of 2 items passed
           note: all: 100.0% by the design's own bench alone, which is what binds at a release
           note: control: 100.0% by the design's own bench alone, which is what binds at a release
   PASS  drc          3 of 3 items passed
           note: the deck ran on 56 of the die's 276 windows; --seed draws others
   PASS  lvs          7 of 7 items passed
   PASS  goals        10 of 10 items passed
   PASS  record       17 of 17 items passed
   figures: ... power_mw=59.277 period_ns=0.909 setup_slack_ns=0.035023 hold_slack_ns=0.011556 ...

Both reports mark the run as a release run with nothing pending and nothing left out. The lock
check compared the project's copies of the locked files at both levels, and the levels check
took the changed block's run of the same build.

The layouts are byte for byte those of the working checkout's run R21 and of the first run: the
base block's final DEF 4051d503... and the tile's b113494f... are release 1.3's (``make
base-identity``), and the changed block's final DEF is f254424f.... The GDS files carry the
date of their writing, which the digest check and the mask-change reports leave out.

The earlier releases stay buildable: in the same session, clean clones of tag v1.3 (e7db21d)
and tag v1.2 (40ab1d8) ran ``make quad-gds`` and rebuilt their block and tile DEFs byte for byte
(4051d503... and b113494f...; 96302999... and cbdb3800..., as recorded in runs R18 and R13).

Frozen checks
-------------

The changed block's frozen check holds the final layout to the 1.3 layout built in the same run::

   PASS  frozen       5 of 5 items passed
           pass base_layers: 0 changes
           pass ports: 0 changes
           pass pins: 0 changes
           pass pin_order: 0 changes
           pass outline: 0 changes
   figures: cells_added=5 cells_removed=5 cells_resized=0 cells_moved=0

(the five spare flops renamed for their registers count as removed and added). The tile's holds
the tile to the tile netlist of the 1.3 layout of the same run::

   PASS  frozen       4 of 4 items passed
           pass ports: 0 changes
           pass netlist: 0 changes
           pass clock_tree: 0 changes
           pass logic: 0 changes

Its placement, layers and pins are not in the table, since sign-off refuses the unchanged tile
DEF as its own start; the digest check and the tile's mask-change report stand in.

Own checks
----------

Of the changed block::

   scan-shift: pass, 16 chains and 10324 flops shifted and read in place, lengths 533 to 658, parity by length, 91 spare flops off every chain and unclocked
   interp-slack: pass, SS +32.1 ps, TT +289.2 ps, FF +428.0 ps over 48 loop registers
   trace-latency: pass, 265 of 265 bits two core_clk flops deep, ungated, even inversions
   vt-mix: pass, SLVT 4.1% (1777) of 43808 cells (limit 28%), ...
   leakage: pass, SS standard-cell leakage 329.5 uW, 48.0% of the start layout's 686.0 uW (limit 50%), ..., 810 of them spares with 1.26 uW at SS, ...
   spare-reach: pass, worst 24.7 um (limit 25 um), ... 48 groups of 810 free spares, ...
   spare-structure: pass, 48 groups, 838 spares alike in the list, netlist and DEF in master and place, 28 taken as the ECO's plans give (5 renamed for their register), 810 free (LVT 86, RVT 724) ...
   views-lef: pass, build/eco/views/fluorite_mpe.lef is release 1.3's abstract byte for byte (6308 lines)
   mask-change: pass, 7 layers differ, all metal or via: M1 19/0 (-226 +191), M2 20/0 (-375 +1585), V1 21/0 (-173 +157), V2 25/0 (-19 +831), M3 30/0 (-51 +1295), V3 35/0 (-11 +0), M4 40/0 (-17 +0)
   quad-mask-change: pass, 7 layers differ, all metal or via: M1 19/0 (-904 +764), M2 20/0 (-1500 +6340), ...
   base-identity: pass, 6 files of build alike with release 1.3: flow/final.def, flow/final.v, flow/final.gds, quad/final.def, quad/final.v, quad/final.gds

and of the tile with the changed copies::

   quad-flat: pass, flat worst setup SS +16.8 ps, setup FF +209.9 ps, hold SS +24.8 ps, hold FF +11.6 ps, over 8 sessions
   quad-clock-spread: pass, spread core_clk SS 5.2 ps, fab_clk SS 2.7 ps, core_clk FF 3.8 ps, fab_clk FF 2.1 ps, at most 10 ps
   quad-scan-shift: pass, 64 chains and 41296 flops of u_mpe0 to u_mpe3 shifted from the tile ports and read in place, lengths 533 to 658, each chain on its own clock
   quad-drop: pass, worst 0.322% (limit 0.6%), with the block's 1.279% 1.601% (limit 2.0%)

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.3 (R18)
     - Release 1.4 (R23)
   * - Block setup, func SS
     - +35.0 ps
     - +35.0 ps
   * - Block hold, SS and FF
     - +24.7, +11.6 ps
     - +24.7, +11.6 ps
   * - Block placed cells
     - 43,808 (838 spares)
     - 43,808 (28 spares taken, 810 free)
   * - Block workload power at TT
     - 59.26 mW
     - 59.28 mW
   * - Block drop
     - 1.28%
     - 1.28%
   * - Longest scan chain
     - 653 flops
     - 658 flops (chain 3)
   * - Tile setup, func SS, by the copies' models
     - +46.5 ps
     - +46.5 ps
   * - Tile hold, SS and FF
     - +84.5, +31.0 ps
     - +84.5, +31.0 ps
   * - Tile flat setup at SS, hold at FF
     - +12.9, +11.6 ps
     - +16.8, +11.6 ps
   * - Tile workload power at TT
     - 238.0 mW
     - 238.1 mW
   * - Drop of both levels
     - 1.60%
     - 1.60%
