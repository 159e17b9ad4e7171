Leakage recovery by Vt swap
===========================

Release 1.0 placed every cell in LVT but for 8.4% in SLVT from timing repair, although most
endpoints had far more setup slack than they needed. At SS an LVT cell leaks about six times
its RVT twin (``INVx1``: 6.2 nW against 0.96 nW) and an SLVT cell about six times its LVT twin,
and the flavours share footprints and pin shapes. Run R8 adds a stage after the hold ECO that
swaps cells to a flavour that leaks less where the timing at SS allows, on the routed layout
that release 1.0 signed off, and signs the result off with that layout frozen.

The stage
---------

``make vt-swap`` (``flow/vt_swap.tcl``) reads the hold ECO's database and times both modes at
SS and FF in one session, on its own extraction of the routed wires. Clock-tree cells, the
clock gates among them, and the SRAMs are left alone. At thresholds falling from 400 ps to
35 ps it swaps every cell whose worst slack is at least the threshold, one flavour a step
(SLVT to LVT, LVT to RVT), and then takes swaps back until every endpoint keeps +31 ps of
setup at SS (or its start slack, where that was less), the hold rules of "Fluorite-MPE plan",
section Vt mix, hold in every scene, and no slew or capacitance violation is new. A second
pass tries the swaps that were taken back once more. The stage took 6 minutes.

The order of what is taken back was set by reading the misses that the first versions left:

- Taking back the swaps on a missing path alone left endpoints that lost slack with no swap on
  their path. The report of ``gen_lane[4].u_lane.product[27]`` showed the slew at the output of
  a full adder on the path rising from 58.0 to 62.6 ps with its delay unchanged: a swapped
  driver of another input of that adder, whose slower slew the timer carries to the output.
  Misses now also take back the swapped drivers of side inputs, two levels deep, and the
  swapped registers on the capture clock net, whose lighter clock pins (0.448 against 0.462 fF)
  let that net switch sooner.
- Hold at FF lost up to 3.4 ps on scan links with no swap on the path: swapped functional loads
  of the launching register lighten its output and it switches sooner. Taking back every swap
  near a missing hold path (registers, loads and the launch clock net at once) took 4,700 of
  the first 15,000 swaps back and left 369.5 uW, 53.9% of the start. Taking them back in
  order, the side loads first, then the capture register, then the registers of the launch
  clock net one a round, left 344.2 uW (50.2%), and the second pass 328.1 uW (47.8%).
- A first trial keyed the clock-tree cells by the database's escaped names and looked them up
  by the timer's, so 33 clock gates and buffers were swapped and hold at FF fell by 1.0 ps. The
  stage and the reports now map instances through the database.

Results
-------

``make signoff`` ran on 0b81752 in the working checkout, where the flow rebuilt placement to
GDS in 8 minutes and the hold ECO's DEF came out byte for byte that of release 1.0: its
SHA-256 (97396c65...2751d1) equals that of run R7's routed DEF. Sign-off took 19 minutes, and
its record check found the main figures within 2% of release 1.0's::

   PASS  frozen       27 of 27 items passed, 154 s
   PASS  slack        36 of 36 items passed, 128 s
   PASS  power        4 of 4 items passed, 366 s
   PASS  ir           2 of 2 items passed, 503 s
   PASS  goals        10 of 10 items passed, 0 s
   figures: ... power_mw=59.26 period_ns=0.909 setup_slack_ns=0.035023 hold_slack_ns=0.011556 ...
   cells_added=0 cells_removed=0 cells_resized=31583 cells_moved=0 nets_rerouted=0
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS fluorite_mpe: 30 passed; not applicable: antenna, rebuilt, levels, faults

``make signoff SIGNOFF_FLAGS=--record`` then ran on the same layout, found up to date, and
renewed ``runs/signoff.csv`` with the same figures (``SIGNOFF PASS``, 29 passed, the record
written and not compared).

The ``[frozen]`` table starts from the hold ECO's DEF and keeps ports, logic, placement, pins,
pin order, outline and clock tree, with the wires and vias of every routing and via layer.
The goals hold setup at SS to +30 ps in both modes, hold to release 1.0's +24.6 ps at SS and
+11.2 ps at FF, and workload power at TT to 59.594 mW.

.. list-table:: Before and after the swap
   :header-rows: 1

   * - Figure
     - Release 1.0 (R6, R7)
     - Run R8
   * - Standard-cell leakage, SS (own report)
     - 686.0 uW
     - 328.1 uW (47.8%)
   * - Standard-cell leakage, TT and FF (own report)
     - 83.3, 48.5 uW
     - 39.2 (47.1%), 23.7 uW (48.9%)
   * - LVT: cells, leakage at SS
     - 39,366, 475.0 uW
     - 10,231, 167.3 uW
   * - SLVT: cells, leakage at SS
     - 3,604, 211.1 uW
     - 1,777, 113.5 uW
   * - RVT: cells, leakage at SS
     - 0
     - 30,962, 47.3 uW
   * - Flip-flops: leakage at SS
     - 312.3 uW
     - 173.7 uW (5,541 of 10,397 in RVT)
   * - Cells swapped
     -
     - 29,756 LVT to RVT, 1,206 SLVT to RVT, 621 SLVT to LVT
   * - Setup at SS, func and shift (sign-off)
     - +35.4, +619.8 ps
     - +35.0, +470.8 ps
   * - Setup at SS, func and shift (own report)
     - +29.9, +615.9 ps
     - +30.6, +459.7 ps
   * - Endpoints within 50 ps of failing setup at SS, func and shift (own report)
     - 50, 0
     - 625, 0
   * - Hold at SS and FF, both modes (sign-off)
     - +24.6, +11.2 ps
     - +24.7, +11.6 ps
   * - Interpolator loop, SS, TT, FF (own report)
     - +66.3, +305.7, +434.7 ps
     - +32.1, +289.2, +428.0 ps
   * - Workload power at TT, of which leakage (sign-off)
     - 59.594 mW, 1.263 mW
     - 59.260 mW, 1.209 mW
   * - Static drop, VSS and VDD (sign-off)
     - 1.28%, 1.17%
     - 1.28%, 1.17%
   * - SLVT share of cells
     - 8.4%
     - 4.1%

The place-and-route timer reads setup at SS 5.5 ps lower than sign-off on release 1.0's worst
path (+29.9 against +35.4 ps), since its extraction gives a little more capacitance. The
guard-band report therefore holds the one endpoint that it reads under +30 ps on release 1.0,
``gen_lane[2].u_lane.product[31]``, to its start slack, and sign-off's goals hold the +30 ps.
The loop's adder had slack to spare, so its cells were swapped down towards the guard band,
and its slack at SS fell from +66.3 to +32.1 ps. The loop still closes in one cycle with no
exception.

The own checks passed on the same layout::

   scan-shift: pass, 16 chains and 10319 flops shifted and read in place, lengths 533 to 653, parity by length
   reset-x: pass, no unknown control output in 1216 samples from core edge 20 to 400 cycles after release
   interp-slack: pass, SS +32.1 ps, TT +289.2 ps, FF +428.0 ps over 48 loop registers
   vt-mix: pass, SLVT 4.1% (1777) of 42970 cells (limit 28%), LVT 23.8% (10231), RVT 72.1% (30962), ...
   utilization: pass, 58.2% placed (limit 59.2%), die 221.40 x 110.70 um, 2.000:1
   clocks: pass; core_clk SS skew 19.3 insertion 252.5, fab_clk SS skew 7.7 insertion 115.2, SRAM advance SS 65.3, ...
   trace-latency: pass, 265 of 265 bits two core_clk flops deep, ungated, even inversions
   leakage: pass, SS standard-cell leakage 328.1 uW, 47.8% of the start layout's 686.0 uW (limit 50%), ...
   guard-band: pass, func SS setup +30.6 ps (625 within 50 ps), shift SS setup +459.7 ps (0 within 50 ps), hold func SS +22.7 FF +12.0 ps, ...

The negatives failed as they must: the leakage report at a 10% limit, the guard band on a copy
with ``gen_lane[2].u_lane._1697_`` (a full adder on the worst path) swapped to RVT, which took
``product[31]`` from +30.6 to +18.6 ps, and the Vt-mix check at a 1% SLVT limit (the 5% of
release 1.0's negative no longer fails at 4.1%) and on a cell of no known flavour.

``make views`` wrote both modes' timing models at SS and FF from this layout, and the views
check passed. The slowest clock-to-output at SS rose from 452 to 540 ps, and the margin of the
trace bus between two instances at SS from 402.4 to 221.2 ps ("Fluorite-MPE integration",
section Clocks).

What leaks now
--------------

Of the 328.1 uW at SS, 113.5 uW stay in 1,777 SLVT cells and 167.3 uW in LVT cells, 16.5 uW
of them in the clock trees, which stay as built. A session on the final layout sorted the
other SLVT and LVT cells by their worst slack at SS in the func mode:

.. list-table:: Cells left in SLVT and LVT (run R8), by worst setup slack at SS
   :header-rows: 1

   * - Slack
     - SLVT cells, leakage
     - LVT cells, leakage
   * - Under 50 ps
     - 1,527, 98.4 uW
     - 2,913, 33.3 uW
   * - 50 to 100 ps
     - 219, 14.2 uW
     - 2,027, 39.7 uW
   * - 100 ps or more
     - 31, 0.9 uW
     - 4,556, 77.9 uW

The SLVT cells sit on the setup-critical paths of the lanes, the interpolator loop and the SRAM
read path. Taking them further needs faster logic on those paths, such as a restructured lane
multiplier, which is an RTL or sizing change. The LVT cells with 100 ps or more were swapped and
taken back, because the swap cost another path its setup or hold through a side input, a
lighter load or a lighter clock pin. Of their 77.9 uW, 69.1 uW are in 2,692 registers, which
only the hold rules and the capture clock nets of setup misses take back: registers next to
scan links within a few picoseconds of the worst hold at FF. Hold buffers on those links,
placed by an ECO with new wiring, would free most of them, which this release's frozen
wiring rules out.

Not run or not checked
----------------------

Leakage figures rest on the timer's default state probabilities, not on the workload, and the
SRAMs' 1,160 uW comes from their typical view at every corner. The place-and-route timer and
sign-off disagree by a few picoseconds, so the stage keeps 1 ps above the +30 ps guard band
and the hold rules of the plan, and sign-off's goals judge the result. The rest is as in run
R7.
