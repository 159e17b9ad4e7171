Trial synthesis and lane count
==============================

The RTL was synthesized at 8, 10 and 12 lanes with only the ``LANES`` parameter changed, at
SS with LVT and SLVT cells, to choose the lane count nearest 50,000 placed cells. Commit
51ecbe5, ``make synth-run SYNTH_DIR=build/trial/LN SYNTH_PARAMETERS=LANES=N``.

.. list-table::
   :header-rows: 1

   * - ``LANES``
     - Cells
     - Flip-flops
     - Area (um2, with SRAMs)
     - SLVT
     - Estimated slack
   * - 8
     - 32,597
     - 9,392
     - 11,285
     - 6.3%
     - +3 ps
   * - 10
     - 35,231
     - 9,894
     - 11,674
     - 7.3%
     - +1 ps
   * - 12
     - 37,530
     - 10,394
     - 12,042
     - 7.9%
     - +1 ps

Cells by unit at 12 lanes (cells, flip-flops)::

   mpe_lane x 12      14,700   3,000     1,225 and 250 each
   mpe_fitter          5,845   1,989
   mpe_binacc          4,465   1,133
   mpe_cdc_fifo x 2    2,830   1,646
   mpe_fitseq          1,527     338
   mpe_cmd             1,481     406
   mpe_profile         1,115       9     with the nine SRAM wrappers
   mpe_res             1,094     572
   mpe_frontend          964     472
   mpe_trace             795     530
   mpe_interp            522     195
   mpe_binmap            479      67
   top glue            1,634

A lane came to about 1,225 cells, half of the plan's estimate of 1,500 to 2,500, because its
16 x 16 multiply is split into four 16 x 4 partial products over two stages and the 48-bit
accumulator is the only wide adder. Each lane adds about 1,150 cells, so 50,000 placed cells
would need about 17 lanes, outside the accepted 6 to 12.

Decision: ``LANES`` = 12, the largest accepted count, with 7 passes and a fit bound of 7,252
cycles. The planned size is corrected to about 42,000 placed cells (run R2 placed 39,705 before
the clock trees and hold repair). Nothing is added to reach 50,000.

Not checked in this run: the synthesis tool's slack is an estimate of the layout before
placement, and the SRAM timing rests on the kit's typical-only view.
