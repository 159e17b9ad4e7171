Trial of the 1.2 GHz grade
==========================

Run R24 synthesized RTL 2.0 (commit 3685afc) at 833 ps and took the trial netlist through
placement, clock trees, routing and the hold ECO, before any change to the RTL or the
floorplan. The constraints were those of the 1.1 GHz grade with the core period at 833 ps and
every crossing bound at one core period, the port budgets at the specification's figures
alone, and the outline of release 1.4 (221.40 x 110.70 um). The run answers review case G2,
which expected the lane products and the interpolator loop to fail at 833 ps.

Synthesis
---------

Synthesis gave 38,798 cells, 10,402 flops and 12,139.3 um2 with the SRAMs, against 37,966 cells
for the RTL of release 1.4 at 909 ps. Its own estimate put the worst path at -53.4 ps, on a
lane's nibble product (``gen_lane[3].u_lane.partial2[19]``), and the 48-bit accumulate at
-16.2 ps. These estimates come before any repair, with ideal clocks and wires by fan-out, and
in release 1.0 the same estimate read +1 ps where placement then gave +57.5 ps (run R1, R2).

Layout
------

The worst setup slack at SS by path class, from ``flow/path_classes.tcl``, with the 27 ps
uncertainty and 5% derates. The placed figures take ideal clocks and placement wires without
the platform's wire settings, so they read a little better than the flow's own report (+35.5 ps
worst, loop +66.6 ps). The routed figures are after the hold ECO, with propagated clocks and
extracted wires. Release 1.4's figures at 909 ps are beside them (its final layout with
sign-off's parasitics).

.. list-table::
   :header-rows: 1

   * - Class
     - Placed, 833 ps
     - Routed, 833 ps
     - Release 1.4, 909 ps
   * - Lane products
     - +36.8
     - +28.9
     - +34.1
   * - Interpolator loop
     - +67.1
     - +30.2
     - +39.2
   * - SRAM read
     - +96.1
     - +60.3
     - +48.9
   * - Fitter
     - +85.7
     - +37.3
     - +36.7
   * - ``ifm_ready``
     - +146.3
     - +120.9
     - +77.8
   * - ``trace_in``
     - +283.7
     - +136.3
     - +110.2
   * - ``trace_out``
     - +168.6
     - +123.8
     - +126.2
   * - ``scan_out``
     - +223.4
     - +175.0
     - +140.2

Hold after the ECO was +25.4 ps at SS and +12.0 ps at FF.

Diagnosis
---------

Neither class of review case G2 fails. The case scaled release 1.0's sign-off figures by the
shorter period, but those figures came after the Vt swap of release 1.1, which traded setup
slack down to its 30 ps guard band for leakage, and with the timing repair tuned for 909 ps.
Synthesis and repair at 833 ps choose faster structures and cells where the period needs them
(SLVT 13.6% of cells after placement, 10.9% after routing), and the lane products and the loop
keep about 30 ps after routing. No RTL change was made for timing: a change needs a failing
report of the grade, and none was found here or in the later passes (runs R25 and R26). The
loop stays one add and one select, with no exception.

The netlist started at 53.1% in the core of release 1.4, above the specification's 53%, because
the floorplan rounded the row count to the nearest even number. The rows are now rounded up,
which gives the grade its own outline (run R25).
