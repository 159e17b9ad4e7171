First layout and sign-off of the tile
=====================================

Run R11 took the tile from its first floorplan to a whole sign-off, over several layouts of one
afternoon on commits 93977da to dc71854 with the working tree. Each layout took under a
minute from the netlist to GDS, so every change below was judged on a routed tile and its
sign-off report.

What failed, and the fixes
--------------------------

- **Router access to the copies' north pins.** Detailed routing stopped with DRT-0073 on 540
  pins of the copies: ``u_mpe1`` and ``u_mpe3`` stood 24 nm off the M5 track grid, because the
  copies are an odd multiple of half the M5 pitch wide. The channels between copies became an
  odd multiple of 0.024 um and the west margin 24 nm narrower than them, which puts every
  copy on the grid.
- **Names.** The first clock trees named a buffer and its output net alike, so Yosys refused
  the sign-off netlist and 14 clock nets had no parasitics. The buffers now end in ``_buffer``.
- **Minimum period of the shift model.** Timing the func mode with the copies' shift models
  failed ``min_period/func/SS`` by 0.3 ps: the shift model's minimum period is 909.3 ps, the
  func model's 878.4 ps. Sign-off now times both modes with the func models, which agree with
  the shift models on every shared arc within 0.43 ps, and the flow and the flat run time the
  shift mode with the shift models.
- **Port budgets and crossings.** ``sdc`` failed on every port, because the tile's limits give
  no port budget and sign-off counts from the clock port. The tile's configuration now states
  each budget as the constraints apply it, moved by the copies' mean register arrival (review
  case T1), with each bound at the corner that leaves it loosest. ``crossings`` refused the
  reset scheme on the copies' reset pins, which are no flip-flops; they are listed with the
  scheme ``other``, since the block's own sign-off holds the synchronizers.
- **V6 spacing.** ``drc`` found 7,238 markers of ``V6.S.1-2-3`` in the stacked vias from the rails
  of the margins to M7. The stacks now take the cut pitch that the block's grid uses.
- **Mutants.** The tile's first bench caught 25 of 30 mutants. Rotating the released cases over
  the four copies and a tile case for the corners that they leave caught 29 of 30 and 20 of 20
  in control logic. The survivor holds bank B's fourth SRAM enabled while it is idle in one
  copy, which no output shows.
- **Static drop.** ``ir`` read 2.24% on VDD at the middle of every copy::

     fail drop/VDD: 2.2436 % (at most 0.6), 15.7 mV at u_mpe0 (118.2, 57.654)

  The check draws each copy's whole current at one node joined to its supply pins at their
  middle height, 55.35 um up the copy, which lies on a VSS strap of the chip grid and 10 um
  from the nearest VDD strap. The VDD figure so added 10 um of the copy's own M7 straps, which
  the block's drop run already counts. The block's abstract now gives each supply pin as the
  windows of its straps where the chip grid's M8 straps cross them, the points where the
  block's own drop check fed it, and the check reads 0.28% on either rail. ``make quad-drop``
  draws the copies' measured feed currents at those points and reads 0.34% (review case T2).
  With the M7 straps of the north margin every 19.3 um, VSS then read 0.62% at the core
  clock's root buffers, whose current reaches M7 through 0.018 um rails; every 4.8 um it reads
  0.26% at the tile's own cells.
- **Flat timing.** The first flat run failed hold on ``scan_en`` by 2.4 ps at FF in the shift
  mode, read against a register in one copy without the credit for the 22 ps of tree that the
  models give. The shift-mode hold repair keeps 35 ps instead of 10. Setup on ``ifmK_ready``
  read between -1.7 and +4.3 ps flat against +49 ps by the models, because three copies' budgets
  count from a register in the fourth, and the tile's path had two buffers. Each ``ifmK_ready``
  is now driven by one ``BUFx12f`` at the copy's pin. The flat sessions also timed a full adder
  of the interpolator 15 ps slower than the block's own session, by taking its inputs as
  switching together in the hierarchical link; they now time by tables alone, as sign-off does.
- **Clock spread.** The first trees, with a two-sink net at each branch, reached the four
  ``core_clk`` pins 16.7 ps apart at SS; with one wire per buffer, 4.3 ps, but ``fab_clk`` then
  spread 18.6 ps, its west root wire carrying 33.4 fF against 26.2 fF on the east for the same
  length on M6, from its neighbours. Twice the spacing on the clock wires brought both to
  3 ps.

.. list-table::
   :header-rows: 1

   * - Figure
     - First layout
     - End of R11
   * - Channel between copies
     - 10.824 um (chosen)
     - 10.056 um (derived)
   * - Tile drop, sign-off, VDD and VSS
     - 2.24%, 0.62%
     - 0.28%, 0.28%
   * - ``core_clk`` spread at SS
     - 16.7 ps
     - 2.5 ps
   * - ``fab_clk`` spread at SS
     - 18.6 ps
     - 1.0 ps
   * - Flat setup at SS, worst of the row
     - -1.7 ps
     - +15.1 ps
   * - Mutants caught
     - 25 of 30
     - 29 of 30, 20 of 20

Run R12 is the sign-off of the layout that these fixes gave.
