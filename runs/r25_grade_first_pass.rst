First full pass of the 1.2 GHz grade
====================================

Run R25 took both levels of the grade from synthesis to GDS and signed each off whole, on
commit 20c8b8d with the tile's supply windows and arrival offsets of the working tree (both
committed in the next pass). The block's constraints held each core-clock port to its budget
plus the tile's penalty from release 1.4's runs (section Port budgets of the grade in
"Fluorite-MPE plan"). The outline came from the grade's own synthesis: 222.48 x 111.24 um, the
netlist starting at 52.65%.

Faults found on the way
-----------------------

The first clock tree hung all nine SRAMs on one leaf of the register tree, driven by a
``BUFx2``, because the arrivals were read before any SRAM buffer loaded the net. The SRAMs
then sat 63 ps behind the flops at SS instead of 60 ps ahead, the tree's spread rose from 31
to 121 ps, and hold repair put 88 buffers at the SRAM inputs::

   core_clk flop count 9843 latency_min_ps 252.4 latency_max_ps 373.8 latency_mean_ps 259.1 spread_ps 121.4
   core_clk sram count 9 latency_min_ps 314.2 latency_max_ps 328.8 latency_mean_ps 322.6 spread_ps 14.6
   core_clk sram_advance_ps -63.5

The SRAM buffers now take trunk nets only, three SRAMs a net at most. The next tree kept the
flops within 21.3 ps and the SRAMs 55.8 ps ahead at SS, with no hold buffer at the SRAMs.

The Vt swap stopped 0.03 ps under its 31 ps guard on ``trace_out[132]``, which no swap of the
step in hand explained. The swap now takes back earlier swaps on such a path, and keeps the
trace stages, the ``ifm_ready`` synchronizer and the port buffers as built (review case G1).

Sign-off
--------

The block's whole run failed on its record alone, since ``runs/signoff.csv`` had no row for
``fluorite_mpe_1g2`` yet::

   PASS  slack        36 of 36 items passed
   PASS  ir           2 of 2 items passed
   ERROR record       0 of 1 items passed
   figures: ... power_mw=62.916 period_ns=0.833 setup_slack_ns=0.027372 hold_slack_ns=0.007781 ...
   SIGNOFF FAIL fluorite_mpe_1g2 (not signed off): 29 passed; failed: record

Setup was +27.4 ps at SS, hold +25.5 ps at SS and +7.8 ps at FF, the workload 62.92 mW at TT,
and the drop 1.227% on VDD and 1.111% on VSS with the grid of the 1.1 GHz grade.

The tile's run failed on four checks: the drop, whose feed points were still those of the
1.4 outline; ``levels``, since the block's run had failed; the record; and one DRC marker::

   FAIL  drc          3 of 4 items passed
         fail rule/V0.M1.AUX.3: 1 of 'V0 must exactly be the same width as M1 along the direction
         perpendicular to the M1 length' at (101.70, 36.19) in fluorite_mpe_quad; stock blocks have none
   SIGNOFF FAIL fluorite_mpe_quad_1g2 (not signed off): 26 passed; failed: ir, drc, levels, record

The marker lies inside ``u_mpe0``, in the block's accumulator gap. The block's own run drew
other windows and did not see it.

Flat timing and the port penalties
----------------------------------

The flat run at 833 ps kept every tile port but the interferometer inputs, which missed by
1.0 ps at SS (``ifm2_position[20]``). ``make port-penalty`` set each tile port's flat slack
beside the block's own slack at the same pin. The block's slacks were measured against the
budgets plus release 1.4's penalties, so the grade's penalty is that penalty plus the column
below.

.. list-table:: Worst ports at SS, ps
   :header-rows: 1

   * - Class
     - Tile, flat, worst
     - Block less tile at the tile's worst ports, largest
     - Penalty in the constraints
     - Grade's penalty
   * - ADC
     - +81.8
     - -9.1
     - 159
     - 150
   * - Interferometer
     - -1.0
     - 51.9
     - 112
     - 164
   * - ``ifm_ready``
     - +52.1
     - 10.3
     - 68
     - 79
   * - ``trace_in``
     - +14.4
     - 100.8
     - 59
     - 160
   * - ``trace_out``
     - +42.6
     - 63.0
     - 64
     - 127
   * - Scan in
     - +95.8
     - 57.6
     - 96
     - 154
   * - Scan out
     - +96.9
     - 4.6
     - 149
     - 154

The flat run gives one port for each class and copy, so each figure is the largest over those
four ports and may be under the true largest over all ports of a class.

Two things make the grade's inputs dearer than 1.4's. Both levels pad the same input for
hold: on ``trace_in[65]`` the tile put four ``BUFx2`` (110 ps at SS) and the copy two delay
cells (132 ps), one of them its input buffer resized into a delay cell that drove 74 um of wire
to the first trace stage with a 264 ps slew, which also lengthened the flop's setup to 45 ps.
The tile's flow times both corners in one session, so its minimum input delays take the fast
corner's offset behind the copies' clock pins at SS as well, 85 ps earlier than at SS; its
hold repair pads for that, and the flat run then shows +110 to +115 ps of hold at SS on the
inputs and +37 to +42 ps at FF.

Own checks
----------

Every own check of the block passed but two. The leakage check still held the swap to half of
its start, the goal of release 1.1 (426.8 uW, 54.0% of 790.9 uW). The grade's target gives the
leakage beside releases 1.0 and 1.4 and holds the grade to release 1.0's 686.0 uW, so the check
now does that. The spare reach failed by 0.7 um::

   spare-reach: FAIL, worst 25.7 um (limit 25 um), PHY_EDGE_ROW_0_5_Right_800 to group 41, ...
   accumulator gap 25.7 um

The accumulator's gap is 22.6 um wide in the grade's outline (21.2 um in 1.4), and its rows held
no 8.5 um of free sites near the groups' places, so group 41 landed 4.8 um above its place.
Moving the places alone did not move the group.

Changes that followed
---------------------

- The block's penalties from this run's figures (run R26).
- The trace stages moved from a third and two thirds of the width to 26 um from their pins.
- Two rows of 9.72 um kept empty in the accumulator's gap from the floorplan on, at 0.19 and
  0.64 of the SRAM row's height, and given back to the spare stage.
- Supply windows of the abstract and the tile's M8 straps at the grade's crossings
  (y = 5.62 um and every 10 um in the copy), and the tile's arrival offsets from the grade's
  block (core clock 223.9, 169.5 and 138.4 ps at SS, TT and FF).
