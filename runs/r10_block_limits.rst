Block against the limits of release 1.2
=======================================

Release 1.2 shares the specification's static drop of 2% per rail between the block and the
four-instance tile above it: the block keeps 1.4% and the tile 0.6%. Run R10 signs the block
of release 1.1 off again against its new limits file, with nothing else changed: its RTL,
layout and constraints are those of run R8, and the flow found every stage up to date.

``signoff run signoff/fluorite_mpe.toml`` on 0b1d507 in the working checkout took 15 minutes
and ended in ``SIGNOFF PASS`` with 30 checks passed::

   PASS  ir           2 of 2 items passed, 882 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS fluorite_mpe: 30 passed; not applicable: antenna, rebuilt, levels, faults

.. list-table::
   :header-rows: 1

   * - Figure
     - Limit
     - R10
   * - Static drop, ``VSS``
     - 1.4% (was 2%)
     - 1.28% (8.95 mV)
   * - Static drop, ``VDD``
     - 1.4% (was 2%)
     - 1.17%
   * - Setup at SS, func
     - met
     - +35.0 ps
   * - Hold at SS and FF
     - met
     - +24.7 ps, +11.6 ps
   * - Power on the workload at TT
     - no higher than release 1.0
     - 59.26 mW

The drop run writes the current of every segment of the grid. The tile's derivation reads the
current that each of the block's 220 feed points delivers from it (``flow/quad/feed_currents.py``):
84.7 mA on each rail, of which the VSS strap at y = 15.35 um carries 37.1 mA and the VDD strap
at 25.35 um 35.4 mA, up to 2.93 mA at one crossing, against 1.0 to 2.5 mA on the straps above
y = 85 um.

The block's views were written again with timing models at TT beside SS and FF, for the
tile's typical corner, and from run R12 on the abstract gives each supply pin as the windows
of its M7 straps where the chip grid's M8 straps cross them (run R12). Neither change touches
the layout, so this sign-off stands for the block of release 1.2.
