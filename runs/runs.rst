Runs
====

Release 1.0 is commit fa52c67 (tag v1.0), release 1.1 commit 74bc10c (tag v1.1), release 1.2
commit 40ab1d8 (tag v1.2), which records run R13, release 1.3 commit e7db21d (tag v1.3),
which records run R18, release 1.4 commit 3189ebd (tag v1.4), whose release run is R23, and
release 2.0, the 1.2 GHz grade, commit 0888084 (tag v2.0), whose release run is R32. Each stays
buildable from its commit.

One row per run that reached a stage. Slack is at SS in the functional mode, with the
constraints' 5% derates and 27 ps setup uncertainty; for the tile, by the copies' timing models
and, where named, by the flat run. Until the clock tree exists, clocks are
ideal and hold is not timed. Each run has a record below the table.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Area
   * - R1 trial synthesis, ``LANES`` 8, 10, 12
     - 51ecbe5
     - synthesis
     - +3, +1, +1 (estimate)
     - not run
     - not run
     - not run
     - not run
     - 11,285 / 11,674 / 12,042 um2 cells and SRAMs
   * - R2 first placement, ``LANES`` 12
     - 51ecbe5
     - detailed placement
     - +57.5
     - 0
     - not timed
     - not run
     - not run
     - core 22,861 um2, cells 6,829 um2, 58.0%
   * - R3 clock trees and routing, ``LANES`` 12
     - 66d73e7 and working tree
     - detailed route, fill, GDS
     - +33.1
     - 0
     - +14.9 SS, +5.9 FF
     - 0
     - 0
     - core 23,093 um2, 43,141 cells, 60,784 fill
   * - R4 first sign-off, ``LANES`` 12
     - 1b0530b and working tree
     - whole sign-off, OPEN
     - +54.9
     - 0
     - +18.7 SS, +3.2 FF
     - not reported
     - 0
     - core 23,093 um2, 43,428 cells, 58.7%
   * - R5 sign-off pass, chains by clock branch
     - 4eea84d
     - sign-off, SIGNOFF PASS
     - +35.4
     - 0
     - +19.7 SS, +7.2 FF
     - 0
     - 0 (24,692 stock markers)
     - core 23,093 um2, 42,422 cells, 58.5%
   * - R6 closure, hold ECO, clean checkout
     - 417fa5d, repeated on f81636d
     - sign-off, SIGNOFF PASS
     - +35.4
     - 0
     - +24.6 SS, +11.2 FF
     - 0
     - 0 (24,703 stock markers)
     - core 23,093 um2, 42,970 cells, 58.6%
   * - R7 release 1.0, clean checkout, ``--release``
     - 463fe3c
     - sign-off, SIGNOFF PASS, nothing pending
     - +35.4
     - 0
     - +24.6 SS, +11.2 FF
     - 0
     - 0 (24,703 stock markers)
     - the layout of R6, byte for byte
   * - R8 Vt swap on the release 1.0 layout, ``--record``
     - 0b81752
     - sign-off, SIGNOFF PASS, layout frozen
     - +35.0
     - 0
     - +24.7 SS, +11.6 FF
     - 0
     - 0 (24,703 stock markers)
     - the layout of R6 with 31,583 cells swapped in flavour, none moved
   * - R9 release 1.1, clean checkout, ``--release``
     - 06a54d0
     - sign-off, SIGNOFF PASS, nothing pending
     - +35.0
     - 0
     - +24.7 SS, +11.6 FF
     - 0
     - 0 (24,703 stock markers)
     - the layout of R8, byte for byte
   * - R10 block against the limits of release 1.2
     - 0b1d507
     - sign-off, SIGNOFF PASS
     - +35.0
     - 0
     - +24.7 SS, +11.6 FF
     - 0
     - 0 (24,703 stock markers)
     - the layout of R8; drop 1.28% against the block's 1.4%
   * - R11 tile, first layouts and sign-offs
     - 93977da to dc71854 and working tree
     - tile sign-off, FAIL then OPEN
     - +47.4 (models)
     - 0
     - +52.6 worst (models)
     - 0
     - 7,238 (V6 spacing), then 0
     - die 111,847 um2, channels 10.824 um
   * - R12 tile sign-off, ``--record``
     - cce73e3
     - tile sign-off, SIGNOFF PASS; own checks pass
     - +63.3 (models), +12.8 (flat)
     - 0
     - +83.5 SS, +29.8 FF (models); +11.6 FF (flat)
     - 0
     - 0 (131,276 stock markers)
     - die 111,360 um2, 1,803 cells of 143.4 um2 beside four copies
   * - R13 release 1.2, clean checkout, ``--release``, both levels
     - d4357ab
     - sign-off of both levels, SIGNOFF PASS, nothing pending; own checks pass
     - block +35.0; tile +63.3 (models), +12.8 (flat)
     - 0
     - block +24.7 SS, +11.6 FF; tile +83.5 SS, +29.8 FF
     - 0
     - 0 at both levels
     - the layouts of R8 and R12, byte for byte
   * - R14 tile bench checks SRAM enables while shifting
     - f00d765
     - sign-off of both levels, SIGNOFF PASS; own checks pass
     - block +35.0; tile +63.3 (models), +12.8 (flat)
     - 0
     - block +24.7 SS, +11.6 FF; tile +83.5 SS, +29.8 FF
     - 0
     - 0 at both levels
     - the layouts of R13; tile mutants 30 of 30
   * - R15 spare groups on the 1.1 layout
     - d0a65b0
     - spare stage, block sign-off, SIGNOFF PASS; own checks pass
     - +35.0
     - 0
     - +24.7 SS, +11.6 FF
     - 0
     - 0
     - 838 spares, 90.5 um2; cells within 24.7 um of a group
   * - R16 tile sign-off with the shift models
     - d0a65b0
     - tile sign-off; min period missed by 0.3 ps, then all timing passes
     - +46.5 (models)
     - 0
     - +84.5 SS, +31.0 FF
     - 0
     - not run again
     - the tile's layout built again from the new views
   * - R17 ECO trial, status flag in metal (third layout, hold mended)
     - db6ed26, in the checkout of R18
     - trial sign-off of 25 checks, SIGNOFF PARTIAL with none failed; record pass
     - +35.0 (patched endpoints +58.6 and +77.8)
     - 0
     - +24.7 SS, +11.6 FF
     - 0
     - 0
     - 22 spares, a tie cell and a hold cell wired; no cell added or moved
   * - R18 release 1.3, clean checkout, ``--release``, both levels
     - e7db21d
     - sign-off of both levels, SIGNOFF PASS, nothing pending; own checks pass
     - block +35.0; tile +46.5 (shift models), +12.9 (flat)
     - 0
     - block +24.7 SS, +11.6 FF; tile +84.5 SS, +31.0 FF
     - 0
     - 0 at both levels
     - the layouts of R15 and R16, byte for byte
   * - R19 release 1.4 change, spike rejection by metal-only ECO, block
     - d537863
     - ECO stage and the changed block's sign-off in full, SIGNOFF PASS; own checks pass
     - +35.0 (patched endpoints +76.4 to +211.2)
     - 0
     - +24.7 SS, +11.6 FF
     - 0
     - 0 in the sample; one marker found by R20
     - 28 spares wired; no cell added or moved; seven metal and via layers changed
   * - R20 release 1.4 change, tile with the changed copies; the block again after the DRC pass
     - 87b90e8
     - tile sign-off OPEN on one DRC marker in the copies; after the ECO's DRC pass both levels
       SIGNOFF PASS; own checks of both levels pass
     - block +35.0; tile +46.5 (shift models), +12.6 (flat)
     - 0
     - block +24.7 SS, +11.6 FF; tile +84.5 SS, +31.0 FF
     - 0
     - 1 (V0.M1.AUX.3), then 0 at both levels
     - 13 metal and via layers changed, six of them by one net routed again whole
   * - R21 release 1.4 change with seven changed layers, both levels, working checkout
     - 3edc6ec
     - ECO stage and both levels' sign-off, SIGNOFF PASS; own checks of both levels pass
     - block +35.0; tile +46.5 (shift models), +16.8 (flat)
     - 0
     - block +24.7 SS, +11.6 FF; tile +84.5 SS, +31.0 FF
     - 0
     - 0 at both levels
     - 28 spares wired; seven metal and via layers changed (M1 to M4, V1 to V3)
   * - R22 ECO trial and stop on the extended procedure, working checkout
     - c903c9a
     - trial's sign-off (all but coverage, mutants, power, drop, record) and its record pass with
       sign-off's parasitics; the stop stops
     - +35.0 (``command_error`` D +43.6 with sign-off's parasitics, +16.5 with the router's)
     - 0
     - +24.7 SS, +11.6 FF
     - 0
     - 0
     - 22 spares wired; seven metal and via layers changed
   * - R23 release 1.4: ``make signoff`` and its release run, clean checkouts
     - e23a315, 3189ebd
     - base block and tile rebuilt, ECO, changed block and tile with the changed copies SIGNOFF
       PASS (release run), own checks of both levels pass
     - block +35.0; tile +46.5 (shift models), +16.8 (flat)
     - 0
     - block +24.7 SS, +11.6 FF; tile +84.5 SS, +31.0 FF
     - 0
     - 0 at both levels
     - 28 spares wired; seven metal and via layers changed (M1 to M4, V1 to V3)
   * - R24 trial of the 1.2 GHz grade, 833 ps, outline of 1.4
     - 3685afc and working tree
     - synthesis, placement, trees, routing, hold ECO
     - +35.5 placed, +28.9 routed; loop +66.6 and +30.2
     - 0
     - +25.4 SS, +12.0 FF
     - 0
     - not run
     - 38,798 cells synthesized; 53.1% at start in the 1.4 core
   * - R25 first full pass of the grade, both levels
     - 20c8b8d and working tree
     - GDS and whole sign-off of both levels, FAIL (block: record; tile: ir, drc, levels, record)
     - block +27.4; tile +17.2 (models), -1.0 (flat, ``ifm2_position[20]``)
     - 0
     - block +25.5 SS, +7.8 FF; tile +75.2 SS, +27.8 FF
     - 0
     - block 0; tile 1 (V0.M1.AUX.3 inside ``u_mpe0``)
     - die 222.48 x 111.24 um, 52.65% at start, 57.8% placed; 44,259 cells
   * - R26 second pass of the grade, both levels, RTL freeze
     - 798c3dc
     - GDS and whole sign-off of both levels, SIGNOFF PASS at both; own checks pass but the
       block's guard band
     - block +25.3; tile +20.6 (models), +5.2 (flat)
     - 0
     - block +26.1 SS, +6.7 FF; tile +74.8 SS, +26.7 FF
     - 0
     - 0 at both levels
     - die 222.48 x 111.24 um, 57.8% placed; 44,109 cells, 835 of them spares; tile 3,501 cells
   * - R27 tile of the grade with exact corner offsets for hold
     - 73166e5
     - tile placed, routed and signed off again on R26's block, SIGNOFF PASS; tile's own checks pass
     - tile +42.1 (models), +23.7 (flat)
     - 0
     - tile +78.6 SS, +31.7 FF; flat +26.1 SS, +11.0 FF
     - 0
     - 0
     - tile 2,839 cells of its own
   * - R28 ``make signoff`` in a clean clone
     - 5304c43
     - both levels from synthesis to GDS, SIGNOFF PASS at both; own checks pass but the block's
       guard band; both final DEFs byte for byte those of R26 and R27
     - block +25.3; tile +42.1 (models), +23.7 (flat)
     - 0
     - block +26.1 SS, +6.7 FF; tile +78.6 SS, +31.7 FF
     - 0
     - 0 at both levels
     - as R26 and R27
   * - R29 ECO trial and stop on the grade
     - f1868f4 and working tree
     - the trial's plan on R26's block, FAIL (not metal-only); the stop stops
     - -493.2 (estimate of the patched paths)
     - not run
     - not run
     - not run
     - not run
     - no layout of the change
   * - R30 closure of the grade, both levels
     - c2a172f to b96f3a8
     - both levels from the floorplan on, GDS and whole sign-off, FAIL on the records alone
       (tile: ``levels`` too); own checks pass, the tile's drop not run
     - block +8.0; tile +39.1 (models), +27.0 (flat)
     - 0
     - block +24.6 SS, +10.3 FF; flat +24.6 SS, +10.3 FF
     - 0
     - 0 in the sample; one V0.M1.AUX.3 in the block by the whole-die run
     - 58.2% placed; 44,632 cells, 834 spares; tile 1,652 cells of its own
   * - R31 spare tie nets on M2 and M3, both levels recorded
     - 29a4871 (block), f5be76e (tile)
     - block from the spare stage, tile laid out again; whole sign-off of both levels with
       ``--record``, SIGNOFF PASS at both; every own check passes
     - block +8.0; tile +39.1 (models), +25.8 (flat)
     - 0
     - block +24.6 SS, +10.3 FF; tile +71.3 SS, +33.4 FF
     - 0
     - 0 in the sample and in the whole-die V0 and M1 run at both levels
     - 58.2% placed; 44,638 cells, 840 spares; tile 1,652 cells of its own
   * - R32 release 2.0
     - 0888084
     - ``make signoff SIGNOFF_FLAGS=--release`` in a clean checkout, SIGNOFF PASS at both levels,
       every own check and the views pass; layouts byte for byte those of R31; releases 1.4,
       1.3 and 1.2 rebuilt byte for byte from clean clones
     - block +8.0; tile +39.1 (models), +25.8 (flat)
     - 0
     - block +24.6 SS, +10.3 FF; tile +71.3 SS, +33.4 FF
     - 0
     - 0 in the sample and in the whole-die V0 and M1 run at both levels
     - as R31
   * - R33 leakage of the grade by cause
     - 156d5ed
     - trial Vt swaps on copies of R26's, R31's and round 1's routed layouts
     - R31's layout +0.9 at round 1's penalties
     - 0
     - not judged
     - --
     - --
     - --
   * - R34 leakage recovery, rounds 2 and 3 of the penalties, both levels
     - 2e7d65a, eed3407
     - round 2's block SIGNOFF PASS; round 3's block SIGNOFF PASS and its tile signed off, every
       block own check passing, ``port-penalty`` failing on ``trace_out`` in round 3
     - block +31.8 (round 2), +33.9 (round 3); tile +69.4 (models), +33.2 (flat)
     - 0
     - block +11.2 and +11.4 FF; tile flat +3.9 FF
     - 0
     - 0 in the sample and in the whole-die V0 and M1 run of the block
     - leakage 317.4 and 317.5 uW at SS
   * - R35 the spare stage's held-net check failing the stage, frozen check on every layer
     - 7561fff
     - both levels from synthesis in an empty build folder, whole sign-off with ``--record``,
       SIGNOFF PASS at both levels, the views pass; every own check passes but the tile's
       ``port-penalty`` (as in R34); release 2.0's block rebuilt byte for byte and checked with
       the mended held-net script and the frozen check on M1, M2 and V1
     - block +33.9; tile +69.4 (models), +33.2 (flat)
     - 0
     - block +11.4 FF; tile +26.9 FF (models), flat +11.4 FF
     - 0
     - 0 in the sample and in the whole-die V0 and M1 run at both levels
     - as R34, round 3; the frozen check found no net but the 69 tie nets changed

Records
-------

.. toctree::

   r1_trial_synthesis
   r2_first_placement
   r3_clock_trees_and_routing
   r4_first_signoff
   r5_signoff_pass
   r6_closure
   r7_release
   r8_vt_swap
   r9_release
   r10_block_limits
   r11_tile_first_signoff
   r12_tile_signoff
   r13_release
   r14_tile_bench_shift
   r15_spare_cells
   r16_tile_shift_models
   r17_eco_trial
   r18_release
   r19_spike_reject_eco
   r20_tile_changed_copies
   r21_seven_layers
   r22_eco_trial_regression
   r23_release
   r24_grade_trial
   r25_grade_first_pass
   r26_grade_second_pass
   r27_tile_hold_offsets
   r29_eco_trial_grade
   r30_closure
   r31_record
   r32_release
   r33_leakage_causes
   r34_leakage_recovery
   r35_spare_held
