Release 1.0
===========

Run R7 is the release run of sign-off. It ran on commit 463fe3c, whose design, constraints,
flow, testbench and sign-off configuration are those of release 1.0: the commits that name the
release change only the README, the text of the integration notes and ``runs/``. Nothing
changed in the design or the flow since run R6; the run shows that a clean checkout rebuilds
the signed-off layout and that it passes the release bars with nothing pending.

How it ran
----------

A clean clone of 463fe3c, with ``build/`` a link to an empty folder and the locked limits'
reference copy beside the checkout (so that ``lock`` compared them), ran::

   make signoff SIGNOFF_FLAGS=--release

which rebuilt synthesis, floorplan, placement, scan, clock trees, routing, the hold ECO and
the GDS, ran ``signoff run signoff/fluorite_mpe.toml --release`` and then ``make own-checks``.
It took 16 minutes 45 seconds, 11 of them in sign-off. The routed DEF and the synthesized
netlist are byte for byte those of run R6 (same SHA-256), so every layout figure of R6 stands
for R7. The GDS differs only in its time stamps.

Sign-off report, abridged (``report.json`` has ``release: true`` and no check left out)::

   PASS  lock         2 of 2 items passed, 0 s
   N/A   frozen       the configuration freezes nothing
   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   antenna      the kit has no antenna rules
   PASS  bench        16 of 16 items passed, 60 s
   PASS  coverage     3 of 3 items passed, 93 s
   PASS  equiv        6 of 6 items passed, 152 s
   PASS  slack        36 of 36 items passed, 170 s
   PASS  mutants      2 of 2 items passed, 188 s
   PASS  lvs          7 of 7 items passed, 224 s
   PASS  routing      6 of 6 items passed, 486 s
   PASS  gatesim      24 of 24 items passed, 560 s
   PASS  drc          3 of 3 items passed, 567 s
   PASS  ir           2 of 2 items passed, 664 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       17 of 17 items passed, 0 s
   figures: bench_fit_cycles=7222 ... power_mw=59.594 period_ns=0.909 setup_slack_ns=0.035362 hold_slack_ns=0.011201 ...
   SIGNOFF PASS fluorite_mpe: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The other 16 checks (placement, size, structure, grid, macros, design, crossings, parasitics,
electrical, corners, rtl, power, exceptions, clocks, constrained, sdc, goals) passed too. The
record check compared every figure with ``runs/signoff.csv`` of run R6 and found them equal.
There is no ``signoff/pending`` and no ``tb/pending``.

At a release the extra bench (the full run of 1,048,575 samples, ``test=long_run``) does not
count. The twelve runs alone gave::

   lines     100 % (at least 90), 824 of 824 covered
   branches  99.735 % (at least 90), 377 of 378 covered; not rtl/mpe_binacc.v:46 (cond_then)
   mutants   100 % (at least 85), 30 of 30 caught; control 100 % (at least 70), 20 of 20

The one branch left is the record of a run that reaches the full count, which only the full
run reaches; it runs on the RTL in the extra bench, which every other sign-off run counts.

The own checks passed on the same layout::

   scan-shift: pass, 16 chains and 10319 flops shifted and read in place, lengths 533 to 653, parity by length
   reset-x: pass, no unknown control output in 1216 samples from core edge 20 to 400 cycles after release
   interp-slack: pass, SS +66.3 ps, TT +305.7 ps, FF +434.7 ps over 48 loop registers
   vt-mix: pass, SLVT 8.4% of 42970 cells (limit 28%), fill, decap and tap left out (6.5% with their 64958)
   utilization: pass, 58.2% placed (limit 59.2%), die 221.40 x 110.70 um, 2.000:1
   clocks: pass; core_clk SS skew 19.4 insertion 252.8, fab_clk SS skew 7.8 insertion 115.5, SRAM advance SS 65.5, core_clk FF skew 17.8 insertion 155.2, fab_clk FF skew 5.4 insertion 66.2, SRAM advance FF 37.4 (ps)
   trace-latency: pass, 265 of 265 bits two core_clk flops deep, ungated, even inversions

The release run was repeated in the same checkout on 9719426, the commit that names the
release, with the layout found up to date (12 minutes 52 seconds): ``SIGNOFF PASS``, 29 passed
with the same not-applicable checks and the same figures, and all own checks passed.

Views
-----

``make views`` in the same checkout wrote the hand-off views from the release layout in
``build/views`` in 66 seconds: ``fluorite_mpe.gds``, ``fluorite_mpe.lef``, ``fluorite_mpe.v``,
``fluorite_mpe.sdc`` and ``fluorite_mpe_shift.sdc`` (the func and shift constraints as written
by the timing session), ``sdc/func/`` and ``sdc/shift/`` (the constraints that the models were
written with), ``fluorite_mpe_pins.txt``, ``fluorite_mpe_ss.spef`` and
``fluorite_mpe_ff.spef``, and the timing models ``fluorite_mpe_ss.lib``,
``fluorite_mpe_ff.lib``, ``fluorite_mpe_shift_ss.lib`` and ``fluorite_mpe_shift_ff.lib``, each
corner from a session of its own. The views check passed, and failed on the damaged copies as
it must::

   views: pass; 754 ports, func SS 754 ports, slowest clock-to-output 452 ps, func FF 754 ports,
     slowest clock-to-output 257 ps, shift SS scan_en checked against core_clk and fab_clk, 32 of 32
     scan ports with arcs, shift SS 754 ports, ..., shift FF scan_en checked against core_clk and
     fab_clk, 32 of 32 scan ports with arcs, shift FF 754 ports, slowest clock-to-output 257 ps
   check_views fails the damaged views as it should

Not run or not checked
----------------------

The same as run R6: the full run on the synthesized and final netlists (about ten minutes a
start on the final netlist), the SRAM's typical-only view (its timing, its 46.0 mW and the
drop under it are estimates), the DRC deck on 56 of 276 windows, LVS traced metal to the
pins with no device extracted, and no antenna rules in the kit.
