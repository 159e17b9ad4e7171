ECO trial: a status flag in metal
=================================

Run R17 tries the metal-only ECO procedure ("Fluorite-MPE integration", section Spare cells) on
its test change, ``eco/trial``: STATUS bit 7 becomes a sticky ``command error`` flag, set when a
response with the error bit is captured and cleared by a write of one, read back in bit 7. The
change is one flop and a few gates of the register file. It runs with ``make eco-trial`` on the
layout of release 1.3, in ``build/eco_trial`` and ``build/signoff_eco``, with its own sign-off
configuration (``signoff/fluorite_mpe_eco.toml``), whose frozen check keeps the base layers
against the 1.3 layout and whose equivalence is against the changed RTL. The released design
does not carry the change. Three layouts were made. The first two failed sign-off, each for a
cause that the procedure then learned to see before the layout is touched. The third missed one
goal, which a second wiring round with a hold delay cell mended, and then passed every check of
the trial's sign-off.

First layout: names and taps
----------------------------

The first plan took 24 spares (11 NAND2, 6 NOR2, 5 INV, an AOI22 and the flop) from four groups
and estimated +51.4 ps at ``resp_data[7]`` and +99.7 ps at the new flop. The wired layout kept
every other net (``0 changed outside the list``), passed the change's testbench (25 checks) and
the scan shift with the new flop in chain 4, and passed the frozen check, DRC, LVS and routing.
Sign-off failed two checks::

   FAIL  slack        35 of 36 items passed, 170 s
           fail setup/func/SS: -0.001837 ns (at least 0), u_cmd.address[4]$_DFFE_PP_/QN to u_cmd.cfg_origin[41]$_DFFE_PP_/D; 8 of 21434 endpoints miss
   FAIL  equiv        5 of 6 items passed, 515 s
           fail registers: 1 of 10397 registers' next states differ from the synthesised netlist: u_cmd.resp_data[7]

The patch tapped ``u_cmd._0438_`` (an ``AO221x1``) twice, with two identical NAND2 cells 16 and
26 um away. The added 9.8 fF made that stage 61 ps slower on the block's most critical path,
which the estimate, made for the patched paths alone, did not look at. Equivalence could not
pair the new register with the spare flop of another name. The procedure now rates the side
slack of every tapped net (driver resistance and the next stage's slew), takes the tap that
leaves the most, shares one tap among cells that read the same net, and gives the taken spare
flop the register's name.

Second layout: slew
-------------------

The second plan (19 spares) estimated +44.4 ps at the new flop and +85.3 ps of side slack at its
worst tap. The layout timed the new flop's input at -0.9 ps at SS: an ``AOI22xp5`` and a
``NOR2xp33`` drove wires between groups 3 and 12 and back at 143 ps of slew, and the flop's
setup time rose to 38.7 ps. The estimate now follows rise and fall slews through the spares'
Liberty tables, with each stage's wire and pin load, and reads the setup time at the arriving
slew. On the second plan's spares it gives -3.8 ps, against -0.9 ps in the layout. The spare
choice keeps a path's cells in one group where it can and tries the LVT x2 cells on long wires.

The same layout failed equivalence on ``u_cmd.command_error``. A cone proof of the plan
(``flow/eco/prove.py``) found the cause: the cut had matched the new logic's not-reset term to
the complement of ``u_cmd._0529_``, which is reset or a write of ``SCALE_SHIFT``. The write
strobe is almost never high on random vectors, so the two nets had equal signatures, and the
patch cleared the flag on a write of ``SCALE_SHIFT``. The change's testbench never wrote that
register with the flag set. Every tap is now proved equal to the new net that it stands for
before it is taken, and the plan's endpoints are proved against the changed synthesis before
the layout is touched.

Third layout
------------

The third plan takes 22 spares and a group's ``TIEHI`` (for an ``AOI22`` standing in for a
NOR2) from groups 3, 11, 12 and 21: 9 INV, 9 NOR2, 2 NAND2, an OAI22 and the flop. Its 13 taps
are proved, 3 candidates for the not-reset term were refuted, and both patched endpoints prove
equal to the changed synthesis before the layout is touched::

   eco-plan: pass, command_error is metal-only: 9 INV, 2 NAND2, 9 NOR2, 1 OAI22, 1 SDFH from 22 spares within 25 um (2 standing in, spare_g12_tiehi making spare_g12_hi), worst estimated setup slack +46.4 ps at SS, worst side slack +94.7 ps at net959 (guard 30 ps), 2 patched endpoints proved equal to the changed synthesis
   splice chain 4: u_cmd.status_flags[2]$_DFF_P_ -> spare_g3_sdfh1 -> u_frontend.sample_bank$_DFF_P_
   renamed spare_g3_sdfh1 to u_cmd.command_error$_DFF_P_
   held nets: 46837 nets of the start, 0 changed outside the list, 23 listed and rerouted, 23 added (0 not listed), 0 special nets with other wiring
   eco-bench: command-error: pass, 25 checks on build/eco_trial/flow/final.v
   scan-shift: pass, 16 chains and 10320 flops shifted and read in place, lengths 533 to 654, ...

The new flop is clocked from ``clknet_leaf_167_core_clk``, the leaf of ``status_flags[0..4]``,
and sits in chain 4 after ``status_flags[2]``, which makes that chain 654 flops long.

.. list-table:: Timing at the patched pins (ps), setup / hold
   :header-rows: 1

   * - Pin
     - Estimate, SS setup
     - func SS
     - func FF
   * - ``u_cmd.command_error`` D
     - +54.8
     - +77.8 / +198.6
     - +505.9 / +83.5
   * - ``u_cmd.command_error`` SI (new scan link)
     - 
     - +696.6 / +111.0
     - +795.1 / +47.7
   * - ``u_frontend.sample_bank`` SI (new scan link)
     - 
     - +672.9 / +98.6
     - +783.7 / +39.2
   * - ``u_cmd.resp_data[7]`` D
     - +46.4
     - +58.6 / +202.9
     - +481.3 / +95.1

The trial's sign-off (``signoff/fluorite_mpe_eco.toml``, ``--only`` the logic, layout, deck
and timing checks)::

   PASS  frozen       5 of 5 items passed
   PASS  equiv        6 of 6 items passed
   PASS  rtl          6 of 6 items passed
   PASS  drc          3 of 3 items passed
   PASS  lvs          7 of 7 items passed
   PASS  slack        36 of 36 items passed
   FAIL  goals        5 of 9 items passed, 0 s
           fail hold_slack_func_FF_ns: 0.010718 (at least 0.0112)
           fail hold_slack_shift_FF_ns: 0.010718 (at least 0.0112)

The base layers are those of release 1.3 (``base_layers``, with the renamed flop in its place),
setup at SS is +35.0 ps, the block's worst as before, and hold at SS +24.7 ps. The miss was hold
at FF, +10.7 ps against the release's +11.2 ps, on an existing scan link,
``u_binacc.queue_data[94]`` to ``queue_data[150]``, whose capture flop is on the same clock leaf
as the new flop. The leaf buffer now drives 14 clock pins and 9.60 fF, one pin and its wire more
than before, so it captures that link later. The procedure estimated no hold.

Hold mended
-----------

The layout half now reads hold at SS and FF on the patched layout and on the base layout with
the same timer, against the release's goals, and gives every endpoint that the patch took lower
and under its goal the nearest free ``HB1xp67`` of a group within reach, in a second wiring
round with every other wire held. Endpoints under the goal in the base as well (the router's
timer reads ``u_fitter.div_remainder[7]`` at +22.7 ps at SS, sign-off +24.7 ps) are left as
released::

   hold_plan: u_binacc.queue_data[150]$_DFFE_PP_/SI: spare_g3_hb1 at 7.2 um; left as in the base: u_fitter.div_remainder[7]$_DFFE_PP_/SI func SS +22.7 ps, as in the base; ...
   route_held: 2 nets routed, no violations
   held nets: 46837 nets of the start, 0 changed outside the list, 24 listed and rerouted, 24 added (0 not listed), 0 special nets with other wiring

``make eco-trial`` on db6ed26, in the clean checkout of run R18 after its release run, took the
link from +10.8 to +31.6 ps of hold at FF and passed every check that its sign-off ran, the
released testbench on the changed RTL and the patched netlist among them::

   SIGNOFF PARTIAL fluorite_mpe_eco_trial (not signed off): 25 passed; not applicable: antenna; not run: coverage, mutants, power, ir, rebuilt, levels, faults, record
   signoff setup_slack_func_SS_ps +35.0
   signoff hold_slack_func_SS_ps +24.7
   signoff hold_slack_func_FF_ps +11.6
   eco-trial: pass, the metal-only layout of the change passes its frozen check, equivalence, DRC, LVS and timing

.. list-table:: Timing of the mended layout at the patched pins (ps), setup / hold
   :header-rows: 1

   * - Pin
     - Estimate, SS setup
     - func SS
     - func FF
   * - ``u_cmd.command_error`` D
     - +54.8
     - +77.7 / +198.7
     - +505.9 / +83.5
   * - ``u_cmd.command_error`` SI (new scan link)
     - 
     - +696.5 / +111.0
     - +795.1 / +47.7
   * - ``u_frontend.sample_bank`` SI (new scan link)
     - 
     - +672.8 / +98.6
     - +783.7 / +39.2
   * - ``u_cmd.resp_data[7]`` D
     - +46.4
     - +58.6 / +202.9
     - +481.3 / +95.1
   * - ``u_binacc.queue_data[150]`` SI (mended)
     - 
     - +733.0 / +77.0
     - +807.7 / +31.6

The estimate was 23 and 12 ps below the layout's setup at the two patched endpoints. The trial's
sign-off left out coverage and mutants, which judge the released testbench against the changed
RTL, and power and drop, which were not run for the trial. The directed testbench of the change,
the scan shift and the hold reading are the project's own.
