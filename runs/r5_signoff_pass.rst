Sign-off pass
=============

The scan chains were stitched by clock branch (commit d4b1117), which cut the hold buffers
at the clock trees from 1,386 to 387, and the layout was rebuilt from placement on. The whole
sign-off then ran twice on committed trees: with ``--record`` on da36f39, which passed every
check but the record (its pending row had nothing left to cover), and again on 4eea84d with
the figures in ``runs/signoff.csv`` and the row removed. The second run took 11 minutes::

   PASS  slack        36 of 36 items passed, 148 s
   PASS  drc          3 of 3 items passed, 522 s
   PASS  gatesim      24 of 24 items passed, 529 s
   PASS  ir           2 of 2 items passed, 651 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS fluorite_mpe: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

``make signoff`` repeated the pass on 631d663, with the layout found up to date, in 12 minutes.
The own checks (``make own-checks``) passed on the same layout::

   scan-shift: pass, 16 chains and 10319 flops shifted and read in place, lengths 533 to 653
   reset-x: pass, no unknown control output in 1216 samples from core edge 20 to 400 cycles after release
   interp-slack: pass, SS +66.4 ps, TT +305.8 ps, FF +434.7 ps over 48 loop registers
   vt-mix: pass, SLVT 8.5% of 42422 cells (limit 28%)
   utilization: pass, 58.0% placed (limit 59.2%), die 221.40 x 110.70 um, 2.000:1
   clocks: pass; core_clk SS skew 19.4 insertion 252.8, SRAM advance SS 65.5 (ps)
   trace-latency: pass, 265 of 265 bits two core_clk flops deep, ungated, even inversions

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - R4, chains by location
     - R5, chains by clock branch
   * - Hold buffers at the clock trees
     - 1,479
     - 387
   * - Placed cells (no fill, taps or SRAMs)
     - 43,428
     - 42,422
   * - Worst setup slack, SS (ps)
     - +54.9
     - +35.4
   * - Worst hold slack, SS / TT / FF (ps)
     - +18.7 / +11.5 / +3.2
     - +19.7 / +10.4 / +7.2
   * - Power on the workload at TT (mW)
     - 59.3
     - 59.6
   * - Static drop, worst rail
     - 1.28%
     - 1.28%

The worst setup path is now inside a lane's multiplier (``gen_lane[2]``, partial product to
product), and the worst hold path is a scan link inside ``gen_lane[10]``::

   setup/func/SS 0.035364 ns, gen_lane[2].u_lane.partial1[0] to gen_lane[2].u_lane.product[31]
   hold/func/FF 0.007186 ns, gen_lane[10].u_lane.tap[2] to gen_lane[10].u_lane.partial0[9]/SI

Setup lost about 20 ps at SS because the timing-driven placement reacts to the changed scan
nets; it shows at placement already (+45.1 to +32.0 ps) and is not on a chain link. The setup
margin is about 4% of the period.

Estimates and limits of this run: the SRAM's Liberty is one typical view, so paths through it
and its power (46 mW of the 59.6 mW, with the 2 mW taken for each SRAM) are estimates; the DRC
deck is the flow's, on 56 of 276 windows, with 24,692 markers in the 13 rules that stock blocks
break too; ASAP7 has no LVS deck and no antenna rules, so LVS traced metal to pins only.
