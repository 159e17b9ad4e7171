Fluorite-MPE plan
=================

Fluorite-MPE is hardened as one flat ASAP7 macro, ``fluorite_mpe``, with nine
``fakeram_256x64`` SRAMs and ``LANES`` correlator lanes. The core clock runs at the ADC sample
rate, 1.1 GHz (909 ps) in releases 1.0 to 1.4, whose figures the sections below derive, and
1.2 GHz (833 ps) in release 2.0 (section 1.2 GHz grade). The fabric clock runs at 400 MHz
(2.5 ns), asynchronous to the core. Setup is met at SS (0.63 V, 100 C) and hold at SS and FF
(0.77 V, 0 C). The chip places four copies side by side, chained by the trace bus. The
behaviour at the ports is given in "Fluorite-MPE interface" and the unit boundaries in
"Fluorite-MPE units".

Figures that rest on the SRAM model are estimates, because the kit's Liberty for
``fakeram_256x64`` is one typical view (0.70 V, 25 C) used at every corner, with an access
time of 218 ps and a setup and hold of 50 ps.

Size
----

The lane count moves the size most. The size is estimated as follows, with the logic cells
before scan, clock tree and repair in N_logic::

   N_logic  = 16,500 + LANES x n_lane           n_lane = 1,500 to 2,500
   N_placed = 1.12 x N_logic + 2 x 666
   A_cells  = 0.14 um2 x N_placed
   A_core   = (A_cells + 6,320 um2) / 0.53

The fixed part is the sum of the unit estimates below (3,000 + 4,000 + 4,000 + 2,500 + 3,000).
The factor 1.12 covers the clock tree, port buffers and timing repair. The 1,332 cells are the
hold buffers budgeted at the SRAM inputs (section Clocks). The mean cell area of 0.14 um2 is
taken so that 50,000 placed cells occupy 7,000 um2. The SRAMs take 9 x 16.72 x 42 um =
6,320 um2. Tap and end cells are physical only and are not counted. Every figure in this
section is an estimate until trial synthesis.

.. list-table:: Logic cells by unit (estimate)
   :header-rows: 1

   * - Unit
     - Cells
   * - Correlator lane, each
     - 1,500 to 2,500
   * - Fitter and divider
     - 3,000
   * - Packet port, configuration, event queue
     - 4,000
   * - Bin mapper and accumulator
     - 4,000
   * - Queues between the clocks
     - 2,500
   * - Front end, interpolator, trace pipeline, fit sequencer
     - 3,000

.. list-table:: Size by lane count (estimate)
   :header-rows: 1

   * - Figure
     - LANES 8
     - LANES 12
   * - Logic cells
     - 28,500 to 36,500
     - 34,500 to 46,500
   * - Placed cells
     - 33,300 to 42,200
     - 40,000 to 53,400
   * - Placed cells, middle (n_lane = 2,000)
     - 37,700
     - 46,700
   * - Cell area, middle
     - 5,280 um2
     - 6,540 um2
   * - Core area at 53%
     - 21,890 um2
     - 24,260 um2
   * - Die (2:1)
     - 216.00 x 108.00 um
     - 226.80 x 113.40 um

The planned 50,000 placed cells need 1.12 x (16,500 + LANES x n_lane) + 1,332 = 50,000, that
is LANES x n_lane = 26,950. At 2,500 cells a lane this is 10.8 lanes, and at 2,000 it is 13.5
lanes, beyond the accepted range of 6 to 12. Trial synthesis therefore sets ``LANES`` within
6 to 12 to come nearest 50,000 placed cells before the floorplan is fixed. If 12 lanes fall
short, the planned size is corrected to what 12 lanes give, and no logic is added to reach it.
The floorplan, the lane row and the fit bound follow the chosen ``LANES``.

Trial synthesis result
~~~~~~~~~~~~~~~~~~~~~~

Trial synthesis at 8, 10 and 12 lanes gave 32,597, 35,231 and 37,530 cells, about 1,225 a lane
(run record "Trial synthesis and lane count"). A lane is about half the estimate, so even 12
lanes fall short of 50,000 placed cells. ``LANES`` is set to 12, the largest accepted count, and
the planned size is corrected to about 42,000 placed cells: 39,705 after placement, plus the
clock trees and the hold buffers at the SRAM inputs. No logic is added to reach 50,000.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - ``LANES`` chosen
     - 12
   * - Cells after synthesis
     - 37,530, of which 10,394 flip-flops, 7.9% SLVT
   * - Cells of one lane
     - 1,225 (250 flip-flops)
   * - Largest units
     - lanes 14,700, fitter 5,845, accumulator 4,465, queues 2,830
   * - Placed cells after detailed placement
     - 39,705, 6,829 um2, 10.2% SLVT
   * - Utilization
     - 53.2% as sized, 58.0% placed with scan flops and repair
   * - Fit bound at 12 lanes
     - (6 + 1) x 1,024 + 84 = 7,252 cycles

In the 1.1 GHz grade the placed utilization is held to at most 59.2%, the 58.0% of the first
placement with the cell area grown to the corrected 42,000 cells, so that the clock trees and
hold buffers find room. The 1.2 GHz grade derives its own bound of 59.6% (section 1.2 GHz
grade).


Floorplan
---------

Outline
~~~~~~~

The die is a 2:1 rectangle, its long edges north and south, with the core 2.16 um inside it on
every side. The margin is the least common multiple of the row height (0.27 um) and the M4
pitch (0.048 um), so the SRAM row at the south core edge stays on both grids. The core takes an
even number of rows. Signals are routed on M1 to M7, and M8 and M9 are left to the chip.

The core is sized from the synthesized netlist of the frozen RTL at 53% utilization. Its
cells take 5,889.4 um2 and the SRAMs 6,320.2 um2, so the core must hold
(5,889.4 + 6,320.2) / 0.53 = 23,037 um2. The floorplan script solves for the die height,
rounds the rows to the nearest even count and fills the 2:1 width with whole sites (the grade
rounds them up instead). This outline was
first built in run R3 and is unchanged in every later run of the 1.1 GHz grade. It is frozen
with that grade's RTL, and its locked limits hold the die to 24,510 um2. The 1.2 GHz grade is
sized from its own netlist (section 1.2 GHz grade).

.. list-table:: Outline at RTL freeze
   :header-rows: 1

   * - Item
     - Size
     - Derivation
   * - Die
     - 221.40 x 110.70 um, 24,509 um2
     - 2 x 110.70 = 221.40
   * - Core
     - 217.08 x 106.38 um
     - 394 rows of 0.27 um, 4,020 sites of 0.054 um
   * - Core area
     - 23,093 um2
     - at least 23,037 um2
   * - Utilization as sized
     - 52.9%
     - 12,209.6 / 23,093
   * - Free core area
     - 16,773 um2
     - core less the SRAMs

The first estimate, for 50,000 placed cells, asked for a 231.12 x 115.56 um die. It was
replaced by this outline when trial synthesis set the size at about 42,000 cells.

SRAM row
~~~~~~~~

The nine SRAMs stand upright (42 um tall) in one row flush with the south core edge. Every
signal pin of ``fakeram_256x64`` is on M4 on one 42 um side (the west side in R0): 64 read
data, 64 write data, 8 address, write enable, chip enable and clock, 139 in all. The SRAMs are
therefore placed in facing pairs, MY on the west and R0 on the east, around a shared pin
channel. The backs of two pairs stand 2.16 um apart, two macro halos of 1.08 um. Bank A lies
west of the bin accumulator and bank B east of it. The template SRAM closes the row at the
east core edge, in R0, with its own channel on its west side, below lane 0.

The channel width follows from its vertical tracks. A pair brings 2 x 139 = 278 nets out of
its channel northward on M3 (pitch 0.036 um) and M5 (pitch 0.048 um), 27.8 + 20.8 = 48.6
tracks per um. One M5 supply pair takes about 0.31 um of the channel. An 8 um channel then
offers (8 - 0.31) x 48.6 = 374 tracks, 74% used by the pair. The template channel uses 37% of
the same width. The 74% is at the limit of a clean route, and the first routed run's
congestion in the channels decides whether they widen to 9 um (66%).

.. list-table:: SRAM row as built, x in um from the west core edge
   :header-rows: 1

   * - Object
     - x
     - Orientation
   * - ``u_prof_a0``, channel, ``u_prof_a1``
     - 0 to 16.72, 16.72 to 24.93, 24.93 to 41.65
     - MY, R0
   * - ``u_prof_a2``, channel, ``u_prof_a3``
     - 43.81 to 60.53, 60.53 to 68.74, 68.74 to 85.46
     - MY, R0
   * - Bin accumulator
     - 85.46 to 106.70
     -
   * - ``u_prof_b0``, channel, ``u_prof_b1``
     - 106.70 to 123.42, 123.42 to 131.63, 131.63 to 148.35
     - MY, R0
   * - ``u_prof_b2``, channel, ``u_prof_b3``
     - 150.51 to 167.23, 167.23 to 175.44, 175.44 to 192.16
     - MY, R0
   * - Template channel, ``u_tmpl``
     - 192.16 to 200.36, 200.36 to 217.08
     - R0

The SRAMs stand on a 0.432 um grid, so the 8 um channels become 8.208 um. The row is
4 x (2 x 16.72 + 8.208) + 2 x 2.16 + 8.208 + 16.72 = 195.84 um wide, and the accumulator takes
the remaining 21.24 um of the 217.08 um core. The accumulator must keep at least 14 um, so the
core can be no narrower than about 210 um, whatever ``LANES`` is. The farthest profile channel
(between ``u_prof_a0`` and ``u_prof_a1``, and likewise between ``u_prof_b2`` and ``u_prof_b3``)
is 60.5 um from the edge of the accumulator and 71.2 um from its middle.

Regions
~~~~~~~

.. list-table::
   :header-rows: 1

   * - Region
     - Place
   * - Front end, interpolator, bin mapper
     - west edge above the SRAM row, beside their pins
   * - Bin accumulator
     - between the banks in the SRAM row, spilling north where it needs to
   * - Fit sequencer and the profile request muxes
     - along the top of the SRAM row, above the pin channels
   * - Trace stages
     - two exclusive regions of 6.48 um by the trace band, centred at one third and two
       thirds of the core width (at 0.111 and 0.889 in the 1.2 GHz grade)
   * - Correlator lanes
     - a row above the SRAM row, lane 0 at the east end above the template SRAM
   * - Fitter, packet port, queues, fabric domain
     - along the north edge

Each pin channel is a soft placement blockage, so global placement leaves it to the SRAM
nets, their hold buffers and the request muxes.

Trace bus
~~~~~~~~~

The trace pipeline delays ``trace_in`` by exactly two core cycles in two stages that have no
reset and an ungated clock. The bus crosses the block west to east on M6, one wire per bit at
the height of its pins, in a band just above the SRAM row. Its first stage is placed at about
74.5 um from the west die edge and its second stage 74.5 um from the east die edge, so the
three segments are 72 to 75 um long. Each stage region holds 265 scan flops (97 um2 of
SDFHx1) in about 6.48 x 36 um, 41% filled.

The pins are placed on every second M6 track (0.128 um) without gaps, so the 265 pins
take 265 x 0.128 = 33.92 um, from 47.50 to 81.30 um above the die's south edge in the built
layout. The M6 supply straps cross the band every 10.8 um, so the wires of the few pins level
with a strap cannot stay on M6 beside it, and the router takes them round on other layers. ``trace_in[i]`` and ``trace_out[i]`` stand at the same
height, so chained copies connect straight across. Half of the M6 tracks in the band stay free
for other nets.

Pins
----

.. list-table::
   :header-rows: 1

   * - Edge
     - Pins
     - Count
     - Layer
     - Pitch needed
     - Pitch used
   * - West
     - ``trace_in``
     - 265
     - M6
     - 33.9 um / 265 = 0.128 um
     - 0.128 um (2 tracks)
   * - West
     - ``adc_*`` (13), ``ifm_*`` (74), ``core_clk``, ``core_rst_n``
     - 89
     - M4
     - 63.3 um / 89 = 0.71 um
     - spread by the pin placer, at least 0.048 um
   * - East
     - ``trace_out``
     - 265
     - M6
     - as ``trace_in``
     - 0.128 um, at the ``trace_in`` heights
   * - North
     - ``cmd_*`` (34), ``res_*`` (66), ``fab_clk``, ``fab_rst_n``
     - 102
     - M5
     - 101.8 um / 102 = 1.00 um
     - spread by the pin placer
   * - North
     - ``scan_en``, ``scan_in[15:0]``, ``scan_out[15:0]``
     - 33
     - M5
     - 50.9 um / 33 = 1.54 um
     - spread by the pin placer
   * - South
     - none
     - 0
     -
     -
     -

The block has 754 signal pins. The west edge holds 354 of them on 110.70 um, 0.31 um each on
average, and only the trace bus needs a pitch near the track pitch. The other west pins stand
above the SRAM row (63.3 um of edge). The packet pins take 20% to 66% of the north edge from
the west, over the packet port, and the scan pins 72% to 95%, east of them. The supply pins
are the M7 straps (section Power grid).

Timing budgets
--------------

Ports
~~~~~

Each budget is the clock period less the external delay and the setup uncertainty (27 ps on
the core clock, 75 ps on the fabric clock). What is left holds the path inside the block. The
clock latency at a capturing register adds to it, and the latency at a launching register is
taken from it. Every port has a ``BUFx4_ASAP7_75t_L`` driver and a 10 fF load.

.. list-table::
   :header-rows: 1

   * - Port
     - Clock
     - External
     - Left in the block
   * - ``adc_valid``, ``adc_data``
     - core, 909 ps
     - 365 ps
     - 909 - 365 - 27 = 517 ps
   * - ``ifm_valid``, ``ifm_position``, ``ifm_increment``
     - core
     - 455 ps
     - 909 - 455 - 27 = 427 ps
   * - ``ifm_ready``
     - core
     - 455 ps
     - 427 ps
   * - ``trace_in``
     - core
     - 410 ps
     - 909 - 410 - 27 = 472 ps
   * - ``trace_out``
     - core
     - 410 ps
     - 472 ps
   * - ``cmd_valid``, ``cmd_data``, ``res_ready``
     - fabric, 2,500 ps
     - 1,000 ps
     - 2,500 - 1,000 - 75 = 1,425 ps
   * - ``cmd_ready``, ``res_valid``, ``res_data``
     - fabric
     - 1,000 ps
     - 1,425 ps
   * - ``scan_en``, and the scan ports of core chains, in ``func``
     - core
     - 40%, 364 ps
     - 909 - 364 - 27 = 518 ps
   * - Scan ports of the fabric chain, in ``func``
     - fabric
     - 40%, 1,000 ps
     - 1,425 ps
   * - Every port in ``shift``
     - 10 ns
     - 40%, 4,000 ps
     - 5,973 ps (core), 5,925 ps (fabric)

The input ports feed a port register next to the pin, so a few tens of picoseconds of their
budget are used. The tightest output is ``trace_out``. Its second stage launches 78 um from the
pin, and the clock latency there, plus about 60 ps of clock to output, 45 ps of buffered M6 and
25 ps of port buffer at SS, must stay within 472 ps. The core clock latency at the second trace
stage must therefore stay below about 340 ps at SS. ``scan_en`` reaches every scan flop of both
domains, and its buffer tree must fit in 518 ps plus the clock latency at its flops.

Inside the block
~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Path
     - Budget at SS
     - Derivation
   * - Interpolator loop, 48-bit add and reload select
     - 792 ps
     - 909 - 27 - 60 clock to output - 30 setup
   * - SRAM read data to the accumulator register
     - 694 ps
     - data at 218 - 60 = 158 ps after the register clock, 909 - 27 - 30 - 158
   * - Register to SRAM input, hold buffers included
     - 772 ps
     - 909 - 27 - 60 early SRAM clock - 50 SRAM setup

The interpolator loop has no exception, and its worst slack is reported on its own at every
corner. The SRAM figures are estimates from the typical-only model.

Crossings
~~~~~~~~~

The only paths between the clocks are the two packet queues and the reset pins. Each is
bounded by a maximum delay of one core period, 909 ps, with clock latency ignored and no hold
check.

.. list-table::
   :header-rows: 1

   * - Crossing
     - Paths
     - Why 909 ps is enough
   * - Queue pointers, both queues, both directions
     - Gray-coded pointer into a two-stage ``mpe_sync``
     - the skew between pointer bits stays below one period of either clock, so a pointer is
       read as its old or its new value
   * - Queue words, command queue to the core and result queue to the fabric
     - storage registers of the writing clock through the read mux
     - a word is written at least one writing edge before the pointer that shows it, and that
       pointer needs two reading edges (at least 1.8 ns in the core)
   * - Reset pins
     - ``core_rst_n`` and ``fab_rst_n`` into the first stage of each reset synchronizer
     - the skew between a pin's two synchronizers enters the ordering margins in section Resets

Fit latency
-----------

A fit reads its bank in ceil(64 / ``LANES``) + 1 passes of 1,024 cycles, back to back, and
``fit_cycles`` is bounded by (ceil(64 / ``LANES``) + 1) x 1,024 + 84 core cycles ("Fluorite-MPE
interface", section Fit latency).

.. list-table::
   :header-rows: 1

   * - ``LANES``
     - Passes
     - Bound
   * - 6
     - 12
     - 12,372
   * - 7
     - 11
     - 11,348
   * - 8, 9
     - 9
     - 9,300
   * - 10
     - 8
     - 8,276
   * - 11, 12
     - 7
     - 7,252

The sign-off goal follows the chosen ``LANES``. The 84 cycles outside the passes are shared as
follows, and each share is a budget for its unit.

.. list-table::
   :header-rows: 1

   * - Step
     - Cycles
     - Derivation
   * - Command crossing and swap
     - 8
     - first synchronizer stage by the second core edge (pointer path or metastability),
       second stage at the third, read, decode and swap on the next three, one for the phase
       of the fabric edge, one spare
   * - Bank drain
     - 20
     - five sample stages to the run merge, a visit queue of 8, read, add and write, a write
       buffer of 4
   * - Pipeline tail after the last read
     - 6
     - SRAM read, scaling, broadcast, two multiply stages, accumulate
   * - Last pass into the fitter
     - 14
     - up to 12 lane results, one a cycle, and two for the right neighbour and the maximum
   * - Parabolic divide
     - 20
     - 18 quotient bits, one a cycle, with set-up and sign
   * - Result packet into the result queue
     - 4
     - packet words, arbiter, queue write
   * - Result crossing
     - 12
     - first synchronizer stage by the second fabric edge, second stage at the third,
       transfer at the fourth (10 ns, 11.0 core cycles), one for the phase
   * - Total
     - 84
     -

The centroid divides take at most 16 x 28 = 448 cycles and run during the correlation passes,
outside this share. At 8 lanes the last-pass share needs 10 cycles, which leaves 4 spare.

Clocks
------

Core clock
~~~~~~~~~~

The core tree is built from the ``core_clk`` pin on the west edge, among the west pins above
the SRAM row. Its trunks run on M5, and clock nets may also use M4, M6 and M7. Registers at
the ports sit near the tree's mean arrival. The trace stages, the interpolator, the sample
path and the synchronizers take the ungated clock.

The SRAM clock pins are taken from the tree about 60 ps earlier than the register leaves at
SS. The read data then arrives 60 ps sooner, and the register-to-SRAM paths pay the 60 ps,
which leaves them 772 ps. The advance shrinks to about 35 ps at FF, which sets the hold budget
at the 666 SRAM inputs (9 x (64 + 8 + 2)).

.. list-table:: Hold at an SRAM input, FF
   :header-rows: 1

   * - Item
     - ps
   * - SRAM hold (typical-only model)
     - 50
   * - Hold uncertainty
     - 8
   * - SRAM clock advance at FF
     - -35
   * - Delay needed after the register's clock
     - 23
   * - Clock to output of DFFHQNx1 at FF, light load
     - 26 to 29
   * - Slack of a direct path, before on-chip variation
     - 3 to 6
   * - Two HB1xp67 at FF
     - about 22

A direct path is thus near zero slack once on-chip variation is taken, and about two hold
buffers are budgeted on each of the 666 inputs, 1,332 cells and 78 um2, placed in the pin
channels. At SS they add about 40 ps to paths that have 772 ps.

Fabric clock
~~~~~~~~~~~~

The fabric tree is built from the ``fab_clk`` pin on the north edge. It serves only the
fabric side of the two queues and their synchronizers, along the north edge, about 600 flops
(the command queue's 512 storage flops and the pointer and output logic).

Tree limits
~~~~~~~~~~~

The built trees are held to the limits below on the final layout, with extracted wires, at SS
and FF. Skew is the spread of the clock arrival over the registers of one clock, with the SRAM
clock pins and the clock gates left out because they are taken early on purpose. Insertion
delay is the latest arrival at a register. The SRAM clock advance is the mean register arrival
less the mean SRAM arrival.

.. list-table::
   :header-rows: 1

   * - Figure
     - Clock
     - SS
     - FF
   * - Skew
     - ``core_clk``, ``fab_clk``
     - at most 30 ps
     - at most 30 ps
   * - Insertion delay
     - ``core_clk``, ``fab_clk``
     - at most 340 ps
     - at most 340 ps
   * - SRAM clock advance
     - ``core_clk``
     - 40 to 80 ps
     - 24 to 48 ps

The skew limit is the target that the trees are built to. The core insertion delay
is bounded by the second trace stage (section Ports). The fabric tree is held to the same
340 ps, because its port budgets of 1,425 ps leave far more and a longer tree would point to a
fault in the build. The SRAM advance at SS keeps the 60 ps taken above within 20 ps, which
holds the register-to-SRAM paths above 750 ps and the read data at least 40 ps early. At FF
the same window is scaled by 0.6, the ratio of the FF to the SS latency, and its upper end
bounds the advance that hold repair at the SRAM inputs must cover.

Clock gating
~~~~~~~~~~~~

Every gated clock passes through ``mpe_clock_gate``, the wrapper around the ASAP7 ICG, with its
test enable on ``scan_en``. Registers that hold a value between uses are gated: the lanes and
fitter outside a fit, the template shift chain, the configuration registers, the queue storage
and the event queue. A gate's enable is forced on while its domain is in reset, so every gated
register sees the reset edge. The gates are placed with their registers and are timed by the
clock gating checks.

Resets
------

Each reset pin drives one ``mpe_reset_sync`` in each domain, which synchronizes assertion and
release through two flops and then delays the result by ``DELAY`` flops ("Fluorite-MPE units",
section Clocks and resets). No flop in the block has an asynchronous reset, so there is no
recovery or removal check, and a reset pin is timed only into the first synchronizer stage.

.. list-table::
   :header-rows: 1

   * - Synchronizer
     - Clock
     - ``DELAY``
     - ``block`` after the pin
     - ``rst`` after the pin
   * - ``u_core_rst_core``, ``u_fab_rst_core``
     - core
     - 14
     - edge 2 or 3, at most 2.7 ns
     - edge 16 or 17, 13.6 to 15.5 ns
   * - ``u_fab_rst_fab``, ``u_core_rst_fab``
     - fabric
     - 1
     - edge 2 or 3, at most 7.5 ns
     - edge 3 or 4, 5.0 to 10.0 ns

The second edge counts one more where the first stage goes metastable. Release follows the
same counts after the pin rises, so ``rst`` of a domain with period P is high for at least the
pin's low time less 2P.

Order
~~~~~

A queue side resets its pointers only after the other side has stopped. For ``core_rst_n``,
the core side stops within 3 x 0.909 = 2.7 ns, and the fabric side resets its pointers no
sooner than 2 x 2.5 = 5.0 ns. With 0.909 ns of skew between the two synchronizers, the margin
is 5.0 - 3.6 = 1.4 ns. For ``fab_rst_n``, the fabric side stops within four fabric edges
(10.0 ns), and the core side resets no sooner than 15 x 0.909 = 13.6 ns, a margin of
13.6 - 10.9 = 2.7 ns. These margins hold at the functional clocks. In ``shift`` both clocks run
at 10 ns and the first one fails, but no packet traffic is offered in that mode.

Minimum length
~~~~~~~~~~~~~~

Each reset pin must be held low for at least 64 core cycles and 24 fabric cycles
("Fluorite-MPE interface", section Resets). While a pin is low, the packet path is reset on
both sides, and the two resets must overlap long enough for each side's pointer synchronizer
to pass the other side's reset pointer, 3 edges of its own clock. With a low time T, the core
reset starts by 17 Tc and ends no sooner than T + 15 Tc, and the fabric reset starts by 4 Tf
and ends no sooner than T + 2 Tf. The skew between the two synchronizers, at most 909 ps
(one Tc), shortens the overlap further. The overlap is therefore at least T - 18 Tc - 4 Tf,
and it must reach 3 Tc + 3 Tf, so T must be at least 21 Tc + 7 Tf.

The stated minimum meets this for any two clock periods, because T >= 64 Tc and T >= 24 Tf
give T >= 32 Tc + 12 Tf. At the functional clocks T is at least 60 ns (24 x 2.5, above
64 x 0.909 = 58.2 ns). The overlap is then at least 60 + 5.0 - 15.5 - 0.9 = 48.6 ns, that is
53 core cycles or 19 fabric cycles, against 7.5 ns needed. The core ``rst`` is high for at least
62 core edges and the fabric ``rst`` for at least 22 fabric edges. Every register has a
synchronous reset and every gate is forced on, so one edge clears a domain's pipelines, and
SRAM requests stop at the first reset edge. The bank clear of 256 cycles runs after release,
before the first command executes.

Power grid
----------

The supply is 0.63 V at SS, and the drop budget is 2% of it, 12.6 mV on each rail. The block
power below is an estimate until the workload's power is measured on the routed netlist.

.. list-table:: Power (estimate)
   :header-rows: 1

   * - Part
     - Power
     - Basis
   * - SRAMs
     - 18 mW
     - 9 x 2 mW, as the specification takes them
   * - Logic
     - 30 mW
     - 50,000 cells at about 0.6 uW each at 1.1 GHz
   * - Total
     - 48 mW
     - 76.2 mA on each rail

The logic current is spread over the free core area and doubled for local peaks such as the
lanes during a fit, which gives 2 x 30 mW / 0.63 V / 18,909 um2 = 5.0 uA/um2 on the first outline. An SRAM draws
2 mW / 0.63 V over 16.72 x 42 um, 4.5 uA/um2. The sign-off drop check runs at the typical
corner (0.70 V, 14 mV). The dynamic current rises with the supply there, so the budget in ohms
is about the same.

The chip's M8 straps are taken to cross the block every 20 um for each rail, VDD and VSS
10 um apart, and the drop is fed only at those crossings with the M7 straps. With the
crossings placed evenly on the 110.70 um die, no M7 strap reaches more than 13.2 um beyond its
last crossing.

.. list-table:: Straps
   :header-rows: 1

   * - Layer
     - Width
     - Pitch for each rail
     - Role
   * - M1, M2
     - 0.018 um
     - 0.54 um
     - rails and followpins of the cell rows
   * - M5
     - 0.12 um
     - 5.4 um
     - vertical, over the rows and in each pin channel
   * - M5 on the SRAMs
     - 0.12 um
     - 5.4 um
     - vertical across each SRAM, onto its M4 supply bars (0.096 um every 0.768 um)
   * - M6
     - 0.288 um
     - 10.8 um
     - horizontal, over the whole core
   * - M7
     - 0.544 um
     - 10.8 um
     - vertical, the block's supply pins, fed by the chip's M8

VDD and VSS straps of one layer run as a pair. The straps take 6% of the M5 and M6 tracks and
11% of M7. The sheet resistances follow from the kit's RC table, which gives ohms per micron
at the minimum width (19.3 ohm/um at 0.024 um on M5 is 0.463 ohm/sq), and the via resistances
are the table's own.

.. list-table:: Resistances assumed
   :header-rows: 1

   * - Layer or via
     - Value
   * - M1, M2
     - 1.268, 0.832 ohm/sq, the two 0.018 um rails in parallel 27.9 ohm/um
   * - M4, M5, M6, M7
     - 0.487, 0.463, 0.380, 0.401 ohm/sq
   * - V2, V3, V4, V5, V6
     - 17.2, 17.2, 11.8, 11.8, 8.2 ohm per cut
   * - V5 at an M5 and M6 crossing
     - four cuts, 2.95 ohm
   * - V6 at an M6 and M7 crossing
     - eight cuts, 1.02 ohm

Each level is taken as a strap with a uniform load, fed at both ends (drop i r L^2 / 8) or at
one end (i r L^2 / 2), and the worst drops of the levels are added as if they lined up.

.. list-table:: Drop on one rail (estimate)
   :header-rows: 1

   * - Level
     - Drop
     - Arithmetic
   * - Rails between M5 straps
     - 0.28 mV
     - 2.72 uA/um x 27.9 ohm/um x 5.4^2 / 8
   * - V2 to V4 stack at a rail
     - 0.68 mV
     - 14.7 uA x 46.2 ohm
   * - M5 between M6 straps
     - 1.53 mV
     - 27.2 uA/um x 3.86 ohm/um x 10.8^2 / 8
   * - V5
     - 0.87 mV
     - 0.294 mA x 2.95 ohm
   * - M6 between M7 straps
     - 1.05 mV
     - 54.4 uA/um x 1.32 ohm/um x 10.8^2 / 8
   * - V6
     - 0.60 mV
     - 0.587 mA x 1.02 ohm
   * - M7 beyond the last M8 crossing
     - 3.28 mV
     - 54.4 uA/um x 0.737 ohm/um x 12.8^2 / 2
   * - Total, logic
     - 8.3 mV
     - 66% of 12.6 mV

Under an SRAM, the M4 bars and V4 add 0.18 mV, the M5 straps 1.37 mV and V5 0.78 mV, which with
M6, V6 and M7 above makes 7.3 mV. An M7 segment between two crossings drops 2.0 mV, and the end
segments dominate. The grid keeps the logic within 2% up to about 1.5 times the estimated
current density, a logic power near 45 mW. If the measured power is higher, the M5 straps widen
to 0.216 um first. The sign-off drop check, fed at the M8 crossings, replaces these figures.

On the signed-off layout (221.40 x 110.70 um) the workload drew 59.6 mW at TT, of which the
nine SRAMs took 46.0 mW with the 2 mW taken for each, and the logic about 13.6 mW. The static
drop, fed at 120 VDD and 100 VSS crossings, was 1.17% on VDD and 1.28% (8.95 mV) on VSS, under
the template SRAM, so the grid keeps its derived pitches. The SRAM's power rests on its
typical-only view, so these figures are estimates.

Scan
----

Full scan replaces every flop with a scan flop at the floorplan, except the flops of
``mpe_reset_sync`` and ``mpe_sync``. These stay plain flops, so that shifting cannot reset a
domain and no scan mux sits between synchronizer stages, and the reset pins control the reset
synchronizers directly. There are 16 chains (``scan_in[15:0]``, ``scan_out[15:0]``), and a chain
holds core or fabric flops, never both. The fabric side has about 600 flops and takes one
chain. The other 15 take the core, which allows up to 18,000 core flops within 1,200 a chain.
The chains are stitched after the first global placement, by clock branch and then by
location, because a link between two clock branches loses their shared clock path and needs
hold buffers (1,386 of them with location alone, 387 by branch). A full load of 1,200
flops takes 12 us at 100 MHz. ``scan_en`` forces every SRAM chip enable low, so shifting does
not write the memories, and it enables every clock gate.

Modes and corners
-----------------

.. list-table::
   :header-rows: 1

   * - Mode
     - ``core_clk``
     - ``fab_clk``
     - ``scan_en``
     - Checked
   * - ``func``
     - 909 ps
     - 2.5 ns
     - timed as an input
     - setup at SS, hold at SS and FF
   * - ``shift``
     - 10 ns
     - 10 ns
     - high
     - setup at SS, hold at SS and FF

The corners are SS (0.63 V, 100 C), TT (0.70 V, 25 C) and FF (0.77 V, 0 C), with maximum RC
at the slow corner, minimum RC at the fast one and 5% on-chip variation.

Hold margin
~~~~~~~~~~~

The tree and routing stages repair hold to 5 ps at SS and FF. On the routed layout of run R5
that left the worst hold slack at +7.2 ps at FF, with 60 endpoints within 10 ps and 2,534
within 15 ps. Nearly all are scan links, a QN-to-SI wire between neighbours in a chain, and
the rest are plain links between synchronizer or reset stages. Chip-level flat timing can
read hold inside a block a few picoseconds worse than the block alone, so the routed layout
gets an ECO stage. It puts an ``HB1xp67`` delay cell in front of every endpoint under 12 ps
of hold at SS or FF that has at least 100 ps of setup slack, routes the changed nets again
and repeats until none is left. These endpoints are short register-to-register links with at
least 297 ps of setup slack, so setup does not move. In run R6 the stage placed 548 cells in two rounds, and the
worst hold slack at FF rose to +11.2 ps in sign-off's timing, with no endpoint within 10 ps.

Setup at SS has no endpoint within 20 ps of failing. The worst is +35.4 ps, and the 47
endpoints within 20 ps of it are lane products (45) and fitter registers (2), where a 32-bit
sum of partial products fills the cycle.

Vt mix
------

Synthesis and placement use the LVT library (``_L`` cells). SLVT cells (``_SL``) enter only
through timing repair on setup-critical paths, such as the interpolator loop, the SRAM read
path and the lane multipliers. The share of SLVT never exceeds 28% of the cells, the sensor
head's leakage budget. The share is counted over every placed standard cell on the final
netlist, with tap, fill and decap cells left out, since they carry no logic and would dilute it.

Leakage is the power that the sensor head pays for, and at SS an LVT cell leaks about six
times its RVT twin and an SLVT cell about six times its LVT twin. Most endpoints have far
more setup slack than they need, so from release 1.1 on the routed layout gets a swap stage,
after the hold ECO until release 2.0 and before it from release 2.1 (section Release 2.1: leakage
recovery with room for change). It moves cells to a flavour that leaks less (SLVT to LVT, LVT to RVT) where
the timing at SS allows. The flavours share footprints and pin shapes, so no cell moves and
no wire changes, and only the GDS is written again. Clock-tree cells, clock gates and the
SRAMs keep their masters, so the trees keep their cells, places and sinks.

The stage times both modes at SS and FF in one session on the extraction of the routed wires.
It swaps every cell whose worst slack is at least a threshold, one flavour a step, with the
threshold falling from 400 ps to 35 ps. After each step it takes swaps back until these rules
hold again:

- setup at SS in both modes is at least +31 ps at every endpoint, 1 ps above the guard band of
  +30 ps; an endpoint that was under +31 ps before the swap keeps its slack;
- hold in both modes at SS and FF: an endpoint within 2 ps of its scene's worst hold loses
  nothing, one within 6 ps loses at most 0.1 ps, and any other loses at most 3 ps and stays
  6 ps above the worst;
- no new slew or capacitance violation.

A setup miss takes back the swap on its path that saves least for each picosecond of its stage
delay. Two effects slow a path without a swap on it: a slower driver of a side input, whose
slew the timer carries to the cell's output, and swapped registers on the capture clock net,
whose lighter clock pins let that net switch sooner. Those swaps are taken back when the path
holds none. A swap can only add hold slack to its own path, so a hold miss comes from swapped
loads that lighten a driver on the path, from a swapped capture register, or from swapped
registers on the launch clock net. They are taken back in that order. A swap that is taken
back is not tried again within a pass, and a second pass tries it once more. The rules are
set by the hold figures: the place-and-route timer reads the worst hold at FF 0.8 ps higher
than sign-off does, and every endpoint that sign-off puts within 4 ps of its worst lies within
5 ps of the timer's worst, so the 6 ps window protects them.

A port's budget counts from the clock arrival of the register nearest the mean arrival of all
registers (section Port budgets of the grade), and a swapped flop loads its leaf clock net
differently, so the swaps move that mean. Sign-off finds the register on the routed tree, one
corner a session. From the grade on, the stage and the guard-band report find it the same way:
the report reads the extraction before the constraints, and the stage gives each of its four
scenes its own copy of its mode's constraints. After every step the stage finds the register
nearest the mean at SS again, and a port path that the move costs is mended like any other
miss, by taking back the swaps of its capture register and of the registers on that
register's clock net. At FF the stage keeps the register found before the swaps, with every
register on its leaf net as built, since FF judges hold alone and the report holds hold by
the worst path of each corner. Run R26 had found the register on the bare netlist before the
extraction was read, 2.4 ps off the routed mean at SS, and 61 interferometer inputs ended
2.2 ps under their slack before the swap.

RVT is used from release 1.1 on, for every cell whose timing allows it. The leakage report
(``make leakage``) gives the standard-cell leakage of the start and final layouts at SS, TT and
FF, split by flavour and by flip-flops, clock-tree cells and other logic. The guard-band report
(``make guard-band``) holds every endpoint of both modes to +30 ps of setup at SS, or to its
slack before the swap where that was less, and the worst hold of each mode at SS and FF to its
value before the swap.

Spare cells
-----------

A released block is mended after its base layers are fixed, in metal alone, so from release
1.3 on the block carries spare-cell groups. They go in as a stage after the Vt swap
(``make spares``), on the routed layout of release 1.1. No cell of that layout moves, changes
master or goes away, and no wire of it moves, so the closure of release 1.1 stands as it is.

.. list-table::
   :header-rows: 1

   * - Roles
     - Cell
     - Vt
     - Use in a patch
   * - ``sdfh0``, ``sdfh1``
     - ``SDFHx1``
     - RVT
     - a new register, spliced into a scan chain
   * - ``nand0``, ``nand1``
     - ``NAND2xp5``, ``NAND2x2``
     - RVT, LVT
     - logic; the LVT x2 for a path with little setup slack
   * - ``nor0``, ``nor1``
     - ``NOR2xp33``
     - RVT
     - logic
   * - ``inv0``, ``inv1``
     - ``INVx1``, ``INVx2``
     - RVT, LVT
     - logic; the LVT x2 for a path with little setup slack
   * - ``aoi22``, ``oai22``
     - ``AOI22xp5``, ``OAI22xp5``
     - RVT
     - logic, or a NAND2 or NOR2 with two inputs tied
   * - ``xor2``, ``xnor2``
     - ``XOR2xp5``, ``XNOR2xp5``
     - RVT
     - logic
   * - ``buf``
     - ``BUFx2``
     - RVT
     - a load split off a tapped net
   * - ``hb0``, ``hb1``
     - ``HB1xp67``
     - RVT
     - hold delay on a new scan or data link
   * - ``tielo``, ``tiehi``
     - ``TIELOx1``, ``TIEHIx1``
     - RVT
     - the low tie of every spare input; the high tie is left unloaded for a patch

Every spare is named ``spare_gG_ROLE`` for group G and is dont_touch through every later step.
Every input, the flops' clock, data and scan pins included, is on the group's low tie net
``spare_gG_lo``, so no input floats and no spare switches, and the outputs are open. The
flops are on no chain and not clocked.

The groups stand on a grid of 9 columns by 4 rows over the standard-cell area above the SRAM
row, 24.1 um by 15.8 um, so a cell there lies within 12.1 + 7.9 = 20.0 um of a group's place.
That leaves 5 um for a group to move to free sites and still reach every cell within 25 um
(Manhattan), the distance at which a spare costs some 70 to 85 ps at SS. In the SRAM row, each
of the five pin channels and the bin accumulator's gap gets two groups, a quarter of the row's
height from its ends. That gives 48 groups. A group takes the window within 3 um of rows and
4 um along them from its place that holds its cells in the fewest microns of a row with the
least M2 in use. The power rails run on M1 and M2 along every row, so a tie net cannot leave its
row on those layers. A group whose cells do not fit within 8.5 um of one row (every group in
the 6 um rows of a pin channel, and some in busy rows) takes two rows, and its second row gets
a ``TIELO`` of its own (``tielo2``, net ``spare_gG_lo2``). The scan flop has pins and
blockages on M2, so it only takes a site where no existing M2 lies within 54 nm. The 48 groups, 22 of them in two rows, hold 838
cells and 90.5 um2, 1.9% of the placed cells and 0.39% of the core, and leak 1.34 uW at SS. The
utilization bound of 59.2% held for the design's own cells (58.2%), with the spares shown
beside it (58.6% with them).

The tie nets are routed on M2 and M3 alone, and reach their pins from M2 as every other net
does. Routed on M1 and M2 until run R30, a tie net could jog on M1 across a cell's gate contact
next to its group: the router sees the pin's M1 but not the V0 under it, and the merged M1
broke V0.M1.AUX.3 (run R25's tile, and once in the blocks of runs R26 to R30, unseen by the
sampled windows of sign-off's DRC). The deck's V0 and M1 rules run over the whole die of both
levels as own checks (``make drc-v0m1`` and ``make quad-drc-v0m1``, run R31). The router moves neighbouring wires and clock
trunks to make way even when they are fixed, and release 1.1 keeps only +0.1 ps of hold at SS
over its goal, so the tie nets are routed in a scratch copy of the layout in which every other
signal net is taken out and its wire near the groups stands as obstructions. Their wires alone
are then copied into the layout. A group whose tie nets leave a violation is placed elsewhere
in the next round. Fill under a spare is taken out and the gaps around it are filled again. The
stage's last step checks every other net's connections and wires, and every special net's
wiring, against the hold ECO's DEF, and a net changed outside the spare groups fails the stage
(``make spare-held`` repeats the step on the final layout, and ``make spare-held-expect-fail``
shows it failing on a copy of the final layout with one functional net's M2 wire moved).

Sign-off's frozen check holds the final layout to the hold ECO's output, built in the same run:
ports, placement, clock tree, pins, pin order and outline, and every wire and via on every
layer, M1 to M9 and V0 to V9, but those of the tie nets. The tie nets reach their pins by V1
vias from M2, whose bottoms the check counts on M1. Its table takes one list of exempt names
for every frozen layer, so a tie net may change on M4 to M9 there unseen; the stage's router,
held to M2 and M3, keeps them off those layers. The spare flops are listed as an exception for the clock tree,
which counts them as new sinks although their clocks are tied low. The own reports count the
spares and name them apart: the scan check holds the spare flops off every chain and
unclocked, the Vt mix and leakage count them in, and the utilization bound of the design's own
cells stays as derived, with the spares' area shown beside it. The reach check (``make
spare-reach``) measures the distance from every placed cell, taps included, to the centre of
its nearest group's cells and fails above 25 um.

Spike rejection (release 1.4)
-----------------------------

Release 1.4 adds ``CTRL.SPIKE_REJECT`` ("Fluorite-MPE interface", section Pulse events), which
drops a pulse that held only its starting valid sample. Such noise spikes took an event-queue
entry and two result words each, and at the spike rates of the sensor head real events were
dropped behind them. The change is made in metal alone on the base layers of release 1.3: the
transistor masks of the block and the whole layout of the tile stay as they are.

The logic is five core-clock flops and a few gates. The bit is a register in ``u_cmd`` beside
``EVENT_EN``, with its reset as a gate, since the spare flops have none. Three stages in
``u_frontend`` carry it beside the ``EVENT_EN`` stages, so that a write is seen from the sample
whose sequence number its response gives. A flag (``pulse_held``) is set by a held sample of a
pulse and cleared at its start, and the event's valid is gated where it is formed, so the event
number, the queue, the drop count and the status flag all see one signal.

In release 1.4, ``rtl/`` and the flow stayed those of release 1.3, so ``make`` rebuilt the 1.3
layout byte for byte, and an own check compared its digests with those of release 1.3. The
change lived in ``eco/spike_reject/`` as patches of the RTL, the reference model, the case
generators and the bench, which make applied to copies under ``build/eco``, until release 2.0
took it into ``rtl/`` (section 1.2 GHz grade). The ECO procedure (``eco/README.rst``) then
patched a copy of the 1.3 layout, and ``signoff/fluorite_mpe_spike_reject.toml`` signed it
off in full with the locked limits of the block, base layers frozen against the 1.3 layout of
the same run, equivalence with the changed RTL, and the release's goals.

The bench may have twelve runs and has twelve, so the change's runs extend released cases. A
run plays a locked case exactly and then the new bit's steps, written by the patched model, and
in release 1.4 ``make eco-prefix`` held every such prefix equal to the locked files. Four block runs
(``config``, ``latency``, ``turnaround``, ``fab_reset``) and one tile run carry the new steps,
so the bit reaches the synthesized, final and patched netlists, coverage and mutants. The
workload run is not extended, so the power figure comes from the same activity.

Each new flop takes a spare flop of its own group, the clock net and chain of the registers that
it joins (the bit those of ``CTRL``, the stages those of the ``EVENT_EN`` stages, the flag those
of ``in_pulse``), and its own setup estimate. Every patch net is held to the Liberty transition
and capacitance limits at SS as well as to setup: an ``SDFHx1`` output reaches the kit's 320 ps
at about 22 fF, some 105 um of wire, so a longer net is split by a group's buffer or LVT x2
inverters. The changed nets alone are routed, on as few layers as the routes allow, with every
other wire held.

The tile's layout is that of release 1.3, built in the same run from the base block's views. It
is not placed or routed again. Its sign-off's frozen table holds its ports, netlist, clock tree
and logic against the tile netlist that the 1.3 layout of the same run wrote. Its placement,
layers, pins and outline were held in release 1.4 by an own digest check against release 1.3
and by the tile's mask-change report, since sign-off refuses the unchanged tile DEF as its own
start (README, open items). Its GDS, netlists and models are written again from the changed
block, and ``signoff/fluorite_mpe_quad_spike_reject.toml`` of release 1.4 signed it off with
the changed copies. The block's pins, abstract and supply pins are unchanged and no port arc
moves, so the tile's port budgets stand.

RTL freeze
----------

The RTL of the 1.1 GHz grade is frozen at commit 9ad85de. The first whole sign-off run on the
routed design found no fault in it, and coverage and mutants are in CI from that commit on.
Any later change to ``rtl/`` needs a reason from a sign-off report, a review finding or a
failing test, named in its commit and in the run table.

Four-instance tile
------------------

The chip carries four copies of the block in a row, one for each alignment wavelength, chained
by the trace bus. From release 1.2 that row is hardened as a second sign-off level above the
block, ``fluorite_mpe_quad``, and the chip takes the tile as one macro. In releases 1.2 to 1.4
the block is used as released in 1.1, and its RTL and layout do not change. Its views gain timing models at TT, and its
abstract gives the supply pins where the chip grid's M8 straps cross them (section Tile power
grid). It is signed off again against its share of the drop, 1.4% per rail. The tile holds the four
copies, ``u_mpe0`` to ``u_mpe3`` from west to east, and its own cells: port buffers, two clock
trees, reset and scan-enable buffers, and hold delay where timing needs it. Its ports are
specified in "Fluorite-MPE interface", section Four-instance tile.

Outline
~~~~~~~

Every copy stands in orientation R0 at the same height, so that each ``trace_out`` pin faces
the ``trace_in`` pin of the next copy straight across. A channel west of each copy carries the
copy's ADC and interferometer wires, its core clock and core reset, the trace bus and the
tile's cells there. A west margin of the same contents takes the place of the first channel.
The copies' abstracts block M1 to M7 over their whole area, so every tile wire runs in a
channel or a margin.

.. list-table:: Channel west of each copy
   :header-rows: 1

   * - Content
     - Width
   * - 87 data wires (86 inputs and ``ifm_ready``) and ``core_rst_n`` on M5, from the north
       edge down to the copy's M4 pins
     - 88 tracks
   * - ``core_clk`` on M5 with a free track on each side
     - 3 tracks
   * - Routing held to half of the tracks, as global routing needs
     - 182 tracks, 8.736 um at the 0.048 um pitch
   * - VDD and VSS M7 straps (2 x 0.544 + 0.096 um), whose via stacks take the M5 tracks
       under them
     - 25 tracks, 1.200 um
   * - One track of spacing to each copy's obstruction
     - 2 tracks, 0.096 um
   * - Sum
     - 10.032 um

In the 1.1 GHz grade the copies are 221.40 um wide, an odd multiple of half the M5 pitch, and
their north pins stand on the block's M5 tracks. A copy's pins fall on the tile's tracks only
if it starts on a multiple of 0.048 um, so a channel between copies must be an odd multiple of
0.024 um. The channels are therefore 10.056 um and the west margin 10.032 um, which puts
``u_mpe0`` at x = 10.032 um and the copies 231.456 um apart. The 1.2 GHz grade's copies are a
whole number of pitches wide, and its channels are 10.032 um (section 1.2 GHz grade).

The rows for the tile's cells fill each channel between placement halos of 1.08 um to the
copies, under the M5 wires. Between copies they stop 1.08 um short of the trace band
(y = 47.504 to 81.296 um in the copy), so that no supply via stack lands on M6 where the bus
crosses. The west margin has rows over its full height for the 265 ``trace_in`` buffers.

.. list-table:: Margins
   :header-rows: 1

   * - Margin
     - Contents
     - Size
   * - North
     - Halo of 1.08 um above the copies. Eight rows of 0.27 um for about 900 port buffers and the
       trees (the 219 port buffers over one copy fill less than a third of one row). The
       ADC and interferometer wires jog from their pins' 20 um spread to the 8 um of the
       channel, so at most about 45 of them cross any vertical cut, with five trunks of the
       clocks, resets and scan enable at three tracks each: 60 tracks, doubled for routing,
       are 3.3 um of M4 and M6 over the rows. The VDD and VSS pair on M6 (1.184 um) and 0.54 um
       to the die edge.
     - 6.09 um, 6.48 um on the row grid
   * - East
     - Halo of 1.08 um, rows for the 265 ``trace_out`` buffers within the trace band (125 rows,
       about three buffers a row), the M7 pair where the channels' strap pattern puts it,
       5.03 um in, and 0.54 um to the die edge.
     - 6.16 um, 6.21 um on the site grid
   * - South
     - Nothing: the copies have no south pins. The least multiple of 0.192 um (the M4 and M6
       pitches, which keep every copy pin on a track) above the block's own core margin of
       2.16 um.
     - 2.304 um

.. list-table:: Outline of the tile
   :header-rows: 1

   * - Item
     - Value
   * - Die
     - 932.010 x 119.484 um (111,360 um2)
   * - Copies
     - at x = 10.032 + 231.456 k um, y = 2.304 um, R0
   * - Copy area
     - 98,036 um2, 88.0% of the die

Pins
~~~~

Each group stands at its copy. The packet and scan pins of ``u_mpeK`` stand on the north edge
straight above the copy's own, on M5, so that their wires run straight down. The 86 ADC and
interferometer inputs and ``ifmK_ready`` stand on the north edge above the channel west of the
copy and the east end of the copy before it, 20 um in all, in the order of the copy's west
pins from south to north. The trace bus enters on the west edge and leaves on the east edge on
M6 at the copies' trace heights (y = 49.808 to 83.600 um), bit 0 lowest. The clock, reset and
scan-enable pins stand on the north edge over the west end of ``u_mpe2``, next to the middle
of the row.

Timing budgets
~~~~~~~~~~~~~~

The tile's ports keep the block's budgets, counted as at the block from the mean clock
arrival at the registers. Every register of the tile is inside a copy, which sign-off times by
its model and leaves out of the mean, so sign-off would count the budgets from the tile's clock
port. The constraints therefore count each budget from the copy's clock pin (a reference pin,
which carries the tile tree's latency to it) plus the copy's own mean register arrival behind
that pin. ``flow/quad/block_arrival.tcl`` measures the second on the block's final layout at
each corner, with the clock pin driven at 20 ps and no port driver, since the tile's tree
drives it.

.. list-table:: Mean register arrival behind a copy's clock pins, 1.1 GHz grade, ps
   :header-rows: 1

   * - Clock
     - SS
     - TT
     - FF
   * - ``core_clk``
     - 222.1
     - 166.4
     - 134.6
   * - ``fab_clk``
     - 82.6
     - 62.1
     - 50.2

An input's maximum delay is its budget plus this arrival and its minimum the arrival, and an
output's maximum delay is its budget less the arrival and its minimum the negative arrival.
Sign-off names the corner of each session, and the constraints take that corner's figure. A
flow session with several corners takes the slow figure for maximum delays and the fast one
for minimum delays, which is the pessimistic pair. A flat session, which sees every register
of the row, counts from the register nearest their mean instead, with the specification's
figures alone. Scan ports are timed against the clock of their chain (chain 15 of every copy
is the fabric chain).

The copies are timed by their models: the func models in the func mode, the shift models in the
shift mode. The shift models hold every arc of the func models (within 0.43 ps, from the table
breakpoints of separate sessions) and the setup and hold of ``scan_en`` besides. The tile's
sign-off takes one model for each corner and times both modes with the func models, so the
shift mode leaves ``scan_en`` free in the constraints, and the flow and the flat run time it
with the shift models.

Clocks
~~~~~~

Each clock has one tree from its port to the four macro pins. Below the port every buffer
(``BUFx12f``) drives one wire to one place: two root buffers next to the middle of the row, two
branch buffers at each quarter point, and a leaf buffer at each copy, so that the tree is a
mirror image about the middle of the row and each pin sees the same buffers and wire lengths.
The core clock's leaf buffers stand in the channel just above the trace band, 21 um above the
copy's ``core_clk`` pin, because the channels between copies have no rows in the band. The
fabric clock's leaf buffers stand in the north margin above each copy's ``fab_clk`` pin. The
buffers are placed by the flow script and held in place, and the router connects them with
twice the normal spacing to other wires, so that neighbours couple alike onto the two halves
of each tree. The copies are identical, so equal arrival at their pins gives equal arrival at their registers;
``make quad-clock-spread`` measures the spread at the pins.

The tile tree's latency adds to the copies' own clock insertion, and the chip must balance its
registers at the tile's ports against the sum ("Fluorite-MPE integration", section Tile
clocks).

Hold
~~~~

The flow repairs hold to 10 ps in the func mode and then in the shift mode with the shift
models, and to 35 ps on ``scan_en`` alone. The shift models ask ``scan_en`` for about a quarter
of a nanosecond of hold at SS, and the flat run reads it against a register in one copy,
without the credit for the 22 ps of tree that the launch and capture paths share, so its repair
keeps that much more. A flow session holds both corners, so its minimum input delays take the
fast corner's arrival at SS too, 88 ps early on ``core_clk``, and the flow adds more hold delay
than the sign-off's single-corner sessions need.

Tile power grid
~~~~~~~~~~~~~~~

The tile draws the chip grid's M8 layer over its whole width: one horizontal strap for each
rail every 20 um, VDD at y = 5.35 + 20 k um and VSS at 15.35 + 20 k um in the copies of the
1.1 GHz grade (5.62 and 15.62 in the 1.2 GHz grade), the heights at which the block's drop
check fed it, with V7 arrays onto every copy's M7 supply pins and onto the tile's own M7
straps. The M8 straps are the tile's supply pins. M9 is left
to the chip, and the tile's drop check is fed where the chip's M9 straps cross the M8 straps.
The tile's cells get M1 and M2 rails, M7 pairs in every channel and margin and every 4.822 um
across the north margin (a 48th of the copy pitch, so that one pair lands in the middle of every
channel and the others only over the north margin), stacked vias from the rails to M7 outside
the trace band, and one M6 pair along the north margin, which joins its short M7 straps to those
of the channels. The rails are 0.018 um wide, and with pairs every 19.3 um the two root buffers
of the core clock in the north margin dropped 0.62% on VSS in sign-off (run R11); every 4.8 um
the tile's own cells drop at most 0.27%.

The drops of the two levels add, and the tile keeps 0.6% of the 2% per rail. A copy does not
draw its current evenly: the block's drop run measured 84.7 mA on each rail at 59.3 mW, of
which the straps at y = 15.35 um (VSS, 37.1 mA) and 25.35 um (VDD, 35.4 mA) carry the most,
up to 2.93 mA at one crossing, against 0.05 to 0.2 mA on the straps above the lanes.
``flow/quad/feed_currents.py`` takes these currents from the block's drop run at each feed
point, and ``flow/quad/drop.py`` draws them from the tile's M8 straps through the V7 arrays at
the same points, solves each strap as a line of resistors between the feed points, and
tabulates the worst drop for other widths and pitches with ``--derive``.

.. list-table:: Worst drop on the M8 straps, from the copies' measured currents (run R12)
   :header-rows: 1

   * - M8 width
     - Feed pitch 10 um
     - 15 um
     - 20 um
     - 30 um
   * - 1.2 um
     - 0.41%
     - 0.54%
     - 0.72%
     - 1.30%
   * - 1.6 um
     - 0.30%
     - 0.40%
     - 0.54%
     - 0.97%
   * - 2.0 um
     - 0.24%
     - 0.32%
     - 0.43%
     - 0.78%

M8 allows straps of 2.0 um at most. At that width a feed every 20 um for each rail leaves
0.43%, too little margin under the 0.6% for a figure that rests on one workload, and every
15 um leaves 0.32%. The tile therefore asks the chip for M9 straps every 15 um for each rail,
VDD and VSS 7.5 um apart, and feeds its drop check there; the sum with the block's 1.28% is
then 1.60%. ``make quad-drop`` holds the built grid to this calculation at every sign-off.
The sign-off drop check draws each copy's current through its supply pins, which the block's
abstract gives as the windows of its M7 straps under the chip grid's M8 straps, so it reads
the tile's M8 and V7 alone, as this calculation does, but with each copy's current shared
evenly over its windows.

Scan
~~~~

Each copy's 16 chains come out to tile ports of their own: chain 16 K + j of the tile is chain
j of ``u_mpeK``, so no chain is longer than the block's 653 flops and there is no scan path
between copies. ``scan_en`` goes to all four copies through a buffer tree with hold delay.

Every run of the tile's testbench raises ``scan_en`` for 16 core cycles twice: while the
copies clear their profile banks after a reset, when those banks' chip enables are requested,
and again at its end, with the copies idle. The bench's model of the SRAM fails the run at any
edge at which a chip enable of the 36 SRAMs is not low then. The gating of section Scan is so
checked on the RTL and on the tile's netlists, and ``make quad-bench-negative`` shows the run
failing on a copy of the SRAM wrapper without it.

1.2 GHz grade
-------------

The next sensor head samples at 1.2 GS/s, and the core clock is the ADC's sample clock, so
release 2.0 builds the block and the tile again with the core clock at 1.2 GHz (833 ps at SS).
The function is that of release 1.4. The sections above derive the figures of the 1.1 GHz
grade at 909 ps, and this section gives those that the grade changes. The grade signs off as
``fluorite_mpe_1g2`` (``signoff/fluorite_mpe_1g2.toml``, which includes the locked
``signoff/fluorite_mpe_1g2.limits.toml``) and, above it, as ``fluorite_mpe_quad_1g2``.

.. list-table:: Targets of the grade
   :header-rows: 1

   * - Target
     - Figure
   * - Setup at SS
     - met at 833 ps in ``func`` and 10 ns in ``shift``, with the uncertainties and 5% derates of
       the 1.1 GHz grade
   * - Hold
     - met at SS and FF in both modes
   * - Port budgets
     - the specification's external delays, counted from the mean register arrival (section
       Port budgets of the grade)
   * - Crossings and reset pins
     - at most one core period, 833 ps
   * - Fit latency
     - at most 7,252 cycles
   * - Accumulation rate
     - 1,000 samples per 1,000 cycles
   * - Size
     - about 45,000 placed cells, at most 90,000
   * - Vt mix
     - SLVT at most 28% of cells, leakage at SS given beside 686.0 uW (1.0) and 329.5 uW (1.4)
   * - Power on the workload at TT
     - at most 70.0 mW, 7.6% more energy per sample than release 1.0's 59.594 mW at 909 ps
   * - Static IR drop
     - block at most 1.4% per rail, tile 0.6%, 2% together
   * - Spare cells
     - the 48 groups of release 1.3, every placed cell within 25 um of one
   * - Outline
     - 2:1, long edges north and south, 53% at start from the grade's own synthesis

RTL 2.0
~~~~~~~

RTL 2.0 (commit 3685afc) takes the spike rejection of release 1.4 into ``rtl/``, the reference
model and both case generators, and ``eco/spike_reject`` is removed. The four extended block
cases and the tile's spike case are committed as generated, and the bench runs
``config_spike``, ``latency_spike``, ``turnaround_spike`` and ``fab_reset_spike`` in place of
the released cases that they extend, so it keeps twelve runs. RTL 2.0 is bit-exact at the
ports with release 1.4 and keeps every port latency exactly: an interferometer word applies to
the sample one edge after it, ``trace_out`` follows ``trace_in`` by two cycles, and a sample is
taken every cycle (review case G3). A later change to ``rtl/`` needs its reason in a timing
report of the grade.

The bench passes on RTL 2.0 (run R26). Its twelve runs cover 100% of lines and 99.7% of
branches, the figure that a release is held to, and with the extra bench both reach 100%. The
mutant check catches 30 of 30 and all 20 in control logic. All twelve runs also pass in gate
simulation of the synthesized and final netlists of the grade, from three random starts and
from all ones (runs R25 and R26).

Clocks and crossings
~~~~~~~~~~~~~~~~~~~~

``constraints/fluorite_mpe_periods.sdc`` holds the two functional periods, 833 ps and
2,500 ps, and the constraints of both levels take them from there. In ``shift`` both clocks
run at 10 ns. Uncertainties, derates, port drivers and loads are those of the 1.1 GHz grade.
At 833 ps the budgets of section Inside the block become as follows.

.. list-table::
   :header-rows: 1

   * - Path
     - Budget at SS
     - Derivation
   * - Interpolator loop, 48-bit add and reload select
     - 716 ps
     - 833 - 27 - 60 clock to output - 30 setup
   * - SRAM read data to the accumulator register
     - 618 ps
     - 833 - 27 - 30 - 158
   * - Register to SRAM input, hold buffers included
     - 696 ps
     - 833 - 27 - 60 early SRAM clock - 50 SRAM setup

Every ``set_max_delay`` on the queue crossings and the reset pins, at both levels and in both
modes, is one core period (``$core_period``), and the grade's limits hold the longest at
0.833 ns (review case G4). The reasoning of section Crossings holds at the shorter period. A
pointer whose bits are skewed by less than one period of either clock is read as its old or
its new value, and a word written one writing edge before the pointer that shows it is stable
through the two reading edges, 1.67 ns in the core, that the pointer needs.

The reset figures of section Resets move with the core period as follows. The rules
themselves, and the minimum reset length of 64 core cycles and 24 fabric cycles, do not
change.

.. list-table::
   :header-rows: 1

   * - Figure
     - 909 ps
     - 833 ps
   * - Core ``block`` after the pin, at most
     - 2.7 ns
     - 2.5 ns
   * - Core ``rst`` after the pin
     - 13.6 to 15.5 ns
     - 12.5 to 14.2 ns
   * - Ordering margin, ``core_rst_n``
     - 1.4 ns
     - 1.7 ns (5.0 - 3 x 0.833 - 0.833)
   * - Ordering margin, ``fab_rst_n``
     - 2.7 ns
     - 1.7 ns (15 x 0.833 - 10.0 - 0.833)
   * - 64 core cycles
     - 58.2 ns
     - 53.3 ns, so the 24 fabric cycles (60 ns) set the minimum
   * - Overlap of the two resets at the minimum length, at least
     - 48.6 ns
     - 50.0 ns (60 + 5.0 - 14.2 - 0.8)

The tile's reset nets cross the row through chains of small buffers, about 750 ps long in the
1.1 GHz grade, and are timed against the same 833 ps bound. In run R27 they kept +267.8 ps
against it at SS (``u_mpe0/core_rst_n``).

Fit latency
~~~~~~~~~~~

The four fabric edges of the result crossing (10 ns) take 12.0 core cycles at 833 ps against
11.0 at 909 ps, so that step of section Fit latency needs 13 cycles with the one for the phase.
The command crossing gives up its spare cycle to it and keeps 7, so the 84 cycles and the
bound of 7,252 cycles at 12 lanes stand. The bench measured 7,224 cycles at 833 ps on RTL 2.0
(run R26), against 7,222 at 909 ps (run R18), and 1,000 samples per 1,000 cycles.

Trial synthesis
~~~~~~~~~~~~~~~

Synthesis of RTL 2.0 at 833 ps gave 38,798 cells, of which 10,402 flip-flops, and 12,139.3 um2
with the SRAMs (run R24). No count by unit of the 1.1 GHz grade's frozen RTL
is on record, so the table sets the grade beside run R1, the trial synthesis of release 1.0 at
12 lanes and 909 ps (commit 51ecbe5, before the RTL freeze). The lanes take most of the growth.

.. list-table:: Cells by unit after synthesis
   :header-rows: 1

   * - Unit
     - Grade, 833 ps
     - Run R1, 909 ps
   * - ``mpe_lane`` x 12
     - 15,779 (1,315 each)
     - 14,700 (1,225 each)
   * - ``mpe_fitter``
     - 5,948
     - 5,845
   * - ``mpe_binacc``
     - 4,595
     - 4,465
   * - ``mpe_cdc_fifo`` x 2
     - 2,828 (``u_res_fifo`` 1,922, ``u_cmd_fifo`` 906)
     - 2,830
   * - ``mpe_fitseq``
     - 1,540
     - 1,527
   * - ``mpe_cmd``
     - 1,471
     - 1,481
   * - ``mpe_res``
     - 1,089
     - 1,094
   * - ``mpe_profile``
     - 1,068
     - 1,115
   * - ``mpe_frontend``
     - 977
     - 964
   * - ``mpe_trace``
     - 795
     - 795
   * - ``mpe_interp``
     - 525
     - 522
   * - ``mpe_binmap``
     - 470
     - 479
   * - Rest of the top level
     - 1,713
     - 1,634
   * - Total
     - 38,798
     - 37,530
   * - Flip-flops
     - 10,402
     - 10,394
   * - Area with the SRAMs
     - 12,139.3 um2
     - 12,042 um2

Outline
~~~~~~~

The floorplan sizes the core from the synthesized netlist at 53% and rounds the rows up to an
even count, so the netlist starts at 53% or below. The script stops if it would not. As the
floorplan counts it, the grade's netlist takes 5,960.1 um2 of cells and 6,320.2 um2 of SRAMs.
It would start at 53.2% in the 217.08 x 106.38 um core of release 1.4, above 53.0%, so the
outline grows by one pair of rows.

.. list-table:: Outline
   :header-rows: 1

   * - Item
     - Release 1.4
     - Grade
   * - Die
     - 221.40 x 110.70 um, 24,509 um2
     - 222.48 x 111.24 um, 24,748.7 um2
   * - Core
     - 217.08 x 106.38 um, 394 rows, 4,020 sites
     - 218.16 x 106.92 um, 396 rows, 4,040 sites
   * - Cells and SRAMs
     - 5,889.4 + 6,320.2 um2
     - 5,960.1 + 6,320.2 um2
   * - Utilization as sized
     - 52.9%
     - 52.65%

The locked limits of the 1.1 GHz grade hold the die to 24,510 um2, which the grade's die
exceeds. The grade's limits set no bound on the die, and its outline becomes a goal at the
grade's RTL freeze, after the first full pass at both levels.

The pin scripts place every pin at a fraction of its edge, so the pins keep their edges, order
and relative positions on the larger die. The supply pins stay the M7 straps under the chip's
M8 crossings.

Port budgets of the grade
~~~~~~~~~~~~~~~~~~~~~~~~~

Both levels count every port budget from the mean clock arrival at the registers, so a
shorter clock tree gains the ports nothing. The check that binds is the tile's flat run, which
holds each tile port to the specification's budget through the tile's buffers and channel
wires and against the mean arrival of all four copies (review case G1). The external delays
stay as specified in picoseconds, so every core-clock budget left in the block loses 76 ps at
833 ps, and a scan budget, 40% of the period, loses 45.6 ps.

.. list-table:: Left in the block at 833 ps, before the tile's penalty
   :header-rows: 1

   * - Port
     - External
     - Left in the block
   * - ``adc_valid``, ``adc_data``
     - 365 ps
     - 833 - 365 - 27 = 441 ps
   * - ``ifm_valid``, ``ifm_position``, ``ifm_increment``, ``ifm_ready``
     - 455 ps
     - 833 - 455 - 27 = 351 ps
   * - ``trace_in``, ``trace_out``
     - 410 ps
     - 833 - 410 - 27 = 396 ps
   * - Scan ports of core chains, in ``func``
     - 40%, 333.2 ps
     - 472.8 ps
   * - Packet ports and the fabric chain's scan ports
     - as in section Ports
     - 1,425 ps

The block's constraints add to the external delay of each core-clock port the tile's penalty
for that port at SS, so that the block closes with the margin that the tile takes. The penalty
is the block's slack less the tile's worst flat slack over the four copies, both from run R23
at 909 ps. In ``shift`` the scan ports keep their budget alone.

.. list-table:: Penalties from run R23, setup at SS, ps
   :header-rows: 1

   * - Port
     - Block slack
     - Tile flat slack
     - Penalty
     - Left in the block at 833 ps
   * - ADC inputs
     - +203.5
     - +72.2
     - 131
     - 310
   * - Interferometer inputs
     - +132.9
     - +28.4
     - 105
     - 246
   * - ``ifm_ready``
     - +84.4
     - +16.8
     - 68
     - 283
   * - ``trace_in``
     - +111.1
     - +53.0
     - 58
     - 338
   * - ``trace_out``
     - +150.6
     - +86.7
     - 64
     - 332
   * - Scan inputs
     - +205.3
     - +110.0
     - 95
     - 377.8
   * - Scan outputs
     - +157.7
     - +27.0
     - 131
     - 341.8

Run R25 took the penalties of the ADC inputs, the interferometer inputs and the scan outputs
at the tile's worst ports of run R23 (158.7, 111.3 and 148.7 ps), above the figures of their
class, and rounded every penalty up. Its flat run then set each tile port's flat slack beside
the block's own slack at the same pin, and the grade's penalty is the penalty of run R25 plus
the largest difference of each class (run record "First full pass of the 1.2 GHz grade",
section Flat timing and the port penalties). Run R26 was built with these.

.. list-table:: Penalties in the block's constraints, setup at SS, ps
   :header-rows: 1

   * - Port
     - Run R23, by class
     - Run R25
     - Grade, run R26
     - Left in the block at 833 ps, run R26
   * - ADC inputs
     - 131
     - 159
     - 150
     - 291
   * - Interferometer inputs
     - 105
     - 112
     - 164
     - 187
   * - ``ifm_ready``
     - 68
     - 68
     - 79
     - 272
   * - ``trace_in``
     - 58
     - 59
     - 160
     - 236
   * - ``trace_out``
     - 64
     - 64
     - 127
     - 269
   * - Scan inputs
     - 95
     - 96
     - 154
     - 318.8
   * - Scan outputs
     - 131
     - 149
     - 154
     - 318.8

From run R30 on, the penalty is measured at every port of every copy (``make port-penalty``,
one of the tile's own checks). The block's slack at each pin comes from a session of the flat
run's timer on sign-off's netlist and extraction, with sign-off's reference registers, so that
both sides of a penalty come from one timer: that timer counts an output delay's reference
register at its early arrival and sign-off's timer at its late one, which reads the block's
outputs 7 to 29 ps lower than sign-off. Each class of the block's constraints is held to at
least the largest penalty of its ports, and the check fails otherwise. Scan ports of fabric
chains carry no penalty in the constraints and are reported apart.

.. list-table:: Penalties measured port by port, setup at SS, ps
   :header-rows: 1

   * - Port
     - Run R27, measured
     - In the constraints from run R30
     - Run R30, measured
     - Run R30, worst flat slack at the tile's ports
   * - ADC inputs
     - 158.3
     - 161
     - 151.7
     - +53.7
   * - Interferometer inputs
     - 169.4
     - 172
     - 166.2
     - +27.0
   * - ``ifm_ready``
     - 79.0
     - 82
     - 54.4
     - +63.6
   * - ``trace_in``
     - 150.4
     - 160
     - 101.0
     - +106.1
   * - ``trace_out``
     - 196.9
     - 200
     - 103.8
     - +147.2
   * - Scan inputs, core chains
     - 133.1
     - 154
     - 90.7
     - +148.4
   * - Scan outputs, core chains
     - 171.5
     - 175
     - 128.0
     - +134.7

Run R27's figures set the block's outputs by sign-off's timer beside the tile by the flow's,
and its tile had padded every ``trace_out`` path with hold cells, which cost their setup. The
penalties of the ADC and interferometer inputs, ``ifm_ready``, ``trace_out`` and the scan
outputs were raised to R27's measured figure and about 3 ps; ``trace_in`` and the scan inputs
kept theirs. Measured again on run R30, every class stays under its constraint.

The grade's inputs cost more than those of release 1.4 for two reasons. Both levels pad the
same input for hold, the tile with buffers in its channel and the copy with delay cells at its
input. The tile's flow times both corners in one session, so its minimum input delays at SS
take the fast corner's offset, 85 ps earlier, and its hold repair pads for that.

A port register may take an earlier clock tap than its neighbours only within sign-off's clock
bound for registers on port paths, or else it is listed as a register clocked apart, with its
reason and its output hold at FF checked. The core reset synchronizer, whose stages form
``ifm_ready``, moves as a whole with such a tap, so that its resolution time is kept. The grade
needs no such tap. In run R26 every port register lies within the bound, with a port skew of
11.4 ps at SS against 41.65 ps. ``ifm_ready`` is made faster at its source without an RTL
change, because the Vt swap keeps its synchronizer, the trace stages and the port buffers as
built.

Floorplan
~~~~~~~~~

The SRAM row, the regions, the pin plan and the data flow of the 1.1 GHz grade stay, and are
changed only from the grade's own congestion and timing. The SRAM row is placed by the same
rules in the wider core, so the added width falls mostly to the accumulator's gap.

The grade changes the floorplan in four places. Each change answers a fault of run R25, whose
record gives the reports.

.. list-table::
   :header-rows: 1

   * - Change
     - Reason
   * - The trace stages' regions are centred at 0.111 and 0.889 of the core width, 26 um from
       their pins and halfway between two columns of spare groups, where they stood at one
       third and two thirds.
     - The copy's input buffer on ``trace_in[65]``, resized into a hold delay cell, drove 74 um
       of wire to the first stage with a 264 ps slew, which also lengthened the flop's setup to
       45 ps.
   * - Two rows of 9.72 um are kept empty in the accumulator's gap from the floorplan on, at
       0.19 and 0.64 of the SRAM row's height, and are given back to the spare stage.
     - The gap's rows held no free 8.5 um near the groups' places, so group 41 landed 4.8 um
       off and left a cell 25.7 um from a group.
   * - The SRAMs' early clock buffers take trunk nets of the register tree only, three SRAMs
       to a net at most.
     - The first tree hung all nine SRAMs on one leaf, which put them 63 ps behind the flops
       at SS where they must be about 60 ps ahead.
   * - The Vt swap keeps the trace stages, the ``ifm_ready`` synchronizer and the port buffers
       as built.
     - These paths bind the tile's flat run (review case G1).

In run R26 the SRAMs are clocked 64.1 ps ahead of the register leaves at SS and 37.1 ps at FF
(the flow's clock report). The 48 spare groups hold 835 cells, and every placed cell lies
within 24.6 um of one, against 25.7 um in run R25.

The placed utilization bound of 59.2% belongs to the 1.1 GHz grade. The grade's first
placement (run R25) put 6,953.7 um2 of cells in 41,215 cells beside the SRAMs' 6,320.2 um2.
Grown to the planned 45,000 cells, the bound is
(6,953.7 x 45,000 / 41,215 + 6,320.2) / 23,325.7 = 59.6% of the grade's core. Run R26 placed
57.8% without the spares.

Power grid
~~~~~~~~~~

The workload current was expected to rise by 10 to 20% at 833 ps, and the block's drop of
1.28% would pass its 1.4% share at the lower end of that, so the straps were derived again from
the grade's own current. The grid of the 1.1 GHz grade dropped 1.28% at 59.26 mW (run R10).
Scaled to the grade's 62.95 mW, that is 1.36%, within the 1.4% share, so the straps of section
Power grid stay (``flow/settings.tcl``). Sign-off measured 1.23% (run R26).

The chip's M8 crossings are taken at y = 5.62 um and every 10 um, the straps' common span
centred as ``signoff/power_sources.py`` spreads them, and the supply windows of the block's
abstract follow them.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.4 (run R23)
     - Grade (run R26)
   * - Power on the workload at TT
     - 59.28 mW
     - 62.95 mW
   * - Static IR drop, worst rail
     - 1.28% on ``VSS``
     - 1.227% on ``VDD``, 1.112% on ``VSS``
   * - Straps
     - M5 0.12 um at 5.4 um, M6 0.288 um at 10.8 um, M7 0.544 um at 10.8 um
     - as release 1.4

Timing by path class
~~~~~~~~~~~~~~~~~~~~

The flow reports the worst setup at SS of each path class at every stage: the lane products,
the interpolator loop, the SRAM read, the fitter and each port group. Release 1.0 kept
+35.4 ps at 909 ps, with 45 lane products among the 47 endpoints within 20 ps of it, and the
loop +66.3 ps (run R7). At 833 ps these would have read -41 to -21 ps and -9.7 ps, so the lane
products and the loop were expected to need new logic (review case G2).

The grade's trial netlist was placed and routed before any RTL change, and the flow's timer
read it at SS with the 27 ps uncertainty and the 5% derates (run R24). The lane products kept
+36.8 ps placed and +28.9 ps routed with the hold ECO, and the loop +67.1 and +30.2 ps (run
record "Trial of the 1.2 GHz grade"). No class failed, there or in the later passes, so no RTL
change was made for timing, and the loop stays one add and one select in one cycle with no
exception.

The table gives the grade's own layout by class (``flow/path_classes.tcl``, run R26) beside
the final layout of release 1.4. These are the flow timer's figures, the final ones with
sign-off's parasitics. The port classes are timed against their budget plus the tile's penalty
(section Port budgets of the grade), so a port's slack against the specification is the figure
plus its penalty. Release 1.4 had no penalty.

.. list-table:: Worst setup at SS, ps
   :header-rows: 1

   * - Class
     - Placed
     - After the hold ECO
     - Final
     - Release 1.4, final, 909 ps
   * - Lane products
     - +38.1
     - +26.7
     - +31.5
     - +34.1
   * - Interpolator loop
     - +115.7
     - +29.4
     - +34.7
     - +39.2
   * - SRAM read
     - +76.4
     - +78.5
     - +34.6
     - +48.9
   * - Fitter
     - +71.2
     - +29.2
     - +35.4
     - +36.7
   * - ADC inputs
     - +219.8
     - +105.5
     - +68.7
     - +202.5
   * - Interferometer inputs
     - +105.7
     - +25.7
     - +24.8
     - +132.0
   * - ``ifm_ready``
     - +76.7
     - +57.7
     - +32.4
     - +77.8
   * - ``trace_in``
     - +166.5
     - +37.5
     - +31.7
     - +110.2
   * - ``trace_out``
     - +107.6
     - +85.1
     - +71.9
     - +126.2
   * - Scan inputs
     - +97.4
     - +59.6
     - +41.1
     - +204.5
   * - Scan outputs
     - +89.0
     - +93.4
     - +33.2
     - +140.2

The loop's own report (``make interp-slack``) reads +30.5 ps at SS, +245.5 ps at TT and
+363.1 ps at FF in run R26.

Block sign-off
~~~~~~~~~~~~~~

Run R31 signed the block off as ``fluorite_mpe_1g2`` (SIGNOFF PASS, 29 checks passed), on the
layout of run R30 with the spare tie nets routed again. Run R26's figures stand beside it.

.. list-table:: Block of runs R26 and R31
   :header-rows: 1

   * - Figure
     - Run R26
     - Run R31
     - Target
   * - Setup in ``func``, SS, TT and FF
     - +25.3, +76.5 and +102.9 ps
     - +8.0, +61.5 and +88.5 ps
     - met at 833 ps
   * - Setup in ``shift``, SS
     - +387.7 ps
     - +412.0 ps
     - met at 10 ns
   * - Hold, SS and FF
     - +26.1 and +6.7 ps
     - +24.6 and +10.3 ps
     - met
   * - Power on the workload at TT
     - 62.95 mW
     - 63.55 mW
     - at most 70.0 mW
   * - Static IR drop, ``VDD`` and ``VSS``
     - 1.227% and 1.112%
     - 1.227% and 1.113%
     - at most 1.4% per rail
   * - Fit latency and accumulation rate
     - 7,224 cycles, 1,000 samples per 1,000 cycles
     - the same
     - at most 7,252 cycles, 1,000 samples
   * - Cells
     - 38,666 synthesized, 44,109 placed with 835 spares
     - 39,073 synthesized, 44,638 placed with 840 spares
     - about 45,000, at most 90,000
   * - Outline
     - 222.48 x 111.24 um, 24,748.7 um2, core 218.16 x 106.92 um
     - the same
     - 2:1, sized at 53%, at most 24,749 um2
   * - Utilization
     - 52.65% at start, 57.8% placed without the spares
     - 58.2% placed without the spares
     - at most 59.6% placed
   * - Vt mix
     - SLVT 4.9%, LVT 18.0%, RVT 77.1%
     - SLVT 7.0%, LVT 30.8%, RVT 62.2%
     - SLVT at most 28%
   * - Standard-cell leakage at SS
     - 292.1 uW, 706.6 uW before the Vt swap
     - 481.7 uW, 812.7 uW before the Vt swap
     - at most 686.0 uW (release 1.0), beside 329.5 uW (release 1.4)

The block of run R31 holds the port penalties measured port by port, which cost the
interferometer inputs 8 ps and left more LVT and SLVT cells before the Vt swap, and its swap
counts port budgets from the mean clock arrival after each step (section Vt mix).

The leakage check holds the grade to release 1.0's 686.0 uW at SS. The goal of release 1.1,
half of the leakage before the swap, is not a goal of the grade.

Tile
~~~~

The tile takes four copies of the grade. Its channels, grid and clock trees are built as in
section Four-instance tile on the grade's abstract, its port buffers and hold cells are placed
and timed again at 833 ps, and its port budgets count from the copies' mean register arrival at
each corner. The copy is now 222.48 um wide, a whole number of M5 pitches (4,635 x 0.048 um),
where 1.4's 221.40 um was an odd number of half pitches. Every copy then starts on the tile's
M5 tracks if each channel is a whole number of pitches, so the channel's own sum of 10.032 um
serves without the 0.024 um that release 1.2 added. The M8 straps of the tile run at the
grade's crossings, VDD at y = 5.62 + 20 k um and VSS at 15.62 + 20 k um in the copies.

.. list-table:: Tile of runs R27 and R31
   :header-rows: 1

   * - Figure
     - Run R27
     - Run R31
   * - Die
     - 936.258 x 120.024 um (112,373 um2)
     - the same, at most 112,374 um2
   * - Channels and west margin
     - 10.032 um, copies at x = 10.032 + 232.512 k um
     - the same
   * - Mean register arrival behind a copy's ``core_clk`` pin, SS, TT and FF
     - 221.5, 167.9 and 137.5 ps (the block of run R26)
     - the same in the constraints; sign-off measures 222 and 137 ps at SS and FF
   * - Mean register arrival behind a copy's ``fab_clk`` pin, SS, TT and FF
     - 107.7, 80.9 and 65.3 ps (the block of run R26)
     - the same in the constraints; sign-off measures 108 and 65 ps at SS and FF
   * - Flat setup at 833 ps, SS and FF
     - +23.7 ps (interferometer inputs), +179.9 ps at FF
     - +25.8 ps (interferometer inputs), +177.6 ps at FF
   * - Flat hold, SS and FF
     - +26.1 and +11.0 ps, inside a copy
     - +24.6 and +10.3 ps, inside a copy
   * - Clock spread at the copies' pins, SS
     - ``core_clk`` 5.4 ps, ``fab_clk`` 4.2 ps
     - ``core_clk`` 2.4 ps, ``fab_clk`` 6.7 ps
   * - Own cells
     - 2,839, 1,172 of them hold cells
     - 1,652, 48 of them hold cells
   * - Static IR drop, tile's share
     - 0.288% on VDD and 0.354% on VSS in sign-off, 0.381% from the copies' feed currents
     - 0.314% and 0.298% in sign-off, 0.381% from the copies' feed currents, 1.61% with the
       block's 1.227%
   * - Power of the row on the workload at TT
     - 253.1 mW, four copies at 62.95 mW and the tile's cells 1.35 mW
     - 255.2 mW, four copies at 63.55 mW and the tile's cells 1.0 mW

The tile signed off in runs R26, R27 and R31 (``SIGNOFF PASS``), on the block's passing run.
Run R27 laid it out again with hold repair that takes each corner's own offset behind the
copies' clock pins where that hold binds (run record "Tile hold repair with exact corner
offsets"). From run R30 on, the repair after global routing runs only where a check is under its
margin, because it padded every endpoint that met the margin narrowly (672 hold cells on ports
that no corner's check bound in run R27).

Tile's own cells
~~~~~~~~~~~~~~~~

The tile's own cells are every cell of the tile that is not a copy, with taps, fillers and
decaps counted apart. ``make quad-own-cells`` sorts them by the command that placed them and by
the port whose path holds them.

.. list-table:: Own cells of the tile by kind
   :header-rows: 1

   * - Kind
     - Release 1.4 (run R12's tile)
     - Run R27
     - Run R31
   * - Port buffers
     - 1,408
     - 1,408
     - 1,408
   * - Clock tree buffers
     - 20
     - 20
     - 20
   * - Hold cells
     - 281
     - 1,172
     - 48
   * - Reset tree buffers
     - 38
     - 37
     - 38
   * - Scan enable tree buffers
     - 16
     - 16
     - 19
   * - Other repair buffers
     - 40
     - 186
     - 119
   * - Own cells
     - 1,803
     - 2,839
     - 1,652

``make quad-hold-by-port`` times hold at every tile port in sessions of one corner, before the
flow's first hold repair, after placement and on the routed layout. At 833 ps the copies' fast
models ask more hold at their core-clock inputs than release 1.4's, and in run R31 only two
classes needed hold cells: ``trace_in`` had +6.8 ps at FF before repair against the fast
corner's 15 ps margin (37 cells, from the repair in the fast corner's own session), and
``scan_en`` was 12.3 ps short at FF on its buffered tree (3 cells). Five cells sit between the
copies and three on ``trace_out``, where the repair after global routing ran for hold between
the copies. No corner's check bound at SS on any port. The other repair buffers stand on the
ADC and interferometer inputs and the scan ports, from design repair after global routing.

Release 2.1: leakage recovery with room for change
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 2.1 recovers the standard-cell leakage that the closure of release 2.0 cost, and keeps
room in the layout for a change in metal. RTL 2.0, the floorplan, both outlines, the pins and
the limits stay as released, and every target of 2.0 is kept at both levels.

.. list-table::
   :header-rows: 1

   * - Target of 2.1
     - Figure
   * - Standard-cell leakage at SS
     - at most release 1.4's 329.5 uW, by the project's leakage report on the final layout,
       spares in
   * - Port penalties
     - on the tile built on the final block, each class's constraint at least its measured
       penalty and at most 10 ps above it
   * - Room for change
     - no net in the reserve's scope fails the ECO procedure's tap rating; the trial's change
       and a second test change in another unit metal-only, laid out and signed off

Causes
^^^^^^

Run R33 swapped copies of routed layouts under one set of constraints and rules and shared the
rise from 292.1 uW (run R26) to 481.7 uW (run R31) out by cause. The constraints cost nothing
on the swap itself and the take-back of mean-arrival moves 1.2 uW. The layout before the swap
carried 190.8 uW of it. Of that, 49.1 uW stood in cells that the swap keeps as built: R31 held
``trace_out`` at 200 ps against the 95.1 ps that the tile takes, and repair left 273 of the 348
output buffers and 374 trace-stage cells in SLVT. Most of the rest, 117.4 uW, stood in
flip-flops that the swap took back for hold. The hold ECO pads every endpoint under 12 ps at FF
that has 100 ps of setup to spare. On R31's layout nothing stayed under that, so the worst hold
at FF was 12.0 ps with thousands of links just above it, where the swap may take no loss, and
it took back 15,941 swaps for hold, mostly registers whose hold time or clock load moves those
links. The setup reserve cost 23.9 uW on R31's layout.

The fixes go at the causes. The tile's port paths are made fast, so that the block's
constraints can follow the tile closely, and the Vt swap comes before the hold ECO.

Stage order
^^^^^^^^^^^

From release 2.1 the Vt swap runs on the routed layout (``5_route``) and the hold ECO on the
swapped one, so that the swap spends the hold room of the routed layout and the ECO restores
its 12 ps afterwards. The swap holds hold only where the ECO cannot restore it: an endpoint
that keeps at least the ECO's 100 ps of setup and the swap's 31 ps guard on top may lose hold
down to zero, and every other endpoint keeps the rules of section Vt mix. A hold miss above the
ECO's target at the end of the swap is left to the ECO. The swap also keeps every output port's
driver as built, since repair can leave a buffer other than the port buffer there (run R34:
``ifm_ready`` lost 30 ps to such a swap). The swap changes no wire, so the ECO
reads the routed extraction, and it fills the gaps around RVT cells with RVT fill. The spare
stage follows the ECO, and the guard-band and leakage reports take the routed layout as the
start.

Setup reserve
^^^^^^^^^^^^^

The metal-only ECO procedure taps nets of the base layout with spare cells, and its plan stops
where a tap leaves less than the 30 ps guard band. The reserve keeps that room on the nets where
a change in the field is likely: every net that is driven inside a control unit and whose loads
all lie inside control units (``u_cmd``, the packet FIFOs' pointers and flags, ``u_res``, the
front end's pulse state and the fit sequencer's control). Such a net keeps, at SS, the guard
band after the procedure's own rating of a tap of two spare inputs at the spares' full reach of
25 um (13.4 fF): the driver's drive resistance from Liberty times the added load, plus the next
stage's cost of the slower edge, against the setup slack at the driver pin
(``Side.estimate`` of the procedure's cut, which ``flow/reserve.py`` imports).

.. list-table:: Cells of the control units
   :header-rows: 1

   * - Unit
     - Control
     - Left out
   * - ``u_cmd``, ``u_res``
     - every cell
     -
   * - ``u_cmd_fifo``, ``u_res_fifo``
     - pointers, synchronizers, flags
     - the words (``g_word[*].value``, ``out_data``)
   * - ``u_frontend``
     - the pulse state (``sample_valid``, ``sample_event_en``, ``sample_spike_reject``,
       ``sample_above_hi``, ``sample_below_lo``, ``in_pulse``, ``pulse_held``, ``event_valid``)
     - the sample path
   * - ``u_fitseq``
     - the sequencer's registers
     - the scaling stages (``shift``, ``round_bit``, ``word2``, ``rounded3``, ``lane_p``,
       ``total``) and ``lane_tap``

In the four partly-control units a logic cell is control only when none of its inputs traces
back to the unit's data registers or to an SRAM output. A buffer that the flow inserted takes
the unit of the cells that drive it. Clock nets, output ports and scan pins are not counted.
The SRAM outputs, the reset synchronizers' stages and their block terms (``core_block`` among
them) and the fit sequencer's scaling stages are not tappable: no swap can lift them, so the
procedure's cut walks past them to registers.

``make reserve-table`` rates every net in scope on the routed layout for each flavour of its
driver, with the loads at their present flavour and at RVT, and keeps the larger cost. The Vt
swap holds each driver pin to 31 ps plus the cost for the driver's present master, mends a net
short of it like a setup miss on its worst path, and rates the reserve again with the
procedure's code on the swapped layout before it ends, taking back the driver or the slowest
swapped stage of a net still short. Before the first swap it repairs the nets short of their
rating by moving the cells of their worst path to a faster flavour, slowest stage first, away
from pins with under 15 ps of hold. A net that no such move lifts leaves the reserve and is
listed as not tappable in the swap's report. ``make reserve`` rates every net in scope on the
final layout with its own timing session and fails on any under the guard band.

Port penalties of 2.1
^^^^^^^^^^^^^^^^^^^^^

A penalty is what the tile adds between its pin and the copy's pin: its buffers, its channel
wire and the offset of the copy's clock arrival. Each is charged to all four copies, since the
block's constraints hold the port at its budget plus the penalty. The tile's flow had repaired
its port paths only to the tile's own budgets, and repair had shrunk the port buffers to small
RVT cells and added weak RVT slew buffers (``ifm1_position[34]``: 32, 49 and 54 ps). From 2.1
its setup repair aims 150 ps past the tile's budgets and sizes with LVT cells alone; hold repair
may still pad with RVT. On run R31's block this took the interferometer inputs from 167.4 to
92.3 ps and the ADC inputs from 152.9 to 81.9 ps, with 1,500 own cells and the tile's own
leakage at 20.7 uW (6.5 uW before).

Each class of the block's constraints is then held at its worst measured penalty over every
port of every copy plus 10 ps, in whole picoseconds. A round is accepted only on the tile built
on the final block after the swap, with every class's measured penalty at most its constraint
and at most 10 ps below it. After three rounds each class takes its highest reading plus 10 ps.
The tile's flat run at SS, with every port at the specification's budget, stays the check that
binds.

.. list-table:: Rounds of the port penalties, setup at SS, ps (constraint / measured on the tile
   built on that round's final block)
   :header-rows: 1

   * - Round
     - ADC
     - Interferometer
     - ``ifm_ready``
     - ``trace_in``
     - ``trace_out``
     - Scan in
     - Scan out
     - Accepted
   * - Release 2.0 (run R31)
     - 161 / 152.9
     - 172 / 167.4
     - 82 / 57.9
     - 160 / 102.2
     - 200 / 95.1
     - 154 / 91.9
     - 175 / 131.0
     - (no rule)
   * - 1: R31's readings plus 10
     - 163 / --
     - 178 / --
     - 68 / --
     - 113 / --
     - 106 / --
     - 102 / --
     - 141 / --
     - no: not laid out to the tile
   * - 2: the tile of 2.1's flow on R31's block plus 10
     - 92 / (99.3)
     - 103 / (70.5)
     - 64 / (63.3)
     - 64 / (54.0)
     - 77 / (27.5)
     - 88 / (87.8)
     - 104 / (84.9)
     - no
   * - 3: round 2's readings plus 10
     - 110 / 105.4
     - 81 / 71.4
     - 74 / 50.4
     - 64 / 72.3
     - 38 / 66.8
     - 98 / 92.7
     - 95 / 75.7
     - no: ``trace_in`` and ``trace_out`` over, ``ifm_ready`` and scan out more than 10 ps under

Round 1's block closed no window on its interferometer inputs between setup at SS and hold at
FF at 178 ps, and its swap ended on 73 of them under their start slack (run R33), so the tile's
port paths were made fast instead. On round 2's block the tile's repair first gave up on its
150 ps margin and sized 1,410 cells down (ADC 152.5, interferometer 166.2 ps, flat setup 25.4 ps
short); without downsizing it read the figures above in brackets. Those readings, and a first
reading of round 3, were taken with the extraction of release 2.0's tile: the flat run reads
the tile's sign-off parasitics, and the tile's sign-off had not yet run on the new tile, so
they are estimates. Round 3's figures come after its tile's own sign-off. The penalties depend
on the block, since the tile's repair and its hold padding follow the copies' timing models:
``trace_out`` is held at 38 ps in round 3 and takes 66.8 ps. Three rounds have run, so the
rule's last step holds each class at its highest reading plus 10 ps; with round 3's as the one
reading on the layout's own extraction, that is ADC 116, interferometer 82, ``ifm_ready`` 61,
``trace_in`` 83, ``trace_out`` 77, scan in 103 and scan out 86 ps. That layout has not been
made yet.

Arrival offsets of the copies
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

The tile's constraints count each port's budget from the copies' mean register arrival, which
lies behind each copy's clock pin by the copy's own insertion. Sign-off cannot measure that at
the tile, since every register lies inside a copy and it leaves macros out of the mean, so it
takes each delay as written and holds it to the port bounds of the tile's configuration. ``make
quad-arrival`` measures the offsets on the block's final netlist and sign-off's extraction, one
corner a session, with sign-off's own helper for the mean (registers only, SRAMs and clock
gates left out) and each clock pin driven by a 20 ps edge, about what the tile's leaf buffers
deliver. It writes ``constraints/quad/fluorite_mpe_quad_arrival.sdc``, which the tile's
constraints read and which is committed, so that CI needs no routed block. The own check
``quad-arrival-check`` writes it again from the final layout in ``make signoff`` and fails on
any difference; it fails on a copy of the block with the root clock buffer resized. The port
bounds of the tile's configuration follow the file: each minimum is the SS offset rounded up,
and each maximum the budget plus the FF offset (inputs) or less the SS offset (outputs), rounded
down.

Release 2.0 kept run R26's offsets, 107.7 ps on ``fab_clk`` at SS, and a script that drove the
pins ideally gave 85.0 ps on run R31's block. The 108 ps was never measured on R31's block: it
is R26's figure, which the configuration's bounds had been typed from. The only method that
gives about 108 ps there is the block's own sign-off session, whose BUFx4 port driver takes
about 22 ps to drive the ``fab_clk`` pin's 11.3 fF (three clock buffers on 7 fF of wire); at
the tile a leaf buffer drives the pin, and the copy's model already carries that load. The
flat run reads 84.5 ps behind the pins.

Releases of the 1.1 GHz grade
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The lock now holds the grade's limits, the four extended cases and their generator, so a
commit of the 1.1 GHz grade no longer passes the lock check as it stands (review case G5). Its
sign-off records stand, and its layouts are held by their digests. Release 1.4 builds from
3189ebd, 1.3 from e7db21d and 1.2 from 40ab1d8. A later change of that grade is made on its
release commit after taking the current lock in. Its ECO build already writes the four
extended cases byte for byte, so its case patch then leaves the generator alone. In the session
of the grade's release run the three commits were rebuilt from clean clones, each giving its
recorded block and tile DEFs byte for byte (record of run R32).
