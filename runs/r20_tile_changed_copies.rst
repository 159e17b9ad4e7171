The tile with the changed copies
================================

Run R20 signs off the tile of release 1.3 with the copies of run R19
(``signoff/fluorite_mpe_quad_spike_reject.toml``). The tile's DEF is the 1.3 layout that the
same run builds from the base block's views, and is not placed or routed again. Its GDS merges
the changed block, its design file takes the changed RTL and the extended tile case (copy 1 of
``test=corners`` sets ``SPIKE_REJECT``), and the copies are timed by the changed block's shift
models. The levels check reads the changed block's run.

First run: a marker in the copies
---------------------------------

Every check but one passed, with the figures of release 1.3 at the tile::

   OPEN  drc          3 of 4 items passed, 817 s
           fail rule/V0.M1.AUX.3: 1 of 'V0 must exactly be the same width as M1 along the direction perpendicular to the M1 length' at (91.87, 70.75) in fluorite_mpe_quad; stock blocks have none
   SIGNOFF OPEN fluorite_mpe_quad_spike_reject (not signed off): 28 passed; open: drc; ...

The marker lies in ``u_mpe0`` at block (81.84, 68.44), on ``spare_g13_lo``, the tie net of group
13, which the ECO routed again after two of its spares left it. The deck passes a cell's V0
only where one of its edges lies on an M1 edge. In release 1.3 the tie net left the cell's pin
bar upwards, and the new route entered from the M2 track above and left on the track below, so
its M1 crossed the bar and enclosed the V0 on all four sides. The router does not know the
rule, and the block's own DRC sample of 56 of 276 windows did not cover the spot.

The ECO's layout half now runs the platform's deck on windows 0.3 um around every new M1 shape
and V1 via, compares the markers with the same windows of the 1.3 GDS, holds the spot of each
new marker as an obstruction (clear of the 1.3 metal by one spacing) and routes its nets
again, at most three times. On the layout of run R19 it found six new markers, three of them
latent ``V1.S.4`` corner spacings that no sign-off window had sampled::

   drc check 1: eco-drc: 34 windows, 6 new markers of the platform deck
     M1.S.4-5 (81.810, 68.390) - (81.829, 68.417) spare_g13_lo
     M1.S.4-5 (81.845, 68.390) - (81.864, 68.417) spare_g13_lo
     V0.M1.AUX.3 (81.828, 68.436) - (81.846, 68.454) spare_g13_lo
     V1.S.4 (31.914, 50.884) - (31.932, 50.906) spare_g2_lo
     V1.S.4 (60.750, 48.724) - (60.768, 48.746) eco_spike_reject_4 net833
     V1.S.4 (83.430, 68.434) - (83.448, 68.456) spare_g13_lo
   drc check 2: eco-drc: 54 windows, 0 new markers of the platform deck

Second run
----------

On the mended layout the changed block's sign-off was run again in full with ``--record``, since
the new routes move its wire length, and passed with the figures of run R19 (setup +35.0 ps,
hold +24.7 ps at SS and +11.6 ps at FF, 59.28 mW, drop 1.28%). The tile's sign-off then
passed::

   PASS  bench        14 of 14 items passed
   PASS  gatesim      20 of 20 items passed
   PASS  ir           2 of 2 items passed
   PASS  drc          3 of 3 items passed
   PASS  levels       1 of 1 items passed
   PASS  record       18 of 18 items passed
   SIGNOFF PASS fluorite_mpe_quad_spike_reject: 30 passed; not applicable: frozen, antenna, rebuilt, faults

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.3 (R18)
     - Changed copies (R20)
   * - Setup at SS by the models, func / shift (ps)
     - +46.5 / +243.1
     - +46.5 / +243.1
   * - Hold at SS / FF (ps)
     - +84.5 / +31.0
     - +84.5 / +31.0
   * - Flat setup at SS / FF (ps)
     - +12.9 / +213.8
     - +12.6 / +209.5
   * - Flat hold at SS / FF (ps)
     - +24.8 / +11.6
     - +24.8 / +11.6
   * - Clock spread at the copies' pins, SS (ps)
     - 5.2 and 2.7
     - 5.2 and 2.7
   * - Power of the row at TT (mW)
     - 238.0
     - 238.1
   * - Drop, tile and both levels
     - 0.31%, 1.60%
     - 0.31%, 1.60%
   * - Coverage, lines / branches
     - 99.8% / 98.9%
     - 99.8% / 99.0%

The tile's own checks pass with the changed copies: the flat run, the clock spread, the scan
shift of all 64 chains (41,296 flops, chains 3, 19, 35 and 51 now 658 flops long) and the
drop. The digest check finds the tile's DEF, netlist and GDS of the base build equal to those
of release 1.3.

Open
----

The DRC pass charged the marker between the new net ``eco_spike_reject_4`` and the existing
``net833`` to both, so ``net833`` was routed again whole, on M1 to M3, and its old wire left M4
to M7. The layout signed off here therefore changes 13 metal and via layers, six more than the
seven of run R19. The pass now charges such a marker to the new net alone, which leaves
``net833`` its wire, and run R21 signs that layout off.

The tile's configuration has no ``[frozen]`` table. Its DEF is the 1.3 layout itself, and
sign-off refuses a start that is the final layout itself, so the digest check and the tile's
mask-change report stand in.

