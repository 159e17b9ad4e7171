Release 1.4 layout with seven changed layers
============================================

Run R21 builds the change again with the DRC pass as mended after run R20 (commit 3edc6ec), in
the working checkout on the base of release 1.3, and signs off both levels. The pass now charges
a marker between a new net and a net of the start layout to the new net alone, so ``net833``
keeps its wire on M4 to M7::

   drc check 1: eco-drc: 34 windows, 6 new markers of the platform deck
   drc check 2: eco-drc: 34 windows, 0 new markers of the platform deck
   eco-layers: pass, 7 layers changed (M1, V1, M2, V2, M3, V3, M4), new wire up to M3, each with its reason
   eco-record: pass, spike_reject patched with 28 spares and 0 hold cells, layers M1, V1, M2, V2, M3, V3, M4, every patched pin and patch net within the goals

The changed block's sign-off in full passes on that layout, against the figures recorded in
run R20, with setup +35.0 ps and hold +24.7 ps at SS, hold +11.6 ps at FF, 59.28 mW and 1.28%
of drop as before::

   PASS  bench        16 of 16 items passed
   PASS  coverage     3 of 3 items passed
   PASS  mutants      2 of 2 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  frozen       5 of 5 items passed
   PASS  equiv        6 of 6 items passed
   PASS  drc          3 of 3 items passed
   PASS  ir           2 of 2 items passed
   PASS  goals        10 of 10 items passed
   PASS  record       17 of 17 items passed
   SIGNOFF PASS fluorite_mpe_spike_reject: 30 passed; not applicable: antenna, rebuilt, levels, faults

Every own check of the changed block passes, the mask-change report among them::

   mask-change: pass, 7 layers differ, all metal or via: M1 19/0 (-226 +191), M2 20/0 (-375 +1585), V1 21/0 (-173 +157), V2 25/0 (-19 +831), M3 30/0 (-51 +1295), V3 35/0 (-11 +0), M4 40/0 (-17 +0)
   spare-structure: pass, 48 groups, 838 spares alike in the list, netlist and DEF in master and place, 28 taken as the ECO's plans give (5 renamed for their register), 810 free ...
   base-identity: pass, 6 files of build alike with release 1.3: flow/final.def, flow/final.v, flow/final.gds, quad/final.def, quad/final.v, quad/final.gds

The tile's sign-off with these copies passes as well, and so do its own checks::

   PASS  drc          3 of 3 items passed
   PASS  levels       1 of 1 items passed
   PASS  record       18 of 18 items passed
   SIGNOFF PASS fluorite_mpe_quad_spike_reject: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   quad-flat: pass, flat worst setup SS +16.8 ps, setup FF +209.9 ps, hold SS +24.8 ps, hold FF +11.6 ps, over 8 sessions
   quad-scan-shift: pass, 64 chains and 41296 flops of u_mpe0 to u_mpe3 shifted from the tile ports and read in place, lengths 533 to 658, each chain on its own clock
   quad-mask-change: pass, 7 layers differ, all metal or via: ...

This is not the release run: that is ``make signoff SIGNOFF_FLAGS=--release`` from a clean
checkout, which rebuilds every level from synthesis: run R23, which built this layout again byte
for byte.
