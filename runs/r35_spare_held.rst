The spare stage's held-net check, and the frozen check on every layer
=====================================================================

Run R35 rebuilt both levels of release 2.1's work from an empty build folder on commit 7561fff,
with ``make signoff SIGNOFF_FLAGS=--record`` and the default eight threads, after two mends to
the guards of the spare stage, the last change to the routed block before its GDS. The stage
claims that it moves no wire but those of the spare groups' tie nets; neither guard held that
claim.

What was wrong
--------------

- The stage ran its held-net check as ``python3 flow/held_nets.py ... | tee report`` under
  ``/bin/sh -eu`` without ``pipefail``, so the pipeline's status was that of ``tee``, always 0.
  A changed net was printed, and the stage went on to write its layout, which became the GDS.
  No later step read the report. The negative check ran the script alone, so it showed that the
  script could fail, not that the stage could.
- The script split each DEF section at ``";\n"`` and dropped the last piece, but the section's
  last entry ends in ``" ;"`` right before ``END``, with no line end: the last net of ``NETS``
  and the last special net were never compared. With one special net in a layout, no special
  net was compared at all.
- Sign-off's frozen table of the block listed M3 to M9, ``Pad``, V0 and V2 to V9, but not M1,
  M2 or V1. The list dates from the layouts whose tie nets ran on M1 and M2. Since run R31 they
  run on M2 and M3, and ``except = ["spare_g*"]`` exempts them on every layer, so M2, the layer
  that the stage's router writes on, was compared for no net.

The mends
---------

- The check is the stage's last step, ``flow/spares_held.sh``: it writes the report to a file,
  shows it, and exits with the check's status, so a changed net fails the stage and no layout
  of the stage is written as current. ``make spare-held`` runs the same step on the final
  layout against the hold ECO's layout as a block own check.
- ``flow/held_nets.py`` gives the section body its line end back before the split, so every
  entry is compared.
- The frozen table lists every layer, M1 to M9, ``Pad`` and V0 to V9, with ``except =
  ["spare_g*"]`` kept. Its reason says how the tie nets reach their pins: V1 vias from M2, whose
  bottoms the check counts on M1.
- The same pattern, a check piped into ``tee`` in a shell without ``pipefail``, was in the
  lane-count case's script (``tests/lanes/run.sh``); the bench's status now fails the case. No
  other script or recipe of the project pipes a check's output. The ECO procedure runs the same
  held-net script with its status kept, and now gets every entry compared too.

The negatives
-------------

``make spare-held-case`` (in CI) writes small layouts in which one functional net's M2 wire ends
at x = 900 in the start layout and at x = 950 in the final one, with only a ``spare_g*`` tie
net listed, and runs the stage's step on them as the stage does::

     net-moved-first: fails and names n1
     net-moved-last: fails and names n1
     rail-moved: fails and names VDD
     tie-rerouted: passes
   spare-held-case: pass, the stage's step fails on each changed net and passes the rerouted tie net

The same case with the step written as before the mend (the script piped into ``tee``)::

     net-moved-first: WRONG (exit 0, wanted fail)
     net-moved-last: WRONG (exit 0, wanted fail)
     rail-moved: WRONG (exit 0, wanted fail)
     tie-rerouted: passes
   spare-held-case: FAIL

and with the mended step but the script before its mend::

     net-moved-first: fails and names n1
     net-moved-last: WRONG (exit 0, wanted fail)
     rail-moved: WRONG (exit 0, wanted fail)
     tie-rerouted: passes
   spare-held-case: FAIL

On the real layout, ``make spare-held-expect-fail`` moves the end of one functional net's M2
wire by 50 database units in a copy of the final DEF (``flow/damage_def_wire.py``) and runs it
through the stage's step:

::

   spare-held-negative fails as it should: spare-held: FAIL, held nets: 47113 nets of the start, 1
   changed outside the list, 0 listed and rerouted, 69 added (0 not listed), 0 special nets with
   other wiring;  _0001_

The script before its mend, piped into ``tee`` as the stage ran it, on the same damaged copy::

   held nets: 47112 nets of the start, 1 changed outside the list, 0 listed and rerouted, 69
   added (0 not listed), 0 special nets with other wiring
     _0001_
   stage goes on
   exit 0

It names the net and the stage goes on. It also counts one net fewer: the last net of the
section, which it never compared.

The run
-------

The run took 57 minutes from synthesis to the hand-off views. The spare stage's last step::

   held nets: 47113 nets of the start, 0 changed outside the list, 0 listed and rerouted, 69
   added (0 not listed), 0 special nets with other wiring

The block's sign-off, with the frozen check on every layer::

   PASS  frozen       27 of 27 items passed, 172 s
           note: clock_tree: frozen.except allows 96 changes
           note: layer/M1: frozen.except allows 69 changes
           note: layer/M2: frozen.except allows 69 changes
           note: layer/M3: frozen.except allows 69 changes
           note: layer/V1: frozen.except allows 69 changes
           note: layer/V2: frozen.except allows 69 changes
   SIGNOFF PASS fluorite_mpe_1g2: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   spare-held: pass, held nets: 47113 nets of the start, 0 changed outside the list, 0 listed and
   rerouted, 69 added (0 not listed), 0 special nets with other wiring
   own checks: all pass

The frozen check found every change on M1, M2, M3, V1 and V2 on the 69 tie nets and none on any
other net or layer; M1 and V1 count the bottoms of the V1 vias by which the tie nets reach their
pins from M2. The tile::

   SIGNOFF PASS fluorite_mpe_quad_1g2: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   port-penalty: FAIL, trace_in 72.3 ps at trace_in[138] (u_mpe0) over the constrained 64 ps;
   trace_out 66.8 ps at trace_out[227] (u_mpe3) over the constrained 38 ps
   tile own checks: some fail

and both levels' hand-off views passed, with their run table on commit 7561fff. The target ends
with status 2 for the tile's ``port-penalty`` alone, the open item of the port penalties' last
round (README, section Closed and open); every other own check of both levels passes.

The figures are those of run R34, round 3, at both levels: ``--record`` rewrote
``runs/signoff.csv`` unchanged. Block: setup +33.9 ps at SS, hold +11.4 ps at FF by sign-off,
63.17 mW, 39,108 cells from synthesis, standard-cell leakage 317.5 uW at SS, Vt mix SLVT 6.2%,
LVT 15.0%, RVT 78.9%, reserve 0 of 3,514 nets short, spare reach 23.9 um. Tile: setup +69.4 ps
by the models, flat +33.2 ps at SS, hold +74.5 and +26.9 ps at SS and FF by the models, flat
+27.1 and +11.4 ps at SS and FF, 253.8 mW, 1,580 own cells. The final DEFs: block
5a6d413ce67f54f3..., tile 8e0b7b029b304f6c....

Release 2.0
-----------

A clean clone of 0888084 rebuilt release 2.0's block (``make gds``, eight threads, an empty HOME
and build folder) byte for byte: final DEF 5933245f4d8f3be7.... On its layouts of the spare
stage, before and after (the Vt swap's DEF and the final DEF), the held-net script as released
and as mended gave::

   released: held nets: 47445 nets of the start, 0 changed outside the list, 0 listed and
   rerouted, 72 added (0 not listed), 0 special nets with other wiring
   mended:   held nets: 47446 nets of the start, 0 changed outside the list, 0 listed and
   rerouted, 72 added (0 not listed), 0 special nets with other wiring

The released script had left out ``u_trace._0530_``, the last of the 47,446 nets, and ``VSS``,
the second of the two special nets; neither had changed. Sign-off's frozen check alone
(``signoff run --only frozen``), with the clone's configuration given M1, M2 and V1 for that run
and restored after it::

   PASS  frozen       27 of 27 items passed, 70 s
           note: layer/M1: frozen.except allows 72 changes
           note: layer/M2: frozen.except allows 72 changes
           note: layer/M3: frozen.except allows 72 changes
           note: layer/V1: frozen.except allows 72 changes
           note: layer/V2: frozen.except allows 72 changes

Release 2.0's spare stage changed no net but its 72 tie nets, on any layer.

What the frozen check still leaves
----------------------------------

Its table takes one list of exempt names for every frozen layer, so a tie net may change on M4
to M9 unseen by it. The stage's router is given M2 and M3 alone, and the held-net step compares
every other net wire for wire.

