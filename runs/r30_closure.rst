Closure of the grade: guard band, port penalties and the tile's hold cells
=========================================================================

Run R30 laid out both levels of the grade again from the floorplan on, on commits c2a172f to
b96f3a8, and ran ``make signoff`` on them. The block's constraints held the port penalties
measured port by port on run R27, the Vt swap counted port budgets from the mean clock arrival
of the routed tree, and the tile's hold repair after global routing ran only where a check was
under its margin. Both sign-off runs failed on their records alone (the block's setup moved by
more than the record's tolerance, and the tile's ``levels`` check took the block's failed run),
and the tile's drop check, which reads the block's passing run, did not run. Every other check
and every own check passed.

Guard band
----------

Run R26's guard-band report found 61 interferometer inputs 2.2 ps under their slack before the
Vt swap::

   guard-band: FAIL, ... 61 func endpoints under +30 ps at SS and worse than the start:
   u_interp.word_position[40]$_DFF_P_/D +23.5 ps (start +25.7 ps), ...

Every port budget counts from the clock arrival of the register nearest the mean arrival. The
report and the swap both read the constraints before the parasitics, so that register was
found on the bare netlist, and a different one on the start and on the final layout. On R26's
layouts the start's was 2.4 ps later than the final's on the routed tree, the whole miss. Read
after the parasitics, as sign-off reads them, both sessions find the register nearest the
routed mean (``u_res_fifo.g_word[5].value[32]`` on R26's start layout, the one sign-off's own
session chose).

The fix has three parts. The report reads the extraction first. The swap gives each of its
four scenes its own copy of its mode's constraints, finds the register nearest the mean at SS
again after every step, and mends the ports that a move costs like any other miss, by taking
back the swaps of the capture register and of the registers on its clock net. At FF the swap
keeps the register found before it and every register on that register's leaf net as built.
FF judges hold alone, and without that the move of the fast corner's mean left 124 port paths
0.1 ps under the swap's own hold bounds after its first step, with no swap to take back.

.. list-table:: Guard-band report, ps
   :header-rows: 1

   * - Figure
     - Run R26
     - Run R30
   * - Setup in ``func`` at SS, start and final
     - +25.7, +23.5
     - +6.8, +7.4
   * - Endpoints under +30 ps that lost slack
     - 61
     - 0
   * - Hold at FF, start and final
     - +10.0, +10.0
     - +12.0, +12.0
   * - Standard-cell leakage at SS, start and final
     - 706.6, 292.1 uW
     - 812.7, 481.7 uW
   * - Vt swap
     - 7 min
     - 17 min

The leakage rose for two reasons. The tighter port penalties left more LVT and SLVT cells in the
routed layout (812.7 uW before the swap, against 706.6), and the swap now takes back what the
move of the mean costs the interferometer inputs, which sit 7 to 9 ps above their budgets. The
grade's bound is release 1.0's 686.0 uW, and 481.7 uW is 70% of it.

Port penalties
--------------

``make port-penalty`` now sets every tile port of every copy beside the block's slack at the
same pin. On run R27 it measured more than the constraints held on four classes, and the block's
constraints were raised to the measured figure and about 3 ps::

   port-penalty: FAIL, adc_in 158.3 ps at adc3_data[6] (u_mpe3) over the constrained 150 ps;
   ifm_in 169.4 ps at ifm3_position[35] (u_mpe3) over the constrained 164 ps; trace_out 196.9 ps
   at trace_out[66] (u_mpe3) over the constrained 127 ps; scan_out 171.5 ps ... over 154 ps

R30's first reading took the block's figures from sign-off's report and the tile's from the flat
run, and found ``ifm_ready`` 1.1 ps over. The two timers differ at outputs: the flat run's timer
counts an output delay's reference register at its early arrival, sign-off's at its late one.
A session of the flat run's timer on sign-off's netlist and extraction, with sign-off's reference
registers, reads every input within 0.2 ps of sign-off and every output 7 to 29 ps lower
(``ifm_ready`` 36.0 against 64.7 ps). The block's figures now come from that session, so both
sides of each penalty come from one timer::

   port-penalty: pass, measured/constrained penalty at SS by class (ps) adc_in 151.7/161,
   ifm_in 166.2/172, ifm_ready 54.4/82, trace_in 101.0/160, trace_out 103.8/200, scan_in 90.7/154,
   scan_in_fab 59.1, scan_out 128.0/175, scan_out_fab 71.4, packet_in 56.6, packet_out 69.2

The trace outputs took 196.9 ps in run R27 and 103.8 ps here. R27's tile had padded every
``trace_out`` path with hold cells at routing (below), which cost their setup.

Tile's own cells
----------------

``make quad-own-cells`` sorts the tile's own cells by kind, and ``make quad-hold-by-port`` times
hold at every port in sessions of one corner, before and after each hold repair. On run R27 the
tile had 2,839 own cells, 1,036 more than release 1.4's 1,803, of which 891 were hold cells. Of
its 1,172 hold cells, 672 came from the repair after global routing on ports that already met
both corners' margins: that repair pads endpoints that meet the margin narrowly, as the router's
own allowance for coupling::

   [INFO RSZ-9495] 344 endpoints meet hold too narrowly for coupling and variation. They are
   padded ...

That repair now runs only where a check is under its margin. In run R30 it still ran, for
hold between the copies, and left 3 cells on ``trace_out``.

.. list-table:: Own cells of the tile
   :header-rows: 1

   * - Kind
     - Release 1.4 (run R12's tile)
     - Run R27
     - Run R30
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

In run R30 the hold cells stand on ``trace_in`` (37, placed by the fast corner's own repair,
where hold before repair was +6.8 ps at FF against its 15 ps margin), ``scan_en`` (3, whose
unbuffered tree was 12.3 ps short at FF), between the copies (5) and on ``trace_out`` (3, from
the repair after global routing). No corner's check bound at SS on any port.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Run R26/R27
     - Run R30
   * - Block setup at SS, ``func``
     - +25.3 ps
     - +8.0 ps (``ifm_position[40]``)
   * - Block hold at SS and FF
     - +26.1, +6.7 ps
     - +24.6, +10.3 ps
   * - Block power on the workload at TT
     - 62.95 mW
     - 63.55 mW
   * - Block drop, ``VDD``
     - 1.227%
     - 1.227%
   * - Vt mix
     - SLVT 4.9%, LVT 18.0%, RVT 77.1%
     - SLVT 7.0%, LVT 30.8%, RVT 62.2%
   * - Placed utilization without spares
     - 57.8%
     - 58.2%
   * - Tile setup at SS, models and flat
     - +42.1, +23.7 ps
     - +39.1, +27.0 ps
   * - Tile flat hold at SS and FF
     - +26.1, +11.0 ps
     - +24.6, +10.3 ps
   * - Tile power
     - 253.1 mW
     - 255.2 mW
   * - Tile drop, ``VDD``
     - 0.288%
     - 0.314%

Final DEFs: block e749f8ee..., tile 86df6676....

Not run or unmet
----------------

Both sign-off runs need ``--record`` after the block's setup moved, and the tile's drop check
waits for the block's passing run. The whole-die check of V0 and M1 rules found the marker of
run R25 in the block of run R26 as well, on a spare group's tie net; the flow was mended after
this run, so R30's layouts may carry it (run R31).
