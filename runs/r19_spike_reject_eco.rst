Spike rejection by metal-only ECO
=================================

Run R19 carries out the change of release 1.4, ``CTRL.SPIKE_REJECT`` (``eco/spike_reject``), on
the layout of release 1.3 with the extended ECO procedure (``make eco-spike``), and signs off the
changed block with ``signoff/fluorite_mpe_spike_reject.toml``. The change is five core-clock
flops and a few gates in ``u_cmd`` and ``u_frontend``. Its runs extend four released cases of the
block and one of the tile (review case E1).

Plan
----

The procedure of release 1.3 took one flop group for the whole change (review case E3) and
stopped at once::

   eco-plan: FAIL, not metal-only: the tap of u_cmd._0119_ at u_cmd._1173_ leaves its own paths an estimated +16.6 ps at SS (+40.4 ps before, +23.8 ps for 2.59 fF), under the 30 ps guard band

No spare was lacking. The only net of the base that carried the ``CTRL`` read strobe stood on a
path with 40 ps of slack. The cut now also matches a needed net as the AND of a few nets of the
base, each proved by SAT, so the read-back taps the layout's own ``CTRL`` decode, read strobe and
capture, which keep +215 to +454 ps of side slack. With a flop group for each new register, the
transition and capacitance check of every patch net (review case E4) and clock taps rated like
data taps, the plan passes::

   eco-plan: pass, spike_reject is metal-only: 10 INV, 7 NAND2, 4 NOR2, 2 OAI22, 5 SDFH from 28 spares within 25 um (0 standing in), ...

The estimate of release 1.3 launched a new flop at the falling edge of its clock, about 470 ps
late. That was found here and mended.

Layouts
-------

Five layouts were made before the one signed off:

.. list-table::
   :header-rows: 1

   * - Layout
     - Finding
     - Change that followed
   * - new flops on leaf 89
     - sign-off setup +25.5 ps at SS; the leaf had about 2 ps of margin left
     - the plan estimates the delay that a new clock pin adds to its leaf and refuses a leaf
       whose registers would fall under the guard band
   * - the bit's flop on leaf 147
     - estimated +31.0 ps, measured +28.9 ps on ``u_binacc.run_sum[9]`` to ``queue_data[170]``
     - leaf 147 refused in ``eco/spike_reject/change.json``, with that reason
   * - new wires beside existing ones
     - coupling took two endpoints to +29.7 and +29.8 ps
     - new wires keep a track away from nets within 50 ps of the guard band
   * - the same, drawn wider
     - an end-of-line violation that sign-off's routing check found
     - the tracks beside are reserved as obstructions instead
   * - only the branch to a lost pin trimmed
     - 23 routing violations, to keep V3 and M4 unchanged
     - reverted: a net that loses a pin is routed again whole

The layout signed off
---------------------

The plan takes 28 spares from groups 2, 3, 11, 12, 13 and 20, with no spare standing in for
another function, no split net and no hold cell. Each new flop sits in chain 3 right after the
register that it joins, on a leaf of that register's clock branch:

.. list-table::
   :header-rows: 1

   * - New register
     - Spare
     - Clock leaf
     - After
   * - ``u_cmd.cfg_spike_reject``
     - ``spare_g12_sdfh1``
     - 161, a leaf of the same branch
     - ``u_cmd.cfg_acc_en``
   * - ``u_frontend.pair_spike_reject``
     - ``spare_g3_sdfh0``
     - 91, a leaf of the same branch
     - ``u_frontend.pair_event_en``
   * - ``u_frontend.base_spike_reject``
     - ``spare_g3_sdfh1``
     - 82, a leaf of the same branch
     - ``u_frontend.base_event_en``
   * - ``u_frontend.sample_spike_reject``
     - ``spare_g12_sdfh0``
     - 83, the register's own leaf
     - ``u_frontend.sample_event_en``
   * - ``u_frontend.pulse_held``
     - ``spare_g11_sdfh0``
     - 83, the register's own leaf
     - ``u_frontend.in_pulse``

.. image:: ../doc/figures/eco_spike_reject.png
   :width: 700

The changed block by unit (``make eco-picture``): the 28 spares taken drawn in red, each three
microns wider than it is, from groups 2, 3, 11, 12, 13 and 20 in the west half, around the
packet path (magenta) and the front end (purple); the groups' frames in black.

The changed nets were routed clean on M1 to M3 in the second round (``net833`` kept one
violation in the first). Every other net of the 1.3 layout keeps its connections and wire::

   held nets: 46837 nets of the start, 0 changed outside the list, 32 listed and rerouted, 28 added (0 not listed), 0 special nets with other wiring
   eco-layers: pass, 7 layers changed (M1, V1, M2, V2, M3, V3, M4), new wire up to M3, each with its reason
   eco-record: pass, spike_reject patched with 28 spares and 0 hold cells, layers M1, V1, M2, V2, M3, V3, M4, every patched pin and patch net within the goals

.. list-table:: Patched endpoints, setup at SS in the func mode (ps)
   :header-rows: 1

   * - Endpoint
     - Estimate
     - Layout (router's timer)
   * - ``u_cmd.resp_data[2]`` D
     - +67.4
     - +76.4
   * - ``u_frontend.event_valid`` D
     - +125.8
     - +129.9
   * - ``u_cmd.cfg_spike_reject`` D
     - +183.4
     - +211.2

The least hold at a patched pin is +28.6 ps at FF (the scan input of ``pair_spike_reject``).
The worst patch net reaches 212.4 ps of transition at SS (238.8 ps estimated) against the
kit's 320 ps, and the most loaded one 31% of its driver's capacitance limit, so no net was
split. A trial with the bound lowered to 200 ps split ``u_cmd._0152_`` with ``spare_g11_buf``
(238 to 157 ps), and that plan still proved.

Result
------

``signoff run signoff/fluorite_mpe_spike_reject.toml --record`` on that layout, in full (the
bench with the extended cases on the changed RTL and both netlists, coverage, mutants, gate
simulation, equivalence, crossings, layout, decks, timing, electrical, power and drop)::

   PASS  bench        16 of 16 items passed
   PASS  coverage     3 of 3 items passed
   PASS  mutants      2 of 2 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  frozen       5 of 5 items passed
   PASS  equiv        6 of 6 items passed
   PASS  drc          3 of 3 items passed
   PASS  ir           2 of 2 items passed
   PASS  goals        10 of 10 items passed, 0 s
   SIGNOFF PASS fluorite_mpe_spike_reject: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.3 (R18)
     - Change (R19)
   * - Setup at SS, func / shift (ps)
     - +35.0 / +470.8
     - +35.0 / +470.8
   * - Hold at SS / FF (ps)
     - +24.7 / +11.6
     - +24.7 / +11.6
   * - Power on the workload at TT (mW)
     - 59.26
     - 59.28
   * - Standard-cell leakage at SS (uW, own report)
     - 329.5
     - 329.5
   * - Drop (sign-off)
     - 1.28%
     - 1.28%
   * - Coverage, lines / branches
     - 100% / 100%
     - 100% / 100% (834 lines, 381 branches)
   * - Mutants, all / control
     - 30 of 30 / 20 of 20
     - 30 of 30 / 20 of 20
   * - Cells added, removed, moved, resized
     - 
     - 5, 5, 0, 0 (the five spare flops, renamed for their registers)

The own checks of the changed block pass on the same layout: the scan shift of all 16 chains
(10,324 flops, chain 3 now 658), reset-x on the changed RTL, the interpolator loop (+32.1 ps at
SS), the trace latency, the Vt mix (SLVT 4.1%), utilization (58.2%), clocks, leakage (48.0% of
release 1.0's), the guard band, spare reach (24.7 um over the groups with free spares) and
spare structure (28 taken as the plan gives, 810 free), the views with the LEF equal to release
1.3's, the mask-change report (seven metal and via layers) and the digests of the rebuilt 1.3
layouts.

The block's DRC sample of 56 windows did not cover one marker that the tile's sign-off found
in the same GDS (run R20), on the tie net of group 13, which the change routed again. It stays
open.

The ECO trial and the stopping change ran again on the extended procedure. ``make
eco-plan-stop`` stops on ``error_count`` (20 of its 135 cells find no spare). The trial's
sign-off passes all 25 checks that it runs, but its new record step reads ``command_error`` D at
+15.9 ps with the router's extraction, which runs about 10% above sign-off's in capacitance,
where sign-off's timing passes, so ``make eco-trial`` now ends with that miss.
