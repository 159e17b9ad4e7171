Tile bench: SRAM enables while shifting
=======================================

Run R14 signs off both levels again after a check was added to the tile's testbench. The tile's
sign-off of release 1.2 (runs R12 and R13) left one mutant of 30 alive::

   survivor 14 (all): rtl/mpe_sram.v:14: u_mpe0.u_profile.u_prof_b3.enable stuck at 1 at pin ce_in of u_mpe0.u_profile.u_prof_b3.u_ram

Diagnosis
---------

With its chip enable stuck high, the SRAM reads every idle cycle. No output shows that: the
design uses read data only in the cycle after a read that it asked for, and in the tile's
simulations the copies run as RTL, where ``scan_en`` moves no register, so even a shift changes
no memory word. What the mutant breaks is the plan's rule that ``scan_en`` forces every SRAM
chip enable low ("Fluorite-MPE plan", section Scan), which only the SRAM's pins show. The
tile's bench may not reach inside the design, so the check belongs in its model of the SRAM.

Fix
---

- The tile's testbench has its own model of the 256 x 64 SRAM (``tb/quad_models/``). It
  stores and reads as the block's locked model does, read data defined only after a read,
  without the preload that the tile cannot use. While the bench holds ``scan_en`` high, it
  counts the SRAMs clocked and every edge at which a chip enable is not low.
- Every run raises ``scan_en`` for 16 core cycles twice: 8 cycles after the first reset, while
  the copies clear their profile banks with those banks' chip enables requested, followed by a
  second reset; and at its end, with the copies idle. A run fails unless all 36 SRAMs are
  clocked in each shift and no chip enable is seen.
- ``make quad-bench-negative`` (in CI) runs ``test=resets`` on a copy of the SRAM wrapper
  without its ``scan_en`` gating and requires the failure::

     quad-bench-negative: the bench fails as it should: BENCH FAIL 82.365 ns shift while the banks clear: 512 SRAM edges with the chip enable not low while scan_en was high, the first at fluorite_mpe_quad_tb.dut.u_mpe0.u_profile.u_prof_a0.u_ram

  The 512 edges are the 32 profile SRAMs over 16 cycles; a wrapper with its enable tied high
  fails the same way with 576, the template SRAMs too.

Result
------

``make signoff`` on commit f00d765 in the working checkout, whose uncommitted changes were
documents only, rebuilt nothing (every stage up to date) and signed off both levels in
29 minutes::

   SIGNOFF PASS fluorite_mpe: 30 passed; not applicable: antenna, rebuilt, levels, faults
   own checks: all pass
   PASS  bench        14 of 14 items passed, 73 s
   PASS  gatesim      20 of 20 items passed, 77 s
   PASS  mutants      2 of 2 items passed, 337 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS fluorite_mpe_quad: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   tile own checks: all pass
   signoff: both levels and their own checks pass

The mutant check of the tile now catches 30 of 30 and 20 of 20 in control logic. Mutant 14
fails in ``test=cases +round=5``::

   BENCH FAIL 82.365 ns shift while the banks clear: 16 SRAM edges with the chip enable not low while scan_en was high, the first at fluorite_mpe_quad_tb.dut.u_mpe0.u_profile.u_prof_b3.u_ram

.. list-table::
   :header-rows: 1

   * - Figure
     - R12 and R13
     - R14
   * - Tile mutants, all and control logic
     - 29 of 30, 20 of 20
     - 30 of 30, 20 of 20
   * - Tile coverage, lines and branches
     - 99.8%, 98.9%
     - 99.8%, 98.9%
   * - Tile power on the workload at TT
     - 238.0 mW
     - 238.0 mW
   * - Block final DEF, tile final DEF (SHA-256)
     - 96302999..., cbdb3800...
     - the same

Every other figure of both levels, and each own check's line, is that of R13. Not checked
here: the shifts run with the copies as RTL, so they check the chip enables but shift no chain;
``make quad-scan-shift`` shifts the chains on the final netlists.
