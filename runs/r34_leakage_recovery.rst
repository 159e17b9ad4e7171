Leakage recovery on the grade, both levels
==========================================

Run R34 laid out both levels of the grade again for release 2.1: the block from synthesis on
with each round's tile penalties, the Vt swap on the routed layout with the setup reserve and
the hold ECO after it, and the tile with its port paths repaired on LVT cells. Round 2's block
(commit 2e7d65a) and round 3's (commit 6f0612e) were signed off with ``--record``, and the tile
on round 3's block.

.. image:: ../doc/figures/grade_block.png
   :width: 700

.. image:: ../doc/figures/grade_tile.png
   :width: 700

The block and the tile of round 3 (``make picture-final`` and ``make quad-picture-final``).

Leakage
-------

The swap runs on the routed layout, holds the reserve, and leaves hold to the ECO after it
wherever the ECO can restore it. No swap was taken back for hold, against 15,941 on run R31's
layout (run R33). Figures at SS from the swap's summary (without the spares) and from the
project's leakage report (``make leakage``, with them), round 3::

   leakage_ss_start_uw 877.6
   leakage_ss_final_uw 315.9
   leakage_ss_flop_uw 389.1 94.2
   leakage_ss_logic_uw 450.9 184.2
   leakage_ss_kept_uw 37.5 37.5
   taken_back_hold 0
   taken_back_hold_restore 0
   reserve_nets 3515
   reserve_repaired_cells 62
   reserve_unliftable 5
   leakage: pass, SS standard-cell leakage 317.5 uW (limit 329.5 uW), beside 686.0 uW of release
   1.0 and 329.5 uW of release 1.4, 36.3% of the start layout's 874.7 uW, TT 35.5%, FF 37.0%, RVT
   78.9% of 44284 cells, 837 of them spares with 1.34 uW at SS, func SS setup +30.5 ps (853
   within 50 ps), shift SS setup +388.5 ps (0 within 50 ps)

.. list-table:: Attempts on the leakage, standard-cell leakage at SS after the swap, uW
   :header-rows: 1

   * - Attempt
     - Cause addressed
     - After the swap
   * - Release 2.0 (run R31), for reference
     -
     - 480.4
   * - 1. Round 1's penalties through the whole flow
     - constraints, through repair before the swap
     - 323.4, but the swap ended on 73 interferometer inputs 0.35 to 0.43 ps under their start
       slack (trial ``r1_default``, run R33)
   * - 2. Round 2's penalties (fast tile port paths), release 2.0's stage order, reserve
     - constraints
     - 453.5: the worst hold at FF rose to 11.5 ps among the padded links and the swap took
       back 15,292 swaps for hold
   * - 3. Round 2, swap before the hold ECO, reserve
     - hold repair before the swap
     - 397.3 with release 2.0's hold rules (the route stage's hold repair to 5 ps packed the
       links near the worst, 4,076 hold misses in the 6 ps window); 315.8 with the swap leaving
       hold to the ECO where it can restore it (317.4 uW by the leakage report)
   * - Round 3, the same flow
     -
     - 315.9 (317.5 uW by the leakage report)

The same swap on round 2's routed layout without the reserve gave 302.8 uW (trial
``r2_noreserve``, on commit 31be7cf's swap, which did not yet keep the output ports' drivers),
so the reserve costs about 13 uW there: 59 cells moved to a faster flavour before the swap
and the swaps that it kept from 3,525 nets.

.. list-table:: Vt mix of round 3's final layout, spares in (``make vt-mix``)
   :header-rows: 1

   * - Flavour
     - Cells
     - Share
   * - SLVT
     - 2,733
     - 6.2%
   * - LVT
     - 6,624
     - 15.0%
   * - RVT
     - 34,927
     - 78.9%

Setup reserve
-------------

3,514 nets lie in the reserve's scope on round 3's final layout (``u_cmd`` 1,640, ``u_res``
1,096, ``u_fitseq`` 403, ``u_res_fifo`` 178, ``u_cmd_fifo`` 174, ``u_frontend`` 23; 296 of them
driven by buffers that the flow inserted). Before the swap the reserve's repair moved 62 cells
of short nets' worst paths to a faster flavour. Five nets stayed short of their rating: three
command-decode terms (``u_cmd._1663_``, ``_1671_``, ``_1712_``) and a sum output of the fit
sequencer's tap-index adder, whose full adder has no faster twin, which no move of the repair
lifted, and a ``u_res_fifo`` term driven by an SLVT ``AO21`` that the final rating left with
28.9 ps after the tap, with nothing of the swap's on its path. They are not tappable, with the SRAM
outputs (576), the reset synchronizers' stages (38) and block terms (91) and the fit
sequencer's scaling stages (992). The final rating took three rounds::

   reserve: pass, 0 of 3514 nets in scope under +30 ps at SS after a tap of 13.4 fF, worst
   u_cmd._0449_ at u_cmd._1514_/Y (NAND2x1_ASAP7_75t_L) +31.5 ps

The check fails on run R31's final layout, which was swapped without the reserve (920 of 3,604
nets short), and on a copy of the final layout with the ten tightest drivers at RVT.

Block
-----

Two faults of the new order were found on the first layout of round 2 and fixed before its
record: repair had left a buffer named for repair as the driver of ``ifm_ready``, and its swap
to RVT cost the port 30 ps (guard band: +26.9 ps against +57.2 ps before the swap), so the
swap now keeps every output port's driver; and a corner spare group that moved 4.3 um from its
grid point reached a tap cell at 25.0 um, so a group now takes a place within 4 um where one
exists (24.4 um at worst).

.. list-table:: Block, ``fluorite_mpe_1g2``, SIGNOFF PASS (29 passed)
   :header-rows: 1

   * - Figure
     - Run R31 (release 2.0)
     - Run R34, round 2
     - Run R34, round 3
   * - Setup at SS, ``func`` (TT, FF)
     - +8.0 ps (+61.5, +88.5)
     - +31.8 ps (+102.4, +139.2)
     - +33.9 ps (+117.9, +158.6)
   * - Setup at SS, ``shift``
     - +412.0 ps
     - +408.6 ps
     - +404.8 ps
   * - Hold at SS and FF
     - +24.6, +10.3 ps
     - +26.0, +11.2 ps
     - +19.7, +11.4 ps
   * - Power on the workload at TT
     - 63.55 mW
     - 63.01 mW
     - 63.17 mW
   * - Static IR drop, worst rail
     - 1.227%
     - 1.227%
     - 1.227%
   * - Standard-cell leakage at SS
     - 481.7 uW
     - 317.4 uW
     - 317.5 uW
   * - Cells synthesized, placed
     - 39,073, 44,638
     - 39,039, 44,231
     - 39,108, 44,284
   * - Placed utilization without the spares
     - 58.2%
     - 57.9%
     - 57.9%

Every own check of the block passes on both rounds: scan shift, reset, interpolator loop
(+31.1 ps at SS in round 3), Vt mix, utilization, clocks, trace latency, leakage, guard band
(round 3: +30.5 ps at SS, hold at FF +9.4 ps by the flow's timer), reserve, spare reach (23.9
um) and structure, and the whole-die V0 and M1 rules.

Penalties and the tile
----------------------

Round 2's block held adc 92, ifm 103, ``ifm_ready`` 64, ``trace_in`` 64, ``trace_out`` 77 and
scan 88/104 ps. The tile's repair first gave up on its 150 ps margin and sized 1,410 cells down,
which left the flat run 25.4 ps short on the interferometer inputs::

   quad-flat: FAIL, flat func SS row setup -25.4 ps; flat func SS ifm1_in setup -25.4 ps; ...
   port-penalty: FAIL, adc_in 152.5 ps at adc1_data[10] (u_mpe1) over the constrained 92 ps;
   ifm_in 166.2 ps at ifm1_position[34] (u_mpe1) over the constrained 103 ps; ...

With downsizing off the tile read adc 99.3, ifm 70.5, ``ifm_ready`` 63.3, ``trace_in`` 54.0,
``trace_out`` 27.5, scan 87.8/84.9 ps (flat +33.8 ps at SS, hold +11.2 ps at FF), which round 2
did not accept: the ADC inputs took 7.3 ps over their constraint, and three classes lay more
than 10 ps under theirs. Round 3 holds each at that reading plus 10 ps. These readings were
taken with the extraction of release 2.0's tile: the flat run and ``port-penalty`` read the
tile's sign-off parasitics, and the tile's sign-off had not been run on round 2's tile, so they
are estimates. Neither check verifies that the parasitics belong to the present tile.

Round 3's tile, on its own sign-off extraction (``make quad-own-checks`` after the tile's
sign-off), with round 3's constraints::

   port-penalty: FAIL, trace_in 72.3 ps at trace_in[138] (u_mpe0) over the constrained 64 ps;
   trace_out 66.8 ps at trace_out[227] (u_mpe3) over the constrained 38 ps
   quad-flat: pass, flat worst setup SS +33.2 ps, setup FF +188.3 ps, hold SS +27.1 ps, hold FF
   +11.4 ps, over 8 sessions

Measured against constrained: ADC 105.4/110, interferometer 71.4/81, ``ifm_ready`` 50.4/74,
``trace_in`` 72.3/64, ``trace_out`` 66.8/38, scan 92.7/98 and 75.7/95 ps. Round 3 is not
accepted. ``trace_out`` held at 38 ps made the block's own ``trace_out`` paths fast, and the
tile's repair then had less to do on its side of them. The next layout takes the rule's last
step ("Fluorite-MPE plan", section Release 2.1: leakage recovery with room for change).

.. list-table:: Tile, ``fluorite_mpe_quad_1g2``, SIGNOFF PASS (29 passed)
   :header-rows: 1

   * - Figure
     - Run R31 (release 2.0)
     - Run R34, round 3
   * - Setup at SS by the copies' models (TT, FF)
     - +39.1 ps (+131.5, +180.9)
     - +69.4 ps (+159.7, +206.2)
   * - Flat setup at SS and FF
     - +25.8, +177.6 ps
     - +33.2, +188.3 ps
   * - Hold at SS and FF, flat hold at SS and FF
     - +71.3, +33.4; +24.6, +10.3 ps
     - +74.5, +26.9; +27.1, +11.4 ps
   * - Power of the row on the workload at TT
     - 255.2 mW
     - 253.8 mW
   * - Static IR drop, tile and both levels
     - 0.314%, 1.608%
     - 0.322% in sign-off, 0.381% from the feed currents; 1.608%
   * - Own cells
     - 1,652
     - 1,580

The tile's other own checks pass: flat run, clock spread (``core_clk`` 2.5 ps, ``fab_clk``
4.8 ps at SS), arrival offsets, all 64 chains shifted from the tile's ports, drop, own cells
and the whole-die V0 and M1 rules.

Arrival offsets
---------------

``make quad-arrival`` gave core_clk 217.3/164.2/134.0 and fab_clk 107.6/80.8/65.2 ps at SS/TT/FF
on round 2's block, and 219.7/166.7/136.3 and 85.3/64.8/52.8 ps on round 3's; run R31's block had given 224.1/168.3/136.5
and 85.0/64.0/51.7 ps by the same method. The block's own sign-off sessions, whose BUFx4 port
driver drives the clock pin, read 106.8 ps behind ``fab_clk`` on R31's block: its tree hung
three root buffers (11.3 fF) on the port, which that driver takes about 22 ps to drive, while
a tile's leaf buffer drives the copy's pin and the copy's model already carries that load.
On round 2's block the same method gives 107.6 ps, as it gave 107.7 ps on run R26's, so
the 85 against 108 ps of release 2.0 lies in the fab_clk tree at the port of R31's block and
in the driver that each method puts on the pin. The tile's configuration took its port bounds
from the file in each round.

ECO procedure on round 3's block
--------------------------------

The trial's change is metal-only on the block that keeps the reserve, where release 2.0's
layouts had stopped it three times at taps on the command decode::

   eco-plan: pass, command_error is metal-only: 4 INV, 10 NAND2, 6 NOR2, 1 SDFH from 21 spares
   within 25 um (1 standing in), worst estimated setup slack +126.8 ps at SS, worst side slack
   +126.5 ps at net957 (guard 30 ps), 2 patched endpoints proved equal to the changed synthesis
   eco-trial: pass, the metal-only layout of the change passes its frozen check, equivalence,
   DRC, LVS and timing
   eco-record: pass, command_error patched with 21 spares and 1 hold cells, layers M1, V1, M2,
   V2, M3, V3, M4, V4, M5, V5, M6, V6, M7, every patched pin and patch net within the goals

Its sign-off with the ECO configuration ran the procedure's 28 checks, all passing, and ended
in ``SIGNOFF PARTIAL`` because the procedure leaves coverage, mutants and the record out. The
second test change stops at its plan; its cut took 30 taps under the guard band on nets that
the reserve does not hold and walked back through products of base nets::

   eco-plan: FAIL, not metal-only: the patched path into u_res.queue_data[61]$_DFFE_PP_/D keeps
   an estimated -2.0 ps at SS (+234.2 ps before, +243.7 ps added), under the 30 ps guard band

The stopping change still stops (``make eco-plan-stop``: ``error_count`` needs more spares than
lie within 25 um of its pins, 44 of 112 cells without one).

Release 2.0 rebuilt
-------------------

A clean clone of 0888084 with an empty build folder, beside the lock, rebuilt release 2.0's
block and tile DEFs byte for byte (``make quad-gds``, 24 minutes)::

   5933245f4d8f3be7d3470df98c384cacaa960a493c8fbdf2d712f611a14394f9  build/flow/final.def
   0a60a3c877962350e2be94d6786605f9e4b4bda3668ffa2bbe2fd68b86c81c12  build/quad/final.def

Its lock check passes there: ``signoff lock`` (0 of 131 locked files missing or changed) and
``signoff run --only lock`` at both levels.

Not run
-------

- The release run of 2.1: rounds 2 and 3 of the penalties were not accepted, and the rule's
  last step has not been laid out.
- The tile was not laid out on round 2's block with its own extraction, and no tile sign-off
  of round 2 was run.
- ``events_lost`` was not laid out: its plan stops on round 3's block. The stopping change was run again (``make eco-plan-stop``) on that block.
- The hand-off views of round 3's layout were written in the run (``make views``) but are
  not a release.
