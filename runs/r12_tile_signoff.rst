Sign-off of the tile
====================

Run R12 signs off the tile's layout that the fixes of run R11 gave, on commit cce73e3 in the
working checkout: the flow rebuilt the tile from its netlist to the merged GDS in under a
minute, then ``signoff run signoff/fluorite_mpe_quad.toml --record`` took 18 minutes and wrote
the tile's rows into ``runs/signoff.csv``, and ``make quad-own-checks`` ran the tile's own
checks on its output. The block's passing run R10 on the same GDS and RTL stood beside it::

   PASS  levels       1 of 1 items passed, 0 s
   PASS  ir           2 of 2 items passed, 253 s
   PASS  drc          3 of 3 items passed
   SIGNOFF PASS fluorite_mpe_quad: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   quad-flat: pass, flat worst setup SS +12.8 ps, setup FF +210.0 ps, hold SS +24.8 ps, hold FF +11.6 ps, over 8 sessions
   quad-clock-spread: pass, spread core_clk SS 4.3 ps, fab_clk SS 6.7 ps, core_clk FF 3.4 ps, fab_clk FF 5.7 ps, at most 10 ps
   quad-drop: pass, worst 0.322% (limit 0.6%), with the block's 1.279% 1.601% (limit 2.0%)

.. image:: ../doc/figures/quad.png
   :width: 700

.. image:: ../doc/figures/quad_channel.png
   :width: 350

The second picture shows the channel between ``u_mpe1`` and ``u_mpe2`` and the north margin
above it: the ADC and interferometer port buffers of ``u_mpe2`` stand in the channel above the
trace band, where its rows are, and the band itself has no rows between copies.

Channels against the derivation
-------------------------------

.. list-table::
   :header-rows: 1

   * - Item
     - Derived ("Fluorite-MPE plan", section Four-instance tile)
     - Built
   * - Channel between copies
     - 10.032 um of tracks, an odd multiple of 0.024 um
     - 10.056 um, copies 231.456 um apart
   * - West margin
     - as a channel, on the 0.048 um grid
     - 10.032 um
   * - North margin
     - 6.09 um
     - 6.48 um on the row grid, rows 1.08 um above the copies
   * - East margin
     - 6.16 um
     - 6.21 um, 265 ``trace_out`` buffers in the band
   * - South margin
     - 2.304 um
     - 2.304 um
   * - Rows used
     -
     - 4.6% with taps, 3.3% without: 1,803 cells of 143.4 um2 in 4,366 um2 of rows

Global routing had no overflow and detailed routing ended with no violation. The wires of the
tile are 42,658 um, most on M6 (13.0 mm, the trace bus and the trunks) and M5 (8.6 mm, the
wires down the channels).

Timing, by the models and flat
------------------------------

Sign-off timed the tile by the copies' func models at SS, TT and FF: setup +63.3 ps at SS and
hold +29.8 ps at FF in the func mode, +233.3 ps of setup in the shift mode. The flat run read
every copy's netlist and extracted wires under its instance with the tile's own, at SS and FF in
both modes. Its worst paths of the func mode at SS, against the same paths by the models::

   figure        setup flat  setup model  hold flat  hold model
   row                +12.8        +63.2      +24.8       +83.4
   ifm2_ready         +12.8        +63.4     +163.8      +206.2
   scan2_out          +22.5        +69.9     +144.2      +187.6
   trace_in           +51.3        +73.6     +134.9      +158.9
   trace_out          +52.6        +96.5     +150.9      +197.6
   trace12           +232.7       +219.4     +226.8      +233.2

The budgets of the flat run count from ``u_mpe0/u_res_fifo.g_word[14].value[49]`` on the core
clock, the register nearest the row's mean arrival, so the outputs of the other copies carry
the derates of the clock paths that they do not share with it; that is where flat and model
differ. Between copies the flat run reads the trace paths 13 ps better than the models. Hold
inside a copy at FF reads +11.6 ps flat, as in the block's own sign-off.

.. list-table::
   :header-rows: 1

   * - Figure
     - R12
   * - Tile's cells
     - 1,803: 1,408 port buffers, 20 clock buffers, 280 hold cells, 95 other buffers
   * - Clock spread at the copies' pins, SS
     - ``core_clk`` 4.3 ps, ``fab_clk`` 6.7 ps
   * - Clock arrival at the copies' pins, SS, latest
     - ``core_clk`` 210.0 ps, ``fab_clk`` 191.6 ps
   * - Static drop, sign-off
     - 0.30% on either rail (2.12 mV on VDD)
   * - Static drop, copies' measured currents
     - 0.32% on VDD, 0.30% on VSS
   * - Power on the workload at TT
     - 238.0 mW (the copies 237.04 mW, the tile's cells 0.97 mW)
   * - DRC
     - no violation on 226 of the die's 1,128 windows (131,276 markers in rules that stock
       blocks break too)
   * - Mutants of the tile's testbench
     - 29 of 30, 20 of 20 in control logic

Not checked here: dynamic drop, crosstalk, and the four copies shifting at once in one
simulation (``make quad-scan-shift`` runs each copy's chains with the others stubbed).
