Fluorite-MPE units
==================

The block is built from three groups of units on the core clock and a small fabric-clock
side. The sample path (``mpe_interp``, ``mpe_frontend``, ``mpe_binmap``, ``mpe_binacc``,
``mpe_profile``) turns samples into visits and writes them into the profile banks. The fit
path (``mpe_fitseq``, ``LANES`` copies of ``mpe_lane``, ``mpe_fitter``) reads a finished bank
and builds the fit result. The packet path (``mpe_cmd``, ``mpe_res``, two ``mpe_cdc_fifo``)
parses commands, holds the configuration and sends results. ``mpe_trace`` is on its own.
The wrappers ``mpe_sram``, ``mpe_clock_gate``, ``mpe_sync`` and ``mpe_reset_sync`` hold every
memory, clock gate and synchronizer.

Every register outside the wrappers and ``mpe_trace`` has a synchronous, active-high reset.
Signals below are named as at the top level. A pulse is high for one core cycle.

Clocks and resets
-----------------

Each reset pin feeds one ``mpe_reset_sync`` in each domain. The wrapper synchronizes the
pin through two flip-flops with no reset, for assertion and release alike, then delays it
through ``DELAY`` more flip-flops. Its output ``block`` is high from the second stage on until
the last delayed stage releases, and ``rst`` is the last delayed stage.

.. list-table::
   :header-rows: 1

   * - Instance
     - Pin
     - Clock
     - ``DELAY``
     - Outputs
   * - ``u_core_rst_core``
     - ``core_rst_n``
     - core
     - 14
     - ``core_block``, ``core_rst``
   * - ``u_fab_rst_core``
     - ``fab_rst_n``
     - core
     - 14
     - ``fabc_block``, ``fabc_rst``
   * - ``u_fab_rst_fab``
     - ``fab_rst_n``
     - fab
     - 1
     - ``fab_block``, ``fab_rst``
   * - ``u_core_rst_fab``
     - ``core_rst_n``
     - fab
     - 1
     - ``corf_block``, ``corf_rst``

The core logic is reset by ``core_rst``. The core side of the packet path is reset by
``pkt_rst = core_rst | fabc_rst`` and closed by ``pkt_block = core_block | fabc_block``. The
fabric side is reset by ``fab_rst | corf_rst`` and closed by ``fab_block | corf_block``.
``ifm_ready`` is low while ``core_block`` is high.

The delays order the queue pointers. A side resets its pointers only after the other side has
stopped pushing and popping. The earliest fabric-side reset comes three fabric edges after the
pin falls (at least 5 ns), and the core side has stopped within three core edges (2.5 ns at
833 ps). The earliest core-side reset comes sixteen core edges after the pin (at least 12.5 ns),
and the fabric side has stopped within three fabric edges plus one edge of metastability
(10 ns).

Sample path
-----------

The sample stages, one core cycle each: port registers, pairing, baseline, threshold, bin
subtract, bin shift, run merge. The pairing stage registers the sample with the duplicate
position register and with the accumulation configuration below, and from then on every field
travels with its sample. Every stage carries the bank bit in every cycle, valid sample or not,
so a swap ends the open run even when no sample follows.

.. list-table:: Configuration into the sample path (from ``mpe_cmd``)
   :header-rows: 1

   * - Signal
     - Width
     - Function
   * - ``cfg_acc_en``, ``cfg_event_en``, ``cfg_spike_reject``
     - 1, 1, 1
     - ``CTRL`` bits
   * - ``cfg_baseline``
     - 12
     - ``BASELINE``
   * - ``cfg_pulse_hi``, ``cfg_pulse_lo``
     - 13, 13
     - Pulse thresholds
   * - ``cfg_origin``
     - 48
     - ``ORIGIN``
   * - ``cfg_bin_shift``
     - 5
     - ``BIN_SHIFT``
   * - ``cfg_bank``
     - 1
     - Active bank, 1 = B
   * - ``cfg_bin_write``
     - 1
     - Pulse in the cycle after ``ORIGIN`` or ``BIN_SHIFT`` changed

A register written by ``mpe_cmd`` at edge X is paired with the sample of edge X + 1. The
pairing stage counts valid samples in ``sample_seq`` (32 bits), so the response gives the
value of ``sample_seq`` in the cycle after the register changed.

.. list-table:: Sample path outputs
   :header-rows: 1

   * - Signal
     - Width
     - Function
   * - ``sample_seq``
     - 32
     - Valid samples paired since reset
   * - ``st_overspeed``, ``st_visit_drop``, ``st_bin_sat``, ``st_out_of_range``
     - 1 each
     - Pulses to the status registers
   * - ``event_valid``
     - 1
     - Pulse, an event is offered (no back pressure)
   * - ``event_start``, ``event_end``, ``event_peak``
     - 48, 48, 13
     - Event fields
   * - ``acc_pending``
     - 2
     - Bank A (bit 0) or B has a visit that is not yet written
   * - ``clear_busy``
     - 1
     - Both banks are being cleared after a core reset

``mpe_profile`` holds the nine memories. Memory i of bank A is index i and memory i of bank B
is index 4 + i on the buses below. The accumulator and the fit sequencer never use a memory
in the same cycle, so ``mpe_profile`` takes the accumulator's request where its chip enable is
high and the sequencer's otherwise.

.. list-table:: Memory buses of ``mpe_profile``
   :header-rows: 1

   * - Signal
     - Width
     - From
     - Function
   * - ``fit_mem_ce``, ``fit_mem_we``
     - 8, 8
     - fit path
     - Profile requests of the fit sequencer
   * - ``fit_mem_addr``, ``fit_mem_wdata``
     - 64, 512
     - fit path
     - Address i in bits 8i + 7:8i, data i in bits 64i + 63:64i
   * - ``mem_rdata``
     - 512
     - profile
     - Read data of the eight profile memories
   * - ``tmpl_rd_ce``, ``tmpl_rd_addr``
     - 1, 8
     - fit path
     - Template reads
   * - ``tmpl_wr_en``, ``tmpl_wr_addr``, ``tmpl_wr_data``
     - 1, 8, 64
     - packet path
     - Template writes, four taps, tap 4w + i in bits 16i + 15:16i
   * - ``tmpl_rdata``
     - 64
     - profile
     - Template read data

Read data is valid in the cycle after the access and only then. ``scan_en`` forces every chip
enable low inside ``mpe_sram``.

Fit path
--------

.. list-table:: Fit path ports
   :header-rows: 1

   * - Signal
     - Width
     - Dir
     - Function
   * - ``swap_start``
     - 1
     - in
     - Pulse, start a fit
   * - ``swap_bank``
     - 1
     - in
     - Bank to fit
   * - ``cfg_scale_shift``, ``cfg_line_hi``, ``cfg_line_lo``
     - 5, 15, 15
     - in
     - Taken when pass 0 starts
   * - ``fit_busy``
     - 1
     - out
     - High from ``swap_start`` until the last result word is taken
   * - ``fit_res_valid``, ``fit_res_data``, ``fit_res_last``
     - 1, 64, 1
     - out
     - Fit result words, start bit included
   * - ``fit_res_ready``
     - 1
     - in
     - The packetizer takes the word

A swap may execute while ``fit_busy`` is low. The bank it makes active was cleared by the
previous fit's last pass.

Packet path
-----------

``mpe_cmd`` reads the command queue, keeps the registers and counters, loads the template,
executes swaps and sends responses to ``mpe_res``. ``mpe_res`` keeps the event queue and the
event number, chooses the next packet and writes its words into the result queue.

.. list-table:: Between ``mpe_cmd`` and ``mpe_res``
   :header-rows: 1

   * - Signal
     - Width
     - Dir
     - Function
   * - ``resp_valid``, ``resp_word0``, ``resp_word1``
     - 1, 64, 64
     - cmd to res
     - A response, held until taken
   * - ``resp_ready``
     - 1
     - res to cmd
     - The response is taken
   * - ``st_event_drop``
     - 1
     - res to cmd
     - Pulse, an event was dropped

.. list-table:: Queues
   :header-rows: 1

   * - Instance
     - Width x depth
     - Write clock
     - Read clock
   * - ``u_cmd_fifo``
     - 32 x 16
     - fab
     - core
   * - ``u_res_fifo``
     - 64 x 16
     - core
     - fab

Each queue keeps its words in registers of the write clock and passes Gray-coded pointers
through ``mpe_sync`` in each direction. Each side has its own reset and its own ``block``,
which stops pushes and pops.
