Leakage of the grade by cause
=============================

Run R33 shares out the rise of standard-cell leakage at SS from 292.1 uW (run R26's block) to
481.7 uW (run R31's). Each trial is one Vt swap (``make leakage-trial``, commit 156d5ed, four
threads) on a copy of a routed layout before the swap, under the block's constraints with the
tile penalties of round 1 (adc 163, ifm 178, ``ifm_ready`` 68, ``trace_in`` 113, ``trace_out``
106, scan 102 and 141 ps, each R31 reading plus 10 ps), unless the table says otherwise. The
swap's own summary gives the leakage of the whole layout before and after it, split into
flip-flops, other logic and the cells that it keeps as built (clock trees, port buffers, trace
stages, the reset synchronizer that drives ``ifm_ready``, the fast corner's reference leaf).
Figures are the swap's, without the spares (about 1.3 uW).

.. list-table:: Trial swaps, leakage at SS in uW
   :header-rows: 1

   * - Trial
     - Start layout
     - Swap rules
     - Before
     - After
     - Flip-flops
     - Other logic
     - Kept
   * - R31's own swap
     - R31
     - release 2.0, R31's penalties
     - 812.7
     - 480.4
     -
     -
     -
   * - ``r31_penalties``
     - R31
     - release 2.0
     - 812.7
     - 479.6
     - 215.7
     - 169.2
     - 94.8
   * - ``r31_penalties_nofollow``
     - R31
     - port references found before the swap, as in R26
     - 812.7
     - 478.4
     - 214.6
     - 169.0
     - 94.8
   * - ``r31_reserve``
     - R31
     - release 2.0 and the setup reserve
     - 814.3
     - 503.5
     - 229.6
     - 179.0
     - 94.8
   * - ``r31_hold3``
     - R31
     - hold window 3 ps instead of 6
     - 812.7
     - 423.9
     - 165.0
     - 164.2
     - 94.8
   * - ``r31_delayfirst``
     - R31
     - the hold repair's delay cells swapped first
     - 812.7
     - 479.7
     - 215.9
     - 169.1
     - 94.8
   * - ``r26_penalties``
     - R26
     - release 2.0
     - 706.6
     - 288.8
     - 98.3
     - 144.8
     - 45.7
   * - ``r1_default``
     - round 1
     - release 2.0
     - 803.7
     - 323.4
     - 103.6
     - 180.6
     - 39.2
   * - ``r1_hold3``
     - round 1
     - hold window 3 ps
     - 803.7
     - 317.2
     - 98.4
     - 179.6
     - 39.2

"Round 1" is the block laid out from synthesis on with round 1's penalties (commit 156d5ed's
flow, before the swap). Shares of the rise, from these trials:

- The take-back of mean-arrival moves costs 1.2 uW (``r31_penalties`` against
  ``r31_penalties_nofollow``).
- The constraints, on the swap alone, cost nothing measurable (480.4 against 479.6 uW on R31's
  layout).
- The layout before the swap carries 190.8 uW (``r26_penalties`` against ``r31_penalties``):
  117.4 uW in flip-flops, 49.1 uW in kept cells and 24.4 uW in other logic.
- The setup reserve costs 23.9 uW on R31's layout (``r31_reserve``), at 3,597 nets.

The kept cells are the constraints' share, through repair before the swap. R31's layout held
``trace_out`` at 200 ps against the 95.1 ps that the tile takes, and repair left 273 of its 348
output buffers and 374 of 795 trace-stage cells in SLVT (R26's: 60 and 79), which the swap keeps
as built. With round 1's penalties the kept cells leak 39.2 uW.

The flip-flops are the hold repair's share. The hold ECO pads every endpoint under 12 ps of hold
at FF that has 100 ps of setup to spare. On R31's layout no endpoint stayed under that, so its
worst hold at FF was 12.0 ps with thousands of padded scan links and natural links just above
it. The swap lets an endpoint within 2 ps of its scene's worst hold lose nothing and one within
6 ps at most 0.1 ps, to keep sign-off's worst hold, and a swapped capture register costs those
links a little hold. It therefore took back 15,941 swaps for hold, mostly registers; 3,599 hold
misses in ``r31_hold3`` still came from endpoints within 2 ps of the worst. R26's layout and
round 1's each kept one port path under the padding (4.9 ps at FF, and 6.8 ps on the
interferometer inputs), so the padded links stood more than 5 ps above the worst and could lose
up to 3 ps: 145 and 1,232 swaps were taken back for hold there, and the flip-flops end near
100 uW. Swapping the delay cells first did not help (``r31_delayfirst``), and a narrower window
won back 55.7 uW on R31's layout and 6.2 uW on round 1's.

The fixes go at these two shares: the tile's penalties are brought down at the tile (its port
paths were slow), the block's constraints follow them, and the hold ECO runs after the Vt swap,
so that the swap spends the hold room of the routed layout and the ECO restores the 12 ps
afterwards.

Round 1 was not laid out further. At 178 ps on the interferometer inputs the block has no
window left between setup at SS and hold at FF on their capture registers (route: setup +3.8
ps, hold +2.8 ps at FF in the flow's timer), and its swap ended on 73 interferometer inputs
that each lost 0.35 to 0.43 ps of their slack under the guard band to moves of the mean clock
arrival, which no take-back mends.
