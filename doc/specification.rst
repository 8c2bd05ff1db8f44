Scanner specification
=====================

The scanner digitizes 51.2 MHz of GSM downlink as complex baseband, cuts it into 256 channels on the 200 kHz grid and keeps the last 20.48 ms of every channel in an external 1M x 36 SRAM ring. A tone detector watches every channel for frequency-correction bursts (FCCH), and a scheduler sends the synchronization bursts (SCH) and broadcast bursts that follow to a pool of engines, which fetch them from the ring before they are overwritten. Reports, snapshots and register access travel as UDP over RGMII. Two images are built from one source tree: Decode reports identity, frame timing, power and system information, and Interference keeps identity and timing and adds C/I, per-timeslot power and IQ snapshots. Both sit on one interface shell whose netlist and placement are shared.

This document is the reference that the RTL, the bit-exact model and the testbenches are built to. Port-level and register-level behaviour seen from outside is in ``interface.rst``. Each unit has its own section under ``spec/``: the shell, SRAM controller and interface budgets (``shell.rst``, ``sram.rst``, ``io_budget.rst``), the register protocol (``register_protocol.rst``), the channelizer (``channelizer.rst``), the power unit and tone detector (``dsp.rst``), the scheduler (``scheduler.rst``), the sync-burst engine (``sch_engine.rst``), packets (``packets.rst``), the BCCH engine of Decode (``bcch_engine.rst``), and the C/I engine, slot-power profiler and snapshot reader of Interference (``ci_engine.rst``, ``profiler.rst``). The bit-exact model, the scenario generator, the testbench and the planted-bug check are described in ``model.rst``, ``scenario.rst``, ``testbench.rst`` and ``mutation.rst``.

Time base
---------

We carry one time base through the whole design, the ADC sample index. Every stored or reported time is expressed in it, so no timestamp depends on how long a word sat in a FIFO or on a cycle count in another domain.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Quantity
     - Definition
   * - Sample index ``n``
     - 48-bit count of complex ADC samples (51.2 Msps) since the capture domain last left reset. It restarts at zero in every epoch and wraps after 63 days.
   * - Epoch ``e``
     - 8-bit loss epoch. The reset controller (125 MHz domain) keeps it and advances it on every ADC clock loss and on every reset of the capture domain, whatever its cause. Every unit that keeps time-based state compares the epoch of incoming data with its own and discards that state when it changes.
   * - Frame ``m``
     - Channelizer frame. The newest input sample of frame ``m`` has index ``128 m + 127`` (so ``k0`` = 127). One frame gives one sample of each of the 256 channels.
   * - Channel sample ``(k, m)``
     - Sample of channel ``k`` in frame ``m``. It represents the signal at index ``128 m + 127 - D``, where ``D`` is the channelizer's group delay in ADC samples (given in the channelizer section). The channel sample rate is 400 ksps, one per 128 ADC samples.
   * - Time word ``T``
     - ``T = floor(m / 2)``. Ring word ``(k, T)`` holds the samples of frames ``2T`` (sample 0) and ``2T + 1`` (sample 1). A word spans 256 ADC samples, or 5 us.
   * - Ring address
     - ``{T[11:0], k[7:0]}``. The ring holds 4096 time words per channel (8192 samples, 20.48 ms).
   * - Frame period of a cell
     - A GSM TDMA frame is 60/13 ms, which is 236,307.69 ADC samples, or 1846.15 channel samples. A timeslot is 156.25 bit periods, 29,538.46 ADC samples or 230.77 channel samples.

Counts that cross a clock domain are never taken from a local cycle counter. A domain that leaves reset alone picks the time base up again from the next unit of data it receives, and the requantizer only starts a ring word on an even frame.

Clock domains
-------------

.. list-table::
   :header-rows: 1
   :widths: 18 22 60

   * - Clock
     - Source
     - Users
   * - ``clk_adc`` 51.2 MHz
     - ADC PLL from the ADC's DCO
     - capture, sample index, PPS latch
   * - ``clk_dsp`` 102.4 MHz
     - ADC PLL
     - channelizer, channel power, requantizer, tone detector, slot-power profiler
   * - ``clk_eng`` 76.8 MHz
     - ADC PLL
     - scheduler, sync-burst engines, BCCH and C/I engines
   * - ``clk_mem`` 122.88 MHz
     - ADC PLL
     - SRAM controller, snapshot reader
   * - ``clk_sys`` 125 MHz
     - system PLL from the 25 MHz oscillator
     - MAC transmit, packetizer, register endpoint and bridges, monitors, reset controller
   * - ``clk_rx`` 125 MHz
     - PHY receive clock
     - MAC receive

Every crossing is treated as asynchronous, including those between outputs of one PLL. Each crossing is a gray-pointer FIFO, a request and acknowledge handshake or a toggle synchronizer, and every multi-word unit that crosses a FIFO is marked at its first and last word, so that a reader can throw away a unit cut short by a reset. A FIFO whose either side is in reset holds both sides empty.

In each routed image every bit of every Gray pointer (``pnr/gray_pointers.csv``, one row per FIFO and pointer) must reach the first synchronizer flip-flop of the other clock, with no logic between, within one period of the clock that advances the pointer, so that two successive pointer values are never in flight at once. That flip-flop must feed a second one and nothing else. Any other wire of two or more free-running flip-flops that sample one other clock is listed there as independent bits with its reason (the MAC's receive event toggles and the capture epoch, which is held static while the capture domain is in reset). Each pointer's RTL stops a simulation with ``$fatal`` if the pointer ever steps by more than one bit outside a reset. The worst path of each clock pair, which covers the handshakes and synchronizers, must be within the number of periods of the faster clock that ``pnr/crossings.csv`` gives the pair. ``pnr/check_crossings.py`` reads each pointer bit's own routed arc from the nextpnr report (``--detailed-timing-report``) and ``make crossings-selftest`` shows it failing on a pointer that the pair rule passes and on an unlisted pointer.

Unit boundaries
---------------

Each unit has plain ports on its own clock, listed below with that clock. Crossing FIFOs are instantiated between units at the image top level, except those inside the shell. A stream port transfers a word in a cycle where ``valid`` and ``ready`` are both high. A port without ``ready`` has no backpressure, and its source never stalls.

Samples into the channelizer (``clk_dsp``, from the shell)
   ``smp_valid`` (1), ``smp_i`` (12), ``smp_q`` (12), ``smp_index`` (48), ``smp_epoch`` (8). One ADC sample per transfer, two's complement, no backpressure. The shell reassembles the index from its capture FIFO, so the channelizer sees every sample with its full index. A sample whose index is not one more than the previous sample's, or whose epoch changed, restarts the channelizer.

Channel samples (``clk_dsp``, channelizer to the power unit)
   ``ch_valid`` (1), ``ch_channel`` (8), ``ch_i`` (18), ``ch_q`` (18), ``ch_frame`` (41), ``ch_epoch`` (8), ``ch_first`` (1), ``ch_last`` (1). At most one sample per cycle, no backpressure, 256 samples per frame in the channelizer's fixed channel order, marked at the first and last.

Ring words (``clk_dsp``, power unit to the shell)
   ``rw_valid`` (1), ``rw_ready`` (1), ``rw_data`` (36), ``rw_channel`` (8), ``rw_time`` (40), ``rw_epoch`` (8), ``rw_first`` (1), ``rw_last`` (1). ``rw_data`` is ``{gain[3:0], I1[7:0], Q1[7:0], I0[7:0], Q0[7:0]}`` with sample 0 from frame ``2T`` and sample 1 from frame ``2T + 1``. ``rw_time`` is ``T``. The 256 words of one time word form one unit. ``rw_ready`` is low only while the shell's memory domain is in reset or its write FIFO is full. A word refused then is dropped and counted by the power unit, because the channelizer cannot stall, and the gap it leaves is covered by the valid-from rule below.

Tone events (``clk_dsp``, power unit to the scheduler through a FIFO)
   ``te_valid`` (1), ``te_ready`` (1), ``te_channel`` (8), ``te_index`` (48), ``te_frequency`` (16), ``te_level`` (16), ``te_epoch`` (8). One event per detected FCCH. ``te_index`` is the sample index at the end of the tone, referred to the antenna as the channel sample's time above. ``te_frequency`` is the tone's offset from its nominal +67.708 kHz in Hz, signed. ``te_level`` is the tone power in units of 1/256 dB below full scale (unsigned). An event refused for lack of room is dropped and counted.

Channel power (``clk_dsp``, power unit to the scheduler through a FIFO)
   ``cp_valid`` (1), ``cp_ready`` (1), ``cp_channel`` (8), ``cp_power`` (16), ``cp_frame`` (41), ``cp_epoch`` (8). The averaged power of one channel in units of 1/256 dB below full scale, sent for every channel in turn. The averaging and the send rate are given in the power unit's section.

Full-precision power (``clk_dsp``, power unit to the slot-power profiler)
   ``pw_valid`` (1), ``pw_channel`` (8), ``pw_power`` (36), ``pw_frame`` (41), ``pw_epoch`` (8). One ``|X|^2`` per channel sample, no backpressure. It is left open in Decode.

Ring positions (``clk_eng`` and ``clk_mem``, from the SRAM controller)
   ``pos_update`` (1), ``pos_committed`` (40), ``pos_valid_from`` (40), ``pos_epoch`` (8). A one-cycle pulse marks new values, delivered by handshake at least every 10 us while the ring is written. Every word with ``pos_valid_from <= T < pos_committed`` has been written, in this epoch, with no gap since the valid-from position was set. Readability at the moment of a read is decided by the controller and not by these values, which are for scheduling only.

Fetches (``clk_eng``, engines to the shell, eight ports)
   Port ``p`` (0 to 3 the sync-burst engines, 4 to 7 the BCCH engines in Decode or the C/I engines in Interference). Request: ``fq_valid``, ``fq_ready``, ``fq_tag`` (4), ``fq_channel`` (8), ``fq_time`` (40), ``fq_count`` (8, 1 to 255 time words). Response: ``fr_valid``, ``fr_ready``, ``fr_tag`` (4), ``fr_data`` (36), ``fr_first``, ``fr_last``, ``fr_stale``. A fetch returns exactly ``fq_count`` words of channel ``fq_channel`` from ``fq_time`` upward, in order. A word that was not readable when it was read (outside the valid-from and committed positions, or already overwritten) carries ``fr_stale`` with undefined data, and the engine treats the whole fetch as failed. The controller serves fetches oldest ``fq_time`` first, because that is the order in which their words are overwritten. An engine whose fetch has not completed 100 us after the request drops the job, and discards any late words by their tag.

Snapshot reads (``clk_mem``, snapshot reader to the SRAM controller)
   ``sq_valid``, ``sq_ready``, ``sq_channel`` (8), ``sq_time`` (40), ``sq_count`` (8), and ``sr_valid``, ``sr_data`` (36), ``sr_first``, ``sr_last``, ``sr_stale``. As a fetch but served last, behind a 25 Mwords/s token bucket in the controller. The port is tied off in Decode.

Jobs (``clk_eng``, scheduler to each engine)
   ``jb_valid``, ``jb_ready``, ``jb_kind`` (3), ``jb_context`` (6), ``jb_channel`` (8), ``jb_start`` (48), ``jb_frequency`` (16), ``jb_slot`` (4), ``jb_burst`` (2), ``jb_epoch`` (8). ``jb_start`` is the predicted sample index of the start of the burst's first tail bit, and ``jb_frequency`` the cell's frequency offset in Hz. ``jb_slot`` and ``jb_burst`` name a BCCH block slot and the burst's place in the block. Kinds are 0 SCH acquisition (timing known only from the tone, so the engine searches a wide window), 1 SCH tracking, 2 BCCH burst, 3 normal burst for C/I. The BCCH and C/I engines also need the cell's training sequence code, so the job port gains ``jb_tsc`` (3 bits, the BCC) when they are built, together with the scheduler's block-binding rules of the BCCH engine's section.

Engine results (``clk_eng``, each engine to the scheduler)
   ``er_valid``, ``er_ready``, ``er_data`` (32), ``er_first``, ``er_last``. One record per job, in the record format of the engine's section, beginning with ``{kind[7:0], status[7:0], context[7:0], length[7:0]}``. Status 0 is success, 1 a failed CRC or fire code, 2 a stale fetch, 3 a fetch timeout, 4 no burst found.

Slot phase (``clk_eng``, scheduler to the slot-power profiler through a FIFO)
   ``ph_valid``, ``ph_ready``, ``ph_channel`` (8), ``ph_start`` (52), ``ph_epoch`` (8), ``ph_withdraw`` (1). ``ph_start`` is the start of TS0 of a frame of the channel's synchronized cell in 1/16 ADC sample. ``ph_withdraw`` returns the channel to the free slot grid when its cell's context is released and no other synchronized cell remains on the channel; otherwise the release sends the remaining cell's TS0 start instead (R31). It is left open in Decode.

Reports (``clk_eng``, scheduler to the packetizer through a FIFO)
   ``rp_valid``, ``rp_ready``, ``rp_data`` (32), ``rp_first``, ``rp_last``. Report records as in the report section. Each carries the absolute sample index of its burst and its epoch, and the packetizer turns these into a PPS-relative time.

PPS latches (``clk_sys``, from the shell)
   ``pps_strobe`` (1), ``pps_index`` (48), ``pps_epoch`` (8), ``pps_count`` (32), together with the levels ``adc_clock_good``, ``pps_good`` and ``epoch`` (8). A strobe marks a new latch.

Register access (each unit's own clock, from the shell's bridge)
   ``rg_request`` (1), ``rg_write`` (1), ``rg_address`` (12), ``rg_write_data`` (32), ``rg_reply`` (1), ``rg_read_data`` (32). A request is a one-cycle pulse with its fields held until the reply. The unit answers each request with exactly one ``rg_reply`` pulse within 32 of its own cycles, and never raises a reply without a request. A read of an unused address returns zero. The bridge adds the tag, the timeout and the reset checks.

Ethernet (from the shell's I/O cells)
   Receive on ``clk_rx``: ``gm_rx_dv``, ``gm_rx_er``, ``gm_rx_data`` (8). Transmit on ``clk_sys``: ``gm_tx_en``, ``gm_tx_er``, ``gm_tx_data`` (8). Register packets pass from the MAC to the shell's register endpoint as UDP payload bytes on ``clk_sys`` (ports in the register protocol section).

Clocks and resets (from the shell)
   ``clk_dsp``, ``clk_eng``, ``clk_mem``, ``clk_sys``, ``clk_rx``, and ``rst_dsp``, ``rst_eng``, ``rst_mem``, ``rst_sys``, ``rst_rx``. Each reset is active high, asserted at once and released synchronously to its own clock.

Slot-power records (``clk_dsp``, profiler to the packetizer through a FIFO, Interference)
   ``sp_valid``, ``sp_ready``, ``sp_data`` (32), ``sp_first``, ``sp_last``. Type-5 records, whole from the profiler's own record queue.

Capture units (``clk_mem``, snapshot reader to the packetizer through a FIFO, Interference)
   ``cap_valid``, ``cap_ready``, ``cap_data`` (36), ``cap_first``, ``cap_last``. One capture packet's header and ring words, as the packet section describes.

Top levels
----------

Both top levels (``rtl/top/decode_top.v`` and ``interference_top.v``) hold the same shell, channelizer, power unit, scheduler, four sync-burst engines on job ports 0 to 3 and MAC, with the same crossing FIFOs, and differ only in what follows.

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Part
     - Decode
     - Interference
   * - Job ports 4 to 7, register units 10 to 13
     - BCCH engines, kind-2 jobs
     - C/I engines, kind-3 jobs
   * - Scheduler parameters
     - ``IMAGE`` 0
     - ``IMAGE`` 1, slot phase on ``ph_*``
   * - Register unit 14
     - none
     - profiler and snapshot reader (``profiler_unit``)
   * - Into the packetizer's ``rp_*``
     - the report FIFO, through a register slice
     - the report FIFO and a 16-word FIFO of slot-power records, merged on ``clk_sys`` by ``record_merge``, which passes whole records from each in turn, drops the tail of a record cut by a reset, and closes a record whose source (``rst_eng`` or ``rst_dsp``, synchronized to ``clk_sys``) goes into reset, so that the other source never waits for a lost last word
   * - Into the packetizer's ``cap_*``
     - nothing
     - a 1024-word FIFO of capture units from ``clk_mem``
   * - Packetizer's image byte
     - 0
     - 1

Each engine port has a register slice on its job, fetch request, fetched word and result streams, so that no path runs straight from the shell's return FIFO or the scheduler into an engine. The slot phase crosses from ``clk_eng`` to ``clk_dsp`` through a 16-word FIFO. A report record and a slot-power record never interleave, and the merger's turn-taking means neither stream waits more than one record of the other.

Report records
--------------

Every report record is a sequence of 32-bit words, most significant byte first on the wire. The scheduler writes the whole record except words 3 and 4 and bit 0 of the flags, which the packetizer fills in from the PPS latches. A field can be added at the end of a record type by raising its version, and a reader skips words beyond those it knows by the length.

.. list-table::
   :header-rows: 1
   :widths: 10 90

   * - Word
     - Contents
   * - 0
     - ``{type[7:0], version[7:0], length[7:0], flags[7:0]}``. ``length`` counts the record's words including this one. Flags bit 0 is set by the packetizer when the PPS time in words 3 and 4 is valid, and the scheduler owns bits 7:1.
   * - 1
     - ``{epoch[7:0], 8'h00, index[47:32]}``, the epoch and the upper bits of the sample index that the record refers to (for a burst, the start of its first tail bit).
   * - 2
     - ``index[31:0]``
   * - 3
     - PPS count of the pulse that the time is measured from (packetizer)
   * - 4
     - Samples from that pulse's latched index to ``index`` (packetizer), unsigned
   * - 5 onward
     - Fields of the record type

The time in words 3 and 4 is valid only if a PPS latch of the record's own epoch lies at or before ``index`` and no more than 1.1 s (56,320,000 samples) before it. Otherwise flags bit 0 is clear and words 3 and 4 are zero. The packetizer keeps the last two PPS latches with their counts and epochs and uses the latest one at or before the record's index, so a report built after the next pulse still refers to the right one.

Record types: 1 cell identity and timing (scheduler), 2 channel power, 3 system information (Decode), 4 C/I (Interference), 5 slot power (Interference), 6 status. The scheduler's section gives the fields of types 1, 2 and 6.

A cell's system information counts as decoded at the first moment by which, for every SI type that the cell broadcasts on its normal BCCH (TS 45.002 clause 6.3.1.3, at least types 1, 2, 3 and 4), a type-3 record has left the scheduler that names the cell, has flags bit 1 set (the fire code holds) and carries in its octets exactly the message that the cell sent in that block. A record names the cell when its channel and BSIC are the cell's and its index lies within 3 bits of the start of the cell's TS0 in the record's frame number. The time to full system information runs from the first ADC sample to the moment that last record leaves the scheduler. A record with flags bit 1 set whose octets differ from what was sent is a wrong message.

Register map
------------

Register address bits 15:12 select the unit, and each unit decodes bits 11:0. A read never has a side effect in any unit, so that the endpoint can repeat it freely. Anything that pops a FIFO, clears a flag or triggers an action is a write. The request format, sessions, boot number and replay rule are in the register protocol section.

.. list-table::
   :header-rows: 1
   :widths: 15 85

   * - Bits 15:12
     - Unit
   * - 0
     - shell (reset controller, monitors, PPS, front-end control, flash)
   * - 1
     - channelizer
   * - 2
     - channel power, requantizer and tone detector
   * - 3
     - SRAM controller
   * - 4
     - scheduler
   * - 5 to 8
     - sync-burst engines 0 to 3
   * - 9
     - MAC and packetizer
   * - 10 to 13
     - BCCH engines (Decode) or C/I engines (Interference)
   * - 14
     - slot-power profiler and snapshot reader (Interference)
   * - 15
     - reserved
