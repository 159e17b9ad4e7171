Fluorite-MPE design review
==========================

The plan was reviewed twice, each time by reviewers who had no part in it and who worked
concrete cases through it, its four-instance tile once more when the tile was added
(findings T1 to T4), its spare cells once more when they were added (findings S1 to S5),
the metal-only change of release 1.4 once more before any work on it (findings E1 to E4), and
the 1.2 GHz grade once more before any work on it (findings G1 to G5), and the leakage
recovery of release 2.1 once more before any work on it (findings L1 to L5).
Every finding below was shown with a failing case, and its fix, or the reason for none, now
stands in "Fluorite-MPE plan", "Fluorite-MPE interface" or "Fluorite-MPE units". The last
column names the testbench run (``test=NAME``) or the flow run that must show the fix.

.. list-table::
   :header-rows: 1
   :widths: 6 26 8 30 30

   * - Finding
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-1
     - At 2 bins a sample (``BIN_SHIFT`` 16, increment 2.0), reads of visit k + 2 meet writes
       of visit k on one SRAM, the visit queue fills in about 24 cycles and one visit in three
       is lost.
     - high
     - None in the memories, since a single-port bank cannot read and write two bins of one
       SRAM in a cycle. The operating range (at most one bin a sample) is stated, in which
       accumulation is lossless. Beyond it, losses are counted and ``OVERSPEED`` is set. The
       write buffer of DR-18 also absorbs the collisions at 2 and 3 bins a sample, so visits
       are lost from 4 bins a sample on.
     - ``test=workload`` (``samples_per_kcycle`` = 1,000), ``test=overspeed`` at 2 and 4 bins a
       sample
   * - DR-2
     - At 8 lanes, lane 7 of pass 1 needs taps that entered the chain before the pass, and 28
       of the 64 lags are wrong. A refill per pass costs 56 cycles.
     - high
     - Each tap carries a pass tag, and the next pass's first taps follow into the chain in the
       last ``LANES`` - 1 cycles of a pass.
     - ``test=template``, the lane-count test (``LANES`` = 7)
   * - DR-3
     - The front end and the bin mapper read the position register one stage apart, and a
       sample is binned one increment away from its pulse position.
     - high
     - The position is paired with the sample once and travels with it. The latency is stated
       exactly.
     - ``test=latency``
   * - DR-4
     - With ``res_ready`` held low, a queued swap starts the next fit, which overwrites the line
       sums and maximum of a result not yet written.
     - high
     - A swap waits until the previous result packet is in the result queue.
     - ``test=swaps``, with ``res_ready`` held low across two fits
   * - DR-5
     - A swap on the first sample of a bin lets the record of bank B take bank A's total from
       the write stage.
     - high
     - Forwarding and the conflict check compare bank and bin.
     - ``test=swaps``, ``test=turnaround``
   * - DR-6
     - A fabric reset in a template load leaves the parser taking the next words as taps, and a
       core reset leaves ``cmd_ready`` high for up to three fabric edges.
     - high
     - Each pin is synchronized in each domain, the whole packet path is reset by either pin,
       and the loss of events and cut packets is stated.
     - ``test=core_reset``, ``test=fab_reset``, ``test=both_resets``
   * - DR-7
     - A core reset of one copy forces its ``trace_out`` for the reset's length, and the
       neighbouring channel's data is lost.
     - medium
     - The trace stages have no reset and an ungated clock.
     - ``test=core_reset``, ``test=fab_reset``, with ``trace_out`` checked at two cycles
   * - DR-8
     - A gated register whose gate is off during reset is never clocked and stays unknown.
     - medium
     - A clock gate's enable is forced on while its domain is in reset.
     - the four-state reset simulation
   * - DR-9
     - At 8 lanes with the peak at lag 0, in lane 0 of a pass, the left neighbour from the
       previous pass is gone and the offset cannot be computed.
     - medium
     - The fitter takes the lane results as one stream in lag order across passes. The
       tie rule keeps the offset's denominator negative, so a zero denominator cannot occur
       there, and the divider's zero case is the zero-sum line.
     - ``test=fit_edges``: peaks in lane 0 and the last lane for every lane count from 6 to
       12, at lags -32 and 31, a tie, and zero-sum lines
   * - DR-10
     - A signed Q10.16 centroid wraps for a line above bin 511.
     - medium
     - Centroids are unsigned UQ10.16, and the divider is sized to match.
     - ``test=fit_edges``, lines above bin 512 and near bin 1,023
   * - DR-11
     - At 8 lanes only 84 cycles are left outside the passes, and the bound was given for 8
       lanes alone.
     - medium
     - The bound is (ceil(64 / ``LANES``) + 1) x 1,024 + 84 at the built lane count, with the
       84 cycles shared out in the plan.
     - ``test=workload`` (``fit_cycles``) against the sign-off goal
   * - DR-12
     - The units add up to 28,500 to 36,500 logic cells at 8 lanes, well below 50,000 placed.
     - medium
     - Trial synthesis sets ``LANES`` before the floorplan is fixed, and the planned size is
       corrected, without added logic, if 12 lanes fall short.
     - the trial synthesis run record
   * - DR-13
     - An SRAM clock 35 ps early at FF against 50 ps of SRAM hold and 8 ps of uncertainty
       leaves a direct path at about zero slack.
     - medium
     - About two hold buffers are budgeted on each of the 666 SRAM inputs, in the pin
       channels.
     - the first routed run's FF hold report at the SRAM pins
   * - DR-14
     - The plan gave no strap pitches or feed points, so its drop could not be judged.
     - low
     - Strap widths and pitches are derived from the 2% budget, fed at the chip's M8 straps
       every 20 um for each rail.
     - the sign-off IR drop check
   * - DR-15
     - A fabric reset alone, asserted asynchronously in the core domain, resets some parser
       outputs a cycle before others, and the mix can write a wrong configuration.
     - high
     - Assertion is synchronized in each domain, as release is.
     - ``test=fab_reset``, with the configuration read back after each reset; the placed
       layout's checks (``make check-place``): each reset pin reaches only the first stage of
       its two synchronizers
   * - DR-16
     - A core reset alone drops ``cmd_ready`` and ``res_valid`` asynchronously to the running
       sensor controller, and ``ifm_ready`` to the interferometer.
     - high
     - With synchronized assertion every port changes only at an edge of its own clock, and
       the ports close before the logic behind them is reset.
     - ``test=core_reset``, ``test=both_resets``; the placed layout's checks: ``cmd_ready``,
       ``res_valid`` and ``res_data`` come only from fabric-clock registers, ``ifm_ready`` only
       from core-clock registers
   * - DR-17
     - When a reset of one side cuts a packet, the other side loses the packet boundaries.
     - high
     - Every command and result word carries a start bit, and the parser discards words until
       it sees one.
     - ``test=core_reset``, ``test=fab_reset``, ``test=both_resets``
   * - DR-18
     - At one bin a sample, a read and write collision after a reload jump is never worked
       off, so repeated jumps fill the visit queue and visits are lost.
     - high
     - Reads take priority, and a colliding write waits in a write buffer of four entries with
       forwarding.
     - ``test=turnaround``, with repeated reload jumps at one bin a sample, and
       ``VISIT_DROPS`` read back as zero
   * - DR-19
     - The saturation of a bin's count and sum, with ``BIN_SAT``, and the end of a run at
       1,048,575 samples were specified but never reached, because a short run cannot fill a
       bin. Coverage left the three branches out.
     - medium
     - The testbench preloads bins through its SRAM model, after the bank clear, with words a
       few samples short of the limits. The model takes the same words, so the responses and
       fit results are compared exactly. The run of 1,048,575 samples stands in an extra bench,
       which gate simulation does not repeat, and the coverage exclusion is removed.
     - ``test=fit_edges``: the count, the sum upward and the sum downward, with ``BIN_SAT`` read
       and cleared after each and ``SCALE_SAT`` in the fit; ``test=long_run`` in the extra
       bench, with ``BIN_SAT`` clear after the full run and set by ten more samples
   * - DR-20
     - A lane clock gate with its test enable stuck high clocks its lane in every cycle, and no
       run failed, because no check looked at the gated clocks.
     - low
     - The testbench's clock-gate model counts rising edges of the gated clock while the
       latched functional enable is low and ``scan_en`` is held low, and every run must end
       with none. Gate simulation flattens the gates into library cells, so the count is idle
       there.
     - every testbench run on the RTL; ``make bench-negative``, in which ``test=latency``
       fails with the test enable of lane 2's gate stuck high
   * - T1
     - Sign-off counts a port budget from the mean clock arrival at a level's own registers and
       leaves hard blocks out. Every register of the tile is inside a copy, so each budget
       would count from the ideal edge at the tile's clock port, about the tile tree's latency
       plus 228 ps before the registers' clock at SS. ``trace_out`` then needs its data by
       472 ps against up to 537 ps from the copy's model plus the tree, and some 610 core-clock
       inputs would need the tree's latency plus up to 95 ps of hold delay at FF.
     - high
     - The tile's limits hold clocks, drivers and loads but no port budgets. The tile's
       constraints count each budget from the copy's clock pin plus the copy's own mean
       register arrival behind it at the corner, taken from the block's final layout, and a
       flat timing run holds every port to the specification's budget against the mean
       arrival of the registers that it sees.
     - ``make quad-flat`` (the port groups in both modes at SS and FF), the tile's sign-off
       slack
   * - T2
     - 46.0 of a copy's 59.3 mW is drawn by the SRAM row in its south 42 um, beside two VSS
       straps of the chip grid. If 70% of the SRAM current takes those two, each carries about
       1.6 times the even share, so a grid that passes at 0.60% under an even load drops about
       0.95% there, and 1.28 + 0.95 = 2.2% is over the 2% per rail.
     - medium
     - The M8 strap width and the M9 feed pitch are derived from the block's measured current
       at each of its feed points, so the tile's share of 0.6% holds under the real
       distribution ("Fluorite-MPE plan", section Tile power grid).
     - ``make quad-drop`` with the block run's feed currents; the tile's drop check
   * - T3
     - Every switching port needs a buffer, and the copies' abstracts block M1 to M7 over
       their whole area, so the 265 ``trace_out`` buffers can only stand east of ``u_mpe3``,
       where the plan had no margin. The electrical check would fail on 265 ports.
     - medium
     - An east margin, derived like the channels, with rows, taps and straps for the buffers
       within the trace band.
     - the tile's placement and electrical checks
   * - T4
     - Chains threaded through the four copies would be 4 x 653 = 2,612 flops long (2,576 and
       2,132 for the last two), over the block's limit of 1,200, and a load would take 26.1 us
       at 100 MHz.
     - medium
     - Each copy's 16 chains come out to tile ports of their own, 64 in and 64 out, so no chain
       is longer than 653 flops and the chip's test logic sees every one.
     - ``make quad-scan-shift`` (all 64 chains on the tile's final netlist)
   * - S1
     - A patch flop near the lane row that takes the nearest leaf of the tree gets a lane's
       gated clock, which runs only during a fit, so it misses every other update. Spliced into
       the nearest chain, its links cross clock branches (stitching by branch needed 387 hold
       buffers against 1,386 by location) or enter the fabric chain, where a fabric-to-core
       link at FF loses about 89 ps of hold behind the hold false path between the domains.
     - high
     - A patch flop takes the clock net of the registers that it joins in the new netlist, and
       is spliced into their chain right after one of them, never across the core and fabric
       domains. Each group carries two hold delay cells for the new links.
     - ``make eco-trial``: the new flop's clock, chain and hold, and the scan shift simulation
       of the patched netlist
   * - S2
     - The router moves neighbouring wires and clock trunks even when they are fixed, while the
       1.1 layout keeps +0.1 ps of hold at SS and +0.4 ps at FF over its goals and 625 endpoints
       within 50 ps of setup. A frozen check with no wiring layers would report no moved wire,
       only a goal missed at the end.
     - high
     - The tie nets are routed in a scratch session in which every other net is taken out and
       its wire near them stands as obstructions, and their wires alone are copied into the
       layout. The stage's last step checks every other net's wire unchanged and fails the
       stage if one changed, and sign-off's frozen check keeps every other net's wires and vias
       on every layer against the layout before the stage. The ECO routes its changed nets the
       same way.
     - ``make spares`` (held nets, failing the stage), ``make spare-held`` and ``make
       spare-held-expect-fail``, the frozen check and the hold and guard-band goals of the
       block's sign-off
   * - S3
     - Synthesis maps to AO, OA, AND, OR and adder cells, so most cells of a copied cone have no
       spare of their function, a register's fan-in cone runs back to other registers (tens to
       hundreds of gates) against 11 logic cells in a group, and removing a dead gate's inputs
       leaves inputs floating.
     - high
     - The new netlist is cut at signals that the base has (registers and ports by name, and
       nets found by simulation signatures and proved equal by SAT), and only the patch is
       synthesized onto the spare functions, its count checked against the free spares within
       reach and its endpoints proved equal to the changed synthesis before the layout is
       touched. Dead logic is cut at its outputs and any input left undriven is tied low.
     - ``make eco-trial`` (the patch's cells by function and the spares taken), ``make
       eco-plan-stop``
   * - S4
     - An 8 x 4 grid above the SRAM row reaches about 21.5 um there, but the bin accumulator's
       gap and the SRAM pin channels stand in the row from y = 0 to 42 um, 58 to 63 um from the
       lowest groups, and they hold the read-modify-write path.
     - medium
     - Two groups in each pin channel and in the accumulator's gap, and a 9 x 4 grid above the
       row, 48 groups in all. An own check measures the distance from every placed cell to its
       nearest group and fails above 25 um.
     - ``make spare-reach``, seen failing with one group left out (``make spare-reach-expect-fail``)
   * - S5
     - At SS a spare 25 um away adds about 4.8 fF to its driver (18 to 36 ps), 47 ps (LVT) to
       59 ps (RVT) for a ``NAND2xp5`` driving back, and some wire, about 70 to 85 ps in all,
       while 625 endpoints of release 1.1 have less than 50 ps of setup slack.
     - medium
     - The LVT ``NAND2`` and ``INV`` of each group are x2. The procedure estimates each patched
       path's setup at SS from the spares' distances before it routes, and stops where the
       estimate falls under the 30 ps guard band. "Fluorite-MPE integration" names the paths
       that a metal change cannot reach.
     - ``make eco-trial`` (the estimate beside the patched layout's sign-off slack)
   * - E1
     - The block's bench already has twelve runs, the most that sign-off takes, and the locked
       bench plays one case a run. A thirteenth run fails the design check, and an extra bench
       counts at no release and never runs on netlists, so nothing on a netlist would set
       ``SPIKE_REJECT`` and mutants in the flag, its reset gate and the valid gate would go
       uncaught.
     - high
     - The change's runs extend released cases: each plays a locked case exactly and then the
       new bit's steps, written by the patched reference model, so twelve runs still cover every
       released case and the new bit on the RTL and on every netlist. A script holds every
       extended case's prefix equal to the locked files.
     - The change's sign-off (bench, gate simulation, coverage and mutants), and in release 1.4
       ``make eco-prefix`` and ``make eco-prefix-expect-fail``
   * - E2
     - The tile's GDS merges the block's final GDS, and its netlists and models are written
       from the block's final netlist, so a tile built from the base block's views hands the
       chip four 1.3 copies. Each chain that takes a new flop also grows past 653 flops, and the
       chip's load of 653 cycles then shifts those chains wrongly in all four copies.
     - high
     - The tile's layout is kept, and its GDS, netlists and models are written again from the
       changed block. A table of the 64 chains gives their new lengths and end parity, and the
       integration notes give them to the test program.
     - The tile's sign-off with the changed copies, its flat timing run and its scan shift of
       all 64 chains on the new netlists
   * - E3
     - The procedure of release 1.3 takes one flop group for a whole change, so the three
       front-end stages and the pulse flag would be clocked from the register file's leaf,
       spliced into the chain of ``CTRL`` and timed against that neighbour's required times.
     - medium
     - A flop group for each new register, each with its own clock net, chain neighbour and
       estimate: the bit joins ``CTRL``, the stages join the ``EVENT_EN`` stages and the flag
       joins the pulse detector's state. The trial and the stopping change are run again on the
       extended procedure.
     - The change's plan report and record, the scan shift of the patched netlist, ``make
       eco-trial`` and ``make eco-plan-stop`` (run R22)
   * - E4
     - An ``SDFHx1`` output at SS reaches the kit's 320 ps transition limit at about 22 fF, some
       105 um of wire, and the register file and the pairing stage can stand 105 to 150 um
       apart. At 130 um the far end sees about 416 ps, and sign-off's electrical check fails
       while setup keeps about 490 ps of slack.
     - medium
     - The procedure checks every patch net against the Liberty transition and capacitance
       limits at SS as well as setup, and splits a long net with a group's buffer or LVT x2
       inverters.
     - The change's plan report (transition and load on every patch net), the ECO record's
       measured transition on every patch net and sign-off's electrical check. Run R22 found an
       estimate 90 ps under the layout on one net of the trial, which kept 16 ps under the limit
   * - G1
     - Sign-off counts every port budget from the mean clock arrival at the registers, so a
       shorter clock tree gains the ports nothing, and the check that binds is the tile's flat
       run, which holds each tile port to the specification's budget through the tile's
       buffers and channel wires. At 909 ps that run kept +16.8 ps on ``ifm_ready``, +27.0 ps
       on ``scan_out`` and +28.4 ps on the interferometer inputs (run R23). At 833 ps a budget
       with a fixed external delay loses 76 ps and a scan budget 45.6 ps, so these would read
       -59, -19 and -48 ps. An earlier clock tap for the port registers, some 150 ps ahead of
       the mean, fails sign-off's clock bound for registers on port paths and cuts the
       resolution time of the reset synchronizer whose stages form ``ifm_ready``.
     - high
     - The block's constraints (``tile_penalty`` in ``constraints/fluorite_mpe_func.sdc``) hold
       each core-clock port to its budget plus the tile's penalty for that port at SS, the
       block's slack less the tile's worst flat slack for the port. The first penalties came
       from run R23 (131 ps on the ADC inputs, 105 on the interferometer inputs, 68 on
       ``ifm_ready``, 58 on ``trace_in``, 64 on ``trace_out``, 95 on the scan inputs and 131 on
       the scan outputs). Run R26 takes them from the grade's own flat run of run R25 as 150,
       164, 79, 160, 127, 154 and 154 ps, and from run R30 on they are measured at every port
       of every copy and hold at least the largest of each class: 161, 172, 82, 160, 200, 154
       and 175 ps ("Fluorite-MPE plan", section Port budgets of the grade). No port register
       takes an earlier clock tap, and the Vt swap keeps the ``ifm_ready`` synchronizer, the
       trace stages and the port buffers as built.
     - ``make quad-flat`` at 833 ps (+5.2 ps at SS in run R26, +23.7 ps in run R27, +27.0 ps in
       run R30) and ``make port-penalty``, which fails where a class takes more than the
       constraints hold and passed in run R30 (interferometer inputs 166.2 ps against 172)
   * - G2
     - Release 1.0 kept +35.4 ps at 909 ps before any Vt swap, and the 47 endpoints within
       20 ps of it (45 lane products, 2 fitter registers) already carried the SLVT that timing
       repair chose. At 833 ps these would read -41 to -21 ps, and the interpolator loop
       (+66.3 ps) -9.7 ps, so the lane products and the loop were expected to need new logic.
     - high
     - None needed, and no RTL change was made for timing. The grade's trial netlist, placed
       and routed before any RTL change and timed by the flow at SS with the 27 ps
       uncertainty and 5% derates (run R24), kept +36.8 ps placed and +28.9 ps routed on the
       lane products and +67.1 and +30.2 ps on the loop. The final layout of run R26 keeps
       +31.5 ps on the lane products and +34.7 ps on the loop by class, and the loop's own
       report reads +30.5 ps at SS. The loop stays one add and one select in one cycle.
     - The timing by path class of runs R24 to R26, the loop's own report (``make
       interp-slack``) and ``fit_cycles`` in the bench, 7,224 at 833 ps against the bound of
       7,252 (run R26)
   * - G3
     - A rule that let an interferometer word apply within three cycles allows a change that
       registers the word and applies it one edge later. Every locked case with a reload
       inside a pulse, the latency cases among them, then fails against its locked expected
       packets, because positions follow exactly from the word's edge.
     - medium
     - RTL 2.0 keeps every port latency of release 1.4 exactly: a word applies to the sample
       one edge after it, ``trace_out`` follows ``trace_in`` by two cycles, and a sample is
       taken every cycle.
     - The locked bench on RTL 2.0, and gate simulation of all twelve runs on the grade's
       synthesized and final netlists from three random starts and from all ones (runs R25 and
       R26)
   * - G4
     - The constraints of both levels bounded the queue pointers and reset pins at 909 ps. At
       833 ps the core side steps the result queue's write pointer every 833 ps, so a bit of
       one step can arrive after a bit of the next and the fabric side can capture a code that
       is neither pointer. No limit bounded ``set_max_delay``.
     - medium
     - ``constraints/fluorite_mpe_periods.sdc`` holds the periods, and every crossing and
       reset-pin ``set_max_delay`` of both levels is ``$core_period``. The limits of both levels
       of the grade bound the longest ``set_max_delay`` at 0.833 ns.
     - Sign-off's ``sdc`` and ``exceptions`` checks of both levels with ``max_delays_ns``
       0.833 (runs R25 and R26)
   * - G5
     - The lock check wants every locked file unchanged at its path, and the lock now holds the
       grade's limits, the four extended cases and their generator, which 3189ebd lacks or holds
       otherwise. A later metal-only fix of the 1.4 block would end in a failed lock check.
     - medium
     - Stated in the plan. The 1.x sign-off records stand and their layouts are held by their
       digests. Release 1.4 builds from 3189ebd, 1.3 from e7db21d and 1.2 from 40ab1d8, and a
       later change of the 1.1 GHz grade first takes the current lock in on its release commit.
     - The clean-clone rebuilds of 3189ebd, e7db21d and 40ab1d8 in the session of the release
       run of 2.0, each giving its recorded block and tile DEFs byte for byte (release record of
       2.0)
   * - L1
     - Run R31 laid out only the tile again on R30's block, yet ``ifm_ready`` moved from 54.4 to
       57.9 ps, ``scan_out`` from 128.0 to 131.0 and ``trace_out`` from 103.8 to 95.1. A class
       set at a measured figure with a small window moves out of it on the next tile, starts
       another round, and two tile outcomes can alternate. A fixed point reached before the
       swap would not be the released block.
     - high
     - Each class is held at its worst measured penalty plus 10 ps, in whole picoseconds. A
       round is accepted only on the tile built on the final block after the swap, with every
       class's penalty at most its constraint and at most 10 ps below it. After three rounds
       each class takes its highest reading plus 10 ps.
     - The penalties table of every round in the plan (runs R33 and R34) and ``make
       port-penalty`` on the released tile
   * - L2
     - One 6.71 fF pin cost 48.0 ps on ``_3742_`` (NOR2x1) and 59.9 ps on ``u_cmd._0422_``
       (INVx1), and the trial's final taps took 7.66 fF for 67.7 ps and 13.39 fF for 87.8 ps. A
       fixed reserve of 30 plus about 60 ps leaves such taps 2 to 8 ps, and the cost depends on
       the driver.
     - high
     - The reserve is set per net as the ECO procedure's own rating of a tap of two spare
       inputs at 25 um (13.4 fF) still keeping 30 ps, computed in the Vt swap and its setup
       repair by the procedure's code.
     - ``make reserve`` (no net in scope under the guard band on the final layout, failing on a
       copy with the tightest drivers at RVT), and the trial's change and ``events_lost`` laid
       out and signed off on the final block (run R35)
   * - L3
     - A reserve on every net that feeds a control endpoint takes in the 512 SRAM output nets,
       with +60.3 to +78.5 ps before any swap and an access time no swap can shorten, and
       ``core_block``, which drives ``ifm_ready`` and every core register's reset, whose block
       term is already SLVT at +32.1 ps.
     - high
     - The reserve covers only nets driven inside the control units whose loads all lie inside
       them. The SRAM outputs, the reset synchronizers' stages and block terms and the fit
       sequencer's scaling stages are not tappable, and so is a net that the swap's setup repair
       cannot lift; the integration notes list them, and the cut walks past them.
     - The same check and the two changes
   * - L4
     - Run R26 (292.1 uW) already held ``trace_in`` at 160 and ``scan_in`` at 154 ps as R31
       (481.7 uW) does, and with R30's rules even R26's 706.6 uW before the swap would end near
       419 uW. The records do not support the plan's share of the rise by constraint.
     - high
     - The target stays 1.4's 329.5 uW, and a trial swap on R31's routed block shares the rise
       out by cause before any fix; fixes go at the largest shares, and a miss after three
       attempts stays open with its best figure and cause.
     - Run R33 (leakage by cause) and the leakage report of every run
   * - L5
     - CI's ``quad-design`` and ``quad-early`` place the block only; constraints that read offsets
       generated from its final layout would need routing, the swap and extraction in CI.
     - low
     - The offsets file is committed with its generator, and the own check
       ``quad-arrival-check`` in ``make signoff`` writes it again from the final layout and fails
       on any difference.
     - ``quad-arrival-check`` in the release run (run R36), failing on a block with its root
       clock buffer resized
