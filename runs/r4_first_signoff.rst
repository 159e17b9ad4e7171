First sign-off
==============

The routed layout, built by the flow of run R3 and current with commit 1b0530b (``make
signoff`` found every stage up to date), went through the whole sign-off. The configuration
was completed for this run and is not committed yet. The verdict is OPEN: 28 checks pass, five have nothing to judge, and the only
open item is the record of the main figures, which has no row yet. The run took about 12 minutes,
and the own checks that follow it all pass.

::

   SIGNOFF OPEN fluorite_mpe (not signed off): 28 passed; open: record; not applicable: frozen, antenna, rebuilt, levels, faults

Results
-------

Slack is from sign-off's own extraction, with the constraints' derates and uncertainty, in the
``func`` mode. The ``shift`` mode has the same hold figures and at least 630 ps of setup.

.. list-table::
   :header-rows: 1

   * - Figure
     - SS
     - TT
     - FF
   * - Worst setup slack (ps)
     - +54.9
     - +251.2
     - +290.5
   * - Worst hold slack (ps)
     - +18.7
     - +11.5
     - +3.2
   * - Port register spread around the mean, ``core_clk`` (ps)
     - 10.5
     - 6.8
     - 6.9
   * - Port register spread around the mean, ``fab_clk`` (ps)
     - 2.9
     - 2.4
     - 3.0

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Placed cells, utilization
     - 43,428, 58.7%
   * - Synthesized cells
     - 37,908 (planned 100,000 at most)
   * - Clock-pin slew at TT
     - 29.1 ps (limit 60 ps)
   * - Router violations, DRC markers judged
     - 0, 0
   * - Power on the workload at TT
     - 59.3 mW, of which the nine SRAMs 46.0 mW
   * - Static drop at TT, VDD and VSS
     - 8.22 mV (1.17%), 8.95 mV (1.28%), limit 2%
   * - Crossings
     - 1,496, all listed
   * - Coverage, mutants caught
     - 100% of lines and branches, 96.7% and 100% (control)
   * - Fit latency, accumulation rate
     - 7,222 cycles, 1,000 samples per 1,000 cycles

The worst hold path is ``trace_in[175]`` into ``u_trace.stage_one[175]`` at FF, and the worst
setup path lies in the fitter's divider at SS::

   pass setup/func/SS | 0.054918 ns (at least 0), u_fitter.div_divisor[0]$_DFFE_PP_/QN to u_fitter.div_remainder[33]$_DFFE_PP_/D
   pass hold/func/FF | 0.003157 ns (at least 0), trace_in[175] to u_trace.stage_one[175]$_DFF_P_/D

Causes and fixes
----------------

A whole run on the configuration as it stood before (modes, the SRAM model, scan and the
coverage exclusion) failed structure, crossings and record. Each miss was settled in the
configuration, and nothing in the design, the constraints or a limit was changed.

``cmd_data[24]`` to ``cmd_data[27]`` are read by nothing. The interface gives header bits 27:16
as zero and unchecked, and payload words carry data in bits 23:0, so synthesis drops those four
bits of the command queue. They are listed as intended unread inputs.

The 1,496 crossings had no entries. The Gray pointers of both queues are listed as
synchronizers, each reset pin as a reset crossing into its two ``mpe_reset_sync`` chains in the
``func`` mode, and the queue words as qualified data, loaded into ``out_data`` only on a pop that
follows from the synchronized write pointer::

   pass synchroniser/u_cmd_fifo.wr_gray | 20 crossings
   pass reset/core_rst_n | 2 crossings
   pass reset/fab_rst_n | 2 crossings
   pass qualified/u_cmd_fifo.g_word[*].value | 448 crossings
   pass qualified/u_res_fifo.g_word[*].value | 1024 crossings

The drop was first fed over the whole length of the 20 M7 straps of each rail, which is not
how the chip feeds the block. It is now fed only where the chip's M8 straps cross them.
``signoff/power_sources.py`` takes the straps from the final DEF and spreads the crossings evenly
over their span, 10 um apart with the rails alternating, which gives 120 feed points on VDD
(6 crossings) and 100 on VSS (5). The worst drop rose from 6.31 mV to 8.95 mV and lies under
the template SRAM at the east end of the SRAM row::

   pass drop/VSS | 1.2789 % (at most 2), 8.95 mV at u_profile.u_tmpl.u_ram (210.88, 22.944)

.. list-table::
   :header-rows: 1

   * - Check
     - Before
     - After
   * - structure
     - FAIL, 4 unread inputs
     - pass
   * - crossings
     - FAIL, 1,496 crossings with no entry
     - pass
   * - ir
     - pass, 6.31 mV (0.90%), fed over the whole straps
     - pass, 8.95 mV (1.28%), fed at the M8 crossings
   * - record
     - error, no row
     - open
   * - Verdict
     - FAIL
     - OPEN

Open and unchecked
------------------

- ``record`` stays open in ``signoff/pending`` until the figures of a whole run on a committed
  tree are written with ``--record`` and ``runs/signoff.csv`` is committed.
- Hold at FF is +3.2 ps, on port inputs with a minimum input delay of zero.
- Each SRAM is taken at its Liberty power (3.17 mW on the workload) plus the specification's
  2 mW, so the SRAM power and the drop under the SRAMs are pessimistic. The logic draws about
  13 mW, well under the 30 mW that the power grid was sized for.
- The die is 221.40 x 110.70 um, smaller than the 231.12 x 115.56 um of the floorplan
  derivation, so the straps reach up to 13.2 um beyond their last crossing. The feed points
  must be written again whenever the die or the grid moves.
- The SRAM timing views are typical only, so SRAM paths are estimates. DRC ran on 56 of the
  276 windows of the die, and 25,061 markers in 13 rules that stock blocks also break were not
  judged. LVS traces metal to the cell pins and extracts no device. The kit has no antenna
  rules.
- Crossings are searched in ``func`` only, since ``shift`` only shifts the chains. Equivalence
  is proved with ``scan_en`` at 0, and the chains are covered by the own scan-shift check.
- One mutant survives, the lane clock gate's test enable stuck high, as before.
