Tile hold repair with exact corner offsets
==========================================

Run R27 laid out the tile of the grade again on the block of run R26, on commit 73166e5, and
signed it off whole with ``--record``. The block did not change.

.. image:: ../doc/figures/grade_tile.png
   :width: 700

.. image:: ../doc/figures/grade_channel.png
   :width: 500

The tile of the grade (``make quad-picture-final``, the pictures since drawn again from run R31's
layout): the four copies (grey), the channel west of
each and the margins, with the tile's own cells drawn larger than they are, and below it the
channel between ``u_mpe1`` and ``u_mpe2`` with the margin above it.

Cause
-----

Runs R25 and R26 showed the tile padding its inputs for hold far beyond any corner's need
(+110 to +115 ps of flat hold at SS on the ADC, interferometer and trace inputs), and the
padding cost the inputs' setup. The tile's constraints count each port budget from the copy's
clock pin plus the copy's mean register arrival behind it, which is 221.5 ps at SS and 137.5 ps
at FF. The flow's sessions load both corners with one set of constraints, which took the slow
offset for maximum delays and the fast one for every minimum delay. At SS every input's earliest
arrival was then 84 ps too early, and hold repair padded for it. Each time the block sped up an
input path, the tile's model asked for more padding, so the interferometer inputs kept only
+5.2 ps in run R26's flat run however much the block gave them.

Fix
---

In the flow's sessions of both corners the minimum input delays now take the slow offset and
the minimum output delays the fast one. Each is exact at the corner where its hold binds at the
tile's ports (inputs have over 100 ps at SS, outputs at FF bind), and the other corner sees it
optimistic. A build that gave every minimum delay the slow offset read the outputs 84 ps too
late at FF instead (-21.2 ps of hold on ``ifm3_ready`` in that view), so the outputs take the
fast one. Hold at FF is then repaired again in a session of the fast corner alone, in both
modes (``flow/quad/hold_fast.tcl``).

Three builds went before the one signed off. The first showed ``scan_en`` at -2.2 ps of flat
hold at SS and -14.3 ps at FF. Its wider margin had never been repaired, because repair stops at
the first endpoint that it cannot mend and every other net was held, and on the placement's
estimate its long unbuffered nets looked 125 ps slow, which routing then buffered away. The
second kept the repaired tree from later changes, and its routed nets broke the slew limit::

   fail slew/func/SS: 3 pins over; worst u_mpe3/scan_en 0.4162 ns (at most 0.3183)

The third still judged hold on the unbuffered estimate and missed by 3.9 ps at FF. The tree of
``scan_en`` is now buffered first, then repaired for hold with the hold checks of every other
endpoint set aside, and left free for routing. Its flat hold is +126.6 ps at SS and +45.6 ps at
FF.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Run R26
     - Run R27
   * - Flat setup at SS, worst (interferometer inputs)
     - +5.2
     - +23.7
   * - Flat ``trace_in`` at SS
     - +19.4
     - +73.7
   * - Flat hold at SS and FF
     - +26.1, +11.0
     - +26.1, +11.0 (inside a copy)
   * - Setup by the models at SS
     - +20.6
     - +42.1
   * - Hold by the models, SS and FF
     - +74.8, +26.7
     - +78.6, +31.7
   * - Tile's own cells placed
     - 3,501
     - 2,839
   * - Power of the row at TT
     - 253.3 mW
     - 253.1 mW

The tile's sign-off::

   PASS  slack        36 of 36 items passed
   PASS  electrical   13 of 13 items passed
   PASS  ir           2 of 2 items passed
   PASS  levels       1 of 1 items passed
   figures: ... power_mw=253.14 period_ns=0.833 setup_slack_ns=0.042112 hold_slack_ns=0.031737 ... max_delays_ns=0.833
   SIGNOFF PASS fluorite_mpe_quad_1g2: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Its drop was 0.288% on VDD and 0.354% on VSS, its reset nets kept +267.8 ps against the 833 ps
bound, and every own check of the tile passed (flat, clock spread of 5.4 ps, scan shift of all
64 chains, drop 0.381% from the copies' measured currents).

The block's constraints keep the penalties of run R26. Measured again on this run at the tile's
worst ports, they are 154 ps on the ADC inputs, 169 ps on the interferometer inputs, 79 ps on
``ifm_ready``, 149 ps on ``trace_in``, 180 ps on ``trace_out``, 78 ps on the scan inputs and
108 ps on the scan outputs. ``trace_out`` takes more than the 127 ps in the constraints, and
the block's own margin over them (+71.9 ps) covers it. The interferometer inputs' penalty did
not fall with the padding, so what is left of it is the tile's buffers and the channel wires of
86 inputs that run from the north edge down to the copy's pins.
