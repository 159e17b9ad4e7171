Closure against the frozen outline
==================================

At RTL freeze the locked limits took the corrected size (at most 85,000 placed cells), the fit
bound at 12 lanes (7,252 cycles) and the frozen outline (a die of at most 24,510 um2). The
project's own fit goal, which only repeated the new locked one, was dropped. Against these
limits the block was signed off again from a clean checkout, with these changes since run R5:

- The testbench preloads bins through its SRAM model and saturates the count, the sum upward
  and the sum downward in ``test=fit_edges``. A full run of 1,048,575 samples stands in an
  extra bench on the RTL. The coverage exclusion of the three saturation branches is gone.
- The testbench's clock-gate model fails a run in which a gated clock pulses while its
  functional enable is low. It catches the one mutant that survived run R5, a lane clock gate's
  test enable stuck high.
- ``test=fit_edges`` and the seven-lane case now set ``ORIGIN`` to the origin that their
  samples are placed from. Before, every bin landed 7 (3) bins low, so the peaks at lags -32
  and 31 and in the first and last lane of a pass were not reached. The RTL agrees with the
  model at all of them.
- A hold ECO stage on the routed layout puts an ``HB1xp67`` delay cell in front of every
  endpoint under 12 ps of hold at SS or FF that has at least 100 ps of setup slack, and routes
  the changed nets again. The first round took 544 endpoints, rerouting left 4 under the
  target, and the second round took them.
- Shift-mode timing models at SS and FF, with arcs for ``scan_en`` and the scan ports.
- The plan states the frozen outline once (section Outline), derived from the synthesized cell
  area of the frozen RTL at 53%, with the SRAM row, the trace stages and the pin pitches as
  built. The trial-synthesis table no longer gives a die, and the outline of the first
  estimate (231.12 x 115.56 um) is named only as replaced.
- The reason of the scan ports' ``[[inserted]]`` entry in the sign-off configuration says that
  the chains are stitched by clock branch, as the flow does.

``make signoff SIGNOFF_FLAGS=--record`` ran in a clean checkout of 417fa5d, with ``build/`` a
link to an empty folder, in 16 minutes from synthesis to the own checks. It ended in
``SIGNOFF PASS`` and wrote ``runs/signoff.csv``. The lock comparison had no reference copy in that
run, so ``lock`` was not applicable there. ``make signoff`` then ran again in the
same checkout, brought to f81636d, which holds the new record: the layout was found up to
date, and ``lock`` and ``record`` were compared::

   PASS  lock         2 of 2 items passed, 0 s
   PASS  slack        36 of 36 items passed, 176 s
   PASS  gatesim      24 of 24 items passed, 514 s
   PASS  mutants      2 of 2 items passed, 519 s
   PASS  drc          3 of 3 items passed, 520 s
   PASS  ir           2 of 2 items passed, 560 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS fluorite_mpe: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The second run took 11 minutes. The own checks passed on the same layout::

   scan-shift: pass, 16 chains and 10319 flops shifted and read in place, lengths 533 to 653, parity by length
   reset-x: pass, no unknown control output in 1216 samples from core edge 20 to 400 cycles after release
   interp-slack: pass, SS +66.3 ps, TT +305.7 ps, FF +434.7 ps over 48 loop registers
   vt-mix: pass, SLVT 8.4% of 42970 cells (limit 28%), fill, decap and tap left out (6.5% with their 64958)
   utilization: pass, 58.2% placed (limit 59.2%), die 221.40 x 110.70 um, 2.000:1
   clocks: pass; core_clk SS skew 19.4 insertion 252.8, fab_clk SS skew 7.8 insertion 115.5, SRAM advance SS 65.5, ...
   trace-latency: pass, 265 of 265 bits two core_clk flops deep, ungated, even inversions

Margins
-------

``flow/margins.tcl`` lists the endpoints near the limit on sign-off's extraction, one corner a
session. On the layout of run R5, 60 endpoints lay within 10 ps of hold at FF: 56 scan links
(a QN-to-SI wire between chain neighbours, 24 of them in the fitter) and four plain links
between synchronizer or reset stages. The worst was a scan link in ``gen_lane[10]`` at
+7.2 ps. Each is a register-to-register link whose launch is one clock-to-output and whose
capture sits on a branch of the same tree a few picoseconds later. Their setup slack was at
least 297 ps, so the ECO could delay them without touching setup. After it, no endpoint is
within 10 ps at FF, and the worst is a scan link in the result queue at +11.2 ps::

   hold within 15 ps at ff: 2419 endpoints
     u_fitter SI 669, u_cmd_fifo SI 351, u_res_fifo SI 310, u_res SI 274, lanes SI 249, ...

No setup endpoint lies within 20 ps of failing at SS, before or after. The worst is +35.4 ps
inside a lane's multiplier (``gen_lane[2]``, partial product to product), and the 47 endpoints
within 20 ps of it are lane products (45) and fitter registers (2), where a 32-bit sum of
partial products fills the cycle. Widening that margin would need a change to the lanes' RTL,
which is frozen, or an ECO that upsizes the multiplier cells, which was not tried.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - R5
     - R6
   * - Worst setup slack, SS (ps)
     - +35.4
     - +35.4
   * - Worst hold slack, SS / TT / FF (ps)
     - +19.7 / +10.4 / +7.2
     - +24.6 / +17.2 / +11.2
   * - Hold endpoints within 10 ps / 15 ps at FF
     - 60 / 2,952
     - 0 / 2,419
   * - Placed cells (no fill, taps or SRAMs)
     - 42,422
     - 42,970
   * - Utilization, routed
     - 58.5%
     - 58.6%
   * - Power on the workload at TT (mW)
     - 59.6
     - 59.6
   * - Static drop, worst rail
     - 1.28%
     - 1.28%
   * - Coverage, lines and branches
     - 100%, three branches excluded
     - 100%, no exclusion
   * - Mutants caught, all / control
     - 29 of 30 / 20 of 20
     - 30 of 30 / 20 of 20

Not run or not checked: the full run of 1,048,575 samples on the synthesized and final
netlists (about ten minutes a start on the final netlist), the release run of sign-off, and
the same estimates and limits as run R5 (the SRAM's typical-only view, the DRC deck on 56 of
276 windows, LVS traced metal to pins, no antenna rules).
