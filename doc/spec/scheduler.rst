Cell scheduler
==============

The scheduler (``rtl/sched/scheduler.v``, clock ``clk_eng``) keeps one context for each cell it has heard, up to 64. A tone event opens a context or refreshes one, and the context then asks for an SCH acquisition job one TDMA frame after the tone. Once an SCH decodes, the context knows the cell's BSIC, frame number and timing to a sixteenth of a sample, and it asks for an SCH tracking job about once a second from then on. Every job waits until the last ring word it needs is committed and must reach an engine before its first word is about to be overwritten. The scheduler hands the ready job with the earliest deadline to a free sync-burst engine and turns each engine result into a report record.

Two parameters select the image's use of ports 4 to 7. ``IMAGE`` is 0 in Decode, where those ports carry BCCH engines and kind-2 jobs, and 1 in Interference, where they carry C/I engines and kind-3 jobs. ``BLOCK_ENGINES`` (0 to 4, default 4) is the number of those engines, on ports 4 upward. With ``BLOCK_ENGINES`` 0 the scheduler is exactly the one described without block mode below: ports 4 to 7 keep ``jb_valid`` low and ``er_ready`` high, results on them are discarded, and tracking runs every 204 frames. Every rule marked block mode applies only with ``BLOCK_ENGINES`` above 0.

One sequential controller owns the context RAM and runs one task at a time: a tone event, an engine result, a channel power word, a register request, or a pass over all 64 contexts. A pass expires stale contexts, drops jobs past their deadline and then dispatches at most one job to a sync-burst engine and, in block mode, one to a block engine. A pass follows every ring-position update, every tone event, every engine result and every dispatch, so the set of jobs and records depends only on the order of the inputs and never on cycle timing. This is what the bit-exact model reproduces.

Cell timing
-----------

All times are sample indices. Cell timing is kept in units of 1/16 ADC sample (52 bits, 48 integer and 4 fraction bits), the resolution in which the sync-burst engine reports the start of a burst. A GSM bit is 12288/65 = 189.046 samples, so n bits are ``round(n * 196608 / 65)`` sixteenths. A prediction adds one such constant to a measured time (204 frames after a decode, one frame after a tone), and each rounding costs at most 1/32 sample. Predicting the SCH one second ahead therefore lands within 0.03 samples of the exact nominal time, and even the seventh retry, 51 frames at a time, stays within a quarter of a sample. That is far under the 189 samples of a bit, so four fraction bits are enough. Accumulating a rounded frame period frame by frame would instead need at least 7 fraction bits to stay within a sample over 217 frames. The remaining error is physical (the ADC clock against the cell's clock) and is absorbed by the engine's search range and corrected at every decode.

.. list-table::
   :header-rows: 1
   :widths: 30 20 50

   * - Constant
     - 1/16 sample
     - Use
   * - Frame, 1250 bits
     - 3,780,923
     - consistency of tone events
   * - 51 frames
     - 192,827,077
     - retry after a failed tracking decode
   * - 204 frames
     - 771,308,308
     - next tracking decode after a success (941.5 ms)
   * - 10 frames
     - 37,809,231
     - next SCH in block mode, from T3 = 1, 11, 21 or 31
   * - 11 frames
     - 41,590,154
     - next SCH in block mode, from T3 = 41
   * - 1102 bits
     - 3,333,262
     - tone end to SCH start
   * - 16 bits
     - 48,396
     - consistency window of tone events
   * - 4 bits
     - 12,099
     - match of an acquisition with a synchronized context

ADC clock tolerance
~~~~~~~~~~~~~~~~~~~

The ADC, and with it the sample index, is clocked from the board's crystal oscillator. The scanner is built for an error of that clock of up to +-50 ppm, the usual total-stability grade of a packaged oscillator, which covers its initial tolerance, -40 to +85 degC, supply and load, and ten years of ageing. A TCXO would hold a few ppm, but nothing else in the design needs one, and the timing loop must not depend on it. The RF front end's synthesizer has its own reference, so a clock error of ``e`` only scales the sample index. Each cell's frame then lasts ``236,307.69 * (1 + e)`` samples, and each channel's content appears ``f_k * e`` lower in frequency, where ``f_k`` is the channel's offset from the band centre (up to 1.28 kHz at +-50 ppm on the outer channels).

At 50 ppm a cell moves 11.8 samples a frame against its prediction. Over the 204 frames of a tracking interval that is 12.7 bits, far outside the tracking job's +-4 bits, and every tracking decode fails. We therefore track every SCH in block mode (Jobs). Ten or eleven frames move a cell by at most 0.69 bits at 50 ppm, which leaves more than 3 bits for the timing scatter of a faded cell, and no rate has to be learned or kept. Acquisition predicts one frame ahead and is not affected. Without block mode the scheduler keeps its 204-frame interval, whose retries lose a cell from about 10 ppm on (R30).

Each context holds ``base``, the predicted start of the first tail bit of the next SCH burst it wants, and after synchronization ``fn``, the frame number of that burst. Frame numbers count modulo the hyperframe (2,715,648). A context therefore knows the frame number of any frame: frame ``fn + k`` starts at ``base + k`` frames.

Tone events
-----------

The FCCH burst is 148 zero bits (3 tail, 142 fixed, 3 tail), all of which the detector sees as the tone, so we take ``te_index`` as the start of the FCCH's first tail bit plus 148 bits. The SCH sits on TS0 of the next frame, 1250 bits after the FCCH starts, so its predicted start is ``te_index * 16 + 3,333,262`` in 1/16 sample (``te_index`` plus 208,328.86 samples).

The event is compared with every context on the same channel. Let ``d`` be the distance between the new prediction and the context's ``base``. The event is consistent with the context if ``|d|`` is below 2^28 samples (5.2 s) and ``|d|`` modulo one frame lies within 16 bits (48,396 sixteenths, 3024.75 samples) of zero or of a whole frame. The remainder is computed by 11 conditional subtractions of the frame period times 1024, 512, ..., 1, exactly as the model does. A consistent event refreshes the first such context (lowest number). An unsynchronized context without a job at an engine takes the new prediction, frequency and level and gets a new acquisition job, replacing any that was still waiting. A synchronized context, or one whose job is at an engine, only records the refresh time.

The window matches the acquisition's search range of +-16 bits, because the detector's tone ends scatter widely under fading. Through the system model, 11.8% of the tones of faded cells ended more than 8 bits from their FCCH and 2.5% more than 16 bits (1,343 tones of faded seeds 1 and 2, ``akebia_stats run SCENARIO --trace 256``). With the former window of 8 bits each such tone of a synchronized cell opened a second context, whose acquisition decoded the same SCH again.

An event that matches no context opens the lowest-numbered free context. A second cell on one channel with different timing therefore gets its own context, unless its frames lie within 16 bits of the first cell's, in which case the two are taken for one cell. When no context is free, the event takes over the unsynchronized context with the oldest refresh, provided that it has gone at least 102 ms (20 stamp units) without one. A real cell being acquired is refreshed about every 46 ms, so only contexts opened by false tones or by vanished cells are taken. If none qualifies, the event is dropped and counted (``no room``). Events are ignored while control bit 0 is clear.

Jobs
----

A job of kind 0 (acquisition) or 1 (tracking) goes to one of ports 0 to 3. ``jb_start`` is ``floor(base)``, ``jb_frequency`` the context's frequency, ``jb_epoch`` the current epoch, and ``jb_slot`` and ``jb_burst`` are zero. ``jb_tsc`` (3 bits per port, port ``i`` at ``[3 i +: 3]``) carries the context's BCC, bits 2:0 of its BSIC. Only kinds 2 and 3 define it, and the testbench compares it for those kinds only. The same job fields are driven on all eight ports, and only ``jb_valid`` selects one.

A job's ring window is the engine's fetch window. For a start index ``s`` the engine reads words ``T_first = floor((s + F) / 256)`` to ``T_last = floor((s + L) / 256)``, with ``F`` and ``L`` below. They follow from the sync-burst engine's fetch request, which already folds in the channelizer's delay ``D`` (1023.5 samples), its interpolator taps and its search range of +-16 bits (acquisition) or +-4 bits (tracking). The unit testbench checks them against the engine model's fetch request at 400,000 random starts.

.. list-table::
   :header-rows: 1
   :widths: 25 15 15 45

   * - Kind
     - F (samples)
     - L (samples)
     - Window
   * - 0 acquisition
     - -1946
     - 32,034
     - 134 words, start - 10.3 bits to start + 169.4 bits
   * - 1 tracking, 2 BCCH burst, 3 C/I burst
     - 323
     - 29,765
     - 116 words, start + 1.7 bits to start + 157.4 bits

A job is ready when ``pos_committed > T_last`` and overdue when ``pos_committed > T_first + 3996``. Word ``T_first`` is overwritten when word ``T_first + 4096`` is written, so 3996 leaves a guard of 100 words (0.5 ms) for the fetch. Both times are kept modulo 2^20 words (5.2 s) and compared by the sign of their difference. No pending job is ever more than 1 s from ``pos_committed``, so the comparison cannot wrap.

A pass visits contexts 0 to 63. A context past its timeout is released. A pending job that is overdue is dropped, counted as a deadline miss and treated as a failed attempt. Among the remaining ready jobs of kinds 0 and 1 the pass keeps the one with the earliest deadline (the lower context number on a tie) and, at the end, sends it to the lowest-numbered sync-burst port whose engine is idle and has ``jb_ready`` high. In block mode it keeps the ready block job (kind 2 or 3) with the earliest deadline in the same way and sends it in the same pass to its own port (below). Kinds 0 and 1 and kinds 2 and 3 never compete for a port, so the two choices are independent. An engine counts as busy from its job until the last word of its result. Readiness and deadlines do not use ``pos_valid_from``. A fetch of lost words comes back stale and counts as a failed attempt.

BCCH and C/I jobs
~~~~~~~~~~~~~~~~~

In block mode every synchronized context asks for blocks on TS0 of frames 2 to 5 of a 51-multiframe in Decode (kind 2, TS 45.002 clause 7, table 3), and for the normal burst on TS0 of frame 2 in Interference (kind 3). Both are timed from the SCH on T3 = 1 of the same multiframe, one to four frames before them, which tracking visits in every multiframe.

A block is planned after every attempt of a synchronized context at an SCH whose frame has T3 = 1, acquisition included, whether the SCH decoded, failed or was dropped as overdue, unless that attempt releases the context. The plan is made before ``base`` moves on to the next SCH. Its burst 0 lies at ``t + 1 frame`` (3,780,923 sixteenths), where ``t`` is the measured start for a decode and the context's ``base`` otherwise, and its frame number is one more than the SCH's. The context keeps that start (``block_first``) and frame number for the record, and the start of the pending burst (``block_base``). A later plan replaces any block job still pending. T3 is ``fn mod 51`` and TC is ``(fn div 51) mod 8``, which the scheduler derives from the 22-bit frame number, for example by one restoring division by 51 in 22 steps.

In Decode the block is planned only while it is wanted. Each context keeps ``tc_read``, an 8-bit mask whose bit ``c`` is set by a block result of TC ``c`` (the TC of burst 0) with the fire code holding, and a 2-bit ``skip`` count. While any bit of ``tc_read`` is clear a block is planned in every multiframe. Once all eight are set, a multiframe with ``skip`` above zero decrements it and plans nothing, and one with ``skip`` at zero plans a block and sets ``skip`` to 2. The cell is then read in one multiframe of three, and because 3 and 8 have no common factor the reads walk through all eight TC values in 24 multiframes (5.65 s), so a change of any type shows within about 6 s. The re-reads cost a third of the first seconds' BCCH engine load.

Without failures the mask is full eight multiframes (1.88 s) after the first block, whatever TC that block has, so types sent only on TC 4 or 5 (SI13, SI2quater) are read within that time. A block that fails its fire code leaves its bit clear, and the cell goes on reading every multiframe until that TC comes round again. For example, a cell whose first block has TC 0 and whose block on TC 4 fails is read in multiframes 0 to 12, where the second TC 4 fills the mask, then in 13, 16, 19 and so on. The context also keeps ``si_seen`` (bit ``t - 1`` for SI type ``t``) for the context window, and it has no effect on the rate. A context that is released and acquired again starts with both masks clear and reads every multiframe.

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Job field
     - Kind 2 (Decode) / kind 3 (Interference)
   * - ``jb_start``
     - ``floor(block_base)``, the pending burst
   * - ``jb_frequency``, ``jb_epoch``
     - the context's frequency and the current epoch
   * - ``jb_slot``, ``jb_burst``
     - the block's slot and the burst's position 0 to 3 / both zero
   * - ``jb_tsc``
     - bits 2:0 of the context's BSIC (TS 45.002 clause 5.2.3)

Readiness and deadlines are those of every job, with the tracking window. A block job is dispatched as follows:

* Decode. A block whose first burst is being sent is bound to the BCCH engine with the fewest open blocks (the lowest engine on a tie) and to that engine's lowest free slot. The job goes to that engine's port, and every later burst of the block goes to the bound port with the bound slot, whatever the engine's load, because a block split over two engines can never complete. A burst may be sent while ``jb_ready`` is high, which it always is with these rules (the BCCH engine's section, Job queue). After each burst ``block_base`` advances by one frame, and after burst 3 the block has no job left.
* Interference. The job goes to the lowest-numbered C/I port whose engine is idle and has ``jb_ready`` high. An engine counts as busy from its job until the last word of its result.

A block job that becomes overdue is dropped and counted as a deadline miss (counter 8). It is not a failed attempt of the context. In Decode the next burst of the block then becomes pending one frame later, and after burst 3 the block ends. A block that opens at a later burst has its earlier positions marked missing by the engine. If a Decode block job without a binding is ready while every slot of every BCCH engine is open, the pass skips the rest of the block and counts it (counter 14). Each pass handles one such step per context.

Block binding
~~~~~~~~~~~~~

The scheduler keeps 16 binding entries per BCCH engine, each ``{open, orphan, context, first_burst, first_start[47:0]}``, and each context keeps ``{bound, engine, slot}`` for its current block. An entry opens when the first burst of its block is sent, with that job's ``jb_burst`` and ``jb_start``. A block result on port ``4 + e`` matches entry ``e``, ``slot`` (word 1 bits 15:12) when the entry is open and result word 0 names its context, word 1 carries the current epoch, and words 2 and 3 equal ``{first_burst, first_start}``. Then:

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Result
     - Action
   * - Matches an entry whose context still holds it
     - Entry freed, the context's ``bound`` cleared, type-3 record written, SI progress updated
   * - Matches an entry with ``orphan`` set
     - Entry freed, counted as an orphan (counter 11), no record
   * - Matches no entry
     - Counted as an orphan, no entry freed

Releasing a context sets ``orphan`` in its bound entry, so its block stays open until the engine's result, which the slot timeout guarantees within 50.3 ms. An epoch change and ``rst_eng`` close every entry, as the engine drops its slots on a new epoch and on reset, and a result of the old epoch matches nothing. A context never holds two open blocks, because its next block is planned a multiframe (235.4 ms) after the last and a block closes within 55 ms of its first burst, so ``bound`` names the only entry that can be its own.

A C/I result belongs to the context that the scheduler sent to that engine, as for the sync-burst engines, and is an orphan if that context was released or the epoch changed meanwhile.

Block reports
~~~~~~~~~~~~~

Every matched block result gives one type-3 record (15 words) as the BCCH engine's section lays it out. Words 1 and 2 carry the epoch and ``block_first`` rounded down to a sample, word 6 the frame number of burst 0, and ``tc`` and ``si_type`` in word 5 follow from that frame number. Flags bit 1 is set when the engine's status is 0. Only such a record sets bit ``tc`` of ``tc_read`` and, with ``si_type`` 1 to 4, the type's bit in ``si_seen``. Both masks are updated even when the record itself is dropped for want of queue room. The scheduler does not compare the octets, so a changed message is reported without any change in what is read.

A C/I result with status 0 or 4 gives a type-4 record (8 words) as the C/I engine's section lays it out, with the job's start as the index, the frame number of the burst and flags bit 1 for status 4. Status 2 and 3 count as fetch failures (counter 7) and give no record.

Engine results
--------------

The scheduler reads the sync-burst engine's result record. Only the fields below are used, and words beyond word 6 are ignored.

.. list-table::
   :header-rows: 1
   :widths: 10 90

   * - Word
     - Contents
   * - 0
     - ``{kind[7:0], status[7:0], context[7:0], length[7:0]}``
   * - 1
     - ``bsic`` in bits 5:0
   * - 2
     - frame number of the burst in bits 21:0
   * - 3, 4
     - measured start of the burst's first tail bit, 52 bits in 1/16 sample (bits 51:32 in word 3)
   * - 5
     - ``{frequency[15:0], power[15:0]}``, frequency as the residual against the job's frequency in Hz
   * - 6
     - SNR in bits 31:16

The result belongs to the context that the scheduler sent to that engine. If that context was released meanwhile (or the epoch changed), the result is discarded and counted as an orphan.

On success (status 0) of an acquisition, the scheduler first looks for a synchronized context on the same channel with the same BSIC whose ``base`` lies within 4 bits (12,099 sixteenths) of the measured burst start modulo one frame, computed as for tone events. Such a context already holds the cell, so the acquired context is released without a record or a slot-phase update. A tone that misses the consistency window therefore costs one acquisition and never a second synchronized context. Otherwise, and on every successful tracking decode, a type-1 record is written, the context becomes synchronized and takes the BSIC, the power and its frequency plus the residual, and its failure count returns to zero. Its next tracking job is 204 frames (four multiframes, 941.5 ms) after the measured burst, which is again an SCH frame. In block mode it is the next SCH instead, 10 frames later or 11 when the decoded frame has T3 = 41. A slot-phase update is sent.

Any other status is a failed attempt. Status 2 (stale fetch) and 3 (fetch timeout) are counted as fetch failures and all others as decode failures. A synchronized context tries again 51 frames later, or in block mode at the next SCH (10 or 11 frames on from the predicted burst, as after a success). An unsynchronized one waits for its next tone event, with one exception below.

An acquisition that fails with a decode failure while the context's frequency lies outside -1024 to +1023 Hz is sent once more for the same burst at 0 Hz (``retried`` set, same window and deadline). A failure of that second job is a failed attempt as above. A tone event that refreshes the context clears ``retried``. The reason is a stronger cell on the channel above. Its GMSK spectrum reaches into the detector's band above the tone, which the two-tap filter does not suppress, and pulls the tone's lag-1 phase. A cell at 9.5 to 11.1 dB with a neighbour 5.4 to 7.0 dB stronger had every tone read about 2.5 kHz high (+2,336 to +2,834 Hz for a cell at -194 Hz), outside the engine's frequency correction, so every acquisition failed. Cell and oscillator offsets are a few hundred hertz, so 0 Hz lies within the engine's reach of every real cell. For a cell whose tone reads right the retry costs one job of 0.55 ms after a failure that would have released its context anyway.

Release
-------

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Rule
     - Value
   * - Consecutive failed or missed attempts, never synchronized
     - 1
   * - Consecutive failed or missed attempts, synchronized
     - 8 (1.9 s of retries, 0.37 s in block mode)
   * - No refresh, unsynchronized
     - more than 96 stamp units (492 ms, about ten FCCH)
   * - No refresh, synchronized
     - more than 288 stamp units (1.47 s)
   * - Takeover by a new tone, unsynchronized only
     - more than 20 stamp units (102 ms)

A stamp unit is 1024 time words (5.12 ms) and the stamp is ``pos_committed[25:10]``. A refresh is a consistent tone event or a successful decode. A context is also released when its acquisition decodes a cell that a synchronized context already holds (Engine results). On release the pending job is dropped, a job at an engine is orphaned, and a synchronized context sends a slot-phase message (Slot phase). With the requirement of 40 cells, up to 24 contexts are left for cells that have just vanished and for false tones, and the takeover rule keeps false tones from holding contexts that a new cell needs.

An unsynchronized context is released at its first failed or missed attempt. Nothing is lost for a real cell, because its next FCCH comes 10 or 11 frames (46 or 51 ms) later and opens a context again. A context opened by a false tone, on the other hand, is gone as soon as its acquisition fails, about one frame after the tone. Under fading a cell's own carrier gives false tones in series (a deep notch in its spectrum can pass for a tone), and with three attempts per context 40 faded cells kept all 64 contexts in use for 94% of the time, so that real tones found no room (``akebia_stats``, the identification run record). An acquisition takes an engine for about 0.55 ms, so even several hundred false tones a second cost the engines little.

Slot phase
----------

The slot-power profiler of Interference learns a channel's slot grid from the ``ph_*`` stream (unused in Decode, where ``ph_ready`` is tied high).

.. list-table::
   :header-rows: 1
   :widths: 25 10 65

   * - Port
     - Width
     - Meaning
   * - ``ph_valid``, ``ph_ready``
     - 1, 1
     - stream handshake
   * - ``ph_channel``
     - 8
     - channel
   * - ``ph_start``
     - 52
     - start of a TS0 of the cell, 1/16 sample (zero on withdrawal)
   * - ``ph_epoch``
     - 8
     - epoch of ``ph_start``
   * - ``ph_withdraw``
     - 1
     - set when the channel's timing is no longer known

An update is sent after every successful decode. When a synchronized context is released, the scheduler looks for another synchronized context on the same channel. If there is one, it sends an update (``ph_withdraw`` 0) whose ``ph_start`` is the ``base`` of the lowest-numbered such context, which is the start of a TS0 of that cell, and whose ``ph_epoch`` is the current epoch. Only when none remains is the channel withdrawn. For example, with cells on contexts 3 and 9 of channel 40, the release of context 3 sends the ``base`` of context 9, and the later release of context 9 sends the withdrawal. A withdrawal at the first release would leave the second cell without its grid until its next decode, up to 941.5 ms later.

The search runs within the task that releases the context, after the released context is written back, so it skips that context and the stream keeps the order of the model. It reads the 64 contexts one per cycle and adds about 66 cycles (0.9 us) to the release. The profiler places slot ``j`` of any frame at ``ph_start + j * 156.25`` bits plus whole frames. Two synchronized cells on one channel share the stream, and the later update wins. An update that finds the previous one still unaccepted is dropped and counted.

Epoch, reset and enables
------------------------

After ``rst_eng`` the scheduler sweeps its context RAM and counters clear, which takes 64 cycles, and no tone, power or result is accepted until then. Job and report outputs are held low during reset, and the report queue is emptied. The first ring-position update or tone event sets the epoch without a record. A later input whose epoch differs from the current one in any way discards every context, orphans the jobs at engines and writes a type-6 record. A tone event that brings a new epoch also sets ``pos_committed`` to zero until the new epoch's positions arrive. Epochs are never compared by order, because an 8-bit epoch wraps. Sixteen capture-reset packets of eight writes move it by 128, and an order comparison would then take every later input for an old one and ignore it. Note that a tone event of the old epoch still queued behind a change made by ring positions changes the epoch back, and the next positions change it once more. That costs two extra type-6 records and nothing else, because the table is empty at both changes. The power unit holds its outputs for 16 frames after a capture reset, so the ring path brings the new epoch at least 40 us after the last tone of the old one, and such a tone is rare.

A ring-position update whose ``pos_valid_from`` equals ``pos_committed`` describes an empty range. It sets the epoch while none is known and is otherwise ignored, epoch and position alike. The SRAM controller publishes such a range after a reset of ``rst_mem`` alone, with epoch 0 and position 0, until it has written a whole time word again. Taken as a position, it moved ``pos_committed`` back to 0 in the same epoch, so every refresh stamp looked 2^16 units old and every context was released with its pending job. In another epoch it would discard the table. A gap in the ring also leaves an empty range for a moment, and ignoring it loses nothing, because no word becomes readable then. After a lost ADC clock, ``rst_eng`` is released while the controller still publishes the old epoch as an empty range, and the scheduler takes that epoch, so the new epoch's first positions write the type-6 record that marks the restart.

Report records
--------------

Records are built whole in a 512-word queue (one DP16KD) and leave on ``rp_*`` with ``rp_first`` and ``rp_last``. A record that does not fit in the queue's free space, counted up to the last word taken on ``rp_*``, is dropped whole and counted. Words 3 and 4 and flags bit 0 are zero. Version is 1 for every type.

Type 1, cell identity and timing (9 words), one per successful SCH decode. The index in words 1 and 2 is the integer part of the measured start of the burst.

.. list-table::
   :header-rows: 1
   :widths: 10 90

   * - Word
     - Contents
   * - 0
     - ``{8'd1, 8'd1, 8'd9, flags}``, flags bit 1 set for the decode that synchronized the cell (kind 0)
   * - 5
     - ``{2'b0, context[5:0], channel[7:0], 2'b0, bsic[5:0], fraction[3:0], 4'b0}``, fraction of the start in 1/16 sample
   * - 6
     - frame number of the burst in bits 21:0
   * - 7
     - ``{frequency[15:0], power[15:0]}`` as the engine reported them (frequency as the residual)
   * - 8
     - ``{snr[15:0], 16'b0}``

Type 2, channel power (6 words), one per ``cp_*`` word passed. The scheduler passes one sweep in every ``sweep divider`` (register 0x001, default 1, 0 for none), where a sweep ends with the word of channel 255. Words 1 and 2 carry the epoch from ``cp_epoch`` and the index ``128 * cp_frame + 127``, the newest input sample of that channelizer frame.

.. list-table::
   :header-rows: 1
   :widths: 10 90

   * - Word
     - Contents
   * - 0
     - ``{8'd2, 8'd1, 8'd6, 8'd0}``
   * - 5
     - ``{channel[7:0], 8'b0, power[15:0]}``

Type 6, status (19 words), written on an epoch change (reason 1, index 0 of the new epoch) and on a write to register 0x002 (reason 2, index ``256 * pos_committed``).

.. list-table::
   :header-rows: 1
   :widths: 10 90

   * - Word
     - Contents
   * - 0
     - ``{8'd6, 8'd1, 8'd19, 8'd0}``
   * - 5
     - ``{reason[7:0], previous_epoch[7:0], 16'b0}``
   * - 6 to 18
     - counters 0 to 12, as in the register table

Registers
---------

Unit 4. Addresses are word addresses within the unit.

.. list-table::
   :header-rows: 1
   :widths: 12 10 78

   * - Address
     - Access
     - Contents
   * - 0x000
     - RW
     - bit 0 tone events open and refresh contexts (reset 1), bit 1 type-2 records (reset 1)
   * - 0x001
     - RW
     - sweep divider, bits 7:0 (reset 1), and a write restarts the count
   * - 0x002
     - R/W
     - reads ``{epoch_known, epoch[7:0]}``, and a write requests a type-6 record
   * - 0x003
     - R/W
     - a write copies context ``data[5:0]`` to the window, and a read gives ``{done, 25'b0, context[5:0]}``
   * - 0x004
     - R
     - window: ``{used, synced, pending, at_engine, fails[3:0], channel[7:0], 2'b0, bsic[5:0], retried, 3'b0, si_seen[3:0]}``
   * - 0x005
     - R
     - window: ``{tc_read[7:0], 2'b0, fn[21:0]}``, with ``fn`` of the next burst
   * - 0x006, 0x007
     - R
     - window: ``base`` bits 51:32 and 31:0
   * - 0x008
     - R
     - window: ``{frequency[15:0], power[15:0]}``
   * - 0x009
     - R
     - window: refresh stamp
   * - 0x00a, 0x00b
     - R
     - window: ``T_last`` and deadline of the pending job, modulo 2^20
   * - 0x00c
     - R
     - ``{busy[3:0], orphan[3:0], context of engine 3, 2, 1, 0}``
   * - 0x00d
     - R
     - ``pos_committed[31:0]``
   * - 0x010 to 0x01f
     - R
     - counters: 0 tone events taken, 1 contexts opened, 2 events without room, 3 acquisition jobs, 4 tracking jobs, 5 successes, 6 decode failures, 7 fetch failures, 8 deadline misses, 9 releases, 10 records dropped, 11 orphan results, 12 slot-phase updates dropped, 13 block jobs (kinds 2 and 3), 14 blocks skipped, 15 type-3 and type-4 records written

``tc_read`` takes the free bits 31:24 of 0x005, beside the frame number from which TC is counted, so a host reading ``fn`` must mask bits 21:0. It reads zero in Interference and without block engines. Counters are 32 bits, wrap, and clear only on reset. The type-6 record carries counters 0 to 12 only, so its layout does not depend on the image. The window holds a copy taken when 0x003 is written, so its words are consistent with each other. The copy of a free context holds stale fields.

Deadlines
---------

No burst may miss its deadline. A job becomes ready when its last word is committed and is due 3996 words after its first, so it has 3996 - 133 = 3863 words (19.3 ms) to reach an engine in acquisition and 19.4 ms in tracking. A cell gives at most one tracking job per 51 or 204 frames and, per FCCH, one acquisition job and at most one retry at 0 Hz, which becomes ready only when the first attempt's result is in. FCCH bursts are at least 10 frames (46.2 ms) apart. So with N cells and no false tones, no more than 2N jobs can become ready within any 46.2 ms.

The worst case is N jobs ready at the same instant. With E engines and a job time t (fetch plus processing) at most, earliest-deadline-first dispatch starts the last of them after ``(ceil(N / E) - 1) * t``, which must stay under 19.3 ms. For 40 cells and 4 engines that is ``9 t <= 19.3 ms``, so t must not exceed 2.1 ms. If every one of those jobs fails with its tone outside -1024 to +1023 Hz, 80 jobs share the same deadlines and ``19 t <= 19.3 ms`` asks for t under 1.0 ms. The sync-burst engine takes 0.55 ms for an acquisition (its section, "Processing"), which meets both, and the backlog is gone long before the next FCCH. A false tone adds a job and usually a retry. At 0.55 ms per job, a burst of up to 52 false tones in the same 46 ms still fits besides the 40 cells. The scheduler itself takes about 3 us for a pass or a tone event (64 contexts at 3 cycles each), and about 4 us for the search after an acquisition succeeds, which is small against t. In block mode a synchronized cell gives one tracking job per 10 or 11 frames instead, so N cells still give at most N tracking jobs within any 46.2 ms and the bound holds. Five SCH in each 51-frame multiframe of 235.4 ms make 21.2 tracking jobs per cell and second, and at 0.35 ms per tracking job (the sync-burst engine's section, Processing) 40 cells take 40 x 21.2 x 0.35 ms = 0.30 s of sync-burst engine time per second, 7.4% of the four engines. Block jobs go to their own engines. The BCCH engine's section (Budget) shows that 16 blocks bound to one engine meet their deadlines, and a C/I job takes 34 us. The testbench case ``forty`` aligns 40 cells on distinct channels to within 3 bits, so that all 40 acquisition jobs become ready together, and checks that none misses with t = 1.5 ms. Run with ``--latency 2.5e-3`` instead, the same case reports 8 misses and fails, as the bound predicts (the ninth and tenth rounds start after 20 ms).

Model
-----

``akebia::Scheduler`` (``model/src/scheduler.h``) is built with the image and the number of block engines (``Scheduler(Image::Decode, 4)``), and the default of no block engines is the scheduler without block mode. It takes the same inputs in the order the RTL accepts them (ring positions as ``pos_committed``, ``pos_valid_from`` and ``pos_epoch``), with tone events and channel power in the power unit's own ``ToneEvent`` and ``PowerRecord``, and produces the same records, slot-phase updates and counters. The record layouts of types 1, 2, 3, 4 and 6 are packed and unpacked by ``akebia::sched`` in ``model/src/sched_records.h``. Because dispatch depends on engine availability, the model does not choose dispatches itself. It is told of each job that an engine takes (``dispatch``) and checks that the job is pending, ready, not overdue, has the earliest deadline of all ready jobs and carries exactly the expected fields. ``ready_jobs`` lists what it would allow. Block jobs are checked the same way on ports 4 to 7, against ``ready_block_jobs`` and, in Decode, ``block_port``, the port that a binding or the fewest-open rule requires. The model runs a pass after every dispatch in block mode, as the RTL does, because a dispatch that opens the last free slot makes the next pass skip blocks. ``report_popped`` tells it how many record words have left, so that it makes the same drop decisions as the RTL. A top-level testbench can match type-1 records by channel, BSIC and burst time, which do not depend on dispatch order.

Verification
------------

``make -C verif/unit/sched`` builds the RTL with Verilator against the model, once without block engines and once for each image with four, and runs the cases below. Each presents one input at a time to a quiescent scheduler, plays four sync-burst engines that decode a burst when a scenario cell's SCH lies within their search range and its frequency within 1 kHz of the job's, and compares every job, record, slot-phase update and counter with the model. Every case fails on any mismatch and on any deadline miss. The cases from ``blocks`` on run with block engines. The model's own tests (``model/tests/test_spec_scheduler.cpp``) also cover block mode: binding to the fewest open blocks, later bursts on the bound port, the skip with every slot open, orphans by first start, by slot and by a released context, the epoch drop, the type-3 record word by word, the TC mask with a failed block on TC 4 and the one-in-three re-reads after it, and the release of two synchronized contexts on one channel.

.. list-table::
   :header-rows: 1
   :widths: 15 85

   * - Case
     - What it covers
   * - basic
     - six cells, two on one channel, false tones, acquisition and tracking for 3 s
   * - forty
     - 40 aligned cells on 4 engines at 1.5 ms per job, each identified within 1 s, no miss
   * - churn
     - more than 100 cells appearing and vanishing over 8 s with 40 false tones per second, each cell identified within 1 s of appearing
   * - faults
     - fetch and decode failures, a vanishing cell, reports blocked for 0.4 s (whole records dropped), status records, the context window, enable bits, power sweeps with divider 2
   * - epoch
     - epoch changes seen first by ring positions and first by a tone event, and steps of +128 and +200, each of which must show in register 0x002 and leave no context in use
   * - epoch_wrap
     - 256 single epoch steps back to the starting value with eight synchronized contexts and a job at an engine, each step brought by ring positions: no context left after the first step, 256 type-6 records, the old result an orphan and an old tone opening a new context
   * - epoch_alias
     - the same 256 steps with no input between them (``make full`` only). It fails, because the scheduler sees the epoch only on its inputs, and stays in as a listed miss
   * - reset
     - ``rst_eng`` twice in mid-traffic with a record half read, ports checked quiet during reset, a register read and a tone event in the first cycle after
   * - duplicates
     - 40 cells whose tone ends scatter as measured on faded cells (quantiles from -29.4 to +26.5 bits), 5 more appearing at 5.0 to 5.2 s, 20 false tones per second, and engines that find a burst up to 20 bits from an acquisition's start, so that tones beyond the window still decode their cell. At least one acquisition must find a synchronized cell again, a cell never holds two synchronized contexts, no event goes without room, and each cell is identified within 1 s
   * - pulled
     - 20 cells within +-300 Hz, half of them with every tone read 2.5 kHz high, each identified within 1 s through the retry at 0 Hz
   * - ring_reset
     - empty ranges of epoch 0, the run's own epoch, for 1 ms at 0.9 s and 1.5 s while jobs are pending. ``pos_committed`` (register 0x00d) must not move and no context may be released
   * - shared
     - two pairs of synchronized cells on channels 40 and 90. On 40 the cell of the lower context goes first, on 90 that of the higher. At least two releases must send the remaining cell's start and two must withdraw
   * - blocks
     - 40 aligned cells, so that bursts 1 to 3 of each block reach busy BCCH engines. Every slot must be free at the end, and each cell must have SI 1 to 4 within 5 s
   * - block_faults
     - stale and timed-out bursts, failed fire codes, a vanishing cell, made-up results and BCCH ports held low
   * - block_skip
     - results held for 0.6 s, so that new blocks find every slot open and are skipped, and two cells released with blocks open
   * - block_epoch, block_reset
     - an epoch change, or ``rst_eng``, while blocks are open and a block result is on its way
   * - block_rereads
     - eight cells whose blocks fail now and then (``--block-fault-rate 0.1``, 20 of 92 blocks failed in the run of ``make test``). Each cell's blocks must come every multiframe until its TC mask is full, then in the next multiframe and one in three after that, at least one cell must reach the slow rate, and the context window (with ``tc_read``) must equal the model's
   * - ci
     - Interference: C/I jobs with fetch failures, results below the floor, ports held low and an epoch change with a job out
