Tile: sign-off with the shift models
====================================

Until release 1.2 the tile's sign-off timed both of its modes with the copies' func models,
which hold ``scan_en`` by case analysis and so leave it untimed in the shift mode. The shift
models carry every port arc of the func models within 0.43 ps and the setup and hold arcs of
``scan_en`` besides, so run R16 gives the tile's sign-off the shift models for both modes
(``[[macro]] lib``), and ``scan_en`` is timed at the tile's port.

First run
---------

The first tile run on the shift models (on the block of run R15) failed one item::

   FAIL  slack        35 of 36 items passed, 19 s
           fail min_period/func/SS: -0.000304 ns (at least 0), u_mpe0/core_clk; 4 of 4 endpoints miss, by 0.001216 ns in all

The models agree on every arc, but not on the least period of the clock pins, which the views
check did not compare::

   fluorite_mpe_ss.lib        core_clk minimum_period 878.43213
   fluorite_mpe_shift_ss.lib  core_clk minimum_period 909.30371

The shift model is written with ``scan_en`` free, and its session then times every functional
path with the scan enable in either state. On the interpolator's adder the full adders of the
carry chain (``u_interp._0653_``, ``_0656_``, ``_0662_``) came out 15.4, 9.2 and 7.6 ps slower
than with ``scan_en`` held low, and the worst register-to-register path at 909 ps went from
+32.2 ps to -0.3 ps. The shift mode captures nothing on those paths and runs at 10 ns, while the
functional mode holds ``scan_en`` low, where the func model's least period is the right one.

Fix
---

``flow/shift_min_period.py`` gives each shift model the least periods of the func model of the
same corner, after the models are written (block views and the early views of CI), and the
views check now holds the two equal besides every shared arc. No arc changes. The tile's views
check fails as it should on a copy whose block shift model has the least period of ``core_clk``
1 ps later (``make quad-views-expect-fail``)::

   block SS models differ on 2 shared arcs, such as core_clk/core_clk minimum_period (inf ps), adc_valid/core_clk setup_rising (1.00 ps)

Result
------

The tile's sign-off on the new views (working checkout, 08:45 to 08:59) passed every timing
check::

   PASS  slack        36 of 36 items passed, 15 s
   PASS  sdc          21 of 21 items passed, 43 s
   PASS  constrained  19 of 19 items passed, 33 s

Its ``levels`` and ``record`` items failed because the block's GDS had been written again
after the block's own run (the same layout, a new file), so the block's power did not count
either. The release run R18 signs off both levels in order.

.. list-table::
   :header-rows: 1

   * - Figure
     - func models (R14)
     - shift models (R16)
   * - Setup, func SS
     - +63.3 ps
     - +46.5 ps (``ifm1_position[31]`` into ``u_mpe1``)
   * - Hold, SS and FF
     - +83.5, +29.8 ps
     - +84.5, +31.0 ps
   * - Setup, shift SS
     - +233.3 ps
     - +243.1 ps
   * - Timed endpoints
     - 4,386
     - 4,390

The shift models' least period at the four copies' ``core_clk`` pins is the only item that the
two runs judge differently by model. The tile's own layout was built again in this run from
the new views (its stages read the shift models), and its setup at SS moved with that: the
port arc of ``ifm_position[31]`` is the same in both models. The flat run (``make quad-flat``)
still reads +12.9 ps at SS and +11.6 ps of hold at FF inside a copy; it adds the wires and
cells inside the copies, which no model holds.
