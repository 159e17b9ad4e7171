Fluorite-MPE interface
======================

Fluorite-MPE takes one ADC sample per core-clock cycle, tags it with an interpolated stage
position, reports pulses as they pass, accumulates samples into a 1,024-bin position
profile over repeated scans, and fits a finished profile against a stored template. It is
controlled by in-band packets on the fabric clock. This document gives what is seen at the
ports and in the registers, and is the reference for the model and the testbench.

This is release 2.0, the 1.2 GHz grade, whose core clock is 833 ps. Its behaviour at the ports
is that of release 1.4, cycle for cycle, at every latency given below. Releases 1.0 to 1.4 form
the 1.1 GHz grade, with the core clock at 909 ps, and timing figures given for them belong to
that grade.

Numbers are two's complement where they are called signed. A position has 16 fraction bits.
``x >>> s`` is an arithmetic right shift, and ``floor`` rounds toward minus infinity.

Ports
-----

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Function
   * - ``core_clk``
     - in
     - 1
     -
     - Core clock, 833 ps. Samples, positions and the trace bus.
   * - ``core_rst_n``
     - in
     - 1
     -
     - Core reset, active low, asynchronous at the pin.
   * - ``fab_clk``
     - in
     - 1
     -
     - Fabric clock, 2.5 ns, asynchronous to ``core_clk``.
   * - ``fab_rst_n``
     - in
     - 1
     -
     - Fabric reset, active low, asynchronous at the pin.
   * - ``adc_valid``, ``adc_data``
     - in
     - 1, 12
     - core
     - ADC sample, unsigned. Valid only, no back pressure.
   * - ``ifm_valid``, ``ifm_position``, ``ifm_increment``
     - in
     - 1, 48, 24
     - core
     - Interferometer word. Position and per-sample increment, both signed with 16
       fraction bits.
   * - ``ifm_ready``
     - out
     - 1
     - core
     - High when the interpolator takes a word.
   * - ``trace_in``
     - in
     - 265
     - core
     - Trace bus from the neighboring channel.
   * - ``trace_out``
     - out
     - 265
     - core
     - ``trace_in`` delayed by exactly two core cycles.
   * - ``cmd_valid``, ``cmd_data``
     - in
     - 1, 32
     - fab
     - Command words.
   * - ``cmd_ready``
     - out
     - 1
     - fab
     - High when a command word is taken.
   * - ``res_valid``, ``res_data``
     - out
     - 1, 64
     - fab
     - Result words.
   * - ``res_ready``
     - in
     - 1
     - fab
     - High when the controller takes a result word.
   * - ``scan_en``
     - in
     - 1
     - both
     - Scan shift enable. Low in functional operation.
   * - ``scan_in``, ``scan_out``
     - in, out
     - 16, 16
     - both
     - Scan chains. ``scan_out`` is low until the chains are stitched.

A word is transferred at a rising edge of its clock when valid and ready are both high. The
ready outputs do not depend combinationally on the valid inputs. ``res_valid`` and
``res_data`` hold while ``res_ready`` is low.

Sample path
-----------

Position
~~~~~~~~

The interpolator keeps a position *P* and an increment *I*. Let a sample be transferred at
core edge *T*, and let the last interferometer word before it be transferred at edge
*E* < *T*, with position *P_E* and increment *I_E*. The sample's position is::

   position = P_E + (T - 1 - E) * I_E        (48 bits, wrapping)

so a word applies to the sample transferred one edge after it, and advances by one increment
for every later edge, valid sample or not. Before the first word after a core reset, *P* and
*I* are zero. The increment is sign-extended to 48 bits. ``ifm_ready`` is high whenever the
core logic is out of reset, so every offered word is taken.

Baseline, pulses and events
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each valid sample gives a signed 13-bit value ``s = adc_data - BASELINE``.

The pulse detector has two states. When idle, a sample with ``s >= PULSE_HI`` starts a
pulse. While in a pulse, a sample with ``s < PULSE_LO`` ends it. The sample that ends a pulse
cannot start a new one. A pulse event records the
position of its first sample, the position of its last sample (the one before the sample
that ended it) and the largest ``s`` within it. The event is emitted when the pulse ends, if
``CTRL.EVENT_EN`` is set at that sample. Invalid samples leave the state unchanged. The
detector is idle after a core reset.

A pulse that held only one valid sample, the one that started it, is a spike, whatever invalid
samples came before the sample that ended it. A spike that ends at a sample at which
``CTRL.SPIKE_REJECT`` is set is not an event. It gives no packet, takes no event number and no
place in the event queue, and it neither counts in ``EVENT_DROPS`` nor sets
``STATUS.EVENT_DROP``, while the packet path works and while it is held in reset alike. Pulses
of two or more valid samples are reported as before, and the bit does not change the states of
the detector. A write of ``CTRL`` takes effect at one sample (section Configuration applied to
samples), so a write that sets the bit rejects a spike when its response gives the sequence
number of the spike's ending sample or of an earlier one. The bit is clear after a core reset.
Spike rejection was added in release 1.4, and with the bit clear the block behaves as in release
1.3.

Bins
~~~~

Each valid sample has a bin index::

   q = (position - ORIGIN) >>> BIN_SHIFT      (difference taken in 49 bits)

The sample is in range when 0 <= q <= 1023, and its bin is ``q``. A valid sample out of range
increments ``OUT_OF_RANGE`` and is not accumulated.

Accumulation
~~~~~~~~~~~~

When ``CTRL.ACC_EN`` is set, every valid in-range sample adds ``s`` to its bin's intensity sum
and one to its hit count, in the active bank. Each bin holds a 44-bit signed sum and a 20-bit
unsigned count, each saturating at its own limits. A saturation sets ``STATUS.BIN_SAT``.

Consecutive in-range samples of one bank and bin form a run, which is added to the bin as one
visit. A run ends at the first valid in-range sample of another bin, when the active bank
changes, when ``CTRL.ACC_EN`` is cleared, or when its count reaches 1,048,575. Invalid and
out-of-range samples do not end a run.

Accumulation is lossless in the operating range, in which consecutive in-range samples are at
most one bin apart (the magnitude of the increment at most ``2 ** BIN_SHIFT``). Every pair of
consecutive valid in-range samples more than one bin apart (invalid and out-of-range samples
between them are skipped) sets ``STATUS.OVERSPEED``, unless a
new interferometer word, or a write of ``ORIGIN`` or ``BIN_SHIFT``, took effect between them.
The check runs whether or not ``CTRL.ACC_EN`` is set.
Beyond the operating range, visits can be lost. A lost visit increments ``VISIT_DROPS`` and
sets ``STATUS.VISIT_DROP``. When visits are lost is defined cycle by cycle in the section on
accumulation timing below, so that the model and the block agree exactly.

Configuration applied to samples
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The sample sequence number counts valid samples since the core reset, from 0, and wraps at
32 bits. A write of ``CTRL``, ``BASELINE``, ``PULSE_HI``, ``PULSE_LO``, ``ORIGIN`` or
``BIN_SHIFT``, and a swap, take effect at one sample: every sample from that one on sees the
new value, and every earlier sample the old one, in every step above. The command's response
gives that sample's sequence number. When the sample stream is idle, that is the number of the
next valid sample.

Fits
----

Banks and swaps
~~~~~~~~~~~~~~~

Two banks hold profiles. Bank A is active after a core reset, and both banks are clear. A
swap makes the other bank active and starts a fit of the bank that was active. A swap waits
until the previous fit has cleared and released its bank and its result packet has entered
the result queue. Commands behind a waiting swap wait too.

A fit first waits until every visit of its bank has been written. It then reads the bank in
passes of 1,024 cycles. Pass 0 finds lines. Passes 1 to ceil(64 / ``LANES``) correlate. The
last pass writes every bin of the bank back to zero, so the bank is clear when it is next
active. ``SCALE_SHIFT``, ``LINE_HI`` and ``LINE_LO`` are taken when pass 0 starts.

Scaling
~~~~~~~

Each bin's sum is scaled to 16 bits with round-half-up and saturation::

   p[n] = sat16((sum[n] + 2 ** (s - 1)) >>> s)     for s = SCALE_SHIFT >= 1
   p[n] = sat16(sum[n])                            for s = 0

``sat16`` limits to -32,768 and 32,767. A saturated bin sets the fit's ``SCALE_SAT`` flag.

Lines and centroids
~~~~~~~~~~~~~~~~~~~

Lines are found in bin order with hysteresis. Outside a line, a bin with
``p[n] >= LINE_HI`` starts a line that includes it. Inside a line, a bin with
``p[n] < LINE_LO`` ends the line and is not part of it, and it cannot start a new line. A
line still open at bin 1,023 ends there. The thresholds are unsigned 15-bit values, so every
bin of a line has a non-negative ``p``.

The first 16 lines are reported. A 17th sets the fit's ``LINE_OVERFLOW`` flag and is dropped,
with all later ones. For each line::

   sum      = sum of p[n] over the line
   moment   = sum of n * p[n] over the line
   centroid = floor(moment * 2 ** 16 / sum)    unsigned UQ10.16

A line whose sum is zero gets centroid zero and its ``ZERO_SUM`` flag.

Correlation and peak
~~~~~~~~~~~~~~~~~~~~

With the template taps t[k] (Q1.15, taken as zero outside 0 to 1,023)::

   C[m] = sum over n = 0..1023 of p[n] * t[n - m]      for m = -32 .. 31

computed exactly in 48 bits. The peak lag m* is the lag with the largest C, and the lowest lag
wins a tie. With a = C[m* - 1], b = C[m*] and c = C[m* + 1], the parabolic offset is::

   offset = trunc((a - c) * 2 ** 15 / (a - 2b + c))    signed Q1.16, toward zero

A peak at lag -32 or 31 gives offset zero and the ``EDGE`` flag. Because the lowest lag wins a
tie, a < b and c <= b, so the denominator is always negative and ``ZERO_DEN`` is always zero.
The bit is kept in the result format. The template is not cleared by any reset, and a fit
before a full template load gives an unspecified result.

Fit latency
~~~~~~~~~~~

With no earlier fit pending, no other command ahead of the swap, the packet path out of reset
and the bank clear after a core reset finished, ``res_ready`` high, and no word of a response or
pulse event waiting in the result queue when the fit result is ready to enter it,
``fit_cycles``, counted in core cycles from the transfer of the swap's header word to the
transfer of the first word of its fit result, is at most (ceil(64 / ``LANES``) + 1) x 1,024 +
84, which is 7,252 at 12 lanes. The bound holds at 833 ps, at which the four fabric edges of the
result crossing take 12.0 core cycles against 11.0 at 909 ps ("Fluorite-MPE plan",
section 1.2 GHz grade).

Packets
-------

Every command and result word carries a start bit (bit 31 of a command word, bit 63 of a
result word) that is set in the first word of a packet and clear in every other word. A
receiver finds packet boundaries from this bit alone.

Commands
~~~~~~~~

.. list-table:: Command header word
   :header-rows: 1

   * - Bits
     - Field
   * - 31
     - Start, 1
   * - 30:28
     - Opcode
   * - 27:16
     - Zero
   * - 15:8
     - ``TEMPLATE``: word count minus one. Other opcodes: zero.
   * - 7:0
     - ``WRITE``, ``READ``: register address. ``TEMPLATE``: first template word. Other
       opcodes: any value, echoed in the response.

.. list-table:: Opcodes
   :header-rows: 1

   * - Opcode
     - Name
     - Payload words
     - Action
   * - 0
     - ``NOP``
     - 0
     - Responds only.
   * - 1
     - ``WRITE``
     - 2
     - Writes a register with ``{word2[23:0], word1[23:0]}``.
   * - 2
     - ``READ``
     - 0
     - Returns a register in the response.
   * - 3
     - ``SWAP``
     - 0
     - Swaps the banks and starts a fit.
   * - 4
     - ``TEMPLATE``
     - 4 x count
     - Writes template words from the given first word on. Each payload word carries one
       tap in bits 15:0, in tap order, four taps to a template word.
   * - 5 to 7
     - none
     - 0
     - Error response only.

Bits 30:24 of a ``WRITE`` payload word and bits 30:16 of a ``TEMPLATE`` payload word are
ignored. Opcodes 5 to 7, a ``WRITE`` or ``READ`` of an address that is not listed, and a
``WRITE`` of a read-only register give a response with the error bit and change nothing. Header
bits that are given as zero are not checked. A ``TEMPLATE`` whose words pass word 255 wraps to
word 0.

A word without the start bit outside a packet is discarded and counts in ``FRAMING_ERRORS``.
A word with the start bit inside a packet abandons that packet, counts in
``FRAMING_ERRORS``, and starts a new one. An abandoned packet gets no response. A packet
abandoned by a reset does not count, but words of it that arrive after the reset without a start
bit count as any loose word. An abandoned
``TEMPLATE`` has written every template word whose four taps reached the command parser, and no
other. Words still waiting in the command queue when a reset closes the packet path, such as
those behind a running fit, are not written. A ``TEMPLATE`` cut by a start bit while it waits
behind a running fit therefore writes its whole words when the fit ends, unless a reset comes
first.

Commands are executed in order. A ``TEMPLATE`` waits for the end of a running fit before it
writes, and commands behind it wait too. ``cmd_ready`` falls while the command queue is full.

Responses
~~~~~~~~~

Every executed command gives a two-word response.

.. list-table:: Response
   :header-rows: 1

   * - Word
     - Bits
     - Field
   * - 0
     - 63
     - Start, 1
   * - 0
     - 62:60
     - Type, 1
   * - 0
     - 59:57
     - Opcode
   * - 0
     - 56
     - Error
   * - 0
     - 55:48
     - Address, or the first template word
   * - 0
     - 47:32
     - Zero
   * - 0
     - 31:0
     - Sequence number of the first sample that sees the command
   * - 1
     - 63:48
     - Zero
   * - 1
     - 47:0
     - ``READ``: the register. Otherwise zero.

The sequence number is meaningful for writes of the registers applied to samples and for
swaps. For other commands it is the sequence number of the next sample when the command
executed.

Fit results
~~~~~~~~~~~

A fit result has 3 + L words, where L is the number of reported lines.

.. list-table:: Fit result
   :header-rows: 1

   * - Word
     - Bits
     - Field
   * - 0
     - 63
     - Start, 1
   * - 0
     - 62:60
     - Type, 2
   * - 0
     - 59:52
     - Fit number, from 0 after a core reset, wrapping
   * - 0
     - 51:48
     - Zero
   * - 0
     - 47:43
     - Line count L, 0 to 16
   * - 0
     - 42:36
     - Zero
   * - 0
     - 35
     - ``EDGE``
   * - 0
     - 34
     - ``ZERO_DEN``
   * - 0
     - 33
     - ``LINE_OVERFLOW``
   * - 0
     - 32
     - ``SCALE_SAT``
   * - 0
     - 31:0
     - Sum of the hit counts of all bins, saturating at 32 bits
   * - 1
     - 63:55
     - Zero
   * - 1
     - 54:48
     - Peak lag m*, signed
   * - 1
     - 47:0
     - C[m*]
   * - 2
     - 63:18
     - Zero
   * - 2
     - 17:0
     - Offset, signed Q1.16
   * - 3 + i
     - 63
     - Zero
   * - 3 + i
     - 62
     - ``ZERO_SUM`` of line i
   * - 3 + i
     - 61:52
     - First bin of line i
   * - 3 + i
     - 51:42
     - Last bin of line i
   * - 3 + i
     - 41:26
     - Zero
   * - 3 + i
     - 25:0
     - Centroid of line i, UQ10.16

Lines are given in bin order.

Pulse events
~~~~~~~~~~~~

.. list-table:: Pulse event
   :header-rows: 1

   * - Word
     - Bits
     - Field
   * - 0
     - 63
     - Start, 1
   * - 0
     - 62:60
     - Type, 3
   * - 0
     - 59:48
     - Event number, from 0 after a core reset, counting dropped events, wrapping
   * - 0
     - 47:0
     - Position of the first sample
   * - 1
     - 63:61
     - Zero
   * - 1
     - 60:48
     - Largest ``s`` in the pulse, signed
   * - 1
     - 47:0
     - Position of the last sample

Events wait in a queue of four. An entry is freed when the second word of its event enters the
result queue, and is free for an event of the following cycle. An event that finds the queue
full is dropped, increments
``EVENT_DROPS`` and sets ``STATUS.EVENT_DROP``.

Result order
~~~~~~~~~~~~

Packets are never interleaved. Fit results leave in the order of their swaps, responses in the
order of their commands, and events in the order of their pulses. When packets of more than one
kind are waiting to enter the result queue, a fit result enters first, then a response, then an
event. Words already in the queue leave first, so a fit result does not pass them. Fit results
and responses wait for room in the result queue and are never lost while the block is out of
reset.

Registers
---------

Registers are reset by the core reset only, and every register and counter is zero after it.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Bits
     - Access
     - Function
   * - 0x00
     - ``CTRL``
     - 2:0
     - read, write
     - Bit 0 ``ACC_EN``, bit 1 ``EVENT_EN``, bit 2 ``SPIKE_REJECT`` (added in release 1.4)
   * - 0x01
     - ``BASELINE``
     - 11:0
     - read, write
     - Subtracted from every sample
   * - 0x02
     - ``PULSE_HI``
     - 12:0
     - read, write
     - Pulse start threshold, signed
   * - 0x03
     - ``PULSE_LO``
     - 12:0
     - read, write
     - Pulse end threshold, signed
   * - 0x04
     - ``ORIGIN``
     - 47:0
     - read, write
     - Position of bin 0, signed
   * - 0x05
     - ``BIN_SHIFT``
     - 4:0
     - read, write
     - Bin width is ``2 ** BIN_SHIFT`` position units
   * - 0x06
     - ``SCALE_SHIFT``
     - 4:0
     - read, write
     - Profile scaling for fits
   * - 0x07
     - ``LINE_HI``
     - 14:0
     - read, write
     - Line start threshold
   * - 0x08
     - ``LINE_LO``
     - 14:0
     - read, write
     - Line end threshold
   * - 0x10
     - ``STATUS``
     - 6:0
     - read, write one to clear bits 4:0
     - Bit 0 ``OVERSPEED``, 1 ``VISIT_DROP``, 2 ``BIN_SAT``, 3 ``EVENT_DROP``,
       4 ``FRAMING``, 5 fit running (read only), 6 active bank (read only, 1 = B). Bit 5
       is set from a swap's execution until the last word of its fit result has entered the
       result queue or been dropped after a reset of the packet path.
   * - 0x11
     - ``VISIT_DROPS``
     - 15:0
     - read, write clears
     - Lost visits, saturating
   * - 0x12
     - ``EVENT_DROPS``
     - 15:0
     - read, write clears
     - Dropped pulse events, saturating
   * - 0x13
     - ``OUT_OF_RANGE``
     - 31:0
     - read, write clears
     - Valid samples outside the bins, saturating
   * - 0x14
     - ``SAMPLE_SEQ``
     - 31:0
     - read
     - Sequence number of the next sample
   * - 0x15
     - ``FRAMING_ERRORS``
     - 15:0
     - read, write clears
     - Discarded command words and abandoned packets, saturating

Core edges are numbered, and cycle k is the core cycle that ends at edge k. A command executes
in one core cycle X. A write takes effect at edge X, and the response gives the sequence number
of the first sample transferred at edge X or later, which is the first sample that sees the
write. ``READ`` returns a register as it is after edge X, and ``SAMPLE_SEQ`` reads the number
that the response gives.

The counters and flags of the sample path take each count at a fixed edge after its cause, so
a ``READ`` does not yet hold the counts of the last samples numbered below the response's number:

.. list-table:: When the sample path's counts reach the registers
   :header-rows: 1

   * - Register
     - A count reaches it at edge
     - A ``READ`` executed in cycle X holds
   * - ``OUT_OF_RANGE``
     - T + 4, for a sample transferred at edge T
     - the samples transferred up to edge X - 4
   * - ``STATUS.OVERSPEED``
     - T + 5, T the transfer of the second sample of the pair
     - the pairs whose second sample was transferred up to edge X - 5
   * - ``VISIT_DROPS``, ``STATUS.VISIT_DROP``
     - c + 1, c the cycle of section Accumulation timing in which the visit is lost
       (c = T + 4 for a run ended by a sample transferred at edge T)
     - the visits lost up to cycle X - 1
   * - ``EVENT_DROPS``, ``STATUS.EVENT_DROP``
     - T + 6, T the transfer of the sample that ends the pulse
     - the pulses ended by samples transferred up to edge X - 6
   * - ``STATUS.BIN_SAT``
     - t + 3, t the cycle of section Accumulation timing in which the record is read (it is
       written in cycle t + 2)
     - the records read up to cycle X - 3

A clear executed in cycle X removes the counts that reached the register before edge X and
keeps the one that reaches it at edge X: a status flag set then stays set, and a counter that
counts then reads one afterwards.

Unused register bits read as zero. A write sets a register's listed bits from the low bits of
the data. ``STATUS.FRAMING`` is set by every count in ``FRAMING_ERRORS``.

Resets
------

Each reset pin is synchronized into both clock domains, for assertion as well as release, so
every output changes only at an edge of its own clock. Within a domain the ports close first
and the logic behind them is reset some cycles later. The ports open only after the logic is
out of reset.

.. list-table::
   :header-rows: 1

   * - Reset
     - Effect
   * - ``core_rst_n``
     - Clears every core register except the trace stages: configuration, counters, the
       interpolator, the pulse detector, both banks (cleared in 256 cycles after release,
       before the first command executes), a running fit, the fit and event numbers. The
       packet path is reset too: both queues, the command parser and the result packetizer.
   * - ``fab_rst_n``
     - Resets the packet path only. Accumulation, configuration and a running fit go on. A
       command packet in progress is abandoned. A fit result that has not started leaving
       the fitter waits until the packet path leaves reset. An event enters the event queue
       at core edge T + 5, T being the transfer of the sample that ends its pulse. An event that enters the queue at or before
       the core edge at which the packet path's core side is reset, core edge 16 or 17 after
       the pin falls, is lost with the queue and not counted; events that would enter it from
       the next edge until the release are dropped and counted.
   * - both
     - As ``core_rst_n``.

``ifm_ready`` is low while the core logic is in reset. While the core logic is in reset, ADC
samples are ignored; the first sample counted after a core reset is the one transferred at the
first core edge at which ``ifm_ready`` is high. ``cmd_ready`` and ``res_valid`` are low
while the packet path is in reset. A command that is complete but not yet executed when the
packet path closes is abandoned, so every executed command gets its response unless the result
queue is reset after it. A reset of the packet path loses the packets in the result queue and
the rest of a fit result whose first word had left the fitter. A result packet that a reset
cuts short is followed by a packet with the start bit, and a command packet that a reset cuts short leaves the parser
discarding words until the next start bit. The trace stages have no reset and an ungated
clock, so ``trace_out`` follows ``trace_in`` by two cycles through every reset.

Each reset pin must be held low for at least 64 core cycles and 24 fabric cycles. The first
command word may be offered in the first fabric cycle after ``fab_rst_n`` rises, and the first
interferometer word in the first core cycle after ``core_rst_n`` rises: each waits until its
port opens.

Accumulation timing
-------------------

This section fixes when visits are lost beyond the operating range. Time is counted in core
cycles at the run merge: a sample transferred at core edge T is there in cycle T + 4, the core
cycle that ends at edge T + 4.

A run that ends in cycle c gives a visit record {bank, bin, sum, count} in cycle c. When no
sample follows, a swap or a clear of ``CTRL.ACC_EN`` ends the open run in the cycle at which the
first sample that would see it would reach the run merge: cycle X + 4 for a command executed in
cycle X. The visit
queue holds 8 records. In each cycle, first the read step below may take the oldest record,
then the new record is added if fewer than 8 remain, else it is lost.

Each bank has four memories, and bin b of a bank lives in memory ``b mod 4``. A memory does
one read or one write in a cycle. A record is read in cycle t, added in t + 1 and written in
t + 2. A write buffer holds up to 4 pending writes.

In each cycle t, in this order:

1. Read: the oldest queued record is read if the write buffer holds fewer than 4 entries.
2. Write: the record added in t - 1 is written. If the buffer holds its bank and bin, that
   entry takes the new value. Otherwise, if the read of step 1 uses the same memory, a new
   buffer entry takes it. Otherwise it is written to its memory.
3. Retire: the oldest buffer entry, other than one just updated or added, whose memory is
   used by neither step 1 nor step 2, is written to its memory and leaves the buffer.

A record's old value is the newest of: the record written in t + 1, the record written in
t, the buffer entry with its bank and bin, and the memory. This is only a matter of
scheduling: within the operating range no record is lost, and every visit is added exactly
once.

Four-instance tile
------------------

The tile ``fluorite_mpe_quad`` holds four copies of the block, ``u_mpe0`` to ``u_mpe3``, in one
row. Each copy behaves exactly as specified above, on ports of its own, except that the clocks,
the resets and the scan enable are shared and the trace bus is chained through the copies.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Function
   * - ``core_clk``, ``fab_clk``
     - in
     - 1 each
     -
     - The clocks of all four copies.
   * - ``core_rst_n``, ``fab_rst_n``
     - in
     - 1 each
     -
     - The resets of all four copies, active low, asynchronous at the pin.
   * - ``adcK_valid``, ``adcK_data``
     - in
     - 1, 12
     - ``core_clk``
     - ``adc_valid`` and ``adc_data`` of ``u_mpeK`` (K = 0 to 3).
   * - ``ifmK_valid``, ``ifmK_position``, ``ifmK_increment``, ``ifmK_ready``
     - in, out
     - 1, 48, 24, 1
     - ``core_clk``
     - The interferometer stream of ``u_mpeK``.
   * - ``cmdK_valid``, ``cmdK_data``, ``cmdK_ready``
     - in, out
     - 1, 32, 1
     - ``fab_clk``
     - The command stream of ``u_mpeK``.
   * - ``resK_valid``, ``resK_data``, ``resK_ready``
     - out, in
     - 1, 64, 1
     - ``fab_clk``
     - The result stream of ``u_mpeK``.
   * - ``trace_in``, ``trace_out``
     - in, out
     - 265 each
     - ``core_clk``
     - The trace bus into ``u_mpe0`` and out of ``u_mpe3``.
   * - ``scan_en``
     - in
     - 1
     -
     - Scan shift enable of all four copies. Low in functional operation.
   * - ``scan_in``, ``scan_out``
     - in, out
     - 64 each
     - both
     - Scan chains. Bit 16 K + j is chain j of ``u_mpeK``.

Trace bus
~~~~~~~~~

``trace_out`` of each copy drives ``trace_in`` of the next, from ``u_mpe0`` to ``u_mpe3``, so
``trace_out`` of the tile is ``trace_in`` of the tile delayed by exactly eight core cycles: the
word transferred at edge E leaves at edge E + 8. Every bit keeps its index. The trace stages have
no reset, so the latency holds through every reset of either pin, alone or together.

Resets
~~~~~~

Each reset pin resets all four copies at once, with the effects and the minimum length of
section Resets: at least 64 core cycles and 24 fabric cycles. At the specified clocks the 24
fabric cycles (60 ns) are the longer, since 64 core cycles take 53.3 ns. Each copy opens its
ports on its own clock edges, so the copies leave a reset in the same cycle, but nothing
outside a copy relies on that.

Scan
~~~~

The tile has no scan logic of its own. Chain j of ``u_mpeK`` runs from ``scan_in[16K + j]`` to
``scan_out[16K + j]``, so each of the tile's 64 chains is as long as its chain in the copy
("Fluorite-MPE integration", section Scan chains). Chains 15, 31, 47 and 63 hold fabric-clock
flops and the others core-clock flops. ``scan_en`` is shared by the four copies.
