Release 1.1
===========

Run R9 is the release run of sign-off for release 1.1. It ran on commit 06a54d0, whose design,
constraints, flow, testbench and sign-off configuration are those of run R8; the commits
between them change only the README, the integration notes, ``tools/README.rst``, ``runs/``
and the SLVT limit of the Vt-mix check's negative in the Makefile. The run shows that a clean checkout rebuilds release 1.0's layout, swaps it to the
release 1.1 layout and passes the release bars with nothing pending.

How it ran
----------

A clean clone of 06a54d0, with ``build/`` a link to an empty folder and the locked files'
reference copy beside the checkout, ran::

   make signoff SIGNOFF_FLAGS=--release

which rebuilt synthesis, floorplan, placement, scan, clock trees, routing, the hold ECO, the Vt
swap and the GDS, ran ``signoff run signoff/fluorite_mpe.toml --release`` and then
``make own-checks``. It took 24 minutes 27 seconds, 11 of them in sign-off. The hold ECO's DEF
is byte for byte release 1.0's (SHA-256 97396c65...2751d1, as in runs R6, R7 and R8), and the
final DEF and the synthesized netlist are byte for byte those of run R8, so every figure of R8
stands for R9.

Sign-off report, abridged (``report.json`` has ``release: true`` and no check left out)::

   PASS  lock         3 of 3 items passed, 0 s
   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   antenna      the kit has no antenna rules
   PASS  bench        16 of 16 items passed, 72 s
   PASS  coverage     3 of 3 items passed, 106 s
   PASS  slack        36 of 36 items passed, 175 s
   PASS  equiv        6 of 6 items passed, 192 s
   PASS  mutants      2 of 2 items passed, 196 s
   PASS  frozen       27 of 27 items passed, 208 s
   PASS  power        4 of 4 items passed, 512 s
   PASS  gatesim      24 of 24 items passed, 536 s
   PASS  drc          3 of 3 items passed, 561 s
   PASS  ir           2 of 2 items passed, 624 s
   PASS  goals        10 of 10 items passed, 0 s
   PASS  record       17 of 17 items passed, 0 s
   figures: ... power_mw=59.26 period_ns=0.909 setup_slack_ns=0.035023 hold_slack_ns=0.011556 ...
   SIGNOFF PASS fluorite_mpe: 30 passed; not applicable: antenna, rebuilt, levels, faults

The other checks (placement, grid, size, macros, structure, design, parasitics, electrical,
crossings, corners, lvs, rtl, routing, constrained, clocks, exceptions, sdc) passed too. There
is no ``signoff/pending`` and no ``tb/pending``. The own checks passed::

   interp-slack: pass, SS +32.1 ps, TT +289.2 ps, FF +428.0 ps over 48 loop registers
   vt-mix: pass, SLVT 4.1% (1777) of 42970 cells (limit 28%), LVT 23.8% (10231), RVT 72.1% (30962), ...
   leakage: pass, SS standard-cell leakage 328.1 uW, 47.8% of the start layout's 686.0 uW (limit 50%), ...
   guard-band: pass, func SS setup +30.6 ps (625 within 50 ps), shift SS setup +459.7 ps (0 within 50 ps), ...
   own checks: all pass

with scan-shift, reset-x, utilization, clocks and trace-latency as in run R8. In the same
checkout ``make views`` wrote both modes' timing models at SS and FF in 61 seconds, and the
views check passed and failed on the damaged copies as it must. ``make own-checks-negative``
ran on the working checkout's identical layout, and every own check failed on its bad input
for the reason expected.

Release 1.0 stays buildable: a clean clone checked out at tag v1.0 rebuilt its layout to GDS
with ``make gds`` in 2 minutes 18 seconds, and its final DEF is byte for byte release 1.0's.

Not run or not checked
----------------------

The same as run R8.
