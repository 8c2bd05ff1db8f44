BCCH equalizer and decoder
==========================

Four identical engines (clock ``clk_eng``, ports 4 to 7 of the job, fetch and result buses, register units 10 to 13, Decode only) equalize the bursts of BCCH blocks and decode each block once its four bursts are in. A block's four bursts arrive one TDMA frame apart, over 14.4 ms, so an engine never waits for a block. It equalizes each burst as soon as it takes the burst's job, keeps the soft bits in one of its 16 block slots and goes on with other work. The fourth burst position of a block triggers deinterleaving, the K=5 Viterbi decoder and the fire code check, and the engine sends one result record for the block and frees its slot.

The front end is the sync-burst engine's tracking front end: the same fetch window, grid, interpolator, oscillator and ROM. The training correlation, the equalizer halves and the soft-bit positions change because a normal burst carries its 26-bit training sequence in the middle. The bit-exact model is ``akebia::BcchEngine`` (``model/src/bcch_engine.h`` and ``.cpp``). It takes its arithmetic, front end and trellis from the sync-burst engine's model (``sch_shared`` in ``model/src/sch_engine.h``), so the two engines cannot drift apart. The RTL is ``rtl/engine/bcch_engine.v`` with its ``bcch_*.v`` submodules. Integer division and right shifts round toward minus infinity unless stated.

Block binding
-------------

A Decode context asks for the four bursts of the BCCH block on TS0 of frames 2 to 5 of a 51-multiframe (TS 45.002 clause 6.3.1.3 and table 3 of clause 7). The scheduler binds the block at its first burst to one engine and one free slot of that engine, and names both in ``jb_slot`` and ``jb_burst`` of every job of the block. The other bursts go to that engine whatever its load, and the engine queues them. A block split over two engines could never complete, because the soft bits of the first burst live in one engine's slot.

The engine owns nothing of the binding except its slot table, so the scheduler keeps four rules, which its BCCH and C/I jobs and Block binding sections state:

#. Bind a block to the engine with the fewest open blocks, to one of its free slots. A slot is open from the dispatch of the block's first job to the arrival of its result.
#. Free a slot only on a result whose slot, context, epoch and first start (record words 1 to 3) match the binding. Any other result is an orphan.
#. Skip a block (and count it) if the chosen engine has no free slot. With 64 contexts this needs an orphaned block of a released context still open beside blocks of all 64 contexts, which the slot timeout below ends within 50.3 ms.
#. Drop every binding on an epoch change and on ``rst_eng``, as the engine does.

Slot count
~~~~~~~~~~

A context has at most one block open, because a binding lasts at most about 55 ms (queueing and the slot timeout) and the next block starts a multiframe (235.4 ms) later. Consider a new block bound while 39 other cells have a block open. The engine with the fewest open blocks then has at most ``floor(39 / 4)`` = 9, and the new block is its 10th. No engine ever holds more than 10 blocks of 40 cells, against 16 slots. With all 64 contexts synchronized the same argument gives ``floor(63 / 4) + 1`` = 16, which is why the engine has 16 slots.

Ports
-----

.. list-table::
   :header-rows: 1
   :widths: 28 8 64

   * - Port
     - Dir
     - Use
   * - ``clk``, ``rst``
     - in
     - ``clk_eng`` and ``rst_eng``
   * - ``jb_valid``, ``jb_ready``, ``jb_kind``, ``jb_context``, ``jb_channel``, ``jb_start``, ``jb_frequency``, ``jb_slot``, ``jb_burst``, ``jb_epoch``, ``jb_tsc``
     - in, out
     - jobs into the queue. ``jb_kind`` is ignored and every job is taken as kind 2.
   * - ``fq_valid``, ``fq_ready``, ``fq_tag``, ``fq_channel``, ``fq_time``, ``fq_count``
     - out, in
     - one fetch request per burst
   * - ``fr_valid``, ``fr_ready``, ``fr_tag``, ``fr_data``, ``fr_first``, ``fr_last``, ``fr_stale``
     - in, out
     - fetched words, taken as by the sync-burst engine
   * - ``er_valid``, ``er_ready``, ``er_data``, ``er_first``, ``er_last``
     - out, in
     - block result record, 12 words
   * - ``rg_request``, ``rg_write``, ``rg_address``, ``rg_write_data``, ``rg_reply``, ``rg_read_data``
     - in, out
     - register port

``jb_tsc`` (3 bits) is the training sequence code of the cell, which is the BCC, bits 2:0 of its BSIC (TS 45.002 clause 5.2.3). The scheduler drives it on ``jb_tsc``, 3 bits per engine port (port ``i`` at ``[3 i +: 3]``), and the sync-burst engines ignore it.

Job queue
---------

Jobs wait in a 64-entry queue, which holds each job in three 36-bit words of one DP16KD, and are taken oldest first. An engine has at most 16 blocks of 4 bursts bound to it, so a scheduler that keeps the rules above never finds the queue full. ``jb_ready`` is low while the queue is full, while the engine is in reset and for two cycles after every job taken, because a job is written as three 36-bit words into the queue's one DP16KD. Jobs reach the engine in order of readiness, and all bursts share one window length, so the oldest job also has the earliest deadline.

Taking a job applies the slot rules in this order:

#. If ``jb_epoch`` differs from the epoch of the previous job taken, every open slot is dropped without a result and counted as superseded.
#. If slot ``jb_slot`` is open for another context, or its last position taken is at or after ``jb_burst``, the block in it is dropped without a result and counted as superseded.
#. If the slot is free, it opens with this job's context, epoch, channel and start, and every position before ``jb_burst`` is marked missing. If it is open, every position between its last one and ``jb_burst`` is marked missing.
#. The burst is fetched and equalized. A stale fetch, a fetch timeout or a burst that is not found marks the position with that outcome and its soft bits count as erased.
#. If ``jb_burst`` is 3, the block is decoded, its result is sent and the slot is freed.

A slot also closes on its own. A free-running count gives a tick every 65,536 cycles (0.853 ms) and each slot keeps its age in ticks from its opening. Whenever no burst or decode is in progress, any slot whose age has reached 59 (49.5 to 50.3 ms after it opened) has its remaining positions marked missing and is decoded, sent and freed, lowest slot first. A correct scheduler has sent the block's last job within 33.3 ms of its first (three frames plus the 19.4 ms deadline of the scheduler's Deadlines section), and the engine takes it within 4.5 ms more (Budget), so the timeout only closes blocks whose last job will never come.

The tick count is cleared by ``rst``, so the first tick comes 65,536 cycles after reset ends. A slot's age is 0 when it opens and stops at 59. Ages advance only between jobs, so a tick that comes during a burst or decode waits until it ends, and a slot can close up to one job late. Slots that reach the timeout then are closed right after it, ahead of the next job in the queue, and slots that reach it in the same tick are closed in order of slot number.

All counts of a job or of a closed block are made together, when its burst ends or its block is sent, so a job cut short by ``rst`` leaves every counter unchanged. That includes the missing positions that a job skips and the block it supersedes. The positions that a superseded block never reached are not counted. Blocks closed by ``rst`` are not counted as superseded. A block closed by the timeout counts in register 8 and, like every block that is sent, in register 0 or 1. A slot opened again after a supersede starts with age 0, new outcomes and an empty mask. The first job after reset has no previous epoch to compare with, which is harmless because no slot is open then.

Cases
~~~~~

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - Case
     - Outcome
   * - The engine is busy when bursts 1 to 3 land (the failing case of R1)
     - They wait in the engine's own queue and the block completes there.
   * - ``clk_mem`` is reset alone with three bursts of a block equalized (the failing case of R15)
     - The fourth fetch times out after 7680 cycles and position 3 is erased. The block is decoded from three bursts, sent with status 0 or 1 and its slot is freed.
   * - The fetch of burst 1 returns a stale word
     - Position 1 is erased. The code rate is 1/2, so one erased burst of four usually still decodes at 9 dB.
   * - The scheduler drops burst 3 as overdue, so its job never comes
     - The slot times out 49.5 to 50.3 ms after it opened, and the block is decoded with position 3 missing.
   * - The scheduler drops burst 0, and the first job of the block is burst 1
     - The slot opens at burst 1 with position 0 missing.
   * - Two jobs of slot 5 with burst 0, from different contexts, because the scheduler lost its bindings
     - The first block is dropped without a result when the second job is taken.
   * - A job of a new epoch while four slots are open
     - All four are dropped without a result before the job opens its own slot.
   * - ``rst_eng`` while the queue holds 20 jobs
     - Queue and slot table are emptied together with the scheduler's bindings.

Burst processing
----------------

Fetch window and grid
~~~~~~~~~~~~~~~~~~~~~

A burst is fetched and interpolated exactly as a tracking job of the sync-burst engine (its section, Fetch window, and Interpolation and derotation), with ``L`` = 17 lags, ``N`` = 8 and ``J`` = 303 half-bit samples. Sample ``j`` lies at ``jb_start + 41 T + (j - 84) T/2``, the grid offset ``G`` is 2,897,731, and the request is 116 or 117 words. The scheduler therefore uses its tracking window for kind 2 (``F`` = 323 and ``L`` = 29,765 samples). The search covers +-4 bits around ``jb_start``, which comes from the cell's last SCH decode, the same range that holds the cell in tracking. The oscillator removes ``jb_frequency`` and there is no frequency estimate or second pass, because the sync-burst engine has already measured the cell's frequency to about 100 Hz and 100 Hz turns the phase by only 10 degrees over half a burst.

The sample of bit ``b`` at lag ``l`` is ``r(2 b - 8 + l)``, as in the sync-burst engine.

Channel estimate
~~~~~~~~~~~~~~~~

The normal burst carries the 26 training bits of code ``jb_tsc`` at bits 61 to 86 (TS 45.002 clause 5.2.3). Its bits 0 to 4 repeat bits 16 to 20 and its bits 21 to 25 repeat bits 5 to 9, so a correlation with the 16 middle bits (burst bits 66 to 81) sees no other training bits at offsets of up to 5 bits. For lags ``l`` = 0 to 24,

``c(l) = sum_(i=0..15) t_i r(124 + l + 2 i)`` with ``t_i = 1 - 2 d_(66+i)``

and ``h(l) = (c(l) + 8) >> 4``, which has the sync-burst engine's tap scale. The window ``l*`` is the lag of largest ``E(l) = sum_(k=0..4) |h(l + 2 k)|^2`` for ``l`` = 0 to 16, the first one on a tie, and its taps are ``h(l* + 2 k)``. The scale ``s`` and the 9-bit taps and samples follow the sync-burst engine (Scale, frequency and SNR), for the samples ``r(2 m - 8 + l*)`` of bits ``m`` = 4 to 147.

SNR, power and detection
~~~~~~~~~~~~~~~~~~~~~~~~

Over bits 65 to 86, whose five taps see only training bits, ``S = sum |y_n|^2`` and ``W = sum |r_n - y_n|^2`` with ``y_n = sum_k h_k x_(n-k)``. The SNR is ``((L(S) - L(W)) * 771) >> 8`` in 1/256 dB (32767 when ``W`` is 0) with the sync-burst engine's ``L``. The burst is found when ``2 S > W``. Otherwise its outcome is 4 and its soft bits count as erased.

``P = sum |r(128 + l* + 2 i)|^2`` over ``i`` = 0 to 15 (the main tap of bits 66 to 81) gives the power ``((9728 - L(P) - 512 (GAIN_ZERO - c_min - 6)) * 771) >> 8`` in 1/256 dB below full scale, clamped to 0 and 65535. This is the sync-burst engine's formula with 512 taken off its 10240, because the sum has 16 terms instead of 64.

Equalizer and soft bits
~~~~~~~~~~~~~~~~~~~~~~~

The 16-state MLSE, its branch metrics, the modulo path metrics and the single add-compare-select unit are those of the sync-burst engine. The backward half runs from bit 60 down to bit 0 with the observation of bit ``m + 4`` and reversed taps, starting in the state of training bits 61 to 64. The forward half runs from bit 87 to bit 147, starting in the state of bits 83 to 86. Both end in the better of states 0 and 8, and a traceback gives the bits. That is 122 trellis steps per burst.

Soft bits are formed as in the sync-burst engine (Soft bits) over observations 4 to 147, but each burst's sums ``v`` are weighted by its own training residual ``W`` before they are rounded. The value kept is ``(v + 2^(n-1)) >> n`` (``v`` itself for ``n`` = 0), clamped to +-31, with

``n = min(max(floor(log2 W) - 6, 0), 15)``

and ``n`` = 0 when ``W`` is 0. The exponent is bits 13:8 of the Q8 logarithm that the SNR already takes of ``W``.

The weighting is there because the scale ``s`` brings every burst to about the same tap energy. Without it a burst in a fade gives soft values as large as a clean burst, and the decoder trusts both alike. The matched sum ``v`` is about ``E x`` plus noise of variance ``E sigma^2``, where ``E`` is the scaled tap energy and ``sigma^2`` the noise per observation, so its log-likelihood ratio is ``v`` over ``sigma^2``. ``W`` is 22 times ``sigma^2``, so ``v / 2^n`` is that ratio times a factor between 2.9 and 5.8, which varies by no more than two between bursts and is the best a shift can do. For example, with the taps scaled to an energy of about 2,000, a burst at 10 dB has ``W`` near 4,400 and takes ``n`` = 6, so its soft values of about 31 sit at the clamp. A burst that a fade has taken down to 0 dB has ``W`` near 44,000 and takes ``n`` = 9, so its values are about 4. The offset 6 was chosen on TU50 blocks at 9 to 10 dB (Verification), where offsets 5 and 6 did equally well and 3, 4 and 7 worse.

The payload bit ``e(i)`` is burst bit ``i + 3`` for ``i`` = 0 to 57 and burst bit ``i + 29`` for ``i`` = 58 to 115 (TS 45.002 clause 5.2.3), so ``e(57)`` and ``e(58)`` are the stealing flags, which are stored and not decoded.

Soft-bit format and storage
~~~~~~~~~~~~~~~~~~~~~~~~~~~

A soft bit is 6 bits, two's complement, from -31 to +31. A positive value favours a 0, as the NRZ mapping of TS 45.004 clause 2.3 sends a 0 as +1, and 0 is an erasure. The value -32 never occurs.

Each slot holds 4 x 116 soft bits in three DP16KD used as 1536 words of 36 bits. Soft bit ``e(i)`` of position ``b`` in slot ``s`` sits in word ``80 s + 20 b + floor(i / 6)`` at bits ``6 (i mod 6) + 5`` to ``6 (i mod 6)``, so 20 words per burst and 1280 of the 1536 words are used. A position marked stale, timed out, not found or missing is not written. The slot keeps a 4-bit mask of equalized positions, and the deinterleaver reads 0 for every other position, so old RAM contents never reach the decoder.

Block decoding
--------------

Coded bit ``c(k)``, ``k`` = 0 to 455, is soft bit ``e(p)`` of position ``k mod 4`` with ``j = 2 ((49 k) mod 57) + ((k mod 8) div 4)`` and ``p = j`` for ``j`` below 57 or ``j + 2`` otherwise (TS 45.003 clauses 4.1.4 and 4.1.5). The engine steps ``(49 k) mod 57`` by adding 49 modulo 57, so the deinterleaver needs no table.

The convolutional decoder is the sync-burst engine's (TS 45.003 clause 4.1.3, ``G0 = 1 + D^3 + D^4``, ``G1 = 1 + D + D^3 + D^4``), with branch metric ``(31 -+ y_0) + (31 -+ y_1)`` over 228 steps from and to state 0, on the same add-compare-select unit. An erased pair costs 62 on every branch, so it favours no path. Branch metrics stay below 128, so the 10-bit modulo path metrics hold as in the equalizer. The 228 x 16 decisions fill half a DP16KD.

The fire code of TS 45.003 clause 4.1.2, ``g(D) = (D^23 + 1)(D^17 + D^3 + 1)``, holds when the remainder of ``u(0..223)`` divided by ``g(D)`` is all ones. Status is 0 when it holds and 1 otherwise, whatever the burst outcomes. The data bits ``d(k) = u(k)`` for ``k`` = 0 to 183 give octet ``m`` with ``d(8 m + n - 1)`` at bit ``n`` (bit 1 the least significant), which is the order in which TS 44.018 sends a message. ``corrected`` counts the coded bits with a nonzero soft value whose sign disagrees with the re-encoded decoded bits.

The record also gives the mean power and SNR of the equalized bursts, each as ``(sum * M_n) >> 12`` with ``M_n`` = 4096, 2048, 1365 and 1024 for ``n`` = 1 to 4 equalized bursts (arithmetic shift for the SNR), and 0 when none was equalized.

Soft combining, model only
~~~~~~~~~~~~~~~~~~~~~~~~~~

The model can also combine a failed block with the cell's next block of the same TC, which carries the same coded bits while the content does not change. It is a study for the statistics and is not in the RTL, so it is off unless ``BcchEngine::combine_entries`` is set (``akebia_stats run --combine 6``). With ``n`` entries the engine keeps the soft bits, mask, context, epoch, first position and ``first_start`` of up to ``n`` failed blocks. A block that fails looks for an entry of the same context, epoch and first position whose start lies 96,413,538 +- 8,192 samples (408 frames) before its own. If there is one, the two blocks' soft bits are added position by position, each only where it was equalized, clamped to +-31 and decoded again. When the fire code then holds, the record carries the combined octets and ``corrected`` with status 0 and the entry is freed. Otherwise the new block takes the matching entry, a free one or the oldest.

Combining works only if both blocks reach the same engine, which the binding rules above do not ensure. The statistics of ``runs/system_information.md`` were made with a scheduler that binds a block to engine ``context mod 4`` while that engine has a free slot.

An RTL version would keep six entries per engine in one more DP16KD (6 x 80 words of the soft-bit layout above, 480 of 512), with the entry fields in registers and a second decode pass whose deinterleaver adds the two stores. The Decode image would then use 110 of its 112 DP16KD, 10 per engine against the budget of 10. With 16 contexts per engine, a TU50 failure rate near 2% and entries held for 1.88 s, an engine holds fewer than two entries on average.

Result record
-------------

.. list-table::
   :header-rows: 1
   :widths: 10 90

   * - Word
     - Contents
   * - 0
     - ``{8'd2, status[7:0], context[7:0], 8'd12}``, status 0 fire code holds, 1 failed
   * - 1
     - ``{epoch[7:0], channel[7:0], slot[3:0], outcome3[2:0], outcome2[2:0], outcome1[2:0], outcome0[2:0]}``
   * - 2
     - ``{14'd0, first_burst[1:0], first_start[47:32]}``
   * - 3
     - ``first_start[31:0]``, the ``jb_start`` of the job that opened the slot
   * - 4
     - ``{7'd0, corrected[8:0], 13'd0, equalized[2:0]}``
   * - 5
     - ``{power[15:0], snr[15:0]}``, means over the equalized bursts
   * - 6 to 11
     - octets 0 to 22, octet 0 in bits 31:24 of word 6, bits 7:0 of word 11 zero

A position's outcome is 0 equalized, 2 stale fetch, 3 fetch timeout, 4 not found or 5 missing. The octets are given for status 1 too, as decoded.

Type-3 report
~~~~~~~~~~~~~

The scheduler writes one type-3 record (15 words, version 1) for every block result that it matches to a binding. The index in words 1 and 2 is the integer part of the start of the block's burst 0, which the scheduler stores with the binding when it plans the block (``block_first``, from the SCH on T3 = 1 just before the block), and the frame number is that of burst 0.

.. list-table::
   :header-rows: 1
   :widths: 10 90

   * - Word
     - Contents
   * - 0
     - ``{8'd3, 8'd1, 8'd15, flags}``, flags bit 1 set when the fire code holds
   * - 5
     - ``{2'b0, context[5:0], channel[7:0], 2'b0, bsic[5:0], 1'b0, tc[2:0], 1'b0, si_type[2:0]}``
   * - 6
     - ``{10'd0, frame_number[21:0]}`` of burst 0
   * - 7
     - ``{4'd0, outcome3..0[11:0], 7'd0, corrected[8:0]}``, from engine words 1 and 4
   * - 8
     - ``{power[15:0], snr[15:0]}``, engine word 5
   * - 9 to 14
     - octets 0 to 22, engine words 6 to 11

``tc`` is ``(FN div 51) mod 8`` of burst 0 and ``si_type`` the system information type that TS 45.002 clause 6.3.1.3 places at that TC on a BCCH without extended BCCH: 1 for TC 0, 2 for TC 1, 3 for TC 2 and 6, 4 for TC 3 and 7, and 0 for TC 4 and 5, whose types the cell chooses. The message type octet (octet 2) names the type in every case. The scenario generator fills TC 4 and 5 with SI3 and SI4, which therefore arrive with ``si_type`` 0. The scheduler's SI progress counts a type as seen on a record with flags bit 1 and that ``si_type``.

Registers
---------

Addresses are word numbers within the engine's unit. Counters are 32 bits and wrap.

.. list-table::
   :header-rows: 1
   :widths: 12 10 78

   * - Address
     - Access
     - Contents
   * - 0, 1
     - read
     - blocks with status 0 and 1
   * - 2 to 6
     - read
     - positions equalized, stale, timed out, not found and missing
   * - 7
     - read
     - blocks superseded (dropped without a result)
   * - 8
     - read
     - blocks closed by the slot timeout
   * - 9
     - read
     - ``{open_slots[15:0], 1'b0, queued[6:0], 7'd0, busy}``
   * - 10
     - read
     - cycles from taking the last job to its last soft bit written
   * - 11
     - read
     - cycles of the last block decode, to the first result word
   * - 16 to 27
     - read
     - words 0 to 11 of the last result record
   * - 32
     - write
     - bit 0 set clears counters 0 to 8

A read of any other address returns zero. Counters and the last record follow the sync-burst engine's rules for increments, clears and register reads in the same cycle.

The queue count and busy bit of register 9 and the cycle counts of registers 10 and 11 depend on the datapath's schedule and are not part of the model. The model reads register 9 as its open slots with an empty queue and the engine idle, and registers 10 and 11 as zero, so the testbench compares them only when the engine is idle and checks registers 10 and 11 against the Budget.

Fetch failures and reset
------------------------

Tags, stale words and the 7680-cycle fetch timeout are handled as in the sync-burst engine, except that a failed fetch ends only the burst and marks its position.

``rst`` aborts the burst or decode in progress without a record, empties the queue, closes every slot without a result, holds ``jb_ready`` and ``fr_ready`` low and leaves the engine idle with ``jb_ready`` high from the second cycle after reset. The tag is not reset, so late words of an old fetch are dropped. The counters and the last record keep their values. ``rst_eng`` resets the scheduler too, which drops its bindings at the same moment. A reset of ``clk_mem`` or ``clk_dsp`` alone reaches the engine only as stale or timed-out fetches, which the slot rules above turn into erased positions.

Budget
------

The cycle counts assume the sync-burst engine's datapath, with its two multipliers and with I and Q issued as separate operations.

.. list-table::
   :header-rows: 1
   :widths: 60 20

   * - Step of one burst
     - Cycles
   * - fetch of 116 or 117 words with the controller's latency
     - 300
   * - interpolation, 303 samples x 8 taps x I and Q
     - 4,848
   * - derotation with the sine lookup
     - 650
   * - training correlation, 25 lags x 16 bits x I and Q
     - 800
   * - tap energies and window
     - 110
   * - scaling of 5 taps and 144 samples
     - 300
   * - SNR, power and detection
     - 150
   * - equalizer, 122 steps of 32 branches and 9 cycles between steps
     - 5,002
   * - tracebacks
     - 130
   * - soft bits, 144 residuals and 116 x 5 products
     - 750
   * - total per burst
     - 13,040 (0.17 ms)

.. list-table::
   :header-rows: 1
   :widths: 60 20

   * - Step of one block decode
     - Cycles
   * - Viterbi decoder, 228 steps of 41 cycles
     - 9,348
   * - traceback
     - 228
   * - re-encoding, count of corrected bits and fire code, two coded bits per cycle
     - 228
   * - means and record
     - 40
   * - total per decode
     - 9,844 (0.13 ms)

A block costs 4 x 13,040 + 9,844 = 62,004 cycles (0.81 ms). With 40 cells asking for one block per multiframe, the engines take 170 blocks/s between them, which loads each to 3.4%.

The worst case for deadlines is 16 blocks on one engine whose bursts all become ready together. A frame's 16 bursts take 16 x 13,040 cycles (2.72 ms), which is less than a frame, so no backlog carries into the next frame. At the fourth position the last burst waits for 15 bursts and 15 decodes, 343,260 cycles or 4.47 ms, against the 19.4 ms that a tracking-size window leaves between readiness and overwrite. A burst and a decode together may take up to 1.29 ms (99,300 cycles) before the deadline is at risk. The built engine takes 14,423 cycles for an equalized burst and 11,883 for a decode (registers 10 and 11 in the unit testbench), over the table because the re-encoding check runs at 6 cycles per step. A block then costs 69,575 cycles (0.91 ms), and the last burst of the worst case waits 394,590 cycles (5.14 ms), well inside both limits.

.. list-table::
   :header-rows: 1
   :widths: 40 15 45

   * - Resource
     - Budget
     - Use
   * - LUT4
     - 5,000
     - front end and sequencer as the sync-burst engine, plus queue, slot table, deinterleaver and fire code. The built engine uses 5,064, of which the soft-bit weighting takes 112 (``runs/bcch_ooc.md``)
   * - DP16KD
     - 10
     - interpolator and sine ROM 1, fetched words 1, half-bit samples 1, work memory 1, decisions 1, soft bits 3, job queue 1, slot table 1. The built engine uses 9, because the decoder's decisions share the work memory (``runs/bcch_ooc.md``)
   * - MULT18X18D
     - 8
     - 2 in the datapath above, and up to 6 more if the interpolation loop must be shortened
   * - Clock
     - 76.8 MHz
     - closed out of context at 102.4 MHz as the other ``clk_eng`` units

The sync-burst engine, with the same front end and sequencer style, needed 4,211 LUTs against its budget of 2,800 (``runs/sch_ooc.md``), so the 5,000 LUTs here leave little for the block slots and the decoder unless the datapath takes the register-file form that that run record recommends.

Verification
------------

``make -C model test`` runs ``model/tests/test_spec_bcch_engine.cpp``, which checks the model against this section. A clean static block decodes with status 0 and its 23 octets and packs into the record words above. Seven deinterleaver positions worked out by hand (``k`` = 0, 1, 2, 4, 7, 57 and 455) and the whole permutation are compared with the formula. The fire code is tried on a block from the GSM coding library and with one data or parity bit in error, and a block with one coded bit wrong decodes with ``corrected`` 1. Further checks cover erased positions with old contents behind the mask, a stale position, noise alone (not found), the means over three bursts, every case of the table above, the timeout at 59 ticks and not at 58, the registers and the type-3 fields. Each of the eight groups of checks was seen to fail once with a wrong expected value planted in a copy of the test. The slot, queue, storage and timeout figures of this section are compared with the header by ``model/tests/test_spec_interfaces.cpp``.

``model/tests/test_bcch_weighting.cpp`` checks the soft-bit weighting. It compares the shift with eleven residuals worked out by hand (0, 1, 127, 128, 255, 256, 16383, 16384, 2^21 - 1, 2^21 and 2^30). Over 60 TU50 blocks at 10 dB the mean soft magnitude of bursts below 5 dB must be less than half that of bursts above 12 dB, and it gave 6.9 against 31.0. At most 20 of 400 TU50 blocks at 9 to 10 dB may fail the fire code (9 failed) and none may pass it with wrong octets, and 100 static blocks at 9 dB must all decode. With the weighting turned off in a copy of the test, the shift, magnitude and failure checks all failed (mean magnitudes 7.6 and 9.3, 36 failed blocks), and a wrong shift planted for one residual failed the shift check alone.

``model/tests/test_bcch_combining.cpp`` checks the combining study on static blocks at 0 dB. A pair that fails twice alone must pass combined with the sent octets, and the count of combined blocks must rise by one. A repetition 10,000 samples late, one 204 frames after the first block and one of another context must not be combined. The test failed with the combining left off in a copy (244 pairs failed twice, none rescued) and with the late repetition moved back onto the right distance.

The offset of 6 and the gain come from ``bcch_blocks`` (``model/stats/bcch_blocks_main.cpp``), which draws single blocks as the unit testbench does, decodes each with every offset given and counts fire-code failures. A negative offset is the fixed shift of 8 that the engine used before the weighting.

.. code-block:: text

   make -C model
   B=build/model/bin/bcch_blocks
   $B --kind faded --snr 9 10 --offsets 6,5,7,4,3,-1
   $B --kind faded --snr 9 12 --offsets 6,-1      # and 12 20, static 0 3, 3 6, 6 9, --speed 3

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - 4,000 blocks, seed 77
     - Failed, weighted (offset 6)
     - Failed, fixed shift 8
   * - TU50, 9 to 10 dB
     - 104 (2.60%)
     - 425 (10.62%)
   * - TU50, 9 to 12 dB
     - 75 (1.88%)
     - 281 (7.03%)
   * - TU50, 12 to 20 dB
     - 3 (0.07%)
     - 30 (0.75%)
   * - TU3, 9 to 12 dB
     - 319 (7.97%)
     - 349 (8.72%)
   * - static, 6 to 9 dB
     - 1
     - 1
   * - static, 3 to 6 dB
     - 3
     - 4
   * - static, 0 to 3 dB
     - 986 (24.65%)
     - 862 (21.55%)

Offsets 5, 7, 4 and 3 failed 97, 113, 110 and 128 of the TU50 blocks at 9 to 10 dB. No block passed the fire code with wrong octets. At 50 km/h the four bursts of a block see nearly independent fades, which is where the weighting helps most. At 3 km/h they share one fade, so there is little to weigh. Static blocks below 3 dB lose about 3% because the residual of 22 observations is itself noisy and weighs equal bursts unequally, which does not matter above the 9 dB of the requirement.

``make -C verif/unit/bcch test`` builds the RTL with Verilator against the model, runs the testbench and lints the RTL. A missing ``rtl/engine/bcch_engine.v`` fails the target. Bursts come from ``BcchStimulus`` (``model/src/bcch_stimulus.h``), which uses the scenario generator's GMSK modulator, BCCH coding, system information messages and TU fading model, with random neighbouring bits, noise and ring words with gain. The ring answers every fetch with random stalls, gaps and words of foreign tags. Every fetch request and every record word is compared with the model, and every register is compared whenever the engine is idle. The run goes through these phases:

#. a reset with every port watched, and a job offered in the first cycle after it
#. 208 blocks of 48 cells (static and TU50, 9 to 30 dB, start errors up to 2 bits, frequency errors up to 100 Hz) with up to 10 blocks open at once and their bursts interleaved at random
#. a stale word, a fetch accepted and never answered and a fetch never accepted, each at all four positions
#. blocks missing position 0, 1, 2 or 3, positions 1 to 3 and positions 0 to 2, two of which close by the slot timeout after the full 59 ticks
#. a second context on a slot and a repeated position
#. an epoch change with four slots open
#. 68 jobs offered back to back, with ``jb_ready`` low and register 9 showing 64 queued
#. ``rst`` in mid-fetch with 8 blocks open and 23 jobs queued, then a job in the first cycle after it
#. a clear of the counters over the register port

The model is ticked every 65,536 cycles from the end of reset. A timeout record is accepted out of order against the other records, because its tick may fall one tick either side of the model's, and it must arrive between 58 and 59 ticks (plus 30,000 cycles) after the fetch that opened the slot. A failed fetch must hold the next request back for 7680 cycles, and a request that is never accepted must be withdrawn after 7680 to 7720 cycles.

The run with the defaults (``BLOCKS=208 SEED=5``) took 21.6 million cycles and about 50 s with the build on one core (``make -C verif/unit/bcch test BUILD=build/sicomb/unit JOBS=1``), and found no mismatch in 1002 fetch requests and 248 records. The figures before the weighting are from the same run on the engine with the fixed shift.

.. list-table::
   :header-rows: 1
   :widths: 40 15 15 15 15

   * - Blocks with status 0
     - Static
     - TU50
     - Static, fixed shift
     - TU50, fixed shift
   * - interleaved phase
     - 102 of 102
     - 106 of 106
     - 102 of 102
     - 104 of 106
   * - all phases
     - 122 of 123
     - 124 of 125
     - 122 of 123
     - 122 of 125

The timeouts came 58.87 and 58.39 ticks after their slots opened, and registers 10 and 11 read 14,423 and 11,883 cycles after the last block. The testbench was seen to fail on four planted faults: a wrong expected record word, ``TIMEOUT_TICKS`` set to 58 and ``FETCH_TIMEOUT`` set to 7000 (by ``-G`` overrides on a separate build), and the engine with the fixed shift against the weighted model (33 mismatches, 7 phases failed).

The top-level ``bcch`` case compares the Decode image's type-3 records, octets included, with the model chain, so the weighting is checked there too. ``make -C verif/tb test BUILD=build/sicomb/tb CASES=tests/cases/tb_ci_bcch.txt JOBS=2`` passed it with 4 system information records and 1031 model records equal. Of the Interference cases run by the same command, ``tb_ci_int_snapshot`` failed as a listed miss, and ``pps_compare`` failed only because the Decode ``pps`` case was not among the cases. That case, run alone on the same image, passed, and the comparison then passed with 8 timed records.

Not covered: register reads while the engine is busy, a four-state run of the RTL beyond the reset check of ``xcheck``, and the top-level test of R1. The soft combining study has no RTL.
