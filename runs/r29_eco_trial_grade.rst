ECO trial and stop on the 1.2 GHz grade
=======================================

Run R29 runs the ECO procedure's two regression cases on the grade's final block layout, that
of run R26 (final DEF SHA-256 02b2c2c08142d651efe2a6092839b6b59df773eda5e8e79e96246bdfba1e8096):
``make eco-trial THREADS=4``, the test change ``command_error``, and ``make eco-plan-stop
THREADS=4``, the change that is not metal-only. It ran in a working checkout of f1868f4 with the
ECO targets held to the grade's figures as described below. The trial stops at its plan, so no
layout of it was made and nothing was signed off. The stop stops for its expected reason.

Goals of the grade
------------------

The ECO targets had kept the hold goals of release 1.3 (+24.6 ps at SS and +11.2 ps at FF) as
numbers in the Makefile and the record, and the trial's configuration had lost its goals when
it moved to the grade's limits. The hold goals are now read by ``make eco-hold-goals`` from the
base layout's sign-off report (``build/signoff/full/report.json``), from its figures
``hold_slack_MODE_CORNER_ns``, each held equal to the slack check's item ``hold/MODE/CORNER``.
The step fails when the report is missing, is not a ``PASS`` or did not read the final DEF as
it is now, and the timing sessions, the ECO record and the trial's sign-off all take the goals
from what it writes. The setup guard band stays 30 ps at SS, now one variable for the cut, the
plan and the layout half. Every session reads the block's constraints, whose periods come from
``constraints/fluorite_mpe_periods.sdc`` (833 ps)::

   eco-hold-goals: pass, func SS +26.1 ps, func FF +6.7 ps, shift SS +26.1 ps, shift FF +6.7 ps from build/signoff/full/report.json (PASS, final.def 02b2c2c08142d651)
   eco-hold-goals-negative fails as it should: eco-hold-goals: FAIL, build/eco_trial/negative/hold_goals/report.json is not a PASS (FAIL)

.. list-table:: Goals of the trial (ps)
   :header-rows: 1

   * - Goal
     - Release 1.3 (909 ps)
     - Grade (833 ps), from run R26's sign-off
   * - Setup at SS, func and shift
     - +30
     - +30
   * - Hold at SS, func and shift
     - +24.6
     - +26.069
   * - Hold at FF, func and shift
     - +11.2
     - +6.697

The sign-off runs of the layout half now take ``-j $(THREADS)``, and its eight sessions timed
with sign-off's parasitics run in two rounds of four, so that the trial keeps to the threads
given.

The trial
---------

The changed RTL passed its bench (``command-error: pass, 25 checks``) and was synthesized as the
block is. The cut found the same two changed endpoints as on release 1.3's layout, but the base
nets that the new logic reads keep little setup at 833 ps::

   cut: u_cmd.command_error$_DFF_P_/D took 9 taps under the guard band, walked again with products of base nets
   cut: passed by _3742_ at _5328_/Y (NOR2x1_ASAP7_75t_SL): +32.1 ps, 6.71 fF added on 6.24, ... -15.9 ps left
   cut: passed by u_cmd._0422_ at u_cmd._1493_/Y (INVx1_ASAP7_75t_R): +33.0 ps, 6.71 fF added on 4.99, ... -26.9 ps left
   cut: 47 cut nets on 45 base nets (36 complemented), 25 cells of the new logic and 1 new registers in the patch, ...
   eco-plan: FAIL, not metal-only: the tap of u_cmd._0422_ at u_cmd._1493_ leaves its own paths an estimated -34.8 ps
   at SS (+33.0 ps before, +67.7 ps for 7.66 fF), under the 30 ps guard band

``_3742_`` is the block term of the two core-domain reset synchronizers, a product of the stage
registers of ``u_core_rst_core`` and ``u_fab_rst_core``, and ``u_cmd._0422_`` is ``opcode[2]``
behind an ``INVx1``. The decode of ``opcode`` and the block term keep 32 to 56 ps at SS by the
flow's timer, and a spare pin at full reach costs about 50 to 75 ps on them. No tap of them is
allowed, so the walk goes down to the registers and the patch builds the products again from
spares. Its paths are far under the guard band as well::

   path into spare_g13_sdfh1/D: +404.7 ps before, +884.8 ps added, -493.2 ps estimated, through spare_g2_nor1 (40.04 um), ...
   path into u_cmd.resp_data[7]$_DFFE_PP_/D: +128.5 ps before, +228.6 ps added, -106.8 ps estimated, ...

.. list-table:: The trial's plan on the two layouts
   :header-rows: 1

   * - 
     - Release 1.3's layout (run R22)
     - Grade's layout (run R29)
   * - Spares
     - 22 from groups 3, 11, 12, 21 and 40
     - 59 from 14 groups (28 NAND2, 22 NOR2, 8 INV, one SDFH)
   * - Worst estimated setup of a patched path
     - +42.3 ps
     - -493.2 ps
   * - Verdict
     - metal-only, laid out, every check of its sign-off run passed
     - not metal-only

The flow's extraction reads more capacitance than sign-off's. With the SS parasitics of run R26's
sign-off, the output of ``u_cmd._1493_`` has +52.5 ps instead of +33.0 ps. A second plan that
read the base with those parasitics, made only to see whether the stop rests on the extraction
and not kept, stopped as well, at a register output::

   eco-plan: FAIL, not metal-only: the tap of _0606_ at u_core_rst_core.stage_n[10]$_DFF_P_ leaves its own paths an
   estimated -40.5 ps at SS (+47.3 ps before, +87.8 ps for 13.39 fF), under the 30 ps guard band

The change is therefore not metal-only on the grade's layout with either extraction, and the
procedure stopped before the layout was touched, as it should. ``make eco-trial`` took 1,019 s
to the stop with the change's synthesis and the base's extraction, and 902 s when run again on
the files as they stand, with the same plan and verdict. It ends with status 2.

The hold sessions were run on the base alone with the goals from the report
(``make build/eco_trial/base_hold.tsv``). The flow's timer finds no endpoint under them, with
+9.0 ps at FF (``u_interp.word_position[9]``) and +27.2 ps at SS at worst, where sign-off gives
+6.7 and +26.1 ps.

The trial's configuration
-------------------------

With no trial layout, ``signoff/fluorite_mpe_eco.toml`` was run with ``--only slack,goals`` on an
unchanged copy of the base layout, put in ``build/eco_trial/flow`` for that run and removed
afterwards, to see its goals read::

   PASS  slack        36 of 36 items passed, 302 s
   FAIL  goals        5 of 10 items passed, 0 s
           error power_mw: this run measured no figure power_mw; ...
           fail setup_slack_func_SS_ns: 0.025261 (at least 0.03)

The four hold goals from the report and the setup goal of the shift mode passed, and the
goals on the bench, area and power figures had no figure in a run of two checks. Power is a
goal of the grade's limits, and the trial's list of checks left out the power check, so its
goal could never be met in the trial. The list now takes power and drop. A second run of the
same copy with ``--only power,goals`` measured the power and passed its goal::

   PASS  power        4 of 4 items passed, 316 s
   figures: power_mw=62.946

The drop was not run with the trial's configuration. The setup goal fails on the base itself
(see below).

The stop
--------

::

   eco-plan-negative fails as it should: eco-plan: FAIL, not metal-only: error_count needs more spares than lie within
   25 um of its pins, 51 of 150 cells without one (2 AOI22 needed, 10 free; 29 INV needed, 20 free; 60 NAND2 needed,
   20 free; 48 NOR2 needed, 21 free; 2 OAI22 needed, 10 free; 8 SDFH needed, 20 free; 1 XNOR2 needed, 10 free)

It took 76 s and ended with status 0. Release 1.3's layout left 20 of 135 cells without a spare.

On the final layout
-------------------

The setup goals of the trial's sign-off are now the guard band or the base's own signed-off
setup where that is less, read with the hold goals from the base's report, since the guard-band
check lets an endpoint that was under the guard before the Vt swap stay there. The trial's plan
was made again on the block of run R31 (final DEF 5933245f...), laid out with the port penalties
measured port by port and signed off::

   eco-hold-goals: pass, hold func SS +24.6 ps, func FF +10.3 ps, shift SS +24.6 ps, shift FF
   +10.3 ps; setup func SS +8.0 ps, shift SS +30.0 ps from build/signoff/full/report.json (PASS, ...)
   eco-plan: FAIL, not metal-only: the tap of u_cmd._0115_ at u_cmd._1198_ leaves its own paths
   an estimated +12.3 ps at SS (+49.0 ps before, +36.8 ps for 4.05 fF), under the 30 ps guard band

This is the third plan of the test change on the grade, after those on run R26's layout with the
flow's and with sign-off's parasitics, and it stops for the same cause: the Vt swap leaves the
command decode 30 to 60 ps of setup at SS, and a spare pin at full reach costs more than that
above the guard band. The trial of the grade is open. A layout that keeps the command unit's
cells as built in the Vt swap, to leave room for a change there, was not tried.

What was not run
----------------

- The layout half of the trial was not run on the grade: no wiring, routing, hold mending, scan
  shift or timing of a patched layout, and no ECO record.
- The trial's sign-off with ``signoff/fluorite_mpe_eco.toml`` was not run on a patched layout,
  so it gives no verdict for equivalence, the frozen base layers, DRC, LVS or setup and hold of
  a change against the goals. Its goals were read only on the unchanged base, as above.
- That sign-off had held setup at SS to 30 ps for the whole block, which the grade's own layout
  misses on the interferometer inputs, so its setup goals now come from the base's report.
- The error count's stop and the trial's stop are estimates before the layout. Nothing here
  shows that another change can be made in metal on the grade's layout.
