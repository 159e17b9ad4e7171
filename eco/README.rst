Metal-only ECO
==============

Once the base layers of the block are fixed, a fault or a late request is mended in metal alone,
by wiring spare cells that the layout already holds. The procedure has two halves. The front half,
described here, turns a change of the RTL into a plan: the spare cells to take, the net on each of
their pins, the endpoints that move to new nets, the logic left dead, and an estimate of setup at
SS. The back half connects the chosen spares in the layout, routes only the changed nets and signs
the result off. It reads the plan and nothing else from this side.

Release 1.3 placed 48 groups of 17 spare cells in the block's routed layout, and the 1.2 GHz
grade places the same groups in its own layout (835 cells in run R26). They are listed in
``build/flow/spares.txt``, one cell a line with its group, master, function, flavour and centre.
Every spare input is tied to its row's low tie net (``spare_gG_lo``, or ``spare_gG_lo2`` in the
second row of a group that takes two), the ``TIEHI`` output and every other spare output are
open, and the spare flops are on no scan chain.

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
     - The change's name and title, and ``flop_groups``, which gives for each new register (by
       name, without its bit) a pattern of the base registers that it joins. A new flop takes the
       clock net and scan chain of its group. ``refuse_clocks`` optionally lists clock nets that
       no new flop may take, each with the reason.
   * - ``*_tb.sv``
     - Optional directed testbench, self-checking, that ends in a line ``NAME: pass``.

Two changes are kept here. ``trial`` is the test change, ``command_error``, and ``error_count``
exists only to show the procedure stopping. No release carries either of them. ``spike_reject``,
the change of release 1.4, is kept with that release's commit (see Release 1.4 below).

Each new register joins the registers that do the same work in the base, never those of the
other clock domain, because hold is not timed between the core and fabric clocks. In
``spike_reject`` the ``CTRL`` bit joins ``cfg_event_en`` and ``cfg_acc_en``, the three alignment
stages join those of ``EVENT_EN``, and the pulse's held flag joins ``in_pulse``:

.. code-block:: json

   {
     "flop_groups": {
       "u_cmd.cfg_spike_reject": "u_cmd\\.cfg_(event|acc)_en\\$",
       "u_frontend.pair_spike_reject": "u_frontend\\.pair_event_en\\$",
       "u_frontend.pulse_held": "u_frontend\\.in_pulse\\$"
     }
   }

The cut traces the clock of every new register in the changed synthesis, and of every register
of its group in the layout, through buffers, inverters and clock gates to a port, and fails when
the group hangs from another port or another clock gate. A change whose new register is
named by no entry, or by two, does not run.

Running
-------

.. code-block:: sh

   make eco-plan                           # the trial, plan in build/eco_trial/plan.json
   make eco-plan ECO_CHANGE=NAME ECO_WORK=build/eco_trial/NAME
   make eco-preview                        # the bench on the final netlist with the plan applied
   make eco-bench ECO_NETLIST=FILE         # the bench on any gate netlist, such as the patched one
   make eco-plan-stop                      # error_count must end in the stop
   make eco-plan ECO_FLAGS="--keep FILE"   # the spares of an earlier plan estimated again
   make eco-hold-goals                     # the hold goals from the base layout's sign-off
   make eco-trial                          # the trial carried out and signed off (Layout half)

``eco-plan`` prints one verdict line and keeps it in ``ECO_WORK/eco-plan.txt``. It exits non-zero,
and leaves no plan, for a change that is not metal-only, for a plan whose endpoints are not proved
equal to the changed synthesis, or for a step that cannot run. The timing is
read from ``build/flow/final.odb`` with an extraction of its own. ``ECO_TIMING_ODB`` names another
database of the same logic when the final one cannot be extracted. ``ECO_ROOT`` is the build folder
of the layout half and of the timing read from the base (``build/eco_trial`` unless given), and
``ECO_WORK`` that of the plan (``ECO_ROOT`` unless given).

Every timing session reads the block's constraints, whose periods come from
``constraints/fluorite_mpe_periods.sdc`` (833 ps for the core clock of the grade). The setup guard
band is 30 ps at SS (``ECO_SETUP_GUARD``), for the cut's taps, the plan and the layout half
alike. The hold goals are the base layout's own signed-off hold in each mode at SS and FF.
``make eco-hold-goals`` reads them from the figures ``hold_slack_MODE_CORNER_ns`` of
``build/signoff/full/report.json`` (``ECO_BASE_REPORT``), each held equal to its item
``hold/MODE/CORNER`` of the slack check, into ``build/eco_trial/hold_goals.tsv`` for the timing
sessions and ``hold_goals.toml`` for the trial's sign-off. It fails when the report is missing,
is not a ``PASS``, or did not read ``build/flow/final.def`` as it is now, so the goals follow the
final layout. ``make eco-hold-goals-expect-fail`` shows it failing on a copy of the report whose
verdict is ``FAIL``. Run R26 gives +26.1 ps at SS and +6.7 ps at FF in both modes.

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
     - ``final_outputs.tsv``, kept in ``ECO_ROOT`` for every change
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
   * - Endpoint proof of the plan
     - ``flow/eco/prove.py``
     - ``prove/``, ``logs/prove.log``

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

The walk from each changed endpoint stops at every net that is proved equal to a base net, or to
its complement, and whose tap is allowed (see Taps below). The candidates come from the
simulation. A net whose signature equals a base net's, or its complement, has those base nets as
candidates. A net with fewer than four ones or zeros, such as a decoded write strobe, cannot be
told apart by its signature. It is matched by its driver instead: a cell of the new logic whose
inputs match base nets equals a base cell of the same function on those nets.

Neither kind of match is taken as it stands. The candidates are tried in the order given under
Taps, and each is proved by SAT (Yosys ``miter`` and ``sat``): the cone of the new net in the new
netlist and the cone of the base net in ``final.v``, complemented where the match is, are built
down to register outputs, input ports and SRAM outputs, which are the same free variables in both
by name. The first candidate proved equal is tapped. A refuted candidate is dropped, and where no
candidate is proved the walk goes on through the new driver. A refutation is kept in ``cut.json``
(``refuted``) with its counterexample, the sources set high and those that decide it, and the proof
of each tap is kept in ``taps/``. A net of the synthesized differences is proved the same way,
after the cone of each of its input ports has been replaced by the new netlist's cone of the net
that the port stands for (``differences.json``).

The signatures alone are not enough. In the trial, the new netlist's not-reset
(``u_core_rst_core.stage_n[15]``) has the same signature as the complement of ``u_cmd._0529_``,
which is the load term of ``cfg_scale_shift``, ``(SCALE_SHIFT decoded & register write) | rst``,
because the write strobe is almost never high on the vectors. The proof refutes it, with the
address set to 0x06 and a write pending, and the tap moves to the reset tree.

A net that no allowed base net matches can still be the AND of a few of them, as a decoded read
of one register is the layout's address decode ANDed with the read strobe. Such a product is
looked for only where the first walk of an endpoint had to tap a register output under the guard
band, and that endpoint is then walked again. The net is opened through the AND-like cells before
it (AND, NOR, inverted NAND, up to 12 literals), every product of its literals is matched by
signature among the base nets, because the whole product is too seldom high to be matched itself,
and the literals are covered by the largest matched products first, of equal ones the allowed one
with the most side slack. The product of the chosen base nets, at most four, is proved equal to
the net by SAT as a tap is, and each of its base nets is tapped.

Every cut net that stands for the same base net, or for its complement, reads one input of the
patch. Synthesis then shares the cells that read the same nets, such as two NAND2 of the same two
nets.

An endpoint that reads exactly one new register, and equals its old net while that register is
clear, is mended at its old net instead of being built again. The two cofactors of its cone on the
new register are written from the sources up (``differences.v``) and synthesized, which reduces
their difference to the condition under which the register shows. The endpoint then takes
``old | (register & difference)`` where synthesis shows that setting the register never clears it,
and ``old ^ (register & difference)`` otherwise. The old net stays loaded, so no base logic dies.
The difference is a kept net of the patch (``(* keep *)``), so that the register and the old net
meet it in the last gates before the endpoint. Synthesis builds the patch for area and would
otherwise fold the register into the far end of the difference's chain.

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
drivers of the tapped nets, the changed endpoints and the registers of each new flop's group. A
new flop takes a spare within 25 um of a register of its own group, and is drawn to the group's
centre as strongly as to four patch pins. A spare is free when its outputs drive nothing. Each
patch cell first gets the nearest free RVT spare of its own function, then moves and swaps between
like spares are taken while they shorten the patch's wire. Wire to the driver of a
tap with less than twice the guard band of side slack counts four times, so that its reader is
placed near the driver. Cells left over take a spare of another function with the inputs they do
not use held at a tie net:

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

A stand-in whose tie level has no net in the layout is taken only where no other spare serves. The
plan then takes the group's own tie cell as well, to drive the new tie net, so that the preview,
the proof and the back half connect it as any other pin.

A change whose cells outnumber the free spares within reach, stand-ins included, is not metal-only.
``ECO_FLAGS=--own-function-only`` counts each function's own spares alone.

The choice is then improved on the estimate below. A path whose cells lie in different groups
runs its wire between them and back, and a weak cell such as ``AOI22xp5`` or ``NOR2xp33`` on a
long wire gives a slow edge that also slows the next stage and raises the flop's setup time. The
cells of the worst path, with its new flop, are therefore tried together in each group in reach,
once with the LVT x2 cells (``NAND2x2``, ``INVx2``) first and once with the RVT cells first. Single
cells are also tried on every other free spare that can serve them, stand-ins included, and like
cells are swapped. A trial that leaves fewer patch nets over a Liberty limit (see Limits of the
cells) wins, and then the one that raises the worst estimated slack, of the paths and the taps
together. This is repeated until no trial is better. Of equal trials, the one with
fewer stand-ins and then less wire wins. A stand-in whose tie level has no net in the layout yet is
not tried here, because it would take the group's tie cell as well.

Estimate
~~~~~~~~

Both edges are followed separately. The arrival and slew of each edge at a tapped driver are read
from the layout at SS, and the driver adds the rise of its own delay and output slew found for its
side paths (see Taps). Each spare's arc then takes the delay and output transition of its Liberty
tables at SS for the slew arriving at its pin and for its load. A negative unate arc turns an
edge over, and where several inputs reach an output edge the latest arrival and the largest slew
are kept. The load of a stage is a straight (Manhattan) wire to each of its loads plus their pin
capacitance. Each wire adds its Elmore delay, and the slew at its far end grows to
``sqrt(slew ** 2 + (ln 9 * elmore) ** 2)``. The wire takes the largest resistance and capacitance
of M2 to M4 in the kit's ``setRC.tcl``, 0.046 kOhm/um and 0.189 fF/um, so a spare 25 um away adds
about 4.7 fF to its driver.

The estimated slack of a patched path is the endpoint's required time less its estimated arrival,
for the worse edge. The setup time at a register endpoint is looked up for each edge at the slew
that the patch brings, and the required time moves by its difference from the setup time at the
slew in the layout. A new flop takes the required time, clock arrival and clock slew of its scan
neighbour, the register of its group nearest to its spare, and its own ``SDFHx1`` setup table. It
launches at the rising edge's arrival at the neighbour's clock pin. The latest arrival that the
timer gives at a clock pin is the falling edge's, half a period later, which the plan of the trial
took and which put every path from a new flop about 470 ps too late. A path below the 30 ps setup
guard band is not metal-only. Hold is not estimated.

Limits of the cells
~~~~~~~~~~~~~~~~~~~

Setup alone does not keep a long patch net legal. An ``SDFHx1`` output reaches the kit's
``max_transition`` of 320 ps at SS at about 22 fF, some 105 um of wire at 0.189 fF/um, and on such
a net setup can still show hundreds of picoseconds of slack. Every patch net is therefore held to
the Liberty limits at SS: the worst edge's transition at the driver and at each load, with the
wire's growth above, against the smallest ``max_transition`` of its pins, and the whole load
against the driver's ``max_capacitance``. A spare's output net counts its wires and pins, and a
tapped net its extracted load with the patch's wire and pins added, and the driver's transition
raised as under Taps. ``patch_nets`` in the plan lists every net with both figures and limits.

A net over a limit is split. A free ``BUFx2`` of any group is taken, or a pair of the groups'
``INVx2_ASAP7_75t_L`` where no buffer is free, and the driver's side of the net ends at it: a tap's
split sits by the tapped driver, which then carries only the split's pin, and a spare's split
sits midway along its route (least detour, then the most even halves). The split cells keep their
spares while the rest of the patch is improved again, for up to four rounds. A driver whose net is
still over a limit with a split beside it, or a net that no free spare can split, stops the change
as not metal-only. ``ECO_FLAGS="--tighter-transition PS"`` holds every net to a bound below the
Liberty's, to show the splits on a change that needs none.

Clock taps
~~~~~~~~~~

A new flop's clock pin is a tap of a clock net, and it slows every register on that leaf. Its pin
and a Manhattan wire to the nearest register of the leaf make the leaf's driver later by its drive
resistance times the added load, and its slower clock edge lengthens each register's clock to
output delay as the Liberty tables give. Every path launched from the leaf loses both, so the
worst setup slack at the outputs of the leaf's registers, less both, is the tap's clock side
slack, and it must keep the 30 ps guard band like a tap's side slack. Paths captured on the leaf
gain setup and lose hold, which the layout half reads and mends.

Each new flop goes after its neighbour in the scan chain, the register of its group nearest to its
spare. Its clock net is the neighbour's leaf, or another leaf of its group, where one within 25 um
keeps the guard band. Otherwise it is another leaf of the same branch, driven from the same net as
a leaf of the group, which has the same port and clock gates and the latency of the balanced tree.
Of the allowed leaves the one slowed least is taken. The choice of spares prefers flops on their
group's own leaves, and a flop with no allowed leaf within 25 um stops the change. The plan lists
every clock net taken in ``clock_taps`` and every leaf of a group that was refused, with its
figures, in ``plan.rpt``.

Proof
~~~~~

Once the plan is written, ``flow/eco/prove.py`` applies it to a copy of ``final.v`` (spares on
their new nets, changed endpoints moved, dead cells cut, missing tie nets at their levels) and
proves each patched endpoint equal to the same endpoint of the changed synthesis, with the cones
and SAT proof that the cut uses for its taps. A patched cone that reads a spare the plan does not
take fails. When an endpoint differs, the counterexample is reduced to the fewest sources high and
each tap in the cone is evaluated under it, which names a wrong tap. ``make eco-plan`` keeps the
plan only when every endpoint is proved equal. A difference, an undecided proof or a crash removes
``plan.json`` and turns the verdict into a failure.

Plan
----

.. list-table::
   :header-rows: 1

   * - Field
     - Content
   * - ``change``, ``title``
     - The change
   * - ``basis``
     - How the taps and the patched endpoints are proved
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
     - Tie nets that the plan names but the layout lacks. Each is driven by its group's tie cell,
       which is listed in ``spares`` with no patch cell.
   * - ``inputs``
     - Digest of each layout file read. The run fails when one changes while it runs.
   * - ``new_flops``
     - Each new register: its spare, its group, the port and clock gates behind its clock, the
       clock net and the registers of the group on it, the registers it reads and that read it,
       the distance to its neighbour, and the scan chain, position and neighbour after which it
       goes
   * - ``paths``
     - Each patched path: base slack, added delay, estimated slack, slew at the endpoint, and its
       spares with their distances
   * - ``patch_nets``
     - Each patch net with its driver, estimated transition and load at SS, and the Liberty
       limits that hold them, the worst transition first
   * - ``clock_taps``
     - Each clock net that new flops take: its driver, the flops and whether the leaf is their
       group's or another of the branch, added load, delay and slew, and the clock side slack at
       the worst register output of the leaf
   * - ``keep_apart``
     - Base nets whose driver has less than 5 ps above the guard band, whose neighbouring tracks
       the routing keeps free
   * - ``splits``
     - Each net split for a limit, with the figures before the split and the spares that split it
   * - ``limits``
     - Reach, guard band, corner and wire figures of the estimate, the side-path rule and the
       rule of the cells' limits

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

On release 1.3's layout the patch has 22 cells: 9 INV, 2 NAND2, 9 NOR2, 1 OAI22 and one SDFH.
Eight NOR2 lie within reach, so ``spare_g12_aoi22`` stands in for the ninth with A2 and B2
high, and ``spare_g3_xnor2`` stands in for an INV with B low. Group 12 has no high tie net in the
layout, so the plan takes its tie cell ``spare_g12_tiehi`` to make ``spare_g12_hi``.
``resp_data[7]`` is mended at its old net (``old | (flag & read of STATUS)``), so no base cell
dies. The clear term taps ``u_cmd._0855_``,
the inverted write of ``STATUS``, which only the match by driver finds because the write strobe is
almost never high on random vectors. The not-reset taps ``net2341`` (``rebuffer2357``, INVx4) of
the reset tree, after the proofs refuted ``u_cmd._0529_``, ``u_cmd._1147_`` and ``u_cmd._1146_``
(see Cut). The 13 taps and both patched endpoints are proved (48 sources at ``command_error``,
25 at ``resp_data[7]``). On release 1.3's layout with spares as it stood for this run, whose
digests the plan records:

.. list-table::
   :header-rows: 1

   * - Patched path
     - Base slack (ps)
     - Added (ps)
     - Estimated slack (ps)
     - Spares (longest wire, um)
   * - ``u_cmd.resp_data[7]`` D
     - +192.2
     - +141.3
     - +46.4
     - ``spare_g3_sdfh1`` (37.8), ``spare_g11_nor0`` (9.6), ``spare_g11_nor1`` (23.9),
       ``spare_g11_inv1`` (24.0)
   * - ``command_error`` in ``spare_g3_sdfh1``, D
     - +460.4
     - +413.4
     - +54.8
     - ``spare_g21_inv1`` (22.3), ``spare_g21_nor1`` (17.1), ``spare_g21_nor0`` (23.4),
       ``spare_g12_aoi22`` (20.0), ``spare_g3_oai22`` (1.9), ``spare_g3_nand0`` (23.0),
       ``spare_g3_xnor2`` (0.9)

For the new flop the base slack is that of its latest tapped source against the neighbour's
required time. The flop is clocked from ``clknet_leaf_167_core_clk`` and goes after
``u_cmd.status_flags[2]``, at position 214 of chain 4. The spares lie in groups 3, 11, 12 and 21.

The 13 tapped nets, worst first (delays in ps, of which the next stage's in parentheses):

.. list-table::
   :header-rows: 1

   * - Net
     - Driver
     - Base side slack (ps)
     - Added (fF)
     - Delay (ps)
     - Side slack (ps)
   * - ``net959``
     - ``rebuffer975`` (INVx1)
     - +135.4
     - 4.44
     - 40.7 (12.3)
     - +94.7
   * - ``u_cmd._0439_``
     - ``u_cmd._1493_`` (AND3x1)
     - +135.4
     - 3.47
     - 33.2 (10.3)
     - +102.3
   * - ``net1823``
     - ``rebuffer1839`` (INVx2)
     - +163.2
     - 5.37
     - 27.8 (10.5)
     - +135.4
   * - ``u_cmd._0208_``
     - ``u_cmd._1262_`` (AO32x1)
     - +192.2
     - 4.85
     - 28.5
     - +163.8
   * - ``u_cmd._0855_``
     - ``u_cmd._1909_`` (OR2x2)
     - +190.2
     - 3.67
     - 14.0 (4.0)
     - +176.2
   * - ``u_cmd._0105_``
     - ``u_cmd._1159_`` (INVx2)
     - +284.7
     - 3.19
     - 15.4 (5.1)
     - +269.4
   * - ``u_cmd._0139_``
     - ``u_cmd._1193_`` (NAND2x1)
     - +294.2
     - 2.54
     - 21.3 (5.1)
     - +272.9
   * - ``net2341``
     - ``rebuffer2357`` (INVx4)
     - +319.0
     - 4.85
     - 12.2 (4.4)
     - +306.8
   * - ``u_cmd._1141_``
     - ``u_cmd._2195_`` (INVx1)
     - +375.5
     - 3.57
     - 36.4 (12.9)
     - +339.1
   * - ``u_cmd._1142_``
     - ``u_cmd._2196_`` (AO332x1)
     - +375.5
     - 3.30
     - 29.6 (8.3)
     - +345.9
   * - ``net2510``
     - ``rebuffer2526`` (INVx1)
     - +494.0
     - 2.99
     - 24.3 (5.2)
     - +469.7
   * - ``net4746``
     - ``hold5084`` (HB1xp67)
     - +693.0
     - 3.85
     - 35.5
     - +657.5
   * - ``net4797``
     - ``hold5135`` (HB1xp67)
     - +693.5
     - 3.03
     - 27.6
     - +666.0

The previous plan put the flop in ``spare_g12_sdfh0`` and the rest of its path in group 3, and was
estimated at +44.4 ps with one input slew of 30 ps throughout. Its patched and routed layout missed
setup at the flop's D by 0.9 ps at SS. The ``AOI22xp5`` in group 12 and the ``NOR2xp33`` in group 3
each drove about 18 um of wire between the groups, their output slews reached 144 and 142 ps, their
delays 79 and 115 ps, and the flop's setup time 38.7 ps. The estimate above, run on that plan's
spares (``--keep``), gives:

.. list-table::
   :header-rows: 1

   * - Patched path, previous spares
     - Estimate with 30 ps slew (ps)
     - Estimate with slews (ps)
     - Patched layout (ps)
   * - ``command_error`` D
     - +44.4
     - -3.8
     - -0.9
   * - ``u_cmd.resp_data[7]`` D
     - +110.9
     - +93.7
     - +96.0

The plan made before the side-path rule read ``u_cmd._0438_`` from two identical NAND2, 9.8 fF
on the ``AO221x1`` at ``u_cmd._1492_``, which this estimate rates at 60.7 ps there and 21.1 ps at
``u_cmd._1497_``, leaving -13.7 ps of +68.2. Sign-off of that patched layout timed the two stages
at 106.0 and 102.6 ps with 11.17 fF on the net, against 44.8 and 83.6 ps with 1.96 fF in the base
timing read here, and missed setup by 1.8 ps at ``u_cmd.cfg_origin[41]``. The same plan's taps of
``_3752_`` (+20.2 ps) and ``u_cmd._0441_`` (+24.0 ps) are also under the guard band now.

The plan made before the proofs tapped ``u_cmd._0529_`` for the not-reset and failed sign-off's
equivalence at ``u_cmd.command_error``: a write of ``SCALE_SHIFT`` while the flag was set cleared
it. With ``net2341`` in its place the patch changed only in that input's polarity, but synthesis,
which has no path timed and builds for area, then put the new flop at the far end of a chain of
seven cells to ``resp_data[7]``, estimated at -100.1 ps (-103.3 ps at the flop's D). Keeping the
difference as a net of its own gives the plan above.

``error_count`` adds ``COMMAND_ERRORS`` at 0x16, an 8-bit saturating count of error responses. Its
patch of 135 cells outnumbers the spares within reach (see Stops), and ``make eco-plan-stop``
shows the procedure stopping on it.

With the procedure of release 1.4 the trial's plan takes 22 spares of groups 3, 11, 12, 21 and
40, and the flop takes ``spare_g12_sdfh0`` on ``clknet_leaf_151_core_clk`` of its group, after
``u_cmd.status_flags[4]`` in chain 4. The group's leaves 148 and 164 were refused at +26.4 and
+27.1 ps. The estimate gives +42.3 ps at ``command_error`` and +76.7 ps at ``resp_data[7]``, no
hold cell is needed, and the trial's sign-off passes every check that it runs (setup +35.0 ps at
SS, hold +24.7 ps at SS and +11.6 ps at FF). The flow's own timer reads ``command_error`` D at
+15.9 ps and ``net2510`` at 329.7 ps, where sign-off reads at least +35.0 ps and 303.9 ps, so the
trial's ``eco-record`` ends in FAIL (see Limits).

On the grade's layout (run R29) the cut finds the same two changed endpoints, but the base nets
that the new logic reads keep too little setup at 833 ps. The decode of ``opcode`` in the
register file and the block term of the core-domain reset synchronizers (``_3742_``, a product
of the stage registers of ``u_core_rst_core`` and ``u_fab_rst_core``) keep 32 to 56 ps at SS by
the flow's timer, and a tap at full reach costs about 50 to 75 ps there. The walk therefore goes
down to the registers, and the patch grows to 58 gates and the flop (28 NAND2, 22 NOR2, 8 INV
and one SDFH) from 14 groups, against 22 spares from 5 groups on release 1.3's layout. The plan
stops as not metal-only (see Stops), so the grade has no trial layout.

Release 1.4
-----------

Release 1.4 builds from its own commit (3189ebd), which holds ``eco/spike_reject`` and ``make
eco-spike``. ``CTRL`` bit 2 becomes ``SPIKE_REJECT`` there: a pulse that ends while the bit is
set and held only its starting valid sample is no event. The cut finds 7 changed endpoints: the
five new registers, ``event_valid``, which is built again, and ``resp_data[2]``, mended at its old
net with the product of the layout's ``CTRL`` decode, read strobe and capture. The patch takes 28
spares of groups 2, 3, 11, 12, 13 and 20 (10 INV, 7 NAND2, 4 NOR2, 2 OAI22 and 5 SDFH, none
standing in), taps 12 base nets with at least +144.1 ps of side slack estimated, and leaves the
old ``event_valid`` logic (``u_frontend._1161_`` and ``_1162_``) dead. No net needed a split, and
no hold cell was taken.

.. list-table::
   :header-rows: 1

   * - New register
     - Spare
     - Clock net
     - After, in chain 3
   * - ``u_cmd.cfg_spike_reject``
     - ``spare_g12_sdfh1``
     - ``clknet_leaf_161_core_clk``, of the branch
     - ``u_cmd.cfg_acc_en``
   * - ``u_frontend.pair_spike_reject``
     - ``spare_g3_sdfh0``
     - ``clknet_leaf_91_core_clk``, of the branch
     - ``u_frontend.pair_event_en``
   * - ``u_frontend.base_spike_reject``
     - ``spare_g3_sdfh1``
     - ``clknet_leaf_82_core_clk``, of the branch
     - ``u_frontend.base_event_en``
   * - ``u_frontend.sample_spike_reject``
     - ``spare_g12_sdfh0``
     - ``clknet_leaf_83_core_clk``, the group's
     - ``u_frontend.sample_event_en``
   * - ``u_frontend.pulse_held``
     - ``spare_g11_sdfh0``
     - ``clknet_leaf_83_core_clk``, the group's
     - ``u_frontend.in_pulse``

The group's leaves of the first three were refused (see Stops), and the leaves taken hang from
the same branch buffers. Setup at SS in the patched layout, beside the plan's estimate:

.. list-table::
   :header-rows: 1

   * - Patched endpoint
     - Estimate (ps)
     - Layout (ps)
   * - ``u_cmd.resp_data[2]`` D
     - +67.4
     - +76.4
   * - ``u_frontend.event_valid`` D
     - +125.8
     - +129.9
   * - ``u_cmd.cfg_spike_reject`` D
     - +183.4
     - +211.2
   * - ``u_frontend.pulse_held`` D
     - +418.1
     - +390.5
   * - ``u_frontend.pair_spike_reject`` D
     - +691.0
     - +643.4

The estimate runs up to 48 ps optimistic on the paths between new flops, which keep over 380 ps.
The worst patch net is ``eco_spike_reject_11`` (``NOR2xp33``) at 238.8 ps estimated and 212.4 ps
measured at SS, against 320 ps, and the most loaded is ``u_cmd._1146_``, estimated at 31% of its
driver's ``max_capacitance``. The least hold at a patched pin is +28.6 ps at FF, at the scan input of
``pair_spike_reject``. The new wires use M1 to M3, and the old wire taken off four nets that lost
a pin (the scan neighbours' outputs and the dead logic's nets) changes V3 and M4 as well. The
scan shift passes on all 16 chains, 10,324 flops. Sign-off of the patched layout with
``signoff/fluorite_mpe_spike_reject.toml`` passes every check run except the goals of the bench
and power figures, which need the bench, with setup at SS +35.0 ps and hold +24.7 ps at SS and
+11.6 ps at FF, as in release 1.3. The record is ``build/eco/flow/reports/eco_record.txt``.

Stops
-----

A change that the procedure finds not metal-only is recorded here with its cause, and other taps
or spares are tried. No goal is eased to let a change through.

.. list-table::
   :header-rows: 1

   * - Change
     - Stop
     - Cause
     - Then
   * - ``spike_reject``, first plan with one flop group (``u_cmd.cfg_event_en``)
     - The tap of ``u_cmd._0119_`` at ``u_cmd._1173_`` leaves its own paths +16.6 ps at SS
       (+40.4 ps before, +23.8 ps for 2.59 fF).
     - The read of ``CTRL`` bit 2 is mended at ``resp_data[2]`` with a difference that
       synthesis built from the address bits, so the walk reached the address registers, whose
       inverters feed the address decode at +40 to +55 ps. No spare was lacking.
     - Products of base nets (see Cut): the difference is the layout's own decode of ``CTRL``,
       read strobe and capture, tapped at +215 to +454 ps.
   * - ``spike_reject``, clock of ``pair_`` and ``base_spike_reject`` and of the ``CTRL`` bit
     - ``clknet_leaf_89_core_clk`` keeps +24.0 ps at SS for one new flop (+31.9 ps before at
       ``u_cmd.visit_drops[0]``).
     - The leaf of ``pair_event_en``, ``base_event_en`` and ``cfg_acc_en`` has 2 ps of setup
       above the guard band. With three new flops on it, the layout made before clock taps were
       rated lost 9.5 ps there in sign-off (+25.5 ps).
     - Leaves of the same branch, ``clknet_leaf_91_core_clk`` and ``clknet_leaf_82_core_clk``.
   * - ``spike_reject``, clock of the ``CTRL`` bit
     - ``clknet_leaf_147_core_clk`` (``cfg_event_en``) was estimated at +31.0 ps and measured at
       +28.9 ps (``u_binacc.run_sum[9]`` to ``u_binacc.queue_data[170]``).
     - The estimate took 2.8 fF and +3.5 ps on the leaf. The patched layout gave 3.3 fF and
       +4.7 ps.
     - Refused in ``change.json``. The bit takes ``clknet_leaf_161_core_clk`` of the same branch.
   * - ``spike_reject``, routing
     - ``u_fitseq.total[25]`` at +29.7 ps and ``u_cmd.visit_drops[7]`` at +29.8 ps at SS (+31.6
       and +31.9 ps in the base).
     - Coupling of new wires beside their nets, about 0.1 to 0.3 fF a net.
     - Nets within 5 ps of the guard band kept a track apart (Layout half, step 2). Drawing
       their wires a track wider hid an end-of-line violation on M2 (``_2444_`` and
       ``u_frontend._0199_``) that sign-off's routing check found, so the tracks beside them are
       held as boxes of their own.
   * - ``error_count``, release 1.3's layout
     - 20 of 135 cells without a spare within 25 um.
     - 50 NAND2 where 27 are free, 45 NOR2 where 25 are free, 28 INV where 26 are free.
     - None, as the procedure's case of a change that is not metal-only.
   * - ``error_count``, the grade's layout (run R29)
     - 51 of 150 cells without a spare within 25 um.
     - 60 NAND2 where 20 are free, 48 NOR2 where 21 are free, 29 INV where 20 are free.
     - None, as above.
   * - ``trial``, the grade's layout (run R29)
     - The tap of ``u_cmd._0422_`` at ``u_cmd._1493_`` (the inverted ``opcode[2]``) leaves its
       own paths -34.8 ps at SS (+33.0 ps before, +67.7 ps for 7.66 fF). The new flop's path
       is estimated at -493.2 ps and ``resp_data[7]`` at -106.8 ps.
     - At 833 ps the register file's decode and the block term of both core-domain reset
       synchronizers keep 32 to 56 ps of setup at SS, so no tap of them keeps the guard band.
       The walk goes down to ``opcode`` and the synchronizers' stage registers, and the patch
       builds their product again from 59 spares of 14 groups.
     - None. The trial is not metal-only on the grade's layout, and its layout half and
       sign-off have not been run on the grade.

Layout half
-----------

``make eco-trial`` takes the hold goals, runs the plan and then the layout half in
``build/eco_trial/flow``, on a copy of the final layout:

1. ``flow/eco/connect.tcl`` moves the plan's spare pins and changed endpoints to their nets. Each
   new flop takes the clock net and the scan enable of its own neighbour, is spliced into the
   neighbour's chain right after it, and takes the new register's name, so that equivalence
   pairs them. Every net that lost a pin loses its wire, which would still touch the old pin.
   Dead cells are cut at their outputs, and an input that this leaves undriven goes to the
   nearest group's low tie net.
2. The changed nets alone are routed in a scratch session in which every other signal net is
   taken out and its wire near them stands as obstructions (``flow/eco/route.tcl``), and their
   wires are copied into the layout (``flow/apply_wires.tcl``). The router gets M1 to M3 first,
   and one more layer at a time only where three rounds on those leave a violation. A net that
   only gained pins keeps its wire marked fixed in that session, so that the router adds the
   branch and does not rip up metal far above the patch. The tracks on either side of the wires
   of the plan's ``keep_apart`` nets are held as well above M1, because a new wire beside them
   added enough coupling to take endpoints 2 ps lower. They are held as boxes of their own, since
   a wire drawn wider hid an end-of-line violation from the router that sign-off found. The
   second round lets the patch use those tracks within 2 um of the violations that the first
   left, and the third routes the nets with a violation whole. Every other net's connections and wire are then
   checked unchanged against the final layout.
   The router's own check does not know every rule of the platform's KLayout deck. In release
   1.4 the tie net ``spare_g13_lo`` reached the pin of a spare from the M2 tracks on both sides,
   so M1 ran past the cell's V0 on all four sides and broke ``V0.M1.AUX.3``, which sign-off found
   in the tile. ``flow/eco/drc_check.py`` therefore runs the platform deck on windows 0.3 um
   around every new M1 shape and V1 via, in the patched layout and in the final one, and a marker
   that the final layout lacks in the same window, more than 0.2 um inside the windows, counts
   as a violation of every changed net whose wire reaches it (``reports/eco_drc.txt``). The nets
   are routed whole again with the rule's metal layers held around the marker, except a spacing
   away from the final layout's own metal there, and the layout fails after three checks that
   leave a new marker. Windows on M2 and above are left to the router, because the deck takes
   about a minute on 50 um2 of window.
3. Hold at SS and FF is read on the patched layout against the hold goals taken from the base
   layout's sign-off, and on the base layout by the same timer. An endpoint that the patch took
   lower and under its goal gets the nearest free ``HB1xp67`` of a group within reach in front
   of it, in a second round of the same wiring. An added clock pin slows its leaf, which can take
   a scan link on that leaf under the goal, and a new scan link can be short.
4. The scan shift of all 16 chains runs on the patched netlist, and setup and hold at the
   patched pins (every data input of a spare taken, each new flop's D and SI, the SI after it and
   each changed endpoint) and the slew and load of every patch net are read in both modes at SS
   and FF (``make eco-scan-shift eco-timing``). Every endpoint under the 30 ps setup guard band
   at SS is listed for the patched and the base layout by the same timer
   (``make eco-setup-check``), and one that the patch took lower is a miss, as in the guard-band
   report of the Vt swap.
5. ``flow/eco/layers.py`` compares every changed net's shapes with the final layout and lists
   the metal and via layers whose masks change, with the reason for each (``make eco-layers``).
   ``flow/eco/eco_record.py`` writes the record (``make eco-record``): spares and groups, each new
   flop's clock net and chain, the changed nets and their layers, the patch nets' transitions
   beside the estimate, timing at the patched pins beside the estimate, and the hold mended. It
   is kept as ``reports/eco_record.txt`` and ``reports/eco_record.json``, and its verdict as
   ``eco-record.txt``, a FAIL on any miss. The two checks are shown failing on route attempts
   with no clean round and on timing in which the new scan links lost 100 ps of hold at FF.

The trial is then signed off with ``signoff/fluorite_mpe_eco.toml``: the grade's limits, base
layers frozen against the final layout, equivalence against the changed RTL and its synthesis,
setup at SS in both modes at least 30 ps, and hold at least the goals of ``hold_goals.toml``.
Every check runs but coverage, mutants, the rebuilt views, the levels, the faults and the
record. Power and drop are run because the grade's limits hold the workload's power as a goal.
``build/eco_trial/record.txt`` collects its results. Release 1.4 was signed off with
``signoff/fluorite_mpe_spike_reject.toml`` of its own commit.

The router's extraction reads about 10% more capacitance than sign-off's. On the trial's layout
it put ``command_error``'s D input at +16.5 ps at SS (run R22), under the 30 ps guard band, and the patch net
``net2510`` at 329.7 ps, over the kit's 320 ps, where the same tables with sign-off's parasitics
give +43.6 ps (estimate +42.3 ps) and 303.9 ps. After the trial's sign-off, ``make
eco-signoff-timing`` therefore reads the patched pins, the patch nets and the endpoints under
the guard band again with the parasitics of that run, and of a run of the base for its
parasitics alone, once each has been seen to read the layout that is timed (its report's digest
of the DEF). The trial's record judges its goals on those tables and shows the router's readings
beside them (``build/eco_trial/flow/signoff_timing``), and ``make eco-record-expect-fail`` is
shown failing on them too. Release 1.4's own record, made before its sign-off, judges with the
router's extraction, the more pessimistic of the two.

Limits
------

- An endpoint that differs from the base only on rare vectors, and reads no new register, can
  pass as unchanged. It is not among the endpoints proved, and the equivalence proof of the back
  half finds it.
- The estimate takes straight wires with a lumped load at each driver, where the router's timer
  sees the wire's resistance too. It came within 3 ps of the patched layout of the previous plan.
  The side estimate takes an input slew of 30 ps at the tapped driver, stops at the next stage and
  leaves out register and SRAM inputs, the resistance of the new wire as seen by the old loads,
  and the loads that a patch takes off a net. It orders changes, and sign-off times the result.
- The transition estimate can be far under the layout: on the trial's ``net2510`` it gave
  213.9 ps and 14.0 fF, where the layout read 303.9 ps and 19.8 fF with sign-off's parasitics
  (329.7 ps with the router's), 16 ps under the kit's 320 ps. The procedure splits a net only
  where the estimate itself breaks the limit, with no margin, so the measurement in the record is
  what holds a net such as this one.
- The proofs of the taps and of the changed endpoints are combinational. They take a register,
  port or SRAM output of the same name as the same variable in both netlists, and a new register
  as a free one, so they hold only as far as that correspondence of state does. The cell
  functions are those of the Liberty at SS. Sign-off's equivalence proof of the patched layout
  against the changed RTL covers the whole block.
- A tap on an input port or an SRAM output has no driver model to rate it, so the plan stops on
  it.
- The clock taps' estimate takes a Manhattan wire to the leaf's nearest register and the
  driver's Liberty drive. On ``clknet_leaf_147_core_clk`` it took 2.8 fF and +3.5 ps where the
  layout gave 3.3 fF and +4.7 ps. Coupling to the new wires is not estimated at all. The setup
  check of the layout half finds both, and a leaf refused for it is kept in ``change.json``.
- On the trial's patched layout the flow's timer and sign-off disagree by about 20 ps at
  ``u_cmd.command_error`` D, on a path through ``net2510`` and a ``NOR2xp33`` on 22 um of wire.
  The flow's extraction gives that net 17.97 fF and sign-off's 16.05 fF, and over all 46,755
  nets the flow's capacitance is 10% higher at the median. The record shows the flow's figures
  beside sign-off's and judges on sign-off's.
- The limits of the cells are checked on the estimate, at SS, with the driver's transition on a
  tapped net taken at its output and not at the base loads far along its old wire. Sign-off's
  electrical check judges the layout.
- A net that lost a pin is routed again whole, so its old wire comes off every layer it used. In
  release 1.4 that alone changes V3 and M4. Taking off only the branch to the old pin and keeping
  the rest fixed was tried, and its first round left 23 violations on 21 nets on M1 to M3.
- The bench runs from unknown states in four-state simulation. The netlist runs use the kit's
  typical Liberty functions as cell models.
