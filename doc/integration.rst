Fluorite-MPE integration
========================

The chip takes the alignment sensor's four mark position extractors as one hard macro, the
four-instance tile ``fluorite_mpe_quad``: four copies of the block ``fluorite_mpe`` in a row,
one for each alignment wavelength, chained by the trace bus. Each copy is one flat ASAP7 macro
with nine ``fakeram_256x64`` SRAMs and 12 correlator lanes, and runs its core clock at 909 ps
and its fabric clock at 2.5 ns, asynchronous to each other. Ports, packets, resets and
registers are specified in "Fluorite-MPE interface", and the derivations behind the floorplans,
budgets and grids are in "Fluorite-MPE plan".

The first section below describes the tile, release 1.2, with the figures of run R12. The
sections after it describe the block itself, which the tile holds four times and which a chip
could also take alone. The block is that of release 1.1: its layout is the routed layout of
release 1.0 with the cells' threshold-voltage flavours swapped where timing allows (section
Leakage), no cell moved and no wire changed. Tables of the block's outline, pins, supplies,
feed points and scan chains therefore give the figures of run R6, measured on the release 1.0
layout (commit 417fa5d), which hold unchanged, and tables of its timing, power, leakage and
timing models give the figures of run R8. Every table names its run. The other figures come
from the constraints and the flow settings.

Four-instance tile
------------------

The tile ``fluorite_mpe_quad`` holds four copies of the block, ``u_mpe0`` to ``u_mpe3`` from
west to east, all in orientation R0 at the same height, with a channel west of each copy and
margins on the other sides. Its own cells, 1,803 in run R12, are 1,408 port buffers, two clock
trees of ten buffers each, buffers on the resets and the scan enable, and hold delay. Every register is inside a copy.
The tile is signed off as a level of its own above the block, and its hand-off views describe
it as one macro.

Outline and pins
~~~~~~~~~~~~~~~~

.. list-table:: Outline of the tile (run R12)
   :header-rows: 1

   * - Item
     - Value
   * - Die
     - 932.010 x 119.484 um (111,360 um2), origin at the south-west corner
   * - Copies
     - at x = 10.032 + 231.456 k um (k = 0 to 3) and y = 2.304 um, R0
   * - Channels
     - 10.056 um between copies, a west margin of 10.032 um, an east margin of 6.21 um, a
       north margin of 6.48 um and a south margin of 2.304 um
   * - Highest layer used
     - M8, for the supplies; signals on M2 to M7
   * - Signal pins
     - 1,411: 265 west, 881 north, 265 east
   * - Supply pins
     - ``VDD`` and ``VSS``, the M8 straps across the whole width

The abstract blocks M1 to M8 over the whole die, so the chip cannot route over the tile below
M9.

.. list-table:: Pin sides of the tile (run R12)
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
     - ``cmdK_*``, ``resK_*``, ``scan_in``/``scan_out`` bits of copy K
     - M5
     - straight above the copy's own pins
   * - North
     - ``adcK_*``, ``ifmK_*``
     - M5
     - over the 20 um above the channel west of copy K and the east end of the copy before
       it, in the order of the copy's west pins from south to north
   * - North
     - ``core_clk``, ``fab_clk``, ``core_rst_n``, ``fab_rst_n``, ``scan_en``
     - M5
     - x = 475.0 to 479.0 um, over the west end of ``u_mpe2``

``make views`` writes ``build/views/fluorite_mpe_quad_1g2/fluorite_mpe_quad_pins.txt`` with the
position of every pin, in the format of the block's pin order file.

Power
~~~~~

The tile's supplies are the chip grid's M8 straps, 2.0 um wide, drawn over the whole width:
``VDD`` at y = 7.654 + 20 k um and ``VSS`` at y = 17.654 + 20 k um (k = 0 to 5), which are the
heights at which the block's drop check fed each copy. V7 arrays join them to every copy's M7
supply pins and to the tile's own M7 straps. A narrower ``VDD`` strap (0.5 um) at y = 114.916 um
joins the north margin's M7 straps to M8. M9 is free for the chip.

The tile's drop check is fed where the chip's M9 straps cross the M8 straps: one M9 strap for
each rail every 15 um, ``VDD`` at x = 3.75 + 15 k um and ``VSS`` at x = 11.25 + 15 k um. A chip
grid whose M9 straps cross at least these points, or lie closer together, feeds the tile at
least as well. The pitch is derived from the block's measured currents, which are far from
even: the straps over the SRAM row carry up to 2.93 mA at one crossing ("Fluorite-MPE plan",
section Tile power grid).

.. list-table:: Static drop (runs R10 and R12)
   :header-rows: 1

   * - Figure
     - ``VDD``
     - ``VSS``
   * - Power on the workload at TT, the four copies and the tile's cells
     - 238.0 mW
     - 238.0 mW
   * - Tile, sign-off, each copy's current shared over its supply windows
     - 0.30% (2.12 mV)
     - 0.30% (2.07 mV)
   * - Tile, the copies' measured feed currents (``make quad-drop``)
     - 0.32% (2.26 mV)
     - 0.30% (2.11 mV)
   * - Block, its own sign-off
     - 1.17%
     - 1.28%
   * - Sum of the tile's worse figure and the block's
     - 1.49%
     - 1.58%

The drops of the tile and of the block add. With the chip's grid above M9 taking whatever the
two levels leave of a chip-level budget, the tile and a copy together use at most the figure
in the last row.

Clocks
~~~~~~

Each clock has one tree of ``BUFx12f`` buffers from its pin to the four copies, mirrored about
the middle of the row, and its wires keep twice the normal spacing. The copies are identical, so
equal arrival at their clock pins gives equal arrival at their registers.

.. list-table:: Clock arrival at the copies' pins, from the tile's pin (run R12), ps
   :header-rows: 1

   * - Figure
     - ``core_clk`` SS
     - ``core_clk`` FF
     - ``fab_clk`` SS
     - ``fab_clk`` FF
   * - Latest arrival at a copy's pin
     - 210.0
     - 152.1
     - 191.6
     - 136.8
   * - Spread over the four pins
     - 4.3
     - 3.4
     - 6.7
     - 5.7

The figures are late arrivals with the constraints' derates and the port's ``BUFx4`` driver,
measured by ``make quad-clock-spread`` on the extracted layout. The spread counts straight into
the trace paths between copies, which keep over 200 ps of margin.

The chip balances its registers at the tile's ports against the tile's insertion delay, which
the timing models give as the clock pin's maximum clock tree path: the tile's tree to the
copies' pins plus each copy's own insertion. The minimum clock tree path ends at the copies'
SRAM clock pins, which are early on purpose, and must not be used for balancing.

.. list-table:: Clock latency in the tile's timing models (run R12), ps, at a sharp edge on the pin
   :header-rows: 1

   * - Figure
     - ``core_clk`` SS
     - ``core_clk`` FF
     - ``fab_clk`` SS
     - ``fab_clk`` FF
   * - Maximum clock tree path
     - 408.7
     - 278.4
     - 245.9
     - 171.3
   * - Minimum clock tree path
     - 314.0
     - 216.7
     - 220.7
     - 154.6
   * - Minimum period
     - 878.4
     - 583.7
     - 928.3
     - 495.3

The tile's models, like the block's, leave out the port driver, and their minimum periods are
the copies' own.

Port timing
~~~~~~~~~~~

The tile's ports keep the block's budgets (section Port timing), counted from the mean clock
arrival at the registers of the copies: the arrival at a copy's clock pin plus 222.1 ps at SS
and 134.6 ps at FF for ``core_clk``, and 82.6 ps and 50.2 ps for ``fab_clk``. The chip's
registers at the tile's ports must therefore see their clock at about the tile's insertion
delay above. The tile's own cells take their share of each budget out of the copies' internal
margin, so the chip keeps the whole budget.

``ifmK_ready`` is the tightest port. The block's own sign-off leaves it 62 ps of its budget at
SS, the least of its outputs, and the tile drives each one from a single strong buffer at the
copy's pin. Timed flat, the outputs of three copies count from a register in the fourth and
carry the derates of the clock paths that they do not share with it, so ``ifm2_ready`` keeps
+12.8 ps at SS. The trace bus
between two copies runs from the second trace stage of one to the first of the next on
``core_clk`` and has over 200 ps of setup and hold margin at SS.

Resets and test
~~~~~~~~~~~~~~~

``core_rst_n`` and ``fab_rst_n`` reset all four copies at once, with the minimum length of the
block: 64 core cycles and 24 fabric cycles. Each pin is asynchronous and reaches the copies'
synchronizers within one core period.

The tile has 64 scan chains: ``scan_in[16K + j]`` to ``scan_out[16K + j]`` is chain j of
``u_mpeK``, at most 653 flops. Chains 15, 31, 47 and 63 hold fabric-clock flops and shift on
``fab_clk``. ``scan_en`` reaches all four copies through a buffer tree with hold delay. In the
shift models ``scan_en`` has a hold of 214.9 ps to ``core_clk`` at SS, from the
copies' clock insertion; a chip that cannot meet it changes ``scan_en`` with the clocks
stopped.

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
     - The tile's own wires; the copies' wires are the block's SPEF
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

.. list-table:: Outline (run R6)
   :header-rows: 1

   * - Item
     - Value
   * - Die
     - 221.40 x 110.70 um (24,509 um2), origin at the south-west corner
   * - Core
     - 217.08 x 106.38 um, 2.16 um inside the die on every side
   * - Highest layer used
     - M7, for signals and supplies
   * - Signal pins
     - 754, on the west, north and east edges
   * - Supply pins
     - ``VDD`` and ``VSS``, 20 M7 straps each (section Power)

Pin sides
~~~~~~~~~

Positions are pin centres in um from the macro's origin. The pin placer spreads the pins of
each group within its span, and the pin order file gives the position of every pin.

.. list-table:: Pin sides (run R6)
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
     - y = 59.724 to 93.036
     - at least 0.096 um
   * - North
     - ``fab_clk``, ``fab_rst_n``, ``cmd_*``, ``res_*``
     - 102
     - M5
     - x = 44.364 to 146.124
     - at least 0.096 um
   * - North
     - ``scan_en``, ``scan_in[15:0]``, ``scan_out[15:0]``
     - 33
     - M5
     - x = 159.468 to 210.252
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
61.548 um) and ``fab_clk`` (north, x = 52.716 um).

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
``core_rst_n`` from y = 59.724 to 93.036 um, which overlaps the trace band in height. Abutment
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

The supply pins are the macro's vertical M7 straps. VDD and VSS run as pairs 0.096 um apart.
From release 1.2 the abstract gives each pin as the windows of its straps where the chip grid's
M8 straps cross them, 2.0 um tall and centred on the heights of the feed points below, and the
rest of every strap lies under the obstruction, so that a chip connects to the block only where
its drop check fed it.

.. list-table:: Supply pins (run R6)
   :header-rows: 1

   * - Net
     - Layer
     - Straps
     - Width
     - Pitch
     - Strap centres, x
     - Extent, y
   * - ``VDD``
     - M7
     - 20
     - 0.544 um
     - 10.8 um
     - 4.80 to 210.00 um
     - 2.151 to 108.549 um
   * - ``VSS``
     - M7
     - 20
     - 0.544 um
     - 10.8 um
     - 4.16 to 209.36 um
     - 2.151 to 108.549 um

Below M7 the block has its own grid of M1 and M2 rails, M5 straps (every 5.4 um, also across
each SRAM) and M6 straps (every 10.8 um), derived in "Fluorite-MPE plan", section Power grid.

Chip straps assumed
~~~~~~~~~~~~~~~~~~~

The drop check feeds each rail only where the chip's M8 straps cross the M7 straps. The chip is
taken to run one horizontal M8 strap for each rail every 20 um, with VDD and VSS 10 um apart.
``signoff/power_sources.py`` spreads the crossings evenly over the common length of the M7
straps, which places them at the heights below. Every crossing is an ideal source.

.. list-table:: Feed points of the drop check (run R6)
   :header-rows: 1

   * - Rail
     - M8 strap heights, y
     - Points
   * - ``VDD``
     - 5.35, 25.35, 45.35, 65.35, 85.35, 105.35 um
     - 6 on each of 20 straps, 120
   * - ``VSS``
     - 15.35, 35.35, 55.35, 75.35, 95.35 um
     - 5 on each of 20 straps, 100

No M7 strap then reaches more than 13.2 um beyond its last crossing (VSS, at both ends). A chip
grid whose M8 straps cross at least these points, or lie closer together, feeds the block at
least as well. A sparser grid, or one that leaves a longer end of M7 unfed, needs the drop
check again with its own feed points.

Power and drop
~~~~~~~~~~~~~~

The specification takes each SRAM at 2 mW. The sign-off adds these 2 mW to the power that the
SRAM's own Liberty gives on the workload, which was 3.09 to 3.17 mW for each instance, so the
SRAMs enter the drop with more than the 2 mW alone. The drop is static, at the typical corner
(0.70 V, 25 C), on the functional workload of the testbench, and the specification's limit is 2%
of the supply (14 mV).

.. list-table:: Power and drop of one instance (run R8)
   :header-rows: 1

   * - Figure
     - Value
   * - Power on the workload, TT
     - 59.3 mW (85 mA on each rail at 0.70 V)
   * - SRAMs, Liberty
     - 28.0 mW for the nine
   * - SRAMs, 2 mW taken for each
     - 18.0 mW for the nine
   * - Logic and clock trees
     - 13.2 mW
   * - Leakage, included in the total
     - 1.2 mW, of which the SRAMs 1.16 mW
   * - Static drop, ``VDD``
     - 1.17% (8.22 mV), under ``u_profile.u_tmpl``
   * - Static drop, ``VSS``
     - 1.28% (8.95 mV), under ``u_profile.u_tmpl``

Four instances draw 4 x 59.3 = 237 mW on this workload. Power was measured at TT only.

The drops of the chip and of the block add. The block's share of a chip-level static budget is
the specification's 2% of the supply, and run R8 uses 1.28% of it on the worse rail. With a
chip-level budget of B% of the supply, the chip's grid from the bumps to the M8 straps may
therefore drop B - 2% when the block keeps its full share, and B - 1.28% against the figure of
run R8. Dynamic drop was not analysed.

Leakage
~~~~~~~

Leakage is the part of the block's power that the sensor head's budget counts. From release
1.1 on, cells whose timing allows it are swapped after the hold ECO to a flavour that leaks
less: 29,756 from LVT to RVT, 1,206 from SLVT to RVT and 621 from SLVT to LVT. The 735
clock-tree cells, the clock gates among them, and the SRAMs keep their masters. The figures
below come from the project's leakage report (``make leakage``), which times each corner in a
session of its own with the default state probabilities of the inputs. The SRAM's leakage
comes from its typical view and is the same at every corner.

.. list-table:: Standard-cell leakage in the func mode (run R8), uW
   :header-rows: 1

   * - Corner
     - Release 1.0
     - Release 1.1
     - Share
   * - SS
     - 686.0
     - 328.1
     - 47.8%
   * - TT
     - 83.3
     - 39.2
     - 47.1%
   * - FF
     - 48.5
     - 23.7
     - 48.9%
   * - SRAMs, typical view, each corner
     - 1,160.1
     - 1,160.1
     -

.. list-table:: Standard cells by flavour in release 1.1 (run R8)
   :header-rows: 1

   * - Flavour
     - Cells
     - Share
     - Leakage at SS
   * - LVT
     - 10,231
     - 23.8%
     - 167.3 uW (121.3 in flip-flops, 16.5 in the clock trees)
   * - SLVT
     - 1,777
     - 4.1%
     - 113.5 uW
   * - RVT
     - 30,962
     - 72.1%
     - 47.3 uW

Clocks
------

Both clocks are free-running and asynchronous to each other, and each has its own tree in the
macro. The core tree is built from ``core_clk`` on the west edge and the fabric tree from
``fab_clk`` on the north edge. The SRAM clock pins are taken from the core tree early on
purpose, so that the read data arrives sooner and the hold at the SRAM inputs is eased
("Fluorite-MPE plan", section Clocks).

Trees in the layout
~~~~~~~~~~~~~~~~~~~

Latencies are from the clock pin, with the extracted wires of the final layout. Skew is the
spread of the arrival over the registers of one clock, and the SRAM advance is the mean
register arrival less the mean SRAM clock arrival. The clock reports apply the constraints' 5%
derates and count the ``BUFx4_ASAP7_75t_L`` driver that the constraints put on every port.

.. list-table:: Clock trees (run R8), ps
   :header-rows: 1

   * - Figure
     - ``core_clk`` SS
     - ``core_clk`` FF
     - ``fab_clk`` SS
     - ``fab_clk`` FF
     - Limit
   * - Registers
     - 9,838
     - 9,838
     - 559
     - 559
     -
   * - Earliest register
     - 233.2
     - 137.5
     - 107.5
     - 60.6
     -
   * - Mean register arrival
     - 243.0
     - 145.1
     - 111.4
     - 63.1
     -
   * - Insertion delay (latest register)
     - 252.5
     - 155.2
     - 115.2
     - 66.0
     - 340
   * - Skew
     - 19.3
     - 17.7
     - 7.7
     - 5.4
     - 30
   * - Mean SRAM clock arrival
     - 177.6
     - 107.8
     -
     -
     -
   * - SRAM clock advance
     - 65.3
     - 37.3
     -
     -
     - 40 to 80 (SS), 24 to 48 (FF)
   * - Mean arrival at the port registers, midway between early and late
     - 229.8
     - 139.4
     - 100.0
     - 57.3
     -
   * - Spread over the port registers
     - 6.9
     - 9.7
     - 3.5
     - 2.6
     -
   * - Largest slew at a register clock pin
     - 43.1
     - 21.7
     - 32.6
     - 20.8
     -

The trees are those of release 1.0. Registers swapped to RVT load the clock nets a little less
(0.448 fF against 0.462 fF at each clock pin), which moved the arrivals by 0.3 ps or less.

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

.. list-table:: Clock latency in the timing models (run R8), ps
   :header-rows: 1

   * - Figure
     - ``core_clk`` SS
     - ``core_clk`` FF
     - ``fab_clk`` SS
     - ``fab_clk`` FF
   * - Maximum clock tree path
     - 237.2
     - 147.3
     - 90.4
     - 54.8
   * - Minimum clock tree path
     - 152.4
     - 93.3
     - 75.5
     - 45.7
   * - Minimum period
     - 878.4
     - 583.7
     - 928.3
     - 495.3

The four ``core_clk`` pins must be balanced to each other, because the trace bus is timed from
one instance's ``core_clk`` to the next. The table below takes the worst bit on each side from
the models, at 20 ps on the clock and data pins and a load of 10 fF.

.. list-table:: Trace path between two instances, from the timing models (run R8), ps
   :header-rows: 1

   * - Figure
     - SS
     - FF
   * - ``trace_out``, clock pin to output, over the 265 bits
     - 412.7 to 536.7
     - 221.7 to 271.2
   * - ``trace_in``, setup to the clock pin
     - -55.1 to 124.1
     - -45.6 to 20.4
   * - ``trace_in``, hold to the clock pin
     - -33.9 to 132.4
     - 23.3 to 86.9

With the block's own uncertainties, setup at SS leaves 909 - 27 - 536.7 - 124.1 = 221.2 ps
for the wire between the instances plus the time by which the sending instance's ``core_clk``
arrives later than the receiving one's. Hold at FF allows the receiving ``core_clk`` to arrive
up to 221.7 - 86.9 - 8 = 126.8 ps later than the sending one, plus the delay of the wire.
Release 1.0 left 402.4 ps and 99.8 ps: the swap put the trace stages and their buffers into
RVT, within the port budgets of 410 ps that sign-off holds them to.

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
64 x 0.909 = 58.2 ns). The margins that order the queue pointers during a reset are derived
for the functional clocks ("Fluorite-MPE plan", section Resets), and the one for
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
``core_clk`` and 75 ps on ``fab_clk``, and the hold uncertainty 8 ps on both. What is left in
the block is the period less the external delay and the setup uncertainty.

.. list-table:: Port budgets by interface and mode
   :header-rows: 1

   * - Ports
     - Dir
     - Clock
     - ``func`` external
     - ``func`` left in the block
     - ``shift`` external
   * - ``adc_valid``, ``adc_data``
     - in
     - ``core_clk``
     - 365 ps
     - 517 ps
     - 4,000 ps
   * - ``ifm_valid``, ``ifm_position``, ``ifm_increment``
     - in
     - ``core_clk``
     - 455 ps
     - 427 ps
     - 4,000 ps
   * - ``ifm_ready``
     - out
     - ``core_clk``
     - 455 ps
     - 427 ps
     - 4,000 ps
   * - ``trace_in``
     - in
     - ``core_clk``
     - 410 ps
     - 472 ps
     - 4,000 ps
   * - ``trace_out``
     - out
     - ``core_clk``
     - 410 ps
     - 472 ps
     - 4,000 ps
   * - ``cmd_valid``, ``cmd_data``, ``res_ready``
     - in
     - ``fab_clk``
     - 1,000 ps
     - 1,425 ps
     - 4,000 ps
   * - ``cmd_ready``, ``res_valid``, ``res_data``
     - out
     - ``fab_clk``
     - 1,000 ps
     - 1,425 ps
     - 4,000 ps
   * - ``scan_en``
     - in
     - ``core_clk``
     - 364 ps, held at 0
     - 518 ps
     - 4,000 ps, held at 1
   * - ``scan_in[14:0]``, ``scan_out[14:0]``
     - in, out
     - ``core_clk``
     - 40%, 363.6 ps
     - 518 ps
     - 40%, 4,000 ps
   * - ``scan_in[15]``, ``scan_out[15]``
     - in, out
     - ``fab_clk``
     - 40%, 1,000 ps
     - 1,425 ps
     - 40%, 4,000 ps
   * - ``core_rst_n``, ``fab_rst_n``
     - in
     - none
     - maximum delay of 909 ps to the first synchronizer stage, without clock latency or hold
     -
     - as ``func``

In ``shift`` both clocks run at 10 ns, which leaves 5,973 ps in the block on ``core_clk`` and
5,925 ps on ``fab_clk``. A scan port is timed against the clock of the flops of its chain.
Inside the macro the only paths between the clocks are those of the two packet queues, which
are bounded by a maximum delay of 909 ps in both modes and have no hold check.

Test
----

Scan chains
~~~~~~~~~~~

Every flop is a scan flop except those of the reset synchronizers and the queue pointer
synchronizers, which stay plain so that shifting cannot reset a domain. A chain holds flops of
one clock only. ``scan_in[i]`` feeds chain i and ``scan_out[i]`` is its last flop.

.. list-table:: Scan chains (run R6)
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
     - 644
     - ``scan_in[14]``, ``scan_out[14]``
   * - 15
     - ``fab_clk``
     - 533
     - ``scan_in[15]``, ``scan_out[15]``

The chains hold 10,319 of the 10,397 registers. The 78 that are left out are the synchronizer
flops. A full load takes 653 shift cycles, 6.53 us at 100 MHz.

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
     - 909 ps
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

.. list-table:: ``scan_en`` in the shift timing models (run R8), ps
   :header-rows: 1

   * - Arc
     - SS
     - FF
   * - Setup, hold to ``core_clk``
     - 961.0, 249.3
     - 519.3, 150.2
   * - Setup, hold to ``fab_clk``
     - 832.1, -132.3
     - 443.4, -75.8

The hold to ``core_clk`` is large because the macro's clock tree delays the capture. A chip
that cannot meet these arcs must change ``scan_en`` only while both clocks are stopped.

In the functional mode ``scan_out`` follows the last flop of its chain, which is a functional
register, and the chip must ignore it. The equivalence proofs of the netlists assume
``scan_en`` low.

Shifting leaves the registers with the shifted data, so functional operation starts with both
reset pins low for their minimum length. The SRAMs are not written while ``scan_en`` is high,
so the template survives a test.

.. list-table:: Shift results (run R8)
   :header-rows: 1

   * - Figure
     - Value
   * - Worst setup slack in ``shift``, SS
     - +470.8 ps
   * - Worst hold slack in ``shift``, SS and FF
     - +24.7 ps, +11.6 ps
   * - Shift simulation of the final netlist
     - 16 chains and 10,319 flops shifted and read in place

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
     - Abstract, 221.40 x 110.70 um, M1 to M7 blocked, supply pins on M7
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
functional input and output arcs, timed at the shift period, which is conservative for the
chip. In the shift models every scan port has an arc to or from the clock of its chain. Their
least periods are those of the func models of the same corner: with ``scan_en`` free, the
model's session timed the functional paths for either scan enable state and put ``core_clk`` at
909.30 ps at SS against 878.43 ps, which the tile would have read in its functional mode. The
views check holds the two models' least periods equal. The
unread ``cmd_data[27:24]`` have no arc. The model writer leaves out path exceptions with
``-through`` or ``-to`` points, so an arc can be tighter than the block's constraints make it.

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

From release 1.3 on the block carries 48 spare-cell groups in its base layers, 838 cells and
90.5 um2 (0.39% of the core). Each group has two ``SDFHx1`` scan flops, ``NAND2xp5``,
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

Release 1.4
-----------

Release 1.4 is the layout of release 1.3 with one metal-only change, ``CTRL.SPIKE_REJECT``
("Fluorite-MPE interface", section Pulse events). The transistor masks of the block are those
of release 1.3, and so is the whole layout of the tile: its cells, clock trees and wires do not
move. Only the copies inside the tile change, in their metal and via layers.

.. list-table::
   :header-rows: 1

   * - For the chip
     - Change
   * - Register
     - ``CTRL`` bit 2, ``SPIKE_REJECT``, read and write, zero after the core reset. With the bit
       clear the block behaves as release 1.3.
   * - Masks of the block to make again
     - Seven: M1, V1, M2, V2 and M3, on which the changed nets are routed (new wire stays
       on M3 and below), and V3 and M4, where four nets lose old wire: three that lost a pin to
       the change and are routed again on M3 and below, and one whose driver the change left
       dead. No base layer changes (the mask-change report, ``make mask-change``).
   * - Scan chains
     - Chain 3 of every copy (tile chains 3, 19, 35 and 51) holds the five new flops and grows
       from 653 to 658 flops. Its ``scan_out`` now shows the value loaded at ``scan_in`` true,
       where it was inverted, since every ``SDFHx1`` link inverts. A full load takes 658 shift
       cycles, 6.58 us at 100 MHz. Every other chain keeps its length and parity.
   * - Views
     - The LEF is release 1.3's byte for byte, and the pins, supply pins and port arcs do not
       move, so the tile's floorplan and port budgets stand. The GDS, netlists, models and SPEF
       are written again from the changed block, and the spare list marks each spare taken or
       free.

The change took 28 spares from groups 2, 3, 11, 12, 13 and 20 (five scan flops, 10 inverters,
7 NAND2, 4 NOR2 and 2 OAI22). 810 spares are left free for a later fix, and every placed
cell is still within 24.7 um of a group with free spares. ``fluorite_mpe_quad_chains.txt``
among the tile's views gives all 64 chains with their lengths and end parity.

Limits of the views
-------------------

The kit's Liberty for ``fakeram_256x64`` is one typical view (0.70 V, 25 C), used at every
corner. The SRAM's access, setup and hold times, its power and the drop under it are therefore
estimates. The figures that rest on it are the following:

- Slack on paths to and from the SRAMs, and the hold at their inputs at FF.
- The minimum clock tree path of ``core_clk`` in the models, which ends at the SRAM clock pins.
- 46.0 mW of the 59.3 mW, and the drop figures, whose worst point lies under the template SRAM.

The constraints derate the SRAM's own delays by 10% each way instead of the 5% of the standard
cells to cover part of this.

No layout of ``fakeram_256x64`` is merged. It stands in the GDS as an empty cell, and the DRC
and LVS checks took it as its LEF pins. The chip must merge whatever layout stands in for it.

The sign-off's DRC deck ran 258 rules on 56 of the die's 276 windows. It found no marker in
the rules it judges, and 24,703 markers in the 13 rules that stock blocks also break, which are
not judged. The other windows were not checked.

ASAP7 has no LVS deck. LVS traced the metal and vias of the GDS to the pins of the cells and
found no open on 46,770 nets, no short and every one of the 756 ports labelled, but no device
was extracted.

The kit has no antenna rules, so no antenna check was made and the LEF has no antenna
information on the pins.

ASAP7 has one set of RC rules, so both SPEF files hold the same extraction (49.01 pF of wire
capacitance at SS and FF).

1.2 GHz grade
-------------

Release 2.0 is the 1.2 GHz grade of the block and the tile. Its function at the ports is that
of release 1.4, and only the clock, the layout and the figures that follow from them change for
the chip. The block and the tile were laid out again at 833 ps, so their outlines, supply
windows and scan chains differ from those of release 1.4. The spike rejection is part of RTL
2.0, so its flops are stitched into the chains by place like every other flop, and no chain
carries five added flops as chain 3 of release 1.4 did. The grade's figures below are those of
run R26. The hand-off views of the grade have not been written for release yet, and release 2.0
follows.

.. list-table::
   :header-rows: 1

   * - For the chip
     - Release 1.4
     - Release 2.0 (run R26)
   * - Core clock
     - 909 ps
     - 833 ps
   * - Block outline
     - 221.40 x 110.70 um
     - 222.48 x 111.24 um
   * - Tile outline
     - 932.010 x 119.484 um
     - 936.258 x 120.024 um
   * - Block supply windows, y
     - ``VDD`` 5.35 + 20 k um, ``VSS`` 15.35 + 20 k um
     - ``VDD`` 5.62 + 20 k um, ``VSS`` 15.62 + 20 k um
   * - Scan chains of every copy
     - 16 chains of 533 to 658 flops
     - 16 chains of 533 to 653 flops
   * - Block power on the workload at TT
     - 59.28 mW
     - 62.95 mW
   * - Standard-cell leakage of the block at SS
     - 329.5 uW
     - 292.1 uW
