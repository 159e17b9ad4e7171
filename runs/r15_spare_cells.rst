Spare cells in the base layers
==============================

Run R15 puts the spare-cell groups of release 1.3 into the routed layout of release 1.1 and
signs the block off again. The stage (``make spares``) runs after the Vt swap, and the final
stage, the GDS and the views are written from its output ("Fluorite-MPE plan", section Spare
cells).

.. image:: ../doc/figures/final.png

The picture (``make picture-final``, drawn by ``flow/picture.py``) frames every group in black.

First layouts
-------------

The first try placed 44 groups of 17 cells on the free sites nearest an 8 x 4 grid and routed
their tie nets in the scratch session on M1 and M2. With a group spread over several rows, the
router left 904 violations, most of them shorts to the rails: the rails run on M1 and M2 along
every row edge, so a tie net cannot change rows on those layers. Groups were then kept to one
row, or two rows with a ``TIELO`` each, and tied to a single low net, since a high net with
only the two NAND2 cells ran across the low net's pins. That routed clean in the scratch
session, but sign-off's routing check of the layout found 11 shorts and 4 spacing faults on M2
between existing wires and ``spare_gG_sdfh0``, and 3 shorts on tie nets::

   fail rules/Short/M2: 11 in .../routing/violations.txt: gen_lane[2].u_lane._1366_ and inst:spare_g8_sdfh0 at 205.614 52.029 um, ...
   fail shorts: 3 shorts: spare_g13_lo to u_trace._0177_ on M2 at 120.276 68.625 um, ...

``SDFHx1`` has pins and blockages on M2, which existing wires over its site touch, and the
scratch session does not compare its obstructions with cells. The stage now places a cell with
M2 shapes only where no existing M2 lies within 54 nm. The frozen check also failed on the
clock tree, which counts the 88 spare flops as new sinks although their clocks are tied low,
and now lists ``spare_g*`` as an exception with that reason.

The reach check then failed on the 44-group layout, at 27.8 um just above the SRAM row, because
groups moved up to 9 um to find free sites. The grid became 9 x 4 (20.0 um from a cell to a
group's place, which leaves 5 um to move), with a smaller search window and the second row of a
split group kept beside the first: 48 groups.

Result
------

The stage took two rounds, the first leaving 19 violations on 8 tie nets whose groups were
placed again::

   route_held: 73 nets to route, 46768 others held, 201346 obstructions
   route_held: 19 violations left on 8 nets
   route_held: 70 nets routed, no violations
   held nets: 46767 nets of the start, 0 changed outside the list, 0 listed and rerouted, 70 added (0 not listed), 0 special nets with other wiring

Block sign-off of the 48-group layout (working checkout, ``signoff run``, 08:07 to 08:29)::

   PASS  frozen       24 of 24 items passed, 188 s
           note: clock_tree: frozen.except allows 88 changes
   PASS  routing      6 of 6 items passed, 290 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS fluorite_mpe: 30 passed; not applicable: antenna, rebuilt, levels, faults

Every frozen layer (M3 to M9, V0 and V2 to V9) reported 0 changes. The own checks
(``make own-checks``) on the same layout::

   spare-reach: pass, worst 24.7 um (limit 25 um), TAP_TAPCELL_ROW_342_3305 to group 31, 46538 cells and 48 groups, above the SRAM row 24.7 um, accumulator gap 23.4 um, pin channels 13.9 to 14.4 um
   spare-structure: pass, 48 groups, 838 spares (LVT 96, RVT 742) alike in the list, netlist and DEF, every input on its group's tie net, outputs open, 96 spare flops on no chain and no clock
   leakage: pass, SS standard-cell leakage 329.5 uW, 48.0% of the start layout's 686.0 uW (limit 50%), ... 838 of them spares with 1.34 uW at SS
   vt-mix: pass, SLVT 4.1% (1777) of 43808 cells (limit 28%), ... 838 of them spares (LVT 96, RVT 742)
   utilization: pass, 58.2% placed (limit 59.2%), ... 838 spares beside (90.5 um2, 0.39% of the core, 58.6% placed with them)
   guard-band: pass, func SS setup +30.6 ps (625 within 50 ps), ... hold func SS +22.7 FF +12.0 ps, shift SS +22.7 FF +12.0 ps
   scan-shift: pass, 16 chains and 10319 flops shifted and read in place, ..., 96 spare flops off every chain and unclocked

The reach check fails as it should with group 32 left out (44.2 um).

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1 (R13)
     - R15
   * - Placed cells
     - 42,970
     - 43,808 (838 spares)
   * - Cell area
     - 7,116.8 um2
     - 7,207.3 um2
   * - Setup, func SS
     - +35.0 ps
     - +35.0 ps
   * - Hold, func SS and FF
     - +24.7, +11.6 ps
     - +24.7, +11.6 ps
   * - Workload power at TT
     - 59.26 mW
     - 59.26 mW
   * - Standard-cell leakage at SS (own report)
     - 328.1 uW
     - 329.5 uW
   * - Drop
     - 1.28%
     - 1.28%

The reach of 24.7 um leaves 0.3 um. The DRC deck ran on 56 of the die's 276 windows, as in
every run, so the other windows' spares were checked by the routing check alone.
