ECO trial and stop on the extended procedure
============================================

Run R22 runs the ECO procedure's two regression cases again on the procedure as extended for
release 1.4 (a flop group for each new register, patch nets held to the Liberty limits, the DRC
pass around new M1 and V1 metal): ``make eco-trial``, the test change ``command_error`` carried
out and signed off on the 1.3 layout, and ``make eco-plan-stop``, the change that is not
metal-only. It ran in the working checkout on commit c903c9a, on the base layout of release 1.3
(final DEF 4051d503...), with four threads, in 19 minutes for the trial.

The trial before the record's fix
---------------------------------

On the extended procedure the trial's layout passed its own sign-off (``--only`` every check but
coverage, mutants, power, drop and record), but its record ended in a FAIL::

   eco-record: FAIL, 12 misses: net2510 at 329.7 ps over 320; setup at spare_g11_inv1/A in func_ss +21.1 ps;
   ... setup at spare_g12_inv0/A in func_ss +15.9 ps; ...

The record read the patched pins and nets with the router's extraction, whose capacitance runs
about 10% above sign-off's. Sign-off of the same layout gave +35.0 ps of setup at SS for the whole
block, so the +15.9 ps at ``command_error``'s D input could not be sign-off's figure. The same
timing tables written with the parasitics of the trial's sign-off run gave +43.3 ps there (the
plan's estimate: +42.3 ps) and 303.9 ps on ``net2510``. The record now judges its goals with the
parasitics of the trial's sign-off run and of a run of the base for its parasitics alone, each
checked to have read the layout that is timed, and shows the router's readings beside them
(``make eco-signoff-timing``, "ECO procedure", section Layout half). The goals are unchanged:
30 ps of setup at SS, hold of +24.6 ps at SS and +11.2 ps at FF, and the Liberty limits.

The trial
---------

The plan took 22 spares from groups 3, 11, 12, 21 and 40 and estimated +42.3 ps at SS. The
layout changed 46 nets and no other (``0 changed outside the list``), spliced the new flop into
chain 4 after ``u_cmd.status_flags[4]`` and needed no hold cell: the two endpoints under the hold
goal, at +22.7 ps, are as in the base. Its sign-off::

   SIGNOFF PARTIAL fluorite_mpe_eco_trial (not signed off): 25 passed; not applicable: antenna;
   not run: coverage, mutants, power, ir, rebuilt, levels, faults, record
   signoff setup_slack_func_SS_ps +35.0
   signoff hold_slack_func_SS_ps +24.7
   signoff hold_slack_func_FF_ps +11.6

and its record, with sign-off's parasitics::

   u_cmd.command_error$_DFF_P_/D   +43.6 +169.2   +482.7  +70.4   ...  est +42.3  router +16.5
   u_cmd.resp_data[7]$_DFFE_PP_/D +106.4 +175.2   +502.0  +81.4   ...  est +76.7  router +67.9
   net2510   213.9 ps  14.01 fF est,  303.9 ps  19.79 fF, router  329.7 ps (limits 320 ps, 46.08 fF)
   setup: no endpoint under 30 ps at SS in either mode
   eco-record: pass, command_error patched with 22 spares and 0 hold cells, layers M1, V1, M2, V2, M3, V3, M4, ...
   eco-record-negative fails as it should: eco-record: FAIL, 4 misses: hold at u_binacc.queue_data[410]$_DFFE_PP_/SI in func_ff -57.7 ps; ...
   eco-trial: pass, the metal-only layout of the change passes its frozen check, equivalence, DRC, LVS and timing

The layout differs from the one before the fix (final DEF a38d79e6... against 378e9078...), since
the trial's stages were run again; its figures moved by under 1 ps.

The stop
--------

::

   eco-plan-negative fails as it should: eco-plan: FAIL, not metal-only: error_count needs more spares than
   lie within 25 um of its pins, 20 of 135 cells without one (1 AOI22 needed, 14 free; 28 INV needed, 26 free;
   50 NAND2 needed, 27 free; 45 NOR2 needed, 25 free; 2 OAI22 needed, 12 free; 8 SDFH needed, 27 free; ...)

What stays open
---------------

- The transition estimate of ``net2510`` was 90 ps under the layout (213.9 against 303.9 ps),
  which leaves that net 16 ps under the kit's limit. The procedure splits a net only where its
  estimate breaks the limit.
- Release 1.4's own ECO record is made before its sign-off and judges with the router's
  extraction; it passes on it.
