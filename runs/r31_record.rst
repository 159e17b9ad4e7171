Spare tie nets on M2 and M3, and both levels recorded
=====================================================

Run R31 took the block of run R30 through the spare stage again with the tie nets routed on M2
and M3 (commit 29a4871), signed it off with ``--record``, and then laid out and signed off the
tile with ``--record`` on commit f5be76e, which keeps the copies' arrival offsets of run R26's
block in the tile's constraints. Every cell of the block but the spares is where run R30 put
it.

.. image:: ../doc/figures/grade_block.png
   :width: 700

.. image:: ../doc/figures/grade_tile.png
   :width: 700

The block and the tile of run R31 (``make picture-final`` and ``make quad-picture-final``).

V0.M1.AUX.3
-----------

Run R25's tile sign-off had one marker inside ``u_mpe0``::

   fail rule/V0.M1.AUX.3: 1 of 'V0 must exactly be the same width as M1 along the direction
   perpendicular to the M1 length' at (101.70, 36.19) in fluorite_mpe_quad

Run R25's block, rebuilt from 20c8b8d with that commit's four threads, carries it at (91.668,
33.886): the V0 of the ``A1`` gate contact of ``spare_g42_aoi22``, at the east end of the pin's
M1 finger, which is exactly as tall as the V0. The tie net ``spare_g42_lo`` changes M2 track
there, and the router joined its two VIA12s by an M1 jog across the contact, so that the merged
M1 forms a cross and no pair of the V0's edges lines up with an M1 edge. The router sees the
pin's M1 but not the V0 under it, and no other net routes on M1. The flow's deck, with only its
V0 and M1 rules, run over the whole die in 20 um tiles, found the same fault once in run R26's
block (``spare_g34_aoi22``) and so in every copy of run R27's tile::

   quad-drc-v0m1: FAIL, V0.M1.AUX.3 at (162.18, 106.12); V0.M1.AUX.3 at (394.69, 106.12);
   V0.M1.AUX.3 at (627.20, 106.12); V0.M1.AUX.3 at (859.71, 106.12) in final.gds (whole die), 4 in all

Sign-off had drawn 56 of the block's 276 windows and missed it. The tie nets are now routed on
M2 and M3 and reach their pins from M2: they keep no M1 wire, the spare stage needs one round,
and the frozen check allows their changes on M3 and V2 by its exception for the spare nets.
Routing on M2 alone had failed in global routing, which needs a vertical layer. ``make
drc-v0m1`` and ``make quad-drc-v0m1`` are own checks of both levels, each failing on a copy of
the GDS with an M1 wire across an AOI22's contact::

   drc-v0m1: pass, no marker of V0.M1.AUX.3, V0.M1.EN.1 in final.gds (whole die, 154 s)

Arrival offsets of the tile
---------------------------

The copies' mean register arrival behind their clock pins was measured again on run R30's block
with the clock pins driven ideally (224.1 and 136.5 ps on ``core_clk`` at SS and FF, 85.0 and
51.6 ps on ``fab_clk``). Sign-off's ``sdc`` check of the tile measures that arrival itself, and
failed the tile built with them::

   fail input_delay/func: adc0_data[0], ... [0.2241, 0.5891] ns against the mean clock arrival
   at SS (min at most 0.222, max at least 0.502)
   fail output_delay/func: ... [-0.0516, 0.9484] ns against the mean clock arrival at FF (min at
   most -0.065, max at least 0.892)

Its own figures, 222 and 137 ps on ``core_clk`` and 108 and 65 ps on ``fab_clk``, are met by the
offsets of run R26's block, which the constraints keep. The tile was laid out again with them
and its sign-off passed.

Results
-------

::

   SIGNOFF PASS fluorite_mpe_1g2: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS fluorite_mpe_quad_1g2: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   port-penalty: pass, measured/constrained penalty at SS by class (ps) adc_in 152.9/161,
   ifm_in 167.4/172, ifm_ready 57.9/82, trace_in 102.2/160, trace_out 95.1/200, scan_in 91.9/154, ...
   quad-drop: pass, worst 0.381% (limit 0.6%), with the block's 1.227% 1.608% (limit 2.0%)
   quad-own-cells: pass, 1,652 own cells of 130.5 um2 in build/quad/final.def, ...

.. list-table::
   :header-rows: 1

   * - Figure
     - Block
     - Tile
   * - Setup at SS, TT and FF, ``func``
     - +8.0, +61.5, +88.5 ps
     - +39.1, +131.5, +180.9 ps by the models; flat +25.8 and +177.6 ps at SS and FF
   * - Hold at SS and FF
     - +24.6, +10.3 ps
     - +71.3, +33.4 ps; flat +24.6, +10.3 ps
   * - Power on the workload at TT
     - 63.55 mW
     - 255.2 mW
   * - Static drop, ``VDD`` and ``VSS``
     - 1.227%, 1.113%
     - 0.314%, 0.298% (0.381% from the copies' feed currents)
   * - Cells
     - 44,638 placed, 840 of them spares in 48 groups
     - 1,652 of its own
   * - Final DEF
     - 5933245f...
     - 0a60a3c8...

The ECO trial's plan was made again on this block (record of run R29, section On the final
layout). The whole-die check of the tile ran at the end of its own checks.
