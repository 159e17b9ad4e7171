Metal-only ECO
==============

Once the base layers of the block are fixed, a fault or a late request is mended in metal alone,
by wiring spare cells that the layout already holds. The procedure has two halves. The front half,
described here, turns a change of the RTL into a plan: the spare cells to take, the net on each of
their pins, the endpoints that move to new nets, the logic left dead, and an estimate of setup at
SS. The back half connects the chosen spares in the layout, routes only the changed nets and signs
the result off. It reads the plan and nothing else from this side.

Release 1.3 places groups of 17 spare cells in the block's routed layout and lists them in
``build/flow/spares.txt``, one cell a line with its group, master, function, flavour and centre.
Every spare input is tied to its group's tie nets, ``spare_gG_lo`` or ``spare_gG_hi``, every spare
output is open, and the spare flops are on no scan chain.

Changes
-------

A change lives in a folder of its own under ``eco/``:

.. list-table::
   :header-rows: 1

   * - File
     - Content
   * - ``rtl.patch``
     - Unified diff against ``rtl/``. It is applied to a copy of the RTL, never to ``rtl/``.
   * - ``change.json``
     - The change's name and title, and ``flop_group``, a pattern of the base registers that a new
       flop joins for its clock net and scan chain.
   * - ``*_tb.sv``
     - Optional directed testbench, self-checking, that ends in a line ``NAME: pass``.

Two changes are kept here. ``trial`` is the test change, ``command_error``. ``error_count`` exists
only to show the procedure stopping, and no release carries either.

Running
-------

.. code-block:: sh

   make eco-plan                           # the trial, plan in build/eco_trial/plan.json
   make eco-plan ECO_CHANGE=NAME ECO_WORK=build/eco_trial/NAME
   make eco-preview                        # the bench on the final netlist with the plan applied
   make eco-bench ECO_NETLIST=FILE         # the bench on any gate netlist, such as the patched one
   make eco-plan-stop                      # error_count must end in the stop

``eco-plan`` prints one verdict line and keeps it in ``ECO_WORK/eco-plan.txt``. It exits non-zero,
and writes no plan, for a change that is not metal-only or for a step that cannot run. The timing is
read from ``build/flow/final.odb`` with an extraction of its own. ``ECO_TIMING_ODB`` names another
database of the same logic when the final one cannot be extracted.

Steps
-----

.. list-table::
   :header-rows: 1

   * - Step
     - Script
     - Output in ``ECO_WORK``
   * - Patch applied to a copy of the RTL
     - ``patch``
     - ``rtl/``, ``rtl.f``
   * - Bench on the changed RTL
     - the simulator
     - ``logs/bench.log``
   * - Synthesis exactly as the block's, so that register names match
     - ``tools/synth.tcl``
     - ``synth/``
   * - Setup timing of every cell output in the layout, once for each layout
     - ``flow/eco/timing.tcl``
     - ``final_outputs.tsv``, kept in ``build/eco_trial`` for every change
   * - Changed endpoints, rectification and cut
     - ``flow/eco/cut.py``
     - ``differences.v``, ``patch.v``, ``cut.json``, ``pins.txt``
   * - Differences and patch synthesized from the spare masters alone
     - ``tools/eco_synth.tcl``
     - ``differences/``, ``patch/``
   * - Timing of the layout at the tapped drivers and changed endpoints
     - ``flow/eco/timing.tcl``
     - ``timing.tsv``
   * - Spares, estimate and plan
     - ``flow/eco/plan.py``
     - ``plan.json``, ``plan.rpt``

Cut
~~~

Both netlists, the final layout's ``final.v`` and the synthesis of the changed RTL, are evaluated
on the same 4,096 random vectors, one bit a vector, with each cell's function taken from the
Liberty at SS. Register outputs, input ports and SRAM outputs are the sources and take the same
values in both, by name. Reset synchronizers and address decoders give nets that are almost never
high on even bits, so the vectors are dealt out in eight groups of 512, and in four of them every
source is high with a probability of 1/32, 1/8, 7/8 or 31/32.

An endpoint is a register D pin, an SRAM input, a clock-gate enable or an output port. It has
changed when its value differs on any vector, and it is new when the layout lacks its register.
An endpoint that reads a new register is taken as changed outright, because the vectors seldom
set the new register and select it at a decoded read in the same cycle. Spare cells and
``scan_out`` are left out.

The walk from each changed endpoint stops at every net whose signature equals a base net's, or
its complement, and whose tap is allowed (see Taps below). A net with fewer than four ones or
zeros, such as a decoded write strobe, cannot be told apart by its signature. It is matched by its
driver instead: a cell of the new logic whose inputs match base nets equals a base cell of the
same function on those nets. These tapped nets are candidates only: they rest on simulation
signatures, and the patched layout's equivalence proof against the changed RTL, run by sign-off in
the back half, is what proves them.

Every cut net that stands for the same base net, or for its complement, reads one input of the
patch. Synthesis then shares the cells that read the same nets, such as two NAND2 of the same two
nets.

An endpoint that reads exactly one new register, and equals its old net while that register is
clear, is mended at its old net instead of being built again. The two cofactors of its cone on the
new register are written from the sources up (``differences.v``) and synthesized, which reduces
their difference to the condition under which the register shows. The endpoint then takes
``old | (register & difference)`` where synthesis shows that setting the register never clears it,
and ``old ^ (register & difference)`` otherwise. The old net stays loaded, so no base logic dies.

Taps
~~~~

A tap hangs wire and a spare input on a base net, which slows every base path through that net,
not only the patch's own. Each tap is therefore rated on its side paths at SS:

- The base side slack is the worst setup slack at the driver's output in the layout, read with
  its slew and the extracted load of its net.
- The added load is a Manhattan wire from the driver to each spare pin on the net at the wire
  capacitance given under Estimate, plus those pins' input capacitance.
- The driver's delay rises by its drive resistance times the added load. The drive resistance is
  the slope of the driver's Liberty delay over load, taken from the present load to the new one.
- The next stage is slowed by the slower edge. The driver's output transition rises as its
  Liberty transition table gives over the same span, and the delay of each combinational load is
  looked up at its own load for the old and for the new input slew. The worst rise is taken.
  Register and SRAM inputs are not counted.

A tap is allowed when the base side slack, less both rises, keeps the 30 ps setup guard band.

The cut rates each candidate for the largest spare input at the far end of the reach (6.7 fF). Of
several equal or complementary base nets, such as the copies behind a buffer tree or a net and its
inverter, the allowed one with the most side slack is tapped. Slack beyond twice the guard band
counts as plenty, and of those the one driven nearest the changed endpoints is taken, because a
far tap lengthens the patch. Where no candidate is allowed, the walk goes on through the new
logic's driver and the patch grows. A register output or input port cannot be walked past, so its
tap is taken as it stands and the plan stops on it. The plan rates every tap again with the spares
that it chose, and a tap under the guard band stops the change as not metal-only.

Patch
~~~~~

The patch is synthesized alone with every cell barred but the spare masters. A new register is
written as the spare flop itself, ``SDFHx1_ASAP7_75t_R`` with its scan pins on the group's tie-low
net, because synthesis has no plain flop to map it to. A patch that holds a tie cell is refused.

Fit
~~~

Every free spare within 25 um (Manhattan) of a patch pin is in reach. The patch pins are the
drivers of the tapped nets and the changed endpoints. A spare is free when its outputs drive
nothing. Each patch cell gets the nearest free spare of its own function, then moves and swaps
between like spares are taken while they shorten the patch's wire. Wire to the driver of a tap
with less than twice the guard band of side slack counts four times, so that its reader is placed
near the driver. Cells left over take a spare of another function with the inputs they do not use
held at a tie net:

.. list-table::
   :header-rows: 1

   * - Cell
     - Stand-in
   * - INV
     - NAND2 or XOR2 with B high, NOR2 or XNOR2 with B low
   * - NAND2
     - OAI22 with A2 and B2 low
   * - NOR2
     - AOI22 with A2 and B2 high
   * - BUF
     - HB, XOR2 with B low, XNOR2 with B high

A change whose cells outnumber the free spares within reach, stand-ins included, is not metal-only.
``ECO_FLAGS=--own-function-only`` counts each function's own spares alone.

Estimate
~~~~~~~~

The arrival of each tapped net is read from the layout at SS. Along the patch, each arc adds the
Liberty delay of its cell at SS for its load, with an input slew of 30 ps, and the Elmore delay of
a straight wire to each load. The base driver of a tapped net adds the rise of its own delay
found for its side paths (see Taps). The wire takes the largest resistance and capacitance of M2 to M4 in the
kit's ``setRC.tcl``, 0.046 kOhm/um and 0.189 fF/um, so a spare 25 um away adds about 4.7 fF to its
driver.

The estimated slack of a patched path is the endpoint's required time less its estimated arrival.
For a new flop, the required time and clock arrival are those of its scan neighbour. A path below
the 30 ps setup guard band is not metal-only. The estimate is run first with RVT spares throughout
and again with the LVT NAND2 and INV preferred on the worst path and its wire counted four times in
the fit, and the better one is kept. Hold is not estimated.

Plan
----

.. list-table::
   :header-rows: 1

   * - Field
     - Content
   * - ``change``, ``title``
     - The change
   * - ``basis``
     - How far the tapped nets are proved
   * - ``patch_functions``, ``free_within_reach``
     - Patch cells and free spares in reach, by function
   * - ``spares``
     - Each spare taken: instance, master, function, group, place, the patch cell it serves,
       ``stands_for`` where it stands in, the net on every pin, and ``distance_um``, its longest
       wire
   * - ``tapped_nets``
     - Base nets that the patch reads, with their drivers and side estimates: base side slack,
       present and added load, wire, drive resistance, delay at the driver and at the next stage,
       estimated delay and side slack, and the spare pins on the net
   * - ``endpoints``
     - Each changed endpoint, by instance pin or port, with the net that drives it after the patch
       and its old net
   * - ``dead``
     - Base cells whose outputs the patch leaves unloaded, to be cut at their outputs and tied
   * - ``tie_nets_missing``
     - Tie nets that the plan names but the layout lacks, to be made from the group's tie cell
   * - ``inputs``
     - Digest of each layout file read. The run fails when one changes while it runs.
   * - ``new_flops``
     - Each new register: its spare, clock net, the registers of its clock and group, the registers
       it reads and that read it, and the scan chain, position and neighbour after which it goes
   * - ``paths``
     - Each patched path: base slack, added delay, estimated slack, and its spares with their
       distances
   * - ``limits``
     - Reach, guard band, corner and wire figures of the estimate, and the side-path rule

New nets are named ``eco_CHANGE_N``. Tie nets are named ``spare_gG_lo`` and ``spare_gG_hi``. Each
link of a scan chain of ``SDFHx1`` cells inverts, so a spliced flop changes the parity of the
chain's tail, and the chain grows by one.

Trial change
------------

``STATUS`` bit 7 becomes ``COMMAND_ERROR`` ("Fluorite-MPE interface", section Registers). It is
set in the cycle that a response with the error bit is captured, cleared by a write of ``STATUS``
with bit 7 set, and set wins over a clear in the same cycle, as for the other flags. Execution
waits while a response is being captured, so the two never meet at the ports. The bench
(``command_error_tb.sv``) reads ``STATUS`` after reset, after an unlisted read, a write of a
read-only register, opcode 6, a ``NOP``, a write of ``STATUS`` with bit 7 clear and writes with
bit 7 set, and checks bit 7 and the error bit of every response (25 checks). It passes on the
changed RTL, on its synthesized netlist and on the final netlist with the plan applied. On the
final netlist without the plan it fails the 5 checks that expect bit 7 set.

The patch has 19 cells: 1 AOI22, 6 INV, 7 NAND2, 4 NOR2 and one SDFH, each on a spare of its own
function, so ``ECO_FLAGS=--own-function-only`` gives the same plan. ``resp_data[7]`` is mended at
its old net (``old | (flag & read of STATUS)``), so no base cell dies. The clear term taps
``u_cmd._0855_``, the inverted write of ``STATUS``, which only the match by driver finds because
the write strobe is almost never high on random vectors. ``u_cmd._0438_`` is read through its
inverter ``u_cmd._2195_`` (``u_cmd._1141_``) and a spare INV. On the layout with spares as it
stood for this run, whose digests the plan records:

.. list-table::
   :header-rows: 1

   * - Patched path
     - Base slack (ps)
     - Added (ps)
     - Estimated slack (ps)
     - Spares (longest wire, um)
   * - ``u_cmd.resp_data[7]`` D
     - +192.2
     - +81.4
     - +110.9
     - ``spare_g12_nor0`` (13.2), ``spare_g12_inv0`` (13.5)
   * - ``command_error`` in ``spare_g12_sdfh0``, D
     - +261.9
     - +217.4
     - +44.4
     - ``spare_g3_inv1`` (17.9), ``spare_g3_nand1`` (18.6), ``spare_g12_aoi22`` (19.0),
       ``spare_g3_nor1`` (17.7)

For the new flop the base slack is that of its latest tapped source against the neighbour's
required time. The flop is clocked from ``clknet_leaf_151_core_clk`` and goes after
``u_cmd.status_flags[4]``, at position 183 of chain 4. The spares lie in groups 3, 11, 12 and 21.

The 13 tapped nets, worst first (delays in ps, of which the next stage's in parentheses):

.. list-table::
   :header-rows: 1

   * - Net
     - Driver
     - Base side slack (ps)
     - Added (fF)
     - Delay (ps)
     - Side slack (ps)
   * - ``u_cmd._0439_``
     - ``u_cmd._1493_`` (AND3x1)
     - +135.4
     - 5.36
     - 50.2 (15.1)
     - +85.3
   * - ``net959``
     - ``rebuffer975`` (INVx1)
     - +135.4
     - 4.60
     - 42.2 (12.7)
     - +93.2
   * - ``net1823``
     - ``rebuffer1839`` (INVx2)
     - +163.2
     - 4.93
     - 25.7 (9.9)
     - +137.5
   * - ``u_cmd._0529_``
     - ``u_cmd._1583_`` (AO21x1)
     - +173.3
     - 3.01
     - 24.8 (5.5)
     - +148.5
   * - ``u_cmd._0855_``
     - ``u_cmd._1909_`` (OR2x2)
     - +190.2
     - 4.54
     - 17.2 (5.0)
     - +173.0
   * - ``u_cmd._0208_``
     - ``u_cmd._1262_`` (AO32x1)
     - +192.2
     - 2.82
     - 17.7
     - +174.5
   * - ``u_cmd._0105_``
     - ``u_cmd._1159_`` (INVx2)
     - +284.7
     - 7.50
     - 35.6 (11.6)
     - +249.1
   * - ``u_cmd._0139_``
     - ``u_cmd._1193_`` (NAND2x1)
     - +294.2
     - 4.39
     - 36.7 (8.6)
     - +257.5
   * - ``u_cmd._1141_``
     - ``u_cmd._2195_`` (INVx1)
     - +375.5
     - 5.64
     - 56.0 (19.2)
     - +319.5
   * - ``u_cmd._1142_``
     - ``u_cmd._2196_`` (AO332x1)
     - +375.5
     - 4.01
     - 35.1 (9.8)
     - +340.3
   * - ``net2510``
     - ``rebuffer2526`` (INVx1)
     - +494.0
     - 4.58
     - 37.2 (8.0)
     - +456.7
   * - ``net4797``
     - ``hold5135`` (HB1xp67)
     - +693.5
     - 3.41
     - 31.2
     - +662.3
   * - ``net4746``
     - ``hold5084`` (HB1xp67)
     - +693.0
     - 2.89
     - 26.2
     - +666.8

The plan made before the side-path rule read ``u_cmd._0438_`` from two identical NAND2, 9.8 fF
on the ``AO221x1`` at ``u_cmd._1492_``, which this estimate rates at 60.7 ps there and 21.1 ps at
``u_cmd._1497_``, leaving -13.7 ps of +68.2. Sign-off of that patched layout timed the two stages
at 106.0 and 102.6 ps with 11.17 fF on the net, against 44.8 and 83.6 ps with 1.96 fF in the base
timing read here, and missed setup by 1.8 ps at ``u_cmd.cfg_origin[41]``. The same plan's taps of
``_3752_`` (+20.2 ps) and ``u_cmd._0441_`` (+24.0 ps) are also under the guard band now.

``error_count`` adds ``COMMAND_ERRORS`` at 0x16, an 8-bit saturating count of error responses. Its
patch of 95 cells needs 41 NOR2 where 10 lie within reach, and ``make eco-plan-stop`` shows the
procedure stopping on it.

Limits
------

- An endpoint that differs from the base only on rare vectors, and reads no new register, can
  pass as unchanged. The equivalence proof of the back half finds it.
- The estimate takes one input slew at the spares and straight wires. The side estimate stops at
  the next stage and leaves out register and SRAM inputs, the resistance of the new wire as seen
  by the old loads, and the loads that a patch takes off a net. It orders changes, and sign-off
  times the result.
- A match by driver holds only as far as the signatures of the driver's inputs do. The
  equivalence proof of the back half covers both kinds of match.
- A tap on an input port or an SRAM output has no driver model to rate it, so the plan stops on
  it.
- The bench runs from unknown states in four-state simulation. The netlist runs use the kit's
  typical Liberty functions as cell models.
