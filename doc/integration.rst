Fluorite-MPE integration
========================

The chip takes the alignment sensor's four mark position extractors as one hard macro, the
four-instance tile ``fluorite_mpe_quad``: four copies of the block ``fluorite_mpe`` in a row,
one for each alignment wavelength, chained by the trace bus. Each copy is one flat ASAP7 macro
with nine ``fakeram_256x64`` SRAMs and 12 correlator lanes. The core clock runs at 833 ps
(1.2 GHz) and the fabric clock at 2.5 ns, asynchronous to each other. Ports, packets, resets
and registers are specified in "Fluorite-MPE interface", and the derivations behind the
floorplans, budgets and grids are in "Fluorite-MPE plan".

These notes cover the 1.2 GHz grade, whose sign-off levels are ``fluorite_mpe_1g2`` for the
block and ``fluorite_mpe_quad_1g2`` for the tile: release 2.0 and the work of release 2.1 on
main, which is not released yet. Tables name their run: run R30 for release 2.0's layout, and
run R34 for the layouts of 2.1's work, which moved the Vt swap before the hold ECO, added a
setup reserve for metal-only change and made the tile's port paths fast. A chip can
also take the block alone, and the block's own figures follow those of the tile.

Releases 1.0 to 1.4 are the 1.1 GHz grade, with the core clock at 909 ps. They build from their
own commits, which the README names, and section Changes from release 1.4 lists what differs
for the chip.

Four-instance tile
------------------

The tile ``fluorite_mpe_quad`` holds four copies of the block, ``u_mpe0`` to ``u_mpe3`` from
west to east, all in orientation R0 at the same height, with a channel west of each copy and
margins on the other sides. Every register is inside a copy. The tile is signed off as a level
of its own above the block, and its hand-off views describe it as one macro.

.. list-table:: Own cells of the tile without fill and taps (run R30, ``make quad-own-cells``)
   :header-rows: 1

   * - Kind
     - Cells
   * - Port buffers
     - 1,408
   * - Clock tree buffers
     - 20
   * - Hold cells
     - 48
   * - Reset tree buffers
     - 38
   * - Scan enable tree buffers
     - 19
   * - Other repair buffers
     - 119
   * - Total
     - 1,652 (130.5 um2)

Outline and pins
~~~~~~~~~~~~~~~~

.. list-table:: Outline of the tile (run R30)
   :header-rows: 1

   * - Item
     - Value
   * - Die
     - 936.258 x 120.024 um (112,373 um2), origin at the south-west corner
   * - Copies
     - at x = 10.032 + 232.512 k um (k = 0 to 3) and y = 2.304 um, R0
   * - Channels
     - 10.032 um between copies, a west margin of 10.032 um, an east margin of 6.21 um, a
       north margin of 6.48 um and a south margin of 2.304 um
   * - Highest layer used
     - M8 for the supplies, M2 to M7 for signals
   * - Signal pins
     - 1,411, of which 265 west, 881 north and 265 east
   * - Supply pins
     - ``VDD`` and ``VSS``, the M8 straps across the whole width

The abstract blocks M1 to M8 over the whole die, so the chip cannot route over the tile below
M9.

.. list-table:: Pin sides of the tile (run R30)
   :header-rows: 1

   * - Edge
     - Ports
     - Layer
     - Placement
   * - West
     - ``trace_in[264:0]``
     - M6
     - y = 49.808 to 83.600 um, 0.128 um apart, bit 0 lowest
   * - East
     - ``trace_out[264:0]``
     - M6
     - at the same heights as ``trace_in``
   * - North
     - ``cmdK_*``, ``resK_*``, and the ``scan_in`` and ``scan_out`` bits of copy K
     - M5
     - straight above the copy's own pins
   * - North
     - ``adcK_*``, ``ifmK_*``
     - M5
     - over the channel west of copy K and the east end of the copy before it (about 19 um),
       or over the west margin for copy 0, in the order of the copy's west pins from south to
       north
   * - North
     - ``core_clk``, ``fab_clk``, ``core_rst_n``, ``fab_rst_n``, ``scan_en``
     - M5
     - x = 477.036 to 481.068 um in this order, 1.008 um apart, over the west end of ``u_mpe2``

``make views`` writes ``build/views/fluorite_mpe_quad_1g2/fluorite_mpe_quad_pins.txt`` with the
position of every pin, in the format of the block's pin order file.

Power
~~~~~

The tile's supplies are the chip grid's M8 straps, 2.0 um wide, drawn over the whole width:
``VDD`` at y = 7.924 + 20 k um and ``VSS`` at y = 17.924 + 20 k um (k = 0 to 5). These are the
heights at which the block's drop check feeds each copy (5.62 and 15.62 um in the copy). V7
arrays join them to every copy's M7 supply pins and to the tile's own M7 straps. A narrower
``VDD`` strap (0.5 um) at y = 115.316 um joins the north margin's M7 straps to M8. M9 is free
for the chip.

The tile's drop check is fed where the chip's M9 straps cross the M8 straps: one M9 strap for
each rail every 15 um, ``VDD`` at x = 3.75 + 15 k um and ``VSS`` at x = 11.25 + 15 k um (440
points on ``VDD`` and 372 on ``VSS``). A chip grid whose M9 straps cross at least these points,
or lie closer together, feeds the tile at least as well. The pitch is derived from the copies'
measured feed currents, which are far from even ("Fluorite-MPE plan", section Tile power grid).

.. list-table:: Static drop of the tile (run R30)
   :header-rows: 1

   * - Figure
     - ``VDD``
     - ``VSS``
   * - Tile, sign-off, each copy's current shared over its supply windows
     - 0.31% (2.20 mV)
     - 0.30% (2.09 mV)
   * - Tile, the copies' measured feed currents (``make quad-drop``)
     - not run in run R30
     - not run in run R30
   * - Block, its own sign-off
     - 1.23%
     - 1.11%
   * - Sum of the tile's sign-off figure and the block's
     - 1.54%
     - 1.41%

The drops of the tile and of the block add, and the two levels may use 2% per rail together.
The sign-off shares each copy's current evenly over its supply windows, whereas
``make quad-drop`` draws the currents that the block's own drop run measured at each feed
point, which are far from even and can give a larger drop. That check did not run in run R30,
so the sum in the last row rests on the sign-off figure alone. The chip's grid above M9 takes
whatever the two levels leave of a chip-level budget.

Clocks
~~~~~~

Each clock has one tree of ``BUFx12f`` buffers from its pin to the four copies, mirrored about
the middle of the row, and its wires keep twice the normal spacing. The copies are identical, so
equal arrival at their clock pins gives equal arrival at their registers.

.. list-table:: Clock arrival at the copies' pins, from the tile's pin (run R30), ps
   :header-rows: 1

   * - Figure
     - ``core_clk`` SS
     - ``core_clk`` FF
     - ``fab_clk`` SS
     - ``fab_clk`` FF
   * - Latest arrival at a copy's pin
     - 204.1
     - 147.6
     - 187.1
     - 131.4
   * - Spread over the four pins
     - 2.4
     - 2.1
     - 6.7
     - 6.2

The figures are late arrivals with the constraints' derates and the port's ``BUFx4`` driver,
measured by ``make quad-clock-spread`` on the extracted layout. The spread counts straight into
the trace paths between copies, which keep over 450 ps of setup margin at SS.

The chip balances its registers at the tile's ports against the tile's insertion delay, which
the timing models give as the clock pin's maximum clock tree path: the tile's tree to the
copies' pins plus each copy's own insertion. The minimum clock tree path ends at the copies'
SRAM clock pins, which are early on purpose, and must not be used for balancing.

.. list-table:: Clock latency in the tile's timing models (run R30), ps, at 20 ps on the pin
   :header-rows: 1

   * - Figure
     - ``core_clk`` SS
     - ``core_clk`` FF
     - ``fab_clk`` SS
     - ``fab_clk`` FF
   * - Maximum clock tree path
     - 411.6
     - 272.7
     - 243.5
     - 166.1
   * - Minimum clock tree path
     - 306.0
     - 210.3
     - 218.9
     - 150.0
   * - Minimum period
     - 809.1
     - 548.2
     - 826.4
     - 460.0

The tile's models, like the block's, leave out the port driver, and their minimum periods are
the copies' own.

Port timing
~~~~~~~~~~~

The tile's ports keep the block's budgets (section Port timing), counted from the mean clock
arrival at the registers of the copies. The constraints take that arrival as the arrival at a
copy's clock pin plus the copy's own mean arrival behind the pin. ``make quad-arrival`` measures
that offset on the block's final netlist and sign-off's extraction, each clock pin driven by a
20 ps edge, and writes ``constraints/quad/fluorite_mpe_quad_arrival.sdc``, which the tile's
constraints read; the own check ``quad-arrival-check`` writes it again from the final layout in
``make signoff`` and fails on any difference.

.. list-table:: Mean register arrival behind a copy's clock pin in the tile's constraints, ps
   :header-rows: 1

   * - Clock
     - SS
     - TT
     - FF
   * - ``core_clk``
     - 219.7
     - 166.7
     - 136.3
   * - ``fab_clk``
     - 85.3
     - 64.8
     - 52.8

Sign-off cannot measure this offset at the tile, since every register lies inside a copy: it
takes each port delay as written and holds it to the port bounds of the tile's configuration,
which follow the file. The flat run counts from the copies' registers themselves and takes no
offset. The chip's registers at the tile's ports must see their clock at about the tile's
insertion delay above. The tile's own cells take their share of each budget out of the copies'
internal margin, so the chip keeps the whole budget.

The block's constraints hold each core-clock port to its budget plus the tile's penalty for
that port (section Port timing). ``make port-penalty`` measures the penalty at every port of
every copy in the flat run, as the block's own slack at the copy's pin plus the constrained
penalty less the tile's flat slack at the tile's port, and fails where a class takes more than
the block's constraints hold.

.. list-table:: Penalties by port class, setup at SS (run R34, round 3, ``make port-penalty``), ps
   :header-rows: 1

   * - Class
     - Tile ports
     - In the block's constraints
     - Measured, largest
     - Worst flat slack at the tile's pins
   * - ADC inputs
     - 52
     - 110
     - 105.4
     - +127.3
   * - Interferometer inputs
     - 292
     - 81
     - 71.4
     - +56.7
   * - ``ifmK_ready``
     - 4
     - 74
     - 50.4
     - +75.1
   * - ``trace_in``
     - 265
     - 64
     - 72.3
     - +111.7
   * - ``trace_out``
     - 265
     - 38
     - 66.8
     - +125.1
   * - Scan inputs of the core chains
     - 60
     - 98
     - 92.7
     - +107.7
   * - Scan inputs of the fabric chains
     - 4
     - none
     - 79.9
     - +1,188.8
   * - Scan outputs of the core chains
     - 60
     - 95
     - 75.7
     - +74.1
   * - Scan outputs of the fabric chains
     - 4
     - none
     - 46.0
     - +1,152.8
   * - Packet inputs
     - 120
     - none
     - 82.6
     - +1,028.5
   * - Packet outputs
     - 264
     - none
     - 49.7
     - +928.7

On run R34's round 3 the ``trace_in`` and ``trace_out`` ports took 72.3 and 66.8 ps against the
64 and 38 ps that the block's constraints held, so ``make port-penalty`` fails there; the flat
run, which binds, passes on that layout with +33.2 ps of setup at SS and +11.4 ps of hold at
FF. The next layout holds each
class at its highest reading of rounds 2 and 3 plus 10 ps ("Fluorite-MPE plan", section
Release 2.1: leakage recovery with room for change).

The flat run (``make quad-flat``) times the row with every copy's netlist and wires, and every
port at the specification's budget, against the register nearest the mean arrival of all four
copies. The table below is run R30's.

.. list-table:: Flat timing of the row (run R30, ``make quad-flat``), worst slack, ps
   :header-rows: 1

   * - Figure
     - Setup SS
     - Hold SS
     - Setup FF
     - Hold FF
   * - Whole row
     - +27.0
     - +24.6
     - +178.2
     - +10.3
   * - ADC inputs
     - +53.7
     - +97.7
     - +243.1
     - +34.4
   * - Interferometer inputs
     - +27.0
     - +49.7
     - +178.2
     - +16.4
   * - ``ifmK_ready``
     - +63.6
     - +46.4
     - +179.5
     - +21.5
   * - ``trace_in``
     - +106.1
     - +61.0
     - +246.6
     - +18.9
   * - ``trace_out``
     - +147.2
     - +55.7
     - +262.2
     - +18.2
   * - Trace bus between copies
     - +459.3
     - +110.9
     - +620.6
     - +45.5
   * - Packet ports
     - +932.9
     - +53.1
     - +1,184.0
     - +13.8
   * - Scan ports, in ``func``
     - +134.7
     - +50.0
     - +288.7
     - +12.7
   * - ``scan_en``, in ``shift``
     - +4,127.2
     - +162.0
     - +4,972.1
     - +61.0

The worst setup of the row is that of an interferometer input (``ifm1_position[34]``) into the
interpolator of ``u_mpe1``, and the worst hold at both corners lies inside a copy. The tile
drives each ``ifmK_ready`` from a single strong buffer at the copy's pin. The trace bus between
two copies runs from the second trace stage of one to the first of the next on ``core_clk``,
so ``trace_out`` follows ``trace_in`` by eight core cycles, as the tile's testbench measured in
the sign-off of run R30.

Resets and test
~~~~~~~~~~~~~~~

``core_rst_n`` and ``fab_rst_n`` reset all four copies at once, with the minimum length of the
block: 64 core cycles and 24 fabric cycles, 60.0 ns at the functional clocks. Each pin is
asynchronous and reaches the copies' synchronizers within one core period, 833 ps. In run R30
the reset nets, which cross the row through chains of small buffers, kept +220.5 ps against that
bound at SS (``u_mpe0/core_rst_n``).

The tile has 64 scan chains: ``scan_in[16K + j]`` to ``scan_out[16K + j]`` is chain j of
``u_mpeK``, at most 653 flops. Chains 15, 31, 47 and 63 hold fabric-clock flops and shift on
``fab_clk``. ``scan_en`` reaches all four copies through a buffer tree with hold delay. In the
shift models ``scan_en`` has a hold of 189.3 ps to ``core_clk`` at SS, from the copies'
clock insertion. A chip that cannot meet it changes ``scan_en`` with the clocks stopped.

Hand-off views of the tile
~~~~~~~~~~~~~~~~~~~~~~~~~~

``make views`` writes the tile's views into ``build/views/fluorite_mpe_quad_1g2`` after the
block's, and checks them as the block's are checked (section Checks of the views).

.. list-table::
   :header-rows: 1

   * - File
     - Content
   * - ``fluorite_mpe_quad.gds``
     - The tile with the four copies' layout merged
   * - ``fluorite_mpe_quad.lef``
     - Abstract, with the supply pins on M8 and M1 to M8 blocked
   * - ``fluorite_mpe_quad.v``, ``fluorite_mpe_quad_flat.v``
     - The tile's final netlist with the block's beside it, and the same flattened
   * - ``fluorite_mpe_quad.sdc``, ``fluorite_mpe_quad_shift.sdc``
     - The func and shift constraints as read
   * - ``fluorite_mpe_quad_pins.txt``
     - The pin order
   * - ``fluorite_mpe_quad_ss.spef``, ``_tt.spef``, ``_ff.spef``
     - The tile's own wires. The copies' wires are the block's SPEF.
   * - ``fluorite_mpe_quad_ss.lib``, ``_tt.lib``, ``_ff.lib`` and the ``_shift_`` set
     - Timing models of the func and shift modes, each corner written in a session of its own,
       from the constraints without the port drivers
   * - ``fluorite_mpe_quad_run.csv``
     - The run table, as the block's

The tile's timing models are built on the copies' models, so a path inside a copy is in them
only as the copy's model gives it. The project's flat timing run (``make quad-flat``) times
the row with every copy's netlist and wires.

Outline and pins
----------------

Outline
~~~~~~~

The macro is a 2:1 rectangle with its long edges north and south. Signals and supplies use M1
to M7. M8 and M9 are free over the whole macro for the chip's grid and routes. The abstract
blocks M1 to M7 over the whole die, pins included, so the chip cannot route over the macro
below M8.

.. list-table:: Outline (run R30)
   :header-rows: 1

   * - Item
     - Value
   * - Die
     - 222.48 x 111.24 um (24,748.7 um2), origin at the south-west corner
   * - Core
     - 218.16 x 106.92 um, 2.16 um inside the die on every side
   * - Highest layer used
     - M7, for signals and supplies
   * - Signal pins
     - 754, on the west, north and east edges
   * - Supply pins
     - ``VDD`` on 20 M7 straps and ``VSS`` on 21 (section Supply pins)

Pin sides
~~~~~~~~~

Positions are pin centres in um from the macro's origin. The pin placer spreads the pins of
each group within its span, and the pin order file gives the position of every pin.

.. list-table:: Pin sides (run R30)
   :header-rows: 1

   * - Edge
     - Ports
     - Pins
     - Layer
     - Span
     - Pitch
   * - West
     - ``trace_in[264:0]``
     - 265
     - M6
     - y = 47.504 to 81.296
     - 0.128 um, bit 0 lowest
   * - West
     - ``adc_*``, ``ifm_*``, ``core_clk``, ``core_rst_n``
     - 89
     - M4
     - y = 57.996 to 94.188
     - at least 0.096 um
   * - North
     - ``fab_clk``, ``fab_rst_n``, ``cmd_*``, ``res_*``
     - 102
     - M5
     - x = 44.556 to 146.796
     - at least 0.096 um
   * - North
     - ``scan_en``, ``scan_in[15:0]``, ``scan_out[15:0]``
     - 33
     - M5
     - x = 160.236 to 211.308
     - at least 0.096 um
   * - East
     - ``trace_out[264:0]``
     - 265
     - M6
     - y = 47.504 to 81.296
     - 0.128 um, bit 0 lowest
   * - South
     - none
     - 0
     -
     -
     -

The M4 pins are 0.084 x 0.024 um, the M5 pins 0.024 x 0.084 um and the M6 trace pins
0.200 x 0.032 um, each touching its edge. The clock pins stand at ``core_clk`` (west, y =
61.452 um) and ``fab_clk`` (north, x = 49.836 um).

Pin order file
~~~~~~~~~~~~~~

``make views`` writes ``build/views/fluorite_mpe_1g2/fluorite_mpe_pins.txt`` from the final DEF
with ``flow/pin_order.py``. It has one line for each of the 754 signal pins, with the columns
``port``, ``edge``, ``layer``, ``x_um`` and ``y_um`` (the centre of the pin shape). West and
east pins are listed from south to north, and north pins from west to east. The supply pins are
not listed. The file is regenerated with the views, so it always matches the GDS and LEF of
the same run.

Trace bus between instances
~~~~~~~~~~~~~~~~~~~~~~~~~~~

``trace_in[i]`` and ``trace_out[i]`` stand at exactly the same height on opposite edges, so
the bus of one instance meets the next straight across. The connection must provide the
following:

- 265 wires on M6, one for each bit, each at the height of its pins, at a pitch of 0.128 um
  across the band from y = 47.504 to 81.296 um.
- Every instance at the same y and in the same orientation. A flip about the x axis moves
  the band and reverses its bit order, while R0 chains west to east and MY chains east to west.
- A clean M6 band between the instances. Nothing else of the chip may use M6 at these heights
  in the gap.

The west edge carries a second band, the 89 M4 pins of ``adc_*``, ``ifm_*``, ``core_clk`` and
``core_rst_n`` from y = 57.996 to 94.188 um, which overlaps the trace band in height. Abutment
would put these pins against the obstruction of the neighbour's east edge, where they cannot
be reached. The instances must therefore stand apart, with a channel that carries the trace
bus on M6 and brings the chip's signals to the next instance's M4 pins. The four-instance tile
derives that channel and carries it ("Fluorite-MPE plan", section Four-instance tile).

The ``trace_in`` of the first instance and the ``trace_out`` of the last are connected by the
chip. Each instance delays the bus by exactly two core cycles through every reset
("Fluorite-MPE interface", section Resets). The path between two instances runs from the
``core_clk`` of one to the ``core_clk`` of the next, so the four ``core_clk`` pins must come
from one balanced tree (section Clocks).

Power
-----

Supply pins
~~~~~~~~~~~

The supply pins are the macro's vertical M7 straps. ``VDD`` and ``VSS`` run as pairs 0.096 um
apart, and one more ``VSS`` strap stands near the east edge. The abstract gives each pin as the
windows of its straps where the chip grid's M8 straps cross them, 2.0 um tall and centred on
the heights of the feed points below. The rest of every strap lies under the obstruction, so
a chip connects to the block only where its drop check fed it.

.. list-table:: Supply pins (run R30)
   :header-rows: 1

   * - Net
     - Layer
     - Straps
     - Width
     - Pitch
     - Strap centres, x
     - Extent, y
     - Windows
   * - ``VDD``
     - M7
     - 20
     - 0.544 um
     - 10.8 um
     - 4.80 to 210.00 um
     - 2.151 to 109.089 um
     - 6 on each strap, 120
   * - ``VSS``
     - M7
     - 21
     - 0.544 um
     - 10.8 um
     - 4.16 to 220.16 um
     - 2.151 to 109.089 um
     - 5 on each strap, 105

Below M7 the block has its own grid of M1 and M2 rails, M5 straps (every 5.4 um, also across
each SRAM) and M6 straps (every 10.8 um), derived in "Fluorite-MPE plan", section Power grid.

Chip straps assumed
~~~~~~~~~~~~~~~~~~~

The drop check feeds each rail only where the chip's M8 straps cross the M7 straps. The chip is
taken to run one horizontal M8 strap for each rail every 20 um, with ``VDD`` and ``VSS`` 10 um
apart. ``signoff/power_sources.py`` spreads the crossings evenly over the common length of the
M7 straps, which places them at the heights below. Every crossing is an ideal source.

.. list-table:: Feed points of the drop check (run R30)
   :header-rows: 1

   * - Rail
     - M8 strap heights, y
     - Points
   * - ``VDD``
     - 5.62, 25.62, 45.62, 65.62, 85.62, 105.62 um
     - 6 on each of 20 straps, 120
   * - ``VSS``
     - 15.62, 35.62, 55.62, 75.62, 95.62 um
     - 5 on each of 21 straps, 105

No M7 strap then reaches more than 13.47 um beyond its last crossing (``VSS``, at both ends). A
chip grid whose M8 straps cross at least these points, or lie closer together, feeds the block
at least as well. A sparser grid, or one that leaves a longer end of M7 unfed, needs the drop
check again with its own feed points.

Power and drop
~~~~~~~~~~~~~~

The specification takes each SRAM at 2 mW. The sign-off adds these 2 mW to the power that the
SRAM's own Liberty gives on the workload, so the SRAMs enter the drop with more than the 2 mW
alone. The drop is static, at the typical corner (0.70 V, 25 C), on the functional workload of
the testbench at 833 ps. The block's share of the drop is 1.4% per rail, and the tile keeps
0.6% of the 2% that the two levels may use together.

.. list-table:: Power and drop of one instance (run R30)
   :header-rows: 1

   * - Figure
     - Value
   * - Power on the workload, TT
     - 63.55 mW (90.8 mA on each rail at 0.70 V)
   * - SRAMs, Liberty
     - 30.49 mW for the nine (3.36 to 3.45 mW each)
   * - SRAMs, 2 mW taken for each
     - 18.0 mW for the nine
   * - Logic and clock trees
     - 15.06 mW
   * - Leakage, included in the total
     - 1.24 mW, of which the SRAMs 1.16 mW
   * - Static drop, ``VDD``
     - 1.23% (8.59 mV), under ``u_profile.u_tmpl``
   * - Static drop, ``VSS``
     - 1.11% (7.79 mV), under ``u_profile.u_prof_a1``

Four instances draw 4 x 63.55 = 254.2 mW on this workload. Power was measured at TT only.

The drops of the chip and of the block add. With a chip-level budget of B% of the supply, the
chip's grid from the bumps to the M8 straps may drop B - 1.4% when the block keeps its full
share, and B - 1.23% against the figure of run R30. Dynamic drop was not analysed.

Leakage
~~~~~~~

Leakage is the part of the block's power that the sensor head's budget counts. On the routed
layout, before the hold ECO, cells whose timing allows it are swapped to a flavour that leaks
less, and the setup reserve for metal-only change is kept (section Spare cells). The clock-tree
cells, the clock gates among them, the trace stages, the ``ifm_ready`` synchronizer, the port
buffers, every output port's driver and the SRAMs keep their masters. The figures below come
from the project's leakage report (``make leakage``) on the block of run R34's round 3, which
times each corner in a session of its own with the default state probabilities of the inputs.
The SRAM's leakage comes from its typical view and is the same at every corner.

.. list-table:: Standard-cell leakage in the func mode (run R34, round 3), uW
   :header-rows: 1

   * - Corner
     - Routed layout, before the swap
     - Final
     - Share
   * - SS
     - 874.7
     - 317.5
     - 36.3%
   * - TT
     - 115.3
     - 41.0
     - 35.5%
   * - FF
     - 69.2
     - 25.6
     - 37.0%
   * - SRAMs, typical view, each corner
     - 1,160.1
     - 1,160.1
     -

The leakage check holds the grade at SS to release 1.4's 329.5 uW, the target of release 2.1.
Release 2.0 leaked 481.7 uW and release 1.0 686.0 uW.

.. list-table:: Standard cells by flavour (run R34, round 3)
   :header-rows: 1

   * - Flavour
     - Cells
     - Share
     - Leakage at SS
   * - LVT
     - 6,624
     - 15.0%
     - 88.2 uW (40.1 in flip-flops, 17.1 in the clock trees)
   * - SLVT
     - 2,733
     - 6.2%
     - 168.8 uW (35.5 in flip-flops)
   * - RVT
     - 34,927
     - 78.9%
     - 60.7 uW (34.1 in flip-flops)

The counts include the 842 spare cells. Fill, decap and tap cells have no leakage model and are
left out.

Clocks
------

Both clocks are free-running and asynchronous to each other, and each has its own tree in the
macro. The core tree is built from ``core_clk`` on the west edge and the fabric tree from
``fab_clk`` on the north edge. The SRAM clock pins are taken from trunk nets of the core tree
early on purpose, so that the read data arrives sooner and the hold at the SRAM inputs is eased
("Fluorite-MPE plan", section Clocks).

Trees in the layout
~~~~~~~~~~~~~~~~~~~

Latencies are from the clock pin, with the extracted wires of the final layout. Skew is the
spread of the arrival over the registers of one clock, and the SRAM advance is the mean
register arrival less the mean SRAM clock arrival. The clock reports apply the constraints' 5%
derates and count the ``BUFx4_ASAP7_75t_L`` driver that the constraints put on every port.

.. list-table:: Clock trees (run R30), ps
   :header-rows: 1

   * - Figure
     - ``core_clk`` SS
     - ``core_clk`` FF
     - ``fab_clk`` SS
     - ``fab_clk`` FF
     - Limit
   * - Registers
     - 9,843
     - 9,843
     - 559
     - 559
     -
   * - Earliest register
     - 229.4
     - 135.1
     - 114.0
     - 63.1
     -
   * - Mean register arrival
     - 241.7
     - 144.2
     - 116.7
     - 65.6
     -
   * - Insertion delay (latest register)
     - 258.6
     - 153.1
     - 119.9
     - 68.0
     - 340
   * - Skew
     - 29.3
     - 17.9
     - 5.9
     - 4.9
     - 30
   * - Mean SRAM clock arrival
     - 176.6
     - 105.7
     -
     -
     -
   * - SRAM clock advance
     - 65.1
     - 38.5
     -
     -
     - 40 to 80 (SS), 24 to 48 (FF)
   * - Mean arrival at the port registers, midway between early and late
     - 226.5
     - 136.7
     - 106.8
     - 60.5
     -
   * - Spread over the port registers
     - 14.0
     - 6.7
     - 2.6
     - 2.5
     - 41.65 (``core_clk``), 125 (``fab_clk``)
   * - Largest slew at a register clock pin
     - 43.0
     - 27.5
     - 32.7
     - 21.0
     -

The skew of ``core_clk`` at SS is 0.7 ps under its limit. The port-register figures come from
the block's sign-off, the others from ``make clocks``.

What the chip balances against
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The port budgets (section Port timing) are measured from the clock at a register of the macro
near the mean arrival, not from the clock pin. The chip's registers at the macro's ports must
therefore see their clock at about the time the macro's registers do, that is the arrival at
the clock pin plus the macro's insertion delay. The timing models give that delay as the clock
pin's maximum clock tree path, and the chip's clock tree synthesis should take it as the
insertion delay of the clock pin. The minimum clock tree path ends at the SRAM clock pins,
which are early on purpose, and must not be used for balancing. The models leave out the port
driver, so their figures are the ones to balance with. The table gives them at a transition of
20 ps on the clock pin, for a rising edge.

.. list-table:: Clock latency in the timing models (run R30), ps
   :header-rows: 1

   * - Figure
     - ``core_clk`` SS
     - ``core_clk`` FF
     - ``fab_clk`` SS
     - ``fab_clk`` FF
   * - Maximum clock tree path
     - 243.3
     - 145.4
     - 92.6
     - 56.0
   * - Minimum clock tree path
     - 146.7
     - 89.4
     - 78.1
     - 47.2
   * - Minimum period
     - 809.1
     - 548.2
     - 826.4
     - 460.0

The four ``core_clk`` pins must be balanced to each other, because the trace bus is timed from
one instance's ``core_clk`` to the next. The table below takes the worst bit on each side from
the models, at 20 ps on the clock and data pins and a load of 10 fF.

.. list-table:: Trace path between two instances, from the timing models (run R30), ps
   :header-rows: 1

   * - Figure
     - SS
     - FF
   * - ``trace_out``, clock pin to output, latest arc, over the 265 bits
     - 315.8 to 348.9
     - 186.5 to 200.7
   * - ``trace_out``, clock pin to output, earliest arc, over the 265 bits
     - 300.3 to 329.3
     - 178.2 to 192.6
   * - ``trace_in``, setup to the clock pin
     - -64.5 to -30.8
     - -53.8 to -33.4
   * - ``trace_in``, hold to the clock pin
     - 108.0 to 141.6
     - 78.0 to 96.8

With the block's own uncertainties, setup at SS leaves 833 - 27 - 348.9 + 30.8 = 487.9 ps
for the wire between the instances plus the time by which the sending instance's ``core_clk``
arrives later than the receiving one's. Hold at FF allows the receiving ``core_clk`` to arrive
up to 178.2 - 96.8 - 8 = 73.4 ps later than the sending one, plus the delay of the wire.

Resets
------

Each reset pin is active low, asynchronous at the pin and synchronized into both clock domains
for assertion and release. No flop has an asynchronous reset, so the chip needs no reset
timing beyond the minimum length. Both clocks must run while a reset pin is low, because every
register takes the synchronized reset at a clock edge. The effect of each reset is specified
in "Fluorite-MPE interface", section Resets, and the synchronizer timing in "Fluorite-MPE
plan", section Resets. The edges below are counted from the pin's edge in the clock named, and
the later edge applies where the first synchronizer stage goes metastable.

.. list-table:: Ports during and after reset
   :header-rows: 1

   * - Reset
     - ``ifm_ready``
     - ``cmd_ready``, ``res_valid``
     - ``trace_out``
   * - ``core_rst_n`` alone
     - low from core edge 2 or 3 after the pin falls until core edge 16 or 17 after it rises
     - low from fabric edge 2 or 3 after the pin falls until fabric edge 3 or 4 after it rises
     - follows ``trace_in`` by two cycles
   * - ``fab_rst_n`` alone
     - unchanged
     - low from fabric edge 2 or 3 after the pin falls until fabric edge 3 or 4 after it rises
     - follows ``trace_in`` by two cycles
   * - Both together
     - as ``core_rst_n``
     - as ``core_rst_n``
     - follows ``trace_in`` by two cycles

A core reset clears both profile banks in 256 core cycles after release, and commands wait
until then. After either reset the core side of the packet queues opens at core edge 16 or 17
after the pin rises, so command words taken earlier wait in the command queue. The first
command word may be offered in the first fabric cycle after ``fab_rst_n`` rises, and the first
interferometer word in the first core cycle after ``core_rst_n`` rises. Each waits until its
port opens.

.. list-table:: Minimum reset length
   :header-rows: 1

   * - Reset
     - Held low for at least
     - At the functional clocks
     - At 10 ns on both clocks
   * - ``core_rst_n``
     - 64 core cycles and 24 fabric cycles
     - 60.0 ns
     - 640 ns
   * - ``fab_rst_n``
     - 64 core cycles and 24 fabric cycles
     - 60.0 ns
     - 640 ns

At the functional clocks the fabric count sets the length (24 x 2.5 = 60.0 ns, against
64 x 0.833 = 53.3 ns). The margins that order the queue pointers during a reset are derived
for the functional clocks ("Fluorite-MPE plan", section 1.2 GHz grade), and the one for
``core_rst_n`` is not met with both clocks at 10 ns. No packet traffic may be offered while a
reset is given at 10 ns.

Every command word carries a start bit in bit 31 and every result word in bit 63, set only in
the first word of a packet ("Fluorite-MPE interface", section Packets). After a reset the
command parser discards words until a start bit, and a result packet cut short by a reset is
followed by a packet with the start bit. The chip's controller must find packet boundaries
from the start bit alone, begin each command packet with it, and drop a result packet that a
new start bit ends early.

Port timing
-----------

Each port has a ``BUFx4_ASAP7_75t_L`` driver and a 10 fF load in both modes. The external
delays below are maximum delays, measured from the clock at a register near the macro's mean
arrival (section Clocks). Every minimum delay is 0. The setup uncertainty is 27 ps on
``core_clk`` and 75 ps on ``fab_clk``, and the hold uncertainty 8 ps on both.

The specification's external delay is what the chip may take. The block's constraints add to
it, on every core-clock port, the tile's penalty for that port at SS, so that a copy leaves the
tile the margin that the tile's buffers and channel wires take (section Port timing of the
tile). What is left in the block is the period less the external delay, the penalty and the
setup uncertainty. A chip that takes the block alone keeps the penalty as margin.

.. list-table:: Port budgets by interface and mode (constraints)
   :header-rows: 1

   * - Ports
     - Dir
     - Clock
     - ``func`` external
     - Tile penalty
     - ``func`` left in the block
     - ``shift`` external
   * - ``adc_valid``, ``adc_data``
     - in
     - ``core_clk``
     - 365 ps
     - 161 ps
     - 280 ps
     - 4,000 ps
   * - ``ifm_valid``, ``ifm_position``, ``ifm_increment``
     - in
     - ``core_clk``
     - 455 ps
     - 172 ps
     - 179 ps
     - 4,000 ps
   * - ``ifm_ready``
     - out
     - ``core_clk``
     - 455 ps
     - 82 ps
     - 269 ps
     - 4,000 ps
   * - ``trace_in``
     - in
     - ``core_clk``
     - 410 ps
     - 160 ps
     - 236 ps
     - 4,000 ps
   * - ``trace_out``
     - out
     - ``core_clk``
     - 410 ps
     - 200 ps
     - 196 ps
     - 4,000 ps
   * - ``cmd_valid``, ``cmd_data``, ``res_ready``
     - in
     - ``fab_clk``
     - 1,000 ps
     -
     - 1,425 ps
     - 4,000 ps
   * - ``cmd_ready``, ``res_valid``, ``res_data``
     - out
     - ``fab_clk``
     - 1,000 ps
     -
     - 1,425 ps
     - 4,000 ps
   * - ``scan_en``
     - in
     - ``core_clk``
     - 40%, 333.2 ps, held at 0
     -
     - 472.8 ps
     - 4,000 ps, held at 1
   * - ``scan_in[14:0]``
     - in
     - ``core_clk``
     - 40%, 333.2 ps
     - 154 ps
     - 318.8 ps
     - 40%, 4,000 ps
   * - ``scan_out[14:0]``
     - out
     - ``core_clk``
     - 40%, 333.2 ps
     - 175 ps
     - 297.8 ps
     - 40%, 4,000 ps
   * - ``scan_in[15]``, ``scan_out[15]``
     - in, out
     - ``fab_clk``
     - 40%, 1,000 ps
     -
     - 1,425 ps
     - 40%, 4,000 ps
   * - ``core_rst_n``, ``fab_rst_n``
     - in
     - none
     - maximum delay of 833 ps to the first synchronizer stage, without clock latency or hold
     -
     -
     - as ``func``

In ``shift`` both clocks run at 10 ns and the scan ports keep their budget alone, which leaves
5,973 ps in the block on ``core_clk`` and 5,925 ps on ``fab_clk``. A scan port is timed against
the clock of the flops of its chain. Inside the macro the only paths between the clocks are
those of the two packet queues, which are bounded by a maximum delay of 833 ps in both modes
and have no hold check.

In run R30 the block's sign-off kept +8.0 ps of setup at SS against these budgets, on the
interferometer inputs (``ifm_position[40]``), and +64.7 ps on its outputs (``ifm_ready``).

Test
----

Scan chains
~~~~~~~~~~~

Every flop is a scan flop except those of the reset synchronizers and the queue pointer
synchronizers, which stay plain so that shifting cannot reset a domain. A chain holds flops of
one clock only. ``scan_in[i]`` feeds chain i and ``scan_out[i]`` is its last flop. The chains
are stitched by place, so their order and lengths belong to one layout, and
``build/flow/scan_chains.txt`` lists every chain's flops in shift order.

.. list-table:: Scan chains (run R30)
   :header-rows: 1

   * - Chains
     - Clock
     - Flops each
     - Ports
   * - 0 to 13
     - ``core_clk``
     - 653
     - ``scan_in[13:0]``, ``scan_out[13:0]``
   * - 14
     - ``core_clk``
     - 649
     - ``scan_in[14]``, ``scan_out[14]``
   * - 15
     - ``fab_clk``
     - 533
     - ``scan_in[15]``, ``scan_out[15]``

The chains hold 10,324 of the 10,402 registers. The 78 that are left out are the synchronizer
flops. The 96 spare flops are on no chain. A full load takes 653 shift cycles, 6.53 us at
100 MHz.

Modes
~~~~~

.. list-table:: Test modes
   :header-rows: 1

   * - Mode
     - ``scan_en``
     - ``core_clk``
     - ``fab_clk``
     - Reset pins
   * - Functional
     - held low
     - 833 ps
     - 2.5 ns
     - as in "Fluorite-MPE interface"
   * - Shift
     - held high
     - 10 ns, for chains 0 to 14
     - 10 ns, for chain 15
     - held high

In shift, ``scan_en`` forces every SRAM chip enable low, so shifting does not write the
memories, and it enables every clock gate. Both clock pins must be driven, because chain 15 is
on ``fab_clk``. No chain mixes the clocks, so one test clock can drive both pins. The reset
pins act on the synchronizers directly, and holding them high keeps the domains out of reset
while the chains shift.

The functional constraints hold ``scan_en`` at 0 and the shift constraints at 1, so neither
mode times a transition of it. The shift timing models are written with ``scan_en`` left free,
so they carry its setup and hold against both clocks, at the macro's clock pins:

.. list-table:: ``scan_en`` in the shift timing models (run R30), ps
   :header-rows: 1

   * - Arc
     - SS
     - FF
   * - Setup, hold to ``core_clk``
     - 822.5, 248.2
     - 416.4, 152.5
   * - Setup, hold to ``fab_clk``
     - 942.7, -39.5
     - 498.3, -27.1

The hold to ``core_clk`` is large because the macro's clock tree delays the capture. A chip
that cannot meet these arcs must change ``scan_en`` only while both clocks are stopped.

In the functional mode ``scan_out`` follows the last flop of its chain, which is a functional
register, and the chip must ignore it. The equivalence proofs of the netlists assume
``scan_en`` low.

Shifting leaves the registers with the shifted data, so functional operation starts with both
reset pins low for their minimum length. The SRAMs are not written while ``scan_en`` is high,
so the template survives a test.

.. list-table:: Shift results (run R30)
   :header-rows: 1

   * - Figure
     - Value
   * - Worst setup slack in ``shift``, SS
     - +412.0 ps
   * - Worst hold slack in ``shift``, SS and FF
     - +24.6 ps, +10.3 ps
   * - Shift simulation of the final netlist (``make scan-shift``)
     - 16 chains and 10,324 flops shifted and read in place

No test patterns have been generated for the macro. Capture with ``scan_en`` low uses the
functional paths, which are timed in the ``func`` mode.

Hand-off views
--------------

``make views`` writes the views of the routed layout into a folder named for the sign-off level,
``build/views/fluorite_mpe_1g2`` for the block and ``build/views/fluorite_mpe_quad_1g2`` for the
tile. Every view is then checked against the final layout and netlist of the same run
(section Checks of the views).

.. list-table:: Views
   :header-rows: 1

   * - File
     - Content
   * - ``fluorite_mpe.gds``
     - Layout, with the standard cells merged in
   * - ``fluorite_mpe.lef``
     - Abstract, 222.48 x 111.24 um, M1 to M7 blocked, supply pins on M7
   * - ``fluorite_mpe.v``
     - Final flat netlist, with scan and clock trees
   * - ``fluorite_mpe_ss.spef``, ``_tt.spef``, ``_ff.spef``
     - Parasitics of the routed layout, one file a corner
   * - ``fluorite_mpe_ss.lib``, ``_tt.lib``, ``_ff.lib``
     - Timing models of the ``func`` mode, at SS (0.63 V, 100 C), TT for power, and FF (0.77 V, 0 C)
   * - ``fluorite_mpe_shift_ss.lib``, ``_tt.lib``, ``_ff.lib``
     - Timing models of the ``shift`` mode at the same corners, with ``scan_en`` free
   * - ``fluorite_mpe.sdc``, ``fluorite_mpe_shift.sdc``
     - Functional and shift constraints as read by the timer
   * - ``sdc/func/``, ``sdc/shift/``
     - The constraint files that the timing models were written with, without the port drivers
   * - ``fluorite_mpe_pins.txt``
     - Pin order (section Outline and pins)
   * - ``fluorite_mpe_spares.txt``
     - Every spare cell's instance, cell, Vt, place (centre, um) and group (section Spare cells)
   * - ``fluorite_mpe_run.csv``
     - Run table: the level, the commit of the checkout that wrote the views (marked
       ``+changes`` when its tree had changes), the SHA-256 of the final DEF, and the level's
       rows of the sign-off record ``runs/signoff.csv``

Each corner's model is written in a session with that corner alone. The models leave out the
port driver, since a model would count it into every arc. The shift models also hold the
functional input and output arcs, timed at the shift period, which is conservative for the chip.
In the shift models every scan port has an arc to or from the clock of its chain. Their least
periods are those of the func models of the same corner. With ``scan_en`` free, the model's
session would time the functional paths for either scan enable state and give a longer least
period, which the tile would then read in its functional mode, so the views check holds the two
models' least periods equal. The unread ``cmd_data[27:24]`` have no arc. The model writer leaves
out path exceptions with ``-through`` or ``-to`` points, so an arc can be tighter than the
block's constraints make it.

Checks of the views
~~~~~~~~~~~~~~~~~~~

``flow/check_views.py`` holds each view against the final DEF, GDS and netlist of the run
that wrote it, and against the level's locked limits. It writes one verdict line into
``checks/views.txt`` of the level's folder (``checks/quad-views.txt`` for the tile).

.. list-table::
   :header-rows: 1

   * - View
     - Checked against
   * - GDS
     - The final GDS by SHA-256. Its one top cell with instances carries the design's name and
       spans the DEF's die.
   * - Netlist
     - The final netlist byte for byte, with the design's modules alone and the DEF's signal
       ports. The tile's flat netlist holds every cell of the tile and of each copy.
   * - LEF
     - The DEF's signal ports and directions, its die as the size, and its supply pins. Every
       supply shape lies on a DEF supply shape of its net, on M7 for the block and M8 for the
       tile, and every metal up to that layer is obstructed.
   * - Pin order
     - The DEF's pins, row by row, in edge, layer and centre.
   * - SPEF
     - One file for each of SS, TT and FF, each named for the design and holding every net of
       the netlist with two or more connections.
   * - SDC
     - The periods of the limits (``core_clk`` 833 ps and ``fab_clk`` 2,500 ps in ``func``,
       10 ns for both in ``shift``), the clocks and constants of the source constraints, and an
       input delay, output delay or bound on every port that no constant holds.
   * - Liberty
     - The netlist's ports, an arc to or from its clock for every constrained port, the arcs of
       ``scan_en`` and every scan port in the shift models, and a slowest clock-to-output at FF
       below TT and TT below SS. For the tile, its models keep the copies' least periods, and
       the block's func and shift models agree within 0.5 ps on every shared arc.
   * - Spare list
     - The spares of the final netlist and DEF, each with its cell, Vt, group and place.
   * - Run table
     - The final DEF's SHA-256, a commit of the repository, and the level's rows of the
       sign-off record, which must have at least one.

``make views`` also checks a damaged copy of each level's views, with a damage in every kind of
view and a sign-off record without the level's rows, and fails unless every check fails on it
for its own reason (``views-expect-fail`` and ``quad-views-expect-fail``).

Spare cells
-----------

From release 1.3 on the block carries 48 spare-cell groups in its base layers, 834 cells and
90.4 um2 (0.39% of the core, run R30). Each group has two ``SDFHx1`` scan flops, ``NAND2xp5``,
``NAND2x2`` (LVT), two ``NOR2xp33``, ``INVx1``, ``INVx2`` (LVT), ``AOI22xp5``, ``OAI22xp5``,
``XOR2xp5``, ``XNOR2xp5``, ``BUFx2``, two ``HB1xp67`` hold delay cells, a ``TIEHIx1`` and a
``TIELOx1``, all RVT but the two LVT cells. A group in two rows has a second ``TIELOx1``. Every
spare input is tied low, the outputs are open, the flops are on no chain and not clocked, and
every spare is named ``spare_gG_ROLE``. ``fluorite_mpe_spares.txt`` lists them. Every placed
cell lies within 25 um (Manhattan) of a group, 24.7 um at worst. The spares draw 1.34 uW of
leakage at SS and nothing else. The 1.2 GHz grade places the same 48 groups in its own layout,
835 cells, with every placed cell within 24.6 um of one (run R26).

A fix in metal alone follows the ECO procedure of the project (``eco/``):

1. The changed RTL is synthesized as the block is, and the new netlist is cut at signals that
   the layout already has: register outputs and ports by name, and nets found by simulation
   signatures and then proved equal by SAT. Only the patch is left, and it is synthesized again
   onto the spare functions. Each patched endpoint is proved equal to the changed synthesis
   before the layout is touched.
2. Before the layout is touched, the patch's cells are compared by function with the free
   spares within 25 um, and each patched path's setup at SS is estimated from the spares'
   distances. So is the slack left on every existing path through a tapped net, which the
   added load slows. A fix whose estimate falls under the 30 ps guard band at the grade's
   833 ps, or that needs more spares than lie within reach, is not metal-only, and the
   procedure stops.
3. A new register takes the clock net of the registers that it joins in the new netlist and is
   spliced into their scan chain right after one of them, never across the core and fabric
   domains. The groups' delay cells mend a new link's hold, and any hold that the patch takes
   under the hold goals, as a capture flop on the new register's clock leaf can be. The hold
   goals are the base layout's own signed-off hold in each mode, read from its sign-off report
   (+26.1 ps at SS and +6.7 ps at FF for the layout of run R26). The spare takes the register's
   name, so that equivalence pairs them.
4. The spares are wired in metal, and only the changed nets are routed, with every other wire
   held. Dead logic is cut at its outputs, and an input that it leaves undriven is tied low.
5. The patched layout is signed off on the grade's limits, with the base layers held against
   the final layout, equivalence against the changed RTL, setup at SS of at least 30 ps and
   hold at least the goals above.

A metal change cannot reach every fault. The wide datapaths (the 48-bit accumulators of the
lanes and the bin accumulator) would need tens to hundreds of cells. On the grade's layout of
run R26 the interpolator loop has +30.5 ps of setup at SS, and 845 endpoints have less than
50 ps in the functional mode by its sign-off, while a spare at full reach costs some 70 to 85 ps,
so a fix on a path with less than about 115 ps of slack, or a tap on a net of such a path, is
not metal-only. A change that needs new registers beyond the two flops of each group within
reach needs new base layers.

The procedure's own test change, a sticky command error flag in ``STATUS`` bit 7, is not
metal-only on the grade's layout (run R29). It must read the decode of ``opcode`` and the block
term of the core-domain reset synchronizers, which keep 32 to 56 ps of setup at SS by the
flow's extraction, so its patch is built from the registers up with 59 spares and stops under
the guard band. Release 1.3's layout took the same change with 22 spares. No metal-only change
has been carried out and signed off on the grade's layout. The trial's sign-off also holds setup
at SS to 30 ps for the whole block, which the grade's own layout misses at 52 endpoints of the
interferometer inputs (+25.3 ps at worst in the sign-off of run R26), so no trial on it can pass
that goal until they are closed.

From release 2.1 the layout keeps a setup reserve for such changes. Every net driven inside a
control unit whose loads all lie inside control units (``u_cmd``, the packet FIFOs' pointers and
flags, ``u_res``, the front end's pulse state and the fit sequencer's control) keeps, at SS, the
30 ps guard band after the procedure's own rating of a tap of two spare inputs at 25 um
(13.4 fF). On run R34's round 3 that is 3,514 nets, and ``make reserve`` finds none short. The
procedure's cut takes no tap on the nets that the reserve check lists as not tappable, and
walks past them to registers:

.. list-table:: Nets not tappable (run R34, round 3, ``build/own/reserve_not_tappable.tsv``)
   :header-rows: 1

   * - Kind
     - Nets
   * - SRAM outputs
     - 576
   * - Fit sequencer's scaling stages (``shift``, ``round_bit``, ``word2``, ``rounded3``,
       ``lane_p``, ``total``, ``lane_tap``)
     - 992
   * - Reset synchronizer stages
     - 38
   * - Reset block terms (``core_block`` among them, which drives ``ifm_ready`` and every core
       register's reset)
     - 91
   * - Nets that no move of the swap lifts: three command-decode terms (``u_cmd._1663_``,
       ``_1671_``, ``_1712_``), a sum output of the fit sequencer's tap-index adder and a
       ``u_res_fifo`` term
     - 5

On run R34's round 3 the procedure's trial change ``command_error`` is metal-only: 21 spares
from groups 2, 3, 11, 12 and 20, +126.8 ps of setup estimated at SS. It was laid out and
passed the procedure's 28 sign-off checks and its record (the patched layout changes M1 to M7
and V1 to V6 by the router's rerouting, new wire up to M3). The second test change,
``events_lost`` in the result packer, still stops at its plan (-2.0 ps estimated on the patched
path into ``u_res.queue_data[61]``), since the nets its cut would tap are not held by the reserve
(outside its scope or not tappable).

Limits of the views
-------------------

Both sign-offs of run R30 ended ``SIGNOFF FAIL``, although every check of the design passed at
both levels. The verdict comes from the comparison with the figures recorded for the grade in
runs R26 and R27 and, for the tile, from its levels check, which fails with the block. The
block's worst setup at SS fell from the recorded +25.3 ps to +8.0 ps, by more than the 16.7 ps
that the record allows, and the tile's own cells and wires fell below their recorded figures
(130.5 against 226.1 um2 of cells). The tile's drop check from the copies' feed currents
(``make quad-drop``) does not run without a passing block. The block's own checks, the tile's
other own checks and the checks of the hand-off views passed. No release run of the grade has
been made.

The kit's Liberty for ``fakeram_256x64`` is one typical view (0.70 V, 25 C), used at every
corner. The SRAM's access, setup and hold times, its power and the drop under it are therefore
estimates. The figures that rest on it are the following:

- Slack on paths to and from the SRAMs, and the hold at their inputs at FF.
- The minimum clock tree path of ``core_clk`` in the models, which ends at the SRAM clock pins.
- 48.5 mW of the block's 63.55 mW, and the drop figures, whose worst points lie under the
  template SRAM (``VDD``) and a profile SRAM (``VSS``).

The constraints derate the SRAM's own delays by 10% each way instead of the 5% of the standard
cells to cover part of this.

No layout of ``fakeram_256x64`` is merged. It stands in the GDS as an empty cell, and the DRC
and LVS checks took it as its LEF pins. The chip must merge whatever layout stands in for it.

The block's sign-off ran the DRC deck's 258 rules on 56 of the die's 276 windows in run R30. It
found no marker in the rules it judges, and 24,748 markers in the 14 rules that stock blocks
also break, which are not judged. The tile's sign-off ran it on 245 of the tile's 1,222 windows,
with no judged marker and 132,450 markers in 17 rules that are not judged. The other windows
were not checked.

ASAP7 has no LVS deck. LVS traced the metal and vias of the block's GDS to the pins of the cells
and found no open on 47,514 nets, no short and every one of the 756 ports labelled, but no
device was extracted. On the tile it found no open on 3,860 nets, no short and every one of the
1,413 ports labelled, with the copies traced to their pins and not checked inside.

The kit has no antenna rules, so no antenna check was made and the LEFs have no antenna
information on the pins.

ASAP7 has one set of RC rules, so the SPEF files of the three corners hold the same extraction
(51.25 pF of the block's wire capacitance).

The unread ``cmd_data[27:24]`` (``cmdK_data[27:24]`` of the tile) have no arc in the timing
models.

Changes from release 1.4
------------------------

Release 2.0 has the function of release 1.4 at the ports, with every port latency kept. The
spike rejection that release 1.4 added as a metal-only change (``CTRL`` bit 2,
``SPIKE_REJECT``, "Fluorite-MPE interface", section Pulse events) is part of the RTL, so its
flops are stitched into the chains by place like every other flop. The block and the tile were
laid out again at 833 ps, and everything that follows from the layout changes for the chip. A
chip that took release 1.4 must take the views of release 2.0 whole.

.. list-table:: Changes for the chip, with the figures of release 2.0 from run R30
   :header-rows: 1

   * - Item
     - Release 1.4
     - Release 2.0
   * - Core clock at SS
     - 909 ps
     - 833 ps, with the fabric clock at 2.5 ns as before
   * - Bound on the crossings and the reset pins
     - 909 ps
     - 833 ps
   * - Block outline
     - 221.40 x 110.70 um
     - 222.48 x 111.24 um
   * - Block's west M4 pins
     - y = 59.724 to 93.036 um, ``core_clk`` at 61.548 um
     - y = 57.996 to 94.188 um, ``core_clk`` at 61.452 um
   * - Block's north M5 pins
     - x = 44.364 to 146.124 um (packet group), 159.468 to 210.252 um (scan group),
       ``fab_clk`` at 52.716 um
     - x = 44.556 to 146.796 um, 160.236 to 211.308 um, ``fab_clk`` at 49.836 um
   * - Block's trace pins
     - M6, y = 47.504 to 81.296 um
     - unchanged
   * - Block's M7 supply straps
     - 20 ``VDD`` and 20 ``VSS``
     - 20 ``VDD`` and 21 ``VSS``
   * - Block's supply windows and chip M8 straps, y
     - ``VDD`` 5.35 + 20 k um, ``VSS`` 15.35 + 20 k um
     - ``VDD`` 5.62 + 20 k um, ``VSS`` 15.62 + 20 k um
   * - Tile outline
     - 932.010 x 119.484 um
     - 936.258 x 120.024 um
   * - Copies and channels
     - x = 10.032 + 231.456 k um, channels 10.056 um
     - x = 10.032 + 232.512 k um, channels 10.032 um
   * - Tile's clock, reset and scan-enable pins
     - x = 474.924 to 478.956 um
     - x = 477.036 to 481.068 um
   * - Tile's M8 supply straps, y
     - ``VDD`` 7.654 + 20 k um, ``VSS`` 17.654 + 20 k um
     - ``VDD`` 7.924 + 20 k um, ``VSS`` 17.924 + 20 k um
   * - Scan chains of every copy
     - 16 chains of 533 to 658 flops, chain 3 with the five flops of the change
     - 16 chains of 533 to 653 flops, the order new
   * - Maximum clock tree path of the block's ``core_clk``, SS
     - 237.2 ps
     - 243.3 ps
   * - Core-clock budgets left in the block
     - 427 to 518 ps, with no tile penalty
     - 179 to 318.8 ps, with the tile's penalty
   * - Block power on the workload at TT
     - 59.28 mW
     - 63.55 mW
   * - Standard-cell leakage of the block at SS
     - 329.5 uW
     - 481.7 uW
   * - Block's static drop, worse rail
     - 1.28% (``VSS``)
     - 1.23% (``VDD``)
   * - Tile's own cells
     - 1,803
     - 1,652
