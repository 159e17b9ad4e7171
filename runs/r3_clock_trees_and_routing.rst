Clock trees and routing
=======================

The placed layout was taken through the clock trees, hold repair at SS and FF, global and
detailed routing on M2 to M7, fill and the merged GDS, with ``make gds`` at 4 threads. The
working tree held an uncommitted change to ``rtl/mpe_interp.v`` (a ``keep`` attribute on the
pairing-stage register), so synthesis ran again and the die grew from 220.32 x 110.16 um to
221.40 x 110.70 um. Placement took 17 s, the trees and repair 28 s, routing about 2 minutes
and the GDS 12 s.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Placement
     - Clock trees
     - Routed, extracted
   * - Worst setup slack, SS (ps)
     - +43.1
     - +29.8
     - +33.1
   * - TNS, SS (ps)
     - 0
     - 0
     - 0
   * - Interpolator loop, SS (ps)
     - +75.1
     - +50.1
     - +54.4
   * - Worst hold slack, SS / FF (ps)
     - not timed
     - +16.5 / +5.3
     - +14.9 / +5.9
   * - Logic cells (no fill, taps or SRAMs)
     - 39,721
     - 41,665
     - 43,141, 8.1% SLVT
   * - Global route overflow
     -
     -
     - 0 (13 gcell edges over the adjusted capacity, all with free tracks)
   * - Router violations, antenna violations
     -
     -
     - 0, 0

Hold repair at the clock trees added 1,479 buffers (HB1xp67 to HB4xp67, freed for this step
only). Followed to the pin that each one pads, 1,248 serve scan inputs, 191 data inputs and 21
the SRAM inputs. The scan-input buffers sit in the result queue (392), the fitter (291), the
event queue (115) and the command queue (78), where chains hop between registers behind a
clock gate and ungated ones. Routing repair added 215 more.

.. list-table:: Clock trees, routed, extracted
   :header-rows: 1

   * - Clock
     - Corner
     - Register latency (ps)
     - Spread (ps)
     - SRAM advance (ps)
     - Worst clock-pin slew (ps)
   * - ``core_clk``
     - SS
     - 226.3 to 250.5, mean 239.2
     - 24.2
     - 64.0
     - 43.2
   * - ``core_clk``
     - FF
     - 136.8 to 149.7, mean 143.2
     - 12.9
     - 39.0
     - 26.4
   * - ``fab_clk``
     - SS
     - 117.5 to 123.7
     - 6.2
     -
     - 29.7
   * - ``fab_clk``
     - FF
     - 67.7 to 73.2
     - 5.5
     -
     - 18.8

Sign-off on the final DEF and GDS (``--only slack,electrical,clocks,placement,routing,antenna``)
passed slack, electrical, placement and routing, and gave antenna N/A, because the kit has no
antenna rules. Its own extraction read +40.5 ps of setup at SS in ``func`` and +11.8 ps and
+4.9 ps of hold at SS and FF. The clock check had not finished when this record was written.

Causes and fixes
----------------

The first try hung each SRAM clock pin straight on the tree net whose driver arrival was
nearest the target. Clock nets behind the gates were taken too, so ``u_prof_a1`` was clocked
through an event-queue gate, which is a functional fault, and its 25 fF pin slowed that gate by
57 ps. Register latency then spread over 203 ps at SS, the worst SRAM clock pin slewed 320 ps,
and hold repair needed 3,703 buffers. Each SRAM now has a clock buffer of its own beside its
pin, fed only from the ungated tree::

   before: core_clk flop latency 250.8 to 453.9 ps, sram_advance -30.4 ps, slew 319.6 ps
   after:  core_clk flop latency 246.9 to 266.7 ps, sram_advance  65.6 ps, slew  43.4 ps

The first detailed route left 1,926 violations, all at the trace pins on M6 (530 off-grid,
522 V6 cut spacing, 522 M6 spacing), because every pin stood 16 nm off the M6 track grid.
The floorplan now puts the trace pins on the tracks, a change of placement made for routing
alone. The route then closed with no violation.

Open
----

- ``make check-place`` fails on this working tree: the grown core leaves the template SRAM
  1 nm short of the east core edge. The cause is the core size, not the pin change, but a run
  on the committed RTL was not made to show it.
- The hold buffers on scan inputs (84% of them) come from chains that cross between gated and
  ungated clock branches, and ordering the chains by clock branch would remove most.
- No post-route repair was needed, and the ECO step is still a skeleton.
