Release 2.0
===========

Run R32 is the release run of the 1.2 GHz grade: ``make signoff SIGNOFF_FLAGS=--release`` in a
clean checkout of commit 0888084 beside the project's lock, with an empty build folder and the
default eight threads. It rebuilt both levels from synthesis to GDS, signed off the block and
ran its own checks, signed off the tile on the block's passing run and ran the tile's own checks,
and last wrote and checked the hand-off views of both levels. It took 68 minutes.

The release run
---------------

::

   SIGNOFF PASS fluorite_mpe_1g2: 30 passed; not applicable: antenna, rebuilt, levels, faults
   own checks: all pass
   SIGNOFF PASS fluorite_mpe_quad_1g2: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   tile own checks: all pass
   signoff: both levels, their own checks and their hand-off views pass

Some of the lines before them::

   guard-band: pass, func SS setup +7.3 ps (1164 within 50 ps), shift SS setup +394.9 ps (0 within
   50 ps), hold func SS +25.6 FF +12.0 ps, shift SS +25.6 FF +12.0 ps
   drc-v0m1: pass, no marker of V0.M1.AUX.3, V0.M1.EN.1 in final.gds (whole die, 148 s)
   port-penalty: pass, measured/constrained penalty at SS by class (ps) adc_in 152.9/161, ifm_in
   167.4/172, ifm_ready 57.9/82, trace_in 102.2/160, trace_out 95.1/200, scan_in 91.9/154, ...
   quad-drop: pass, worst 0.381% (limit 0.6%), with the block's 1.227% 1.608% (limit 2.0%)
   quad-drc-v0m1: pass, no marker of V0.M1.AUX.3, V0.M1.EN.1 in final.gds (whole die, 620 s)
   views: pass, GDS top cell fluorite_mpe 222.480 x 111.240 um, ... run table 08880848efc1, ...

The block's coverage at a release is the twelve runs' alone: 100% of lines and 99.74% of
branches (380 of 381, the one left is ``rtl/mpe_binacc.v`` line 46, which the extra bench's full
run reaches), against bars of 90%. Mutants: 30 of 30 and 20 of 20 in control logic. The deck
ran on 56 of the block's 276 windows and 245 of the tile's 1,222; the whole-die V0 and M1 runs
found no marker at either level.

Both reports mark the run as a release run with nothing pending and nothing left out. The lock
check compared the project's copies of the locked files at both levels.

The layouts are byte for byte those of run R31 in the working checkout: the block's final DEF
5933245f... and the tile's 0a60a3c8....

Releases of the 1.1 GHz grade
-----------------------------

In the same session, clean clones of the release commits of 1.4, 1.3 and 1.2 rebuilt their
layouts with each commit's own make targets and default thread count (``make quad-gds``, and for
1.4 also ``make eco-spike``), with an empty HOME and build folder. Every final DEF is byte for
byte the one that the release's record gives (runs R13, R18 and R23).

.. list-table:: Final DEFs rebuilt from clean clones, SHA-256
   :header-rows: 1

   * - Release, commit
     - Layout
     - SHA-256
     - Time
   * - 1.4, 3189ebd
     - block of release 1.3 (base)
     - 4051d5031013b830023fdf19208c80c87482ae295c2223981416bdd98ac86da6
     - 30 min
   * - 
     - block with the spike-reject ECO
     - f254424f2eba295dc19065bf681935f79c500e61f6ce3a2c392fe67c781f7aa3
     -
   * - 
     - tile
     - b113494fc3ac86d4aea132634fd084f62a9586f598312b497119e3c15d4f1ac6
     -
   * - 1.3, e7db21d
     - block
     - 4051d5031013b830023fdf19208c80c87482ae295c2223981416bdd98ac86da6
     - 20 min
   * - 
     - tile
     - b113494fc3ac86d4aea132634fd084f62a9586f598312b497119e3c15d4f1ac6
     -
   * - 1.2, 40ab1d8
     - block
     - 9630299981bcca1d67e25dbd1c306509dd85cebd1dafdd70e4585c69a4f83267
     - 19 min
   * - 
     - tile
     - cbdb380002ae15e22381814c5f8046cc1415892c36d0db5efd09a281f0ce746a
     -

The lock check, run alone in a clean checkout of each of the three commits beside the project's
lock, fails at both levels, as review case G5 foresaw, because the lock has moved on::

   FAIL  lock         2 of 3 items passed
         fail files: 19 of 80 locked files are missing or changed:
         signoff/fluorite_mpe_1g2.limits.toml, signoff/fluorite_mpe_quad_1g2.limits.toml,
         tests/cases/config_spike.cmd, tests/cases/config_spike.exp, tests/cases/config_spike.steps and 14 more

Their other checks were not run again; their sign-off records stand as released.

CI
--

``.ci/run`` on a clean clone of 2d57823 with an empty HOME passed 13 of 13 in about 12 minutes
(695 s for its steps), beside a sign-off run.

Not run
-------

The ECO trial's layout half was not run on the grade, since its plan stops (record of run R29).
The full run of 1,048,575 samples is not part of a release run.
