Second pass of the 1.2 GHz grade and RTL freeze
================================================

Run R26 rebuilt both levels of the grade from synthesis to GDS on commit 798c3dc and signed
each off whole with ``--record``. It carries the changes that run R25 called for: the block's
port penalties from the grade's own tile flat run, the trace stages 26 um from their pins, room
kept for the spare groups of the accumulator's gap, and the supply windows and the tile's
offsets of the grade's block. RTL 2.0 (commit 3685afc) is unchanged, and its freeze is
declared on this run.

Vt swap
-------

The swap stopped twice before it finished. First 0.04 ps under its hold bound on
``u_interp.word_position[32]`` at FF, which no swap of the step in hand explained, and then
0.01 ps under it on ``u_trace.stage_one[76]``::

   left: func_FF u_interp.word_position[32]$_DFF_P_/D 12.61 ps, 12.65 required
   left: shift_FF u_trace.stage_one[76]$_DFF_P_/D 8.48 ps, 8.49 required

Incremental timing moves untouched paths by a few hundredths of a picosecond, so the swap now
holds each hold bound to within 0.05 ps, and takes back earlier swaps on the capture register,
the launch clock net and the side loads of a miss that the step in hand does not explain. The
third try finished with leakage at SS down from 706.6 to 290.8 uW.

Sign-off
--------

The block::

   PASS  slack        36 of 36 items passed
   PASS  clocks       16 of 16 items passed
   PASS  ir           2 of 2 items passed
   PASS  goals        4 of 4 items passed
   figures: bench_fit_cycles=7224 bench_samples_per_kcycle=1000 synth_cells=38666 die_area_um2=24749 ...
            power_mw=62.946 period_ns=0.833 setup_slack_ns=0.025261 hold_slack_ns=0.006697 ... max_delays_ns=0.833
   SIGNOFF PASS fluorite_mpe_1g2: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The tile, which took the block's passing run::

   PASS  slack        36 of 36 items passed
   PASS  ir           2 of 2 items passed
   PASS  drc          3 of 3 items passed
   PASS  levels       1 of 1 items passed
   figures: bench_fit_cycles=7224 bench_samples_per_kcycle=1000 bench_trace_latency_cycles=8 ...
            power_mw=253.34 period_ns=0.833 setup_slack_ns=0.020593 hold_slack_ns=0.026691 ... max_delays_ns=0.833
   SIGNOFF PASS fluorite_mpe_quad_1g2: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The tile's drop was 0.300% on VDD and 0.338% on VSS, and its reset nets kept +309.4 ps against
their 833 ps bound at SS (``u_mpe0/core_rst_n``).

Worst setup at SS by path class
-------------------------------

From ``flow/path_classes.tcl``. The port classes are read against each budget plus its penalty
in the constraints, so a port's slack against the specification is the figure plus the
penalty. Release 1.4 had no penalties.

.. list-table::
   :header-rows: 1

   * - Class
     - Placed
     - After the hold ECO
     - Final, sign-off's parasitics
     - Release 1.4, 909 ps
     - Penalty
   * - Lane products
     - +38.1
     - +26.7
     - +31.5
     - +34.1
     -
   * - Interpolator loop
     - +115.7
     - +29.4
     - +34.7
     - +39.2
     -
   * - SRAM read
     - +76.4
     - +78.5
     - +34.6
     - +48.9
     -
   * - Fitter
     - +71.2
     - +29.2
     - +35.4
     - +36.7
     -
   * - ADC inputs
     - +219.8
     - +105.5
     - +68.7
     - +202.5
     - 150
   * - Interferometer inputs
     - +105.7
     - +25.7
     - +24.8
     - +132.0
     - 164
   * - ``ifm_ready``
     - +76.7
     - +57.7
     - +32.4
     - +77.8
     - 79
   * - ``trace_in``
     - +166.5
     - +37.5
     - +31.7
     - +110.2
     - 160
   * - ``trace_out``
     - +107.6
     - +85.1
     - +71.9
     - +126.2
     - 127
   * - Scan inputs
     - +97.4
     - +59.6
     - +41.1
     - +204.5
     - 154
   * - Scan outputs
     - +89.0
     - +93.4
     - +33.2
     - +140.2
     - 154

Own checks
----------

Every own check of both levels passed but one of the block's::

   guard-band: FAIL, func SS setup +23.5 ps (1467 within 50 ps), ... 61 func endpoints under +30 ps
   at SS and worse than the start: u_interp.word_valid$_DFF_P_/D +23.5 ps (start +25.7 ps), ...

All 61 are interferometer inputs, each 2.2 ps worse than on the layout before the Vt swap. The
swap keeps every endpoint under its guard at its start slack in its own session, where the
input budgets count from the mean register arrival that the constraints found before any
swap. The swap moves that mean: flops swapped to RVT load the clock leaves differently, and a
session that reads the constraints again on the swapped layout counts from a mean 2.2 ps later.
The inputs still meet their budgets plus their penalties at +23.5 ps, and the tile's flat run
holds them at +5.2 ps. The check stays a miss until the swap reads the mean again.

The tile's own checks all passed::

   quad-flat: pass, flat worst setup SS +5.2 ps, setup FF +173.5 ps, hold SS +26.1 ps, hold FF +11.0 ps, over 8 sessions
   quad-clock-spread: pass, spread core_clk SS 3.3 ps, fab_clk SS 1.6 ps, core_clk FF 2.4 ps, fab_clk FF 1.6 ps, at most 10 ps
   quad-scan-shift: pass, 64 chains and 41296 flops of u_mpe0 to u_mpe3 shifted from the tile ports and read in place, lengths 533 to 653, each chain on its own clock
   quad-drop: pass, worst 0.381% (limit 0.6%), with the block's 1.227% 1.608% (limit 2.0%)

The flat run moved the interferometer inputs from -1.0 ps (run R25) to +5.2 ps and
``trace_in`` from +14.4 to +19.4 ps, much less than the block gave them. ``make port-penalty``
shows why: the tile's own hold padding grew with every picosecond that the block saved, and the
penalties measured again on this run are 188 ps on the interferometer inputs, 184 ps on
``trace_in`` and 184 ps on ``trace_out``.

What is left
------------

- The tile's flat run keeps +5.2 ps on the interferometer inputs at SS. Each time the block
  sped up its input paths, the tile padded its inputs more, because its flow times both corners
  in one session and gives the slow corner the fast corner's offset for minimum delays. Run
  R27 mends that.
- The guard-band miss above.
