Slot-power profiler and snapshot reader
=======================================

Register unit 14 of the Interference image has two parts. The slot-power profiler (``clk_dsp``) measures the mean power of every channel in every timeslot from the full-precision power stream and sends it as 8-bit log codes in type-5 report records. The snapshot reader (``clk_mem``) reads a window of channels and time out of the ring when it is triggered and streams it to the MAC as capture packets. They are the modules ``slot_profiler`` and ``snapshot_reader`` in ``rtl/prof/``. Their bit-exact models are ``akebia::SlotProfiler`` (``model/src/slot_profiler.h``) and ``akebia::SnapshotReader`` (``model/src/snapshot_reader.h``).

Slot-power profiler
-------------------

A timeslot is 156.25 bits, which is 3000/13 = 230.77 channel samples, so a slot boundary almost never falls on a sample. We keep time in units of 1/26 ADC sample, in which a frame, a slot, a quarter slot and a channel sample are all whole numbers, and place each sample in the slot that contains its own instant. Nothing is rounded to whole samples and the grid cannot drift. A channel whose cell timing is known (from the scheduler or from the host) is binned in its cell's 8 timeslots. A channel without timing is binned in 32 quarter slots of a free grid, and its records say so.

.. list-table::
   :header-rows: 1
   :widths: 40 20 40

   * - Period
     - 1/26 ADC sample
     - Note
   * - TDMA frame, ``F``
     - 6,144,000
     - 26 x 3,072,000 / 13
   * - Timeslot, ``S``
     - 768,000
     - ``F / 8``
   * - Quarter slot, ``Q``
     - 192,000
     - ``F / 32``
   * - Channel sample
     - 3,328
     - 26 x 128

Ports
~~~~~

.. list-table::
   :header-rows: 1
   :widths: 34 8 58

   * - Port
     - Dir
     - Use
   * - ``clk``, ``rst``
     - in
     - ``clk_dsp`` and ``rst_dsp``
   * - ``mem_clk``, ``mem_rst``
     - in
     - ``clk_mem`` and ``rst_mem``, for the register port and the level trigger
   * - ``pw_valid``, ``pw_channel`` (8), ``pw_power`` (36), ``pw_frame`` (41), ``pw_epoch`` (8)
     - in
     - full-precision power from the power unit, no backpressure
   * - ``ph_valid``, ``ph_ready``, ``ph_channel`` (8), ``ph_start`` (52), ``ph_epoch`` (8), ``ph_withdraw``
     - in, out
     - slot phase from the scheduler, through the 76.8 to 102.4 MHz FIFO
   * - ``sp_valid``, ``sp_ready``, ``sp_data`` (32), ``sp_first``, ``sp_last``
     - out, in
     - type-5 records from the record queue
   * - ``lt_valid``, ``lt_time`` (40), ``lt_epoch`` (8)
     - out
     - level trigger to the snapshot reader on ``mem_clk``, a one-cycle pulse
   * - ``rg_request``, ``rg_write``, ``rg_address`` (12), ``rg_write_data`` (32), ``rg_reply``, ``rg_read_data`` (32)
     - in, out
     - the unit's register port on ``mem_clk``, addresses 0x100 to 0x2ff

The unit's register port reaches both modules. Each answers its own addresses, with ``rg_read_data`` zero outside its reply cycle, and the top level ORs ``rg_reply`` and ``rg_read_data`` of the two. The profiler crosses to ``clk_dsp`` by a handshake inside the module (``cdc_handshake`` for the request and for the reply), and its level trigger crosses to ``mem_clk`` by a third handshake with the trigger held in a ``clk_dsp`` register until the other side has taken it. All three live in ``slot_profiler``, and ``profiler_unit`` only joins the two modules and ORs their replies.

The records need a way into the packetizer, which takes records only from the scheduler on ``rp_*``. The Interference top level has a merger on ``clk_sys`` (``record_merge``) that passes whole records from the scheduler's FIFO and from a 16-word crossing FIFO behind ``sp_*`` alternately into ``rp_*``. Records reach ``sp_*`` whole from the unit's own queue, so the crossing FIFO is small and in distributed RAM.

Phase of a sample
~~~~~~~~~~~~~~~~~

The samples of channelizer frame ``m`` stand for ADC index ``128 m + 127 - D`` with ``D`` = 1023.5, so their instant modulo a TDMA frame is

``q(m) = (3,328 m - 23,309) mod F = (256 ((13 m) mod 24,000) - 23,309) mod F``

which repeats every 24,000 frames (60 ms, 13 TDMA frames). The profiler adds 3,328 modulo ``F`` at each frame whose number is one more than the last, and otherwise computes ``(13 m) mod 24,000`` afresh by a 45-cycle serial remainder, ignoring the samples of that frame.

Each channel ``k`` has a reference ``R_k`` (0 to ``F - 1``), the start of its TS0 modulo a frame. A sample of channel ``k`` lies at ``phi = (q(m) - R_k) mod F`` within its slot frame. With known timing its bin is the slot ``floor(phi / S)`` (0 to 7), and on the free grid the quarter slot ``floor(phi / Q)`` (0 to 31) with ``R_k = 0``. The free grid therefore has its TS0 at index 0 of the epoch and every 3,072,000/13 samples after.

A phase ``ph_start`` in 1/16 ADC sample becomes ``R = floor((13 ph_start + 4) / 8) mod F``, which rounds to the nearest 1/26 sample. Since ``F = 2^14 x 375`` only ``(x >> 14) mod 375`` needs a divider. It is one serial converter taking two bits per cycle, because a host write of ``PHASE_LOW`` must be converted within its 32-cycle reply: a write of ``PHASE_HIGH`` reduces bits 51:33 ahead, so ``PHASE_LOW`` takes 12 cycles, and an update from the scheduler takes 22. A host write that arrives during an update's conversion takes the converter, and the update starts again after it.

For example, a cell whose TS0 starts at index 1,000,000.4375 (``ph_start`` = 16,000,007) gives ``R`` = 1,424,011. Its TS1 starts at 1,029,538.90. The channel sample of frame 8050 stands for 1,029,503.5 and has ``phi`` = 767,080, in slot 0. That of frame 8051 stands for 1,029,631.5 with ``phi`` = 770,408, in slot 1. The boundary moves by 0.15 sample from one frame to the next, and a grid of whole samples would lose it.

Bins and codes
~~~~~~~~~~~~~~

Per channel the profiler keeps the open bin's index, the sum of its ``pw_power`` values (44 bits) and their count. A sample of the same bin adds to them. A sample of another bin closes the open bin and starts a new one with itself. A closed bin is complete when its count is at least 230 for a slot or 57 for a quarter slot (a slot holds 230 or 231 sample instants, a quarter 57 or 58) and it holds every sample from the first of its instants. A complete bin gives a code and an incomplete one gives 255.

Only a restart or a change of phase or mode at a window boundary can cut a bin, and the profiler decides exactly whether it did. A bin that is opened other than by the close of the one before (the first bin after a restart or after a change) is incomplete unless its first sample has ``phi mod size < 3,328``, that is, unless the sample before it lay in the previous bin. A bin that a change closes is incomplete unless the sample of frame ``m0`` would have left it under the old grid too. A change to or between free grids therefore cuts nothing, because the free grid's quarter 31 always ends at ``m0``.

With the power unit's base-2 logarithm ``L`` (Q.10 octaves, its section Channel power) and its conversion to 1/256 dB,

``t = 34 x 1024 - L(sum) + L(count)``, ``level = decibels(t)``, ``code = min(254, level >> 7)``

so the code is the mean power below full scale (``2^34``) in 0.5 dB steps, 0 at full scale and 254 for 127 dB or less. A sum of zero gives 254. Code 255 means no value. The LSB of the 18-bit sample lies 102.4 dB below full scale, so 254 is reached only by a channel with no signal at all.

Accuracy
~~~~~~~~

The code of a complete bin is ``floor(2 x level)`` of the exact mean of its samples, give or take one code when the level lies within 0.1 dB of a step. The 0.1 dB covers the approximations. Each ``L`` is within 7/1024 octave (0.021 dB) of the true logarithm and the mantissa truncation of the 44-bit sum loses up to 0.004 dB more, so ``t`` is within 0.046 dB. The decibel conversion truncates four shifted terms (up to 4/256 dB) and scales by 0.75244 instead of 0.75257 (0.022 dB at 127 dB), which makes 0.084 dB in all.

Binning adds no error of its own, because every sample goes to the bin that holds its instant. What a slot bin reads beyond its own slot is the channelizer's response to the slot's edges. For a sample inside an idle slot, only the prototype taps that reach a sample of a switched-on neighbour contribute, so with a constant-envelope neighbour of amplitude ``A`` (ADC LSB) the channel sample has ``|y| <= (A + 0.71) x sum |h_j| / 2^19 + 3`` over those taps. The 0.71 is the ADC's rounding and the 3 LSB the channelizer's own rounding (its worst FFT error is 2.6 LSB). An idle slot reads at most the mean of ``|y|^2`` over its samples. For the R3 cell below (TS3 idle between two slots at -20 dBFS) that bound lies 23.78 dB or more under the neighbouring slots, and the idle slot's code must read it or lower (``test_spec_profiler``, 430 idle slots over 2 s). A grid one sample off would put a full sample of a neighbour into the slot, about 23.6 dB under the neighbour on its own, so the bound tells a right grid from a wrong one.

Windows and records
~~~~~~~~~~~~~~~~~~~

Records are built per window, one TDMA frame of the free grid. A window starts with frame ``m0`` where ``q(m0) < 3,328`` and holds 1846 or 1847 frames. A closed bin is written to the window that holds its last sample, at its index in its channel's block of 32 codes, and a 32-bit mask per channel and window marks the codes written. Each slot index of a timed channel therefore ends exactly once per window, and each quarter slot of a free channel lies wholly in one window.

Phase and mode changes take effect at window boundaries. Two phase tables, one DP16KD each, hold a pending and an active entry per channel. Updates and host writes change the pending entry, and the first sample of a channel in frame ``m0`` copies pending to active, so one window of one channel never mixes two grids. The copy also counts the channel's age (below), and bit 2 of the window's mode is set when the copied mode or ``R`` differs from the active one. The pipeline owns both ports of the active table and one port of the pending table. Updates, host writes and register reads share the pending table's second port, register reads first.

After the first frame of window ``w + 1`` has been binned, so that the bins ending in the last frame of ``w`` are closed, the emitter reads the codes of window ``w`` and copies 32 records, one per 8 channels, into the record queue. The emitter starts on the first sample of frame ``m0 + 1``. Codes not marked in the mask go out as 255, and the mask is cleared as it is read. The code RAM is double buffered by window parity. The record queue holds 512 words (one DP16KD), and a record is copied only when the queue has room for all 71 words, counting the room up to the last word taken on ``sp_*``. A copy once started runs to its end. A record not yet copied when window ``w + 2`` begins is dropped and counted, and its masks are cleared all the same. Records leave the queue on ``sp_*`` from ``sp_first`` to ``sp_last``, and ``sp_ready`` may hold any word. With ``CONTROL`` bit 0 clear the emitter clears the masks and copies nothing.

.. list-table:: Type-5 record, 71 words, version 1
   :header-rows: 1
   :widths: 10 90

   * - Word
     - Contents
   * - 0
     - ``{8'd5, 8'd1, 8'd71, flags}``, flags bit 1 set if a restart fell in the window
   * - 1, 2
     - epoch and index ``128 m0 + 127 - 1024``, the instant of the window's first frame with ``D`` rounded as in tone events
   * - 3, 4
     - PPS time (packetizer)
   * - 5
     - ``{channel_first[7:0], 8'd0, window[15:0]}``, ``channel_first`` a multiple of 8 and ``window`` the window count since the last restart, wrapping
   * - 6
     - mode of channel ``channel_first + i`` in bits ``4 i + 3`` to ``4 i``: bit 0 slot bins, bit 1 phase from the host, bit 2 phase or mode changed at this window's start, bit 3 restart in this window
   * - 7 to 70
     - codes, channel ``channel_first + i`` in words ``7 + 8 i`` to ``14 + 8 i``, bin ``b`` in byte ``b`` counted from bits 31:24 of the first word

A channel with slot bins fills bytes 0 to 7 (TS0 to TS7) and bytes 8 to 31 are 255.

Link budget
~~~~~~~~~~~

Every window gives 32 records whatever the modes, which is 6,933 records/s of 284 bytes. A record carries 256 codes on a 7-word head, so it costs 1.11 bytes per code before packet framing. The link share of these records, beside snapshots at their cap and the other report streams, is given in the link budget of the packet section (Ethernet, report and capture packets, section Link budget).

Phase sources
~~~~~~~~~~~~~

Each channel has a mode in its pending entry:

.. list-table::
   :header-rows: 1
   :widths: 12 30 58

   * - Mode
     - Grid
     - Set by
   * - 0
     - free
     - reset, a withdrawal, the age limit, a host write of mode 0
   * - 1
     - cell slots, from the scheduler
     - a ``ph_*`` update while the mode is 0 or 1
   * - 2
     - cell slots, from the host
     - a host write of mode 1
   * - 3
     - free, held by the host
     - a host write of mode 2

Updates whose ``ph_epoch`` is not the epoch of the power stream, updates before the first power sample, updates for a channel in mode 2 or 3 and every update while ``CONTROL`` bit 1 is clear are discarded and counted. A withdrawal of a channel in mode 0 or 1 sets mode 0 with ``R`` = 0. An update takes about 50 cycles for its conversion, and ``ph_ready`` is low meanwhile. It reaches the pending entry within 64 cycles of its handshake, and a host write before its reply. Whether one that lands within that time of a channel's sample in frame ``m0`` takes effect in that window or the next is free, so the testbench keeps updates away from it.

Each pending entry keeps an age, which an update or a host write sets to 0. Every copy at a window boundary adds one while the mode is 1, and the copy that brings it to 768 sets mode 0 and ``R`` = 0 first and counts it, so the channel goes free at that boundary. A channel with no update for 767 whole windows (3.5 s) is thus free in the next. The scheduler sends an update after every successful SCH decode, at least every 0.94 s while a cell is held and never more than about 2.6 s apart before it releases the cell, so the limit only catches timing that nobody will withdraw, for example after a reset of ``clk_eng`` alone, which forgets every context.

Withdrawal (R31)
~~~~~~~~~~~~~~~~

The scheduler enforces R31, because only it knows how many synchronized contexts a channel has. When it releases a synchronized context it sends ``ph_withdraw`` only if no other synchronized context remains on that channel. Otherwise it sends an update with the start of the remaining synchronized context of lowest number. The scheduler's Slot phase section states this rule. The profiler obeys whatever arrives.

For example, cells A (context 3) and B (context 9) are both synchronized on channel 40, and A sent the last update. A vanishes and is released after eight failed tracking decodes. The scheduler sends B's start, and channel 40 changes to B's grid at the next window, without a withdrawal. When B is released too, the channel is withdrawn and goes to the free grid. While both live, each decode sends its own cell's start and the later one wins, so the channel's grid follows whichever cell decoded last, and bit 2 of its mode marks each change.

Level trigger
~~~~~~~~~~~~~

The profiler can trigger a snapshot. While armed (register ``LEVEL``), the first complete bin of the chosen channel whose code is at or below the threshold fires the trigger and disarms it. The bin is judged when it closes. The trigger carries the time word ``floor(m / 2)`` of the bin's last sample and the epoch, held until the reader's side has taken them through a toggle synchronizer, and it reaches the reader as a one-cycle ``lt_valid``. An arm or a fire while ``clk_mem`` is in reset is lost. A write of ``LEVEL`` in the cycle of a fire wins, as any register write does.

Snapshot reader
---------------

The reader takes a trigger, decides whether the window it names can be read before the ring overwrites it, reads the window at up to 25 Mwords/s through the controller's snapshot port and sends it as capture packets on ``cap_*``. A window is a range of channels ``channel_first`` to ``channel_last`` (``n`` channels) and ``length`` time words per channel from time word ``T0``. Words are read channel by channel, each channel from ``T0`` onward, as the capture packet section describes.

Ports
~~~~~

.. list-table::
   :header-rows: 1
   :widths: 34 8 58

   * - Port
     - Dir
     - Use
   * - ``clk``, ``rst``
     - in
     - ``clk_mem`` and ``rst_mem``
   * - ``pos_mem_update``, ``pos_mem_committed`` (40), ``pos_mem_valid_from`` (40), ``pos_mem_epoch`` (8)
     - in
     - ring positions from the SRAM controller
   * - ``lt_valid``, ``lt_time`` (40), ``lt_epoch`` (8)
     - in
     - level trigger from the profiler, a one-cycle pulse
   * - ``sq_valid``, ``sq_ready``, ``sq_channel`` (8), ``sq_time`` (40), ``sq_count`` (8)
     - out, in
     - read requests, each within one channel and one packet
   * - ``sr_valid``, ``sr_data`` (36), ``sr_first``, ``sr_last``, ``sr_stale``
     - in
     - words read, no backpressure
   * - ``cap_valid``, ``cap_ready``, ``cap_data`` (36), ``cap_first``, ``cap_last``
     - out, in
     - capture units, into the 1024-word capture FIFO to ``clk_sys`` and the MAC
   * - ``rg_request``, ``rg_write``, ``rg_address`` (12), ``rg_write_data`` (32), ``rg_reply``, ``rg_read_data`` (32)
     - in, out
     - the unit's register port, addresses 0x000 to 0x0ff and 0x300 to 0xfff (read as zero)

Because ``sr_*`` cannot be held back, a request is issued only when a packet buffer is free for the packet its words belong to. Two packet buffers of 320 words alternate. A buffer is free again when the last word of its unit has been taken on ``cap_*``, and ``cap_ready`` may hold any word of a unit, so a unit is never cut except by a reset. A request offered on ``sq_*`` and not yet accepted when its window ends is withdrawn, so ``sq_valid`` may fall without a transfer. The reader carries out a register write in the cycle of ``rg_request`` and replies in the next cycle, and so does every read.

Triggers
~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Source
     - Reference time word ``C_ref``
   * - register write (``COMMAND`` bit 0)
     - ``pos_mem_committed`` in the cycle the write is carried out
   * - level trigger of the profiler
     - the trigger's time word, and its epoch must be ``pos_mem_epoch``

``T0`` is ``C_ref`` plus the signed offset in ``START_LOW`` in relative mode, or the 40-bit time word in ``START_LOW`` and ``START_HIGH`` in absolute mode. If a register trigger and a level trigger arrive in the same cycle, the register trigger is decided and the level trigger is refused as busy, whatever the first decision. While a window is waiting or being read, every trigger is refused as busy. A window counts as read once its last request has been accepted, although its last words and packets are still on their way. Each admitted trigger takes the next 16-bit trigger number, 1 for the first after ``rst_mem``, which goes into every packet of its windows. A decision takes the window registers, the committed position and the epoch as they stand at the start of its cycle, so a register write or a position update in the same cycle counts only for later decisions. The admission products take up to 16 cycles, and a trigger that arrives meanwhile is refused as busy.

Admission
~~~~~~~~~

A time word ``T`` stays readable while ``committed - T <= 4095``. The reader plans with a guard of 100 words (0.5 ms), as the scheduler does. At 25 Mwords/s and one time word per 5 us it reads exactly 125 ring words per time word that the ring advances. The channel read last is the one in danger, because its first word ``T0`` is read after ``(n - 1) x length`` other words. A window is admitted when

``(n - 1) x length <= 125 x (T0 + 3995 - C_start)``, with ``C_start = max(C_now, T0 + length)``

where ``C_now`` is the committed position when the trigger is decided. A window that is not yet complete waits until ``committed >= T0 + length``, since a word cannot be read before it is written, and is checked again with the committed position at that moment. The check runs on every position update that finds the window waiting, including one that arrives while the decision is still being computed. A window that fails the second check is abandoned. A trigger is invalid if ``channel_first > channel_last``, ``length`` is 0, the window ends more than 2^20 time words (5.2 s) after ``C_now`` (compared by the sign of the 40-bit difference), a level trigger's epoch is not the current one, or no update with a non-empty range has arrived since reset. As in the scheduler, an update whose ``pos_mem_valid_from`` equals ``pos_mem_committed`` is ignored whole, epoch included, because the controller publishes epoch 0 and position 0 with an empty range until it has written a whole time word after ``rst_mem``.

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Window
     - Decision
   * - 256 channels, 100 words, ending at ``C_now``
     - admitted, 25,500 against 486,875
   * - 256 channels, 4000 words, ending at ``C_now``
     - refused, since ``T0`` is 4000 words old and the right side is negative
   * - 1 channel, 10 words, ``T0 = C_now - 4000``
     - refused, the first word is inside the guard
   * - 125 channels, 2000 words, ``T0 = C_now``
     - admitted, waits 10 ms, then 248,000 against 249,375
   * - 125 channels, 2010 words, ``T0 = C_now``
     - refused, 249,240 against 248,125
   * - 256 channels, 1314 words, ``T0 = C_now``
     - admitted, the longest window of all 256 channels read as it completes

A window read as soon as it completes can thus be up to ``floor(499,375 / (n + 124))`` words long: 3995 for one channel, 2005 for 125 and 1314 for 256.

Continuous capture
~~~~~~~~~~~~~~~~~~

With ``MODE`` bit 0 set, a window is followed by the next one of the same channels and length, ``T0 + length``, under the same trigger number, until an abort or a failed check. ``MODE`` is read when the last request of each window is accepted, so clearing it ends the chain after the window being read. The next window is then checked at once if it is complete, and otherwise when the committed position reaches its end. Reading ``n x length`` words takes ``n x length / 125`` time words, and the next window completes ``length`` time words after the previous one, so the reader keeps up exactly when ``200,000 n`` words/s stays within the 25 Mwords/s cap, for up to 125 channels. At 125 channels there is no margin left. The 64-token bucket of the controller and the 11 spare time words of a 2000-word window absorb a short delay from an engine fetch, but a longer one ends the chain.

For example, 126 channels of 1990 words pass the first check (248,750 against 250,625). Each window takes 2005.9 time words to read, less the 64 words that a full bucket gives at once, so the second window is checked when the committed position stands 15 time words past its end, and 125 x (3995 - 1990 - 15) = 248,750 just passes. The third is checked 31 time words late, 246,750 is below 248,750, and the chain ends there with an abandoned window. ``test_spec_snapshot`` reads two whole windows and abandons the third.

Packets
~~~~~~~

The ``n x length`` words of a window go out in packets of 320 ring words, the last one shorter. A packet with an odd count gets one all-zero ring word more, not read from the ring, and flag bit 4. The header follows the capture packet section: the window's channels, ``T0``, length, epoch and trigger number, the channel and time offset of the packet's first word, and flags for the first and last packet of the window and for a stale word in the packet. The header is written when the packet's words are in, so the stale flag covers every word of the packet.

A window ends early on an abort, an epoch change of ``pos_mem_epoch`` or a failed second check. No request is issued after that. The words already requested are sent, and the newest packet is padded to an even count and flagged last, unless all its words had already arrived with all its requests issued, in which case its header was already written. The host then finds the end in ``STATUS``. The flags of a packet are fixed when its requests are all issued and its words are all in. An abort counts nothing, and an epoch change or a failed check counts an abandoned window. A packet is counted as sent when its last word is taken on ``cap_*``.

Registers
---------

Unit 14, word addresses. Addresses 0x000 to 0x0ff belong to the reader on ``clk_mem``, and 0x100 to 0x2ff to the profiler, reached through a handshake to ``clk_dsp`` that replies within 32 ``clk_mem`` cycles. While ``rst_dsp`` is asserted a profiler access is answered with zero through the same handshake, about 10 ``clk_mem`` cycles after the request, and a write has no effect (R44). Counters are 32 bits and wrap.

.. list-table::
   :header-rows: 1
   :widths: 12 10 78

   * - Address
     - Access
     - Contents
   * - 0x000
     - W
     - ``COMMAND``: bit 0 trigger, bit 1 abort (an abort ignores bit 0 of the same write)
   * - 0x001
     - R
     - ``STATUS``: ``{trigger[15:0], 5'd0, decision[2:0], 6'd0, state[1:0]}``, state 0 idle, 1 waiting, 2 reading, decision of the last trigger 0 none, 1 admitted, 2 busy, 3 too long or too old, 4 invalid, 5 abandoned
   * - 0x002
     - RW
     - ``CHANNELS``: ``channel_last`` in bits 15:8, ``channel_first`` in bits 7:0 (reset 0)
   * - 0x003
     - RW
     - ``LENGTH``: bits 11:0, time words per channel (reset 64)
   * - 0x004
     - RW
     - ``START_LOW``: signed offset (relative) or ``T0[31:0]`` (absolute), reset -64
   * - 0x005
     - RW
     - ``START_HIGH``: bit 31 absolute, bits 7:0 ``T0[39:32]`` (reset 0)
   * - 0x006
     - RW
     - ``MODE``: bit 0 continuous (reset 0)
   * - 0x008, 0x009
     - R
     - ``T0`` of the last admitted window, bits 31:0 and 39:32
   * - 0x00a
     - R
     - ``C_now`` at the last decision, bits 31:0
   * - 0x010 to 0x017
     - R
     - counters: triggers admitted, refused busy, refused too long or too old, refused invalid, windows abandoned, packets sent, stale words, chained windows
   * - 0x100
     - RW
     - profiler ``CONTROL``: bit 0 records on (reset 1), bit 1 take ``ph_*`` updates (reset 1)
   * - 0x101
     - R
     - profiler ``STATUS``: ``{window[15:0], epoch[7:0], 6'd0, sweeping, running}``
   * - 0x102
     - RW
     - ``PHASE_CHANNEL``: bits 9:8 mode to write (0 scheduler, 1 host slots, 2 host free, 3 as 2), bits 7:0 channel
   * - 0x103
     - RW
     - ``PHASE_HIGH``: ``start[51:32]`` in bits 19:0
   * - 0x104
     - W
     - ``PHASE_LOW``: ``start[31:0]``, and the write applies mode and start to the pending entry of the channel
   * - 0x108
     - RW
     - ``LEVEL``: bit 31 armed (a write of 1 arms, firing clears it), bits 15:8 threshold code, bits 7:0 channel
   * - 0x110 to 0x115
     - R
     - counters: updates taken, updates discarded, phases aged out, records copied into the record queue, records dropped, restarts
   * - 0x200 + k
     - R
     - pending entry of channel ``k``: ``{mode[1:0], 7'd0, R[22:0]}``. The active entry shows in the records (word 6).

Contention
----------

The rows below give the outcome wherever a trigger, a change of a window and a running snapshot can meet. The first rows concern the reader's windows, the last ones the profiler's windows.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Requests that meet
     - Outcome
   * - A register trigger and a level trigger in one cycle
     - The register trigger is decided and the level trigger is refused as busy, whatever the first decision.
   * - A trigger while a window waits or is read, or while a decision is being computed
     - Refused as busy and counted. The window goes on unchanged.
   * - A trigger in the cycle in which the last request of a window is accepted
     - Refused as busy. The reader is idle from the next cycle, or waits for the chain's next window.
   * - A level trigger in the cycle of a write to ``CHANNELS``, ``LENGTH``, ``START_LOW``, ``START_HIGH`` or ``MODE``
     - The trigger is decided with the registers before the write. A register trigger always comes in a later access than such a write.
   * - A write of the window registers while a window waits or is read
     - The window and the rest of its chain keep the channels, length and start they were admitted with. Only ``MODE`` counts, when the last request of each window is accepted.
   * - An abort and a trigger in one ``COMMAND`` write
     - The abort is carried out and the trigger ignored.
   * - A trigger and a position update in one cycle
     - The trigger is decided against the position and epoch before the update. A window admitted against the old epoch is abandoned by the update at once.
   * - A level trigger fires and ``LEVEL`` is written in one cycle
     - The write wins and the fire is dropped.
   * - A bin closed by a change of phase or mode at a profiler window boundary, with the level trigger armed
     - A bin cut by the change is incomplete and cannot fire. A complete bin closed there fires as any other.
   * - A phase update or host write lands within 64 cycles of its channel's sample in frame ``m0``
     - It takes effect in that window or the next, and the order is free.
   * - A restart or ``rst_dsp`` while the emitter copies a window's records
     - Records not yet copied are dropped and counted. After ``rst_dsp`` the counters start again from zero.
   * - An update in its 50-cycle conversion when ``rst_dsp`` is asserted
     - The update is lost.

Resets
------

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Reset
     - Effect
   * - ``rst_dsp``
     - The profiler clears its accumulators and masks by a 512-cycle sweep and empties its record queue, and the first sample after the reset restarts it. The pending phase table keeps its entries, ages and epoch, and the next window copies them. A record cut on ``sp_*`` is dropped by the merger, which sees no ``sp_last``. The level trigger is disarmed, and every register returns to its reset value. ``ph_ready`` and ``sp_valid`` are low during reset and ``ph_ready`` also during the sweep. While ``rst_dsp`` is asserted the ``mem_clk`` side answers profiler addresses in the next cycle with zero and ignores writes.
   * - ``rst_mem``
     - The reader forgets its window, its packet buffers and its trigger number, its registers return to their reset values, and ``sq_valid`` and ``cap_valid`` are low. A packet half written into the capture FIFO is lost, which the MAC drops as a cut unit. Register access to unit 14 fails during the reset, including the profiler's, whose own state is untouched. A level trigger in flight is lost.
   * - ``rst_eng``
     - The ``ph_*`` FIFO is emptied and updates in it are lost. Phases set before stay until updated, withdrawn or aged out.
   * - ``rst_sys``
     - Both FIFOs to ``clk_sys`` are held empty, so ``sp_ready`` and ``cap_ready`` stay low. The profiler drops records by its window rule. The reader stops issuing requests for lack of room, and any of its words overwritten meanwhile come back stale and are flagged.
   * - epoch change
     - A power sample of another epoch than the pending table's restarts the profiler and sets every pending entry to mode 0 with ``R`` = 0. A new ``pos_mem_epoch`` abandons the reader's window.

The profiler also restarts on a sample whose frame number is neither the current one nor one more. The sample of the restart is not binned, and nothing is binned until the first window boundary at least 4 frames later, which leaves the 512-cycle sweep of the masks time to finish at any input rate. Open bins are dropped without a code, records of a window not yet copied are dropped and counted, the window count starts again from 0 at that boundary, and every record of window 0 has flags bit 1 and bit 3 of each mode set.

Budget
------

.. list-table::
   :header-rows: 1
   :widths: 40 15 45

   * - Resource
     - Budget
     - Use
   * - LUT4
     - 3,300
     - profiler pipeline with its logarithm, update converter and emitter, reader with admission, requests and headers, registers of both
   * - DP16KD
     - 20
     - codes 8 (2 windows x 256 channels x 32 codes at 2048 x 9), masks 1, accumulators 2 (3 built, because each entry also holds its window's mask and mode), phase tables 2 (the pending table built as 2, for a read and a write on both ports), record queue 1, packet buffers 2, capture FIFO 3 (1024 x 38 at 1024 x 18, at the top level), 1 spare
   * - MULT18X18D
     - 0
     - the admission products are formed by shift and add over a few cycles
   * - Clocks
     - 102.4 and 122.88 MHz
     - one sample per cycle through the profiler, one request per cycle at most in the reader

The profiler takes a sample in every cycle and has no backpressure, so its per-channel state follows the power unit's rule: one read at the top of the pipeline and one write at the end, with the same channel at least 256 cycles apart.

Verification
------------

The models are checked from this section by two model tests (``make -C model test``). ``test_spec_profiler`` runs the R3 case for 2 s of model time: the cell of ``tests/cases/prof_r3.scn``, 0.21 ms and 0.37 sample after the free grid with TS3 switched off, through the generator and the channelizer model into two profilers, one given the cell's phase and one without. Every slot of every settled window (3,440, of them 430 idle) reads its exact mean within the accuracy above, every idle slot lies under its leak bound, and the free channel's 13,760 quarter slots read theirs, flagged as free. The R31 case (``tests/cases/prof_r31.scn``) lets the stronger of two cells on one channel vanish and then sends the other cell's start, and the channel keeps slot bins in every window and reads the remaining cell's 761 slots within the accuracy. The same test checks the codes and the record layout on a synthetic stream with host phases. ``test_spec_snapshot`` checks the admission table, reads windows through a model of the controller's snapshot port with its token bucket and engine fetches in between, and compares every word of every packet with the ring model after packing it as the MAC does: packet counts in sequence, no payload above 1464 bytes, at most 25 Mwords/s and never more than the bucket's 64 words ahead. It also runs the 125-channel chain (three chained windows, no stale word), the 126-channel chain (two windows, the third abandoned), a stale run, an odd window, an epoch change, and the contention rows above.

Each check was seen to fail on a planted value: ``test_spec_profiler --plant r3-whole-sample`` gives the cell a whole-sample phase one channel sample late and fails the accuracy and leak checks, ``--plant r31-withdraw`` withdraws instead of sending the remaining cell's start and fails the slot-bin and grid checks, ``test_spec_snapshot --plant snapshot-count`` skips a packet count and ``--plant snapshot-bucket`` fills the bucket too fast.

The unit testbench (``verif/unit/prof``) builds each module with Verilator against its model and compares every record, trigger, request, capture unit and register read, with random stalls on ``sp_ready``, ``sq_ready`` and ``cap_ready``. The profiler cases are the R3 case (150 ms in ``test``, 2 s in ``make -C verif/unit/prof long``), the R31 case over 200 ms, and a synthetic case with updates of every kind in the first and last frame of a window, host phases of each mode, discards, both enable bits, the level trigger, a skipped frame, records held back across a window boundary, an epoch change, and ``rst_dsp`` and ``rst_mem`` alone in mid-window with a read and an update in the first cycle after each. The reader cases are the admission table, the 125- and 126-channel chains, the contention rows, a stale run with an odd window and an epoch change, a unit freed in the cycle of a later request of the next packet, and ``rst_mem`` in mid-packet with a read and a trigger in the first cycle after. Every port must be quiet in every cycle of its reset. Aging (768 windows, 3.5 s) is left to the model, because its RTL run would take about 15 minutes. ``make unit-prof`` runs it in CI and fails if either module is missing. On commit 62267c9 all ten cases passed with no mismatch (the R3 case 1,024 records, R31 1,376, the synthetic case 263 records and 63 updates; the reader's 125-channel chain 3,128 capture units, the stale case 469 stale words), in 62 s with the model library and both builds. The testbench was also run with ``RTL_DIR`` and ``STANDIN_CPP`` pointing at stand-in modules outside the tree, which put the models behind DPI calls, and failed on a stand-in with one record bit flipped (record 39) and on one with a header flag flipped (unit 9).
