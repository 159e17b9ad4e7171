First placement
===============

The 12-lane netlist was taken through the floorplan, the power grid, the scan flop swap, a
first global placement, chain stitching by location, timing-driven placement with repair and
detailed placement. Commit 51ecbe5, ``make check-place picture equiv-place early``, 4 threads,
54 s from synthesis to the picture.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Die, core
     - 220.32 x 110.16 um, 216.00 x 105.84 um
   * - Utilization
     - 53.2% as sized, 58.0% placed
   * - Placed cells (no taps, no SRAMs)
     - 39,705, 6,829 um2, 10.2% SLVT
   * - Scan
     - 10,316 flops in 16 chains: 15 on ``core_clk`` (9,783 flops, at most 653 a chain),
       1 on ``fab_clk`` (533); 78 synchronizer flops kept out
   * - Worst slack, SS, ``func``
     - +57.5 ps, TNS 0 (ideal clocks)
   * - Interpolator loop
     - +88.9 ps over its 48 registers
   * - Placed netlist against the RTL
     - equivalent, with ``scan_en`` held at 0
   * - Early sign-off on the placed layout
     - lock, placement (taps), constrained, exceptions and sdc pass

The worst core-clock paths end in the lanes' partial products and accumulators::

   gen_lane[3].u_lane.partial1[19]/D      required 854.1  arrival 796.6  slack 57.5
   gen_lane[7].u_lane.partial2[19]/D      required 853.9  arrival 795.4  slack 58.5
   gen_lane[3].u_lane.accumulator[47]/D   required 859.1  arrival 795.2  slack 63.9

The interpolator loop's worst path runs from the increment register through the 48-bit carry
chain into ``loop_position[46]``: arrival 756.4 ps against 845.3 ps required.

An earlier early sign-off run reported six exceptions matching no path. It ran while the
crossing constraints were being edited, so its SDC and netlist did not agree. Rerun on this
commit, every exception matches paths in some mode.

Not run or not checked: global routing and overflow, the clock trees and hold, routing and
DRC. The placed slack assumes ideal clocks, so the trees' latency and skew, and hold repair at
the SRAM inputs, are still ahead.
