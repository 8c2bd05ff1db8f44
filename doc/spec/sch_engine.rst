Synchronization-burst engine
============================

Four identical engines (``rtl/engine/sch_engine.v``, clock ``clk_eng``, ports 0 to 3 of the job, fetch and result buses, register units 5 to 8) turn an SCH job into one result record. An engine fetches the ring words around the predicted burst, interpolates them onto a half-bit grid with the frequency offset removed, finds the burst by correlating with the 64-bit extended training sequence and takes five channel taps from that correlation. It measures the residual frequency from the two halves of the training sequence and runs the front end a second time with the corrected frequency. A 16-state MLSE then equalizes the two 39-bit data halves, soft bits feed the rate-1/2, K=5 decoder on the same add-compare-select array, and the parity, BSIC and frame number go into the record together with fine timing, residual frequency, power and SNR.

Every arithmetic step runs through one pipeline with two 18x18 multipliers, and a sequencer issues one operation per cycle. The model ``akebia::SchEngine`` (``model/src/sch_engine.h``) computes exactly the same integers, so the record of every job is bit-exact against it. Integer division and right shifts below round toward minus infinity unless stated.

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
   * - ``jb_valid``, ``jb_ready``, ``jb_kind``, ``jb_context``, ``jb_channel``, ``jb_start``, ``jb_frequency``, ``jb_slot``, ``jb_burst``, ``jb_epoch``
     - in, out
     - job, as in the unit boundaries. ``jb_slot`` and ``jb_burst`` are ignored.
   * - ``fq_valid``, ``fq_ready``, ``fq_tag``, ``fq_channel``, ``fq_time``, ``fq_count``
     - out, in
     - one fetch request per job
   * - ``fr_valid``, ``fr_ready``, ``fr_tag``, ``fr_data``, ``fr_first``, ``fr_last``, ``fr_stale``
     - in, out
     - fetched words. ``fr_first`` and ``fr_last`` are not used, the engine counts words.
   * - ``er_valid``, ``er_ready``, ``er_data``, ``er_first``, ``er_last``
     - out, in
     - result record, 8 words
   * - ``rg_request``, ``rg_write``, ``rg_address``, ``rg_write_data``, ``rg_reply``, ``rg_read_data``
     - in, out
     - register port

The engine does not use the ring positions, because the scheduler dispatches only ready jobs.

Fetch window
------------

We place a grid of ``J`` half-bit samples around the predicted burst. Sample ``j`` lies at ADC index ``jb_start + 41 T + (j - 76 - N) T/2``, where ``T`` = 12288/65 samples is one bit and ``N`` is the nominal lag. Tap 0 of the channel window therefore falls one bit before the bit whose start it stands for, which centres the main lobe of the linearized GMSK pulse in a five-tap window.

.. list-table::
   :header-rows: 1
   :widths: 22 13 13 13 39

   * - Kind
     - Lags ``L``
     - ``N``
     - ``J``
     - Search
   * - 0 acquisition
     - 65
     - 32
     - 351
     - +-16 bits in half-bit steps
   * - 1 to 7 tracking
     - 17
     - 8
     - 303
     - +-4 bits

Positions are kept in units of 1/4096 ADC sample. A channel sample of frame ``m`` stands for index ``128 m + 127 - D``, with ``D`` = 1023.5 samples (``kChannelDelay16`` = 16376 sixteenths, one constant in the model and ``GRID_ACQUISITION`` and ``GRID_TRACKING`` in the RTL, which fold it in). The absolute position of sample 0 is ``P = 4096 jb_start + G``, with ``G`` = -6,394,266 for acquisition and 2,897,731 for tracking. The first frame needed is ``(P >> 19) - 3`` (three taps before the interpolation point), so ``fq_time = ((P >> 19) - 3) >> 1``. Relative to sample 0 of that word, grid sample ``j`` sits at ``Q_j = P - 2^20 fq_time + j * 387167``. The request covers up to frame ``(Q_(J-1) >> 19) + 4``, so ``fq_count = ((Q_(J-1) >> 19) + 4) / 2 + 1``, which is 133 or 134 words for acquisition and 116 or 117 for tracking.

The acquisition range covers a tone-timing error of up to 15 bits either way (55 us), because the strongest tap must lie inside the 73 correlation lags. Tracking covers 3 bits. A burst outside the range gives a wrong lag and then a parity failure or no burst.

Processing
----------

A job takes about 42,000 cycles (0.55 ms at 76.8 MHz) in acquisition and 27,200 cycles (0.35 ms) in tracking from its acceptance to the last result word, including a fetch of about 300 cycles with the random stalls of the unit testbench. The longest of 60 jobs took 42,135 cycles (0.55 ms), well inside the 1.5 ms per job that the deadline analysis of the scheduler specification assumes (Deadlines). Register 6 keeps the count for the last job.

Channel samples
~~~~~~~~~~~~~~~

The requantizer's ring byte is the 18-bit channel sample times ``2^(c - 10)`` for gain code ``c``, so the sample is the byte times ``2^(GAIN_ZERO - c)`` with ``GAIN_ZERO`` = 10 (``kGainZero`` in the model, a parameter of the RTL). The smallest code ``c_min`` of the fetched words sets a common scale, and every byte ``v`` becomes the 12-bit value ``(16 v) >> (c - c_min)``. A word with a larger code loses low bits, which is harmless for the few words around an AGC step.

Interpolation and derotation
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Grid sample ``j`` is interpolated from the 8 channel samples ``(Q_j >> 19) - 3`` to ``(Q_j >> 19) + 4`` with phase ``(Q_j >> 14) & 31`` of a 32-phase, 8-tap filter. Its coefficients are a sinc windowed by ``cos^2(pi x / 9)``, normalized per phase and rounded to 16384 for unity. The sum is rounded to ``(sum + 2048) >> 12``, so the result is 4 times the 12-bit scale.

The oscillator then multiplies sample ``j`` by ``exp(i phi_j)`` with ``phi_j = j * inc`` in 24-bit turns and ``inc = -((f * 15858) >> 9) - 2^21``. The first term removes ``f`` Hz (2^24 T/2 = 15858 / 2^9 turns per Hz), the second is the ``-pi/4`` per half bit that turns GMSK into real symbols, so after it the sample at bit ``n`` is ``sum_k h_k x_(n-k)`` with ``x = 1 - 2 d`` the burst bit itself. The sine has 512 entries of amplitude 16383 and the product is rounded with ``(p + 8192) >> 14``. Both tables sit in one DP16KD (``rtl/engine/sch_rom.v``), which ``sch_rom`` writes from the model's tables and ``make rom-check`` compares.

Timing and channel
~~~~~~~~~~~~~~~~~~

For lags ``l`` = 0 to ``L + 7`` the training correlation ``c(l) = sum_i t_i r(76 + l + 2 i)`` over the 64 training bits (``t_i = 1 - 2 d_(42+i)``) is kept as ``h(l) = (c(l) + 32) >> 6``. We take the taps from this correlation instead of a least-squares fit, because it costs only additions and the extended training sequence's autocorrelation keeps the cross terms between taps small. The equalizer window is the lag ``l*`` of largest ``E(l) = sum_k |h(l + 2 k)|^2`` over five taps at bit spacing, the first one on a tie. The fine timing comes from the single strongest tap ``p``, the largest ``|h(p)|^2``, and a parabola through it and its neighbours. With ``a = |h(p-1)|^2``, ``b = |h(p)|^2`` and ``c = |h(p+1)|^2`` the offset is ``min(8, floor(8 |c - a| / (2 b - a - c)))`` sixteenths of a half bit with the sign of ``c - a``, and 0 when ``p`` is at either end. Both operands are first shifted right together until they are below 2^24. The reported start is

``timing = 16 jb_start + (((p - N - 4) 16 + fraction) * 24198) >> 8``

in 1/16 ADC sample (52 bits), since a sixteenth of a half bit is 24198/256 sixteenths of a sample.

Scale, frequency and SNR
~~~~~~~~~~~~~~~~~~~~~~~~

With ``e = floor(log2 E(l*))``, the shift ``s = (e - 10) >> 1`` (0 for ``e`` below 12) brings the window energy into [2^10, 2^12). The taps ``h(l* + 2k)`` and the samples ``r(76 + l* + 2 (m - 42))`` of bits ``m`` = 4 to 147 are rounded by ``s`` and saturated to 9 bits. These are the values the trellis sees.

Over bits 46 to 105, whose five taps all see training bits, the replica ``y_n = sum_k h_k x_(n-k)`` is compared with the observation. ``z_1`` and ``z_2`` are ``sum r_n conj(y_n)`` over bits 46 to 75 and 76 to 105, shifted right by 2 and saturated to 18 bits. With ``w = z_2 conj(z_1)``, the phase step over 30 bits is estimated as ``|Im w| / Re w``, computed as ``min(4096, floor(4096 |Im w| / Re w))`` after the same normalization (4096 when ``Re w <= 0`` and ``Im w`` is not zero), and turned into Hz by ``(q * 1437) >> 12`` with the sign of ``Im w``. This small-angle form reads 10% high at 30 degrees (750 Hz), and the second pass removes most of that error.

The signal is ``S = sum |y_n|^2`` and the noise ``W = sum |r_n - y_n|^2`` over the same 60 bits. The SNR is ``((L(S) - L(W)) * 771) >> 8`` in 1/256 dB, saturated to 16 bits, or 32767 when ``W`` is 0. ``L`` is a base-2 logarithm in 1/256 octave, ``256 e`` plus a 16-entry table of ``round(256 log2(1 + (m + 0.5)/16))`` on the four bits below the leading one. The burst counts as found when ``2 S > W``, otherwise the status is 4.

Second pass
~~~~~~~~~~~

The first pass's estimate is added to ``jb_frequency`` (saturated to 16 bits) and every step so far is repeated with the same grid. Timing, taps, scale, SNR and the frequency estimate all come from the second pass, and the reported frequency is the second pass's frequency minus ``jb_frequency`` plus its own estimate.

Power
~~~~~

``P = sum |r(80 + l* + 2 i)|^2`` over 64 half-bit samples in the middle of the training sequence gives the power below full scale (``2^34`` for the 18-bit complex sample) as ``((10240 - L(P) - 512 (GAIN_ZERO - c_min - 6)) * 771) >> 8`` in 1/256 dB, clamped to 0 and 65535. It includes the noise.

Equalizer
~~~~~~~~~

The MLSE has 16 states, the last four bits with the newest in bit 0. Branch ``b`` (5 bits, bit 0 the new bit) leads into state ``b & 15`` from state ``b >> 1``, and its metric is ``min(127, |r - sum_k (1 - 2 b_k) g_k|^2 >> 7)``. The backward half runs from bit 41 down to bit 0 with the observation of bit ``m + 4`` and the taps reversed (``g_k = h_(4-k)``), starting in the state of training bits 42 to 45. The forward half runs from bit 106 to bit 147 with ``g_k = h_k``, starting in the state of bits 102 to 105. Both end in the better of states 0 and 8, whose last three bits are the zero tail bits, and a traceback gives the bits.

One add-compare-select unit (``rtl/engine/sch_acs.v``) makes a trellis step from the 32 branch metrics, which arrive one per cycle in the order s, 16 + s for s = 0 to 15, so that each pair decides state s. Path metrics are 10-bit and compared modulo 1024. Every state is reachable from every other in four steps, so metrics never spread by more than 4 x 127, and the start state gets 0 against 128 for the others, which keeps every difference under 512. A metric wins when the other one is larger in this modulo sense, and the first predecessor (oldest bit 0) wins a tie. Narrowing the metrics from 12 to 10 bits and the branch metrics from 8 to 7 changed no decoding rate in the table below by more than 0.4%.

The metrics live in two banks of 16 in distributed RAM. A step reads the predecessors from one bank and writes the new metrics to the other, so no state is read and written in the same step, and the banks swap after state 15. Branch ``b`` reads its predecessor ``{b[4], b[3:1]}`` into a register in its own cycle, and the compare and select of state s come one cycle after branch 16 + s, so the loop holds 76.8 MHz without reading the RAM and comparing in one cycle. The swap therefore takes effect two cycles after the last branch of a step, and the first branch of the next step must not come earlier. The sequencer always leaves more, because the equalizer drains the pipeline after every step and the decoder spends nine cycles between steps saving the decisions and loading the next two soft bits.

Soft bits
~~~~~~~~~

For each data bit ``n`` the other decided bits are cancelled and the rest is matched to the channel, ``sum_k Re(conj(g_k) (r_(n+k) - sum_(j != k) g_j x_(n+k-j)))`` over the observations 4 to 147. It is rounded with ``(v + 128) >> 8`` and clamped to +-31, positive for a 0. Coded bit ``e(i)`` for ``i`` = 0 to 38 is burst bit ``i + 3`` and for ``i`` = 39 to 77 burst bit ``i + 67``.

Decoder and fields
~~~~~~~~~~~~~~~~~~

The convolutional decoder uses the same array with branch metric ``(31 -+ y_0) + (31 -+ y_1)``, the sign chosen by each coded bit (TS 45.003, clause 4.1.3), over 39 steps from and to state 0. The parity of TS 45.003 clause 4.7 holds when the remainder of ``u(0..34)`` divided by ``D^10 + D^8 + D^6 + D^5 + D^4 + D^2 + 1`` is all ones. The fields follow TS 44.018 clause 9.1.30 with the octets sent bit 1 first, so BSIC is ``u(2..7)``. The frame number is ``51 ((T3 + 52 - T2) mod 26) + T3 + 1326 T1`` modulo 2,715,648 with ``T3 = 10 T3' + 1`` (TS 45.002 clause 3.3.2). The 52 keeps the difference positive when a failed decode gives a T2 above 25.

Result record
-------------

.. list-table::
   :header-rows: 1
   :widths: 10 90

   * - Word
     - Contents
   * - 0
     - ``{kind[7:0], status[7:0], context[7:0], 8'd8}``. Status 0 parity correct, 1 parity failed, 2 stale fetch, 3 fetch timeout, 4 no burst.
   * - 1
     - ``{epoch[7:0], channel[7:0], 10'd0, bsic[5:0]}``
   * - 2
     - ``{10'd0, frame_number[21:0]}``
   * - 3
     - ``{12'd0, timing[51:32]}``
   * - 4
     - ``timing[31:0]``, the start of the first tail bit in 1/16 ADC sample
   * - 5
     - ``{frequency[15:0], power[15:0]}``, residual in Hz against ``jb_frequency`` and power in 1/256 dB below full scale
   * - 6
     - ``{snr[15:0], 16'd0}``, SNR in 1/256 dB, signed
   * - 7
     - ``{7'd0, u[24:0]}``, the decoded information bits, ``u(0)`` in bit 0

With status 2, 3 or 4 the words after word 1 and the BSIC are zero. With status 1 every field is filled from the failed decode.

Registers
---------

Addresses are word numbers within the engine's unit.

.. list-table::
   :header-rows: 1
   :widths: 12 10 78

   * - Address
     - Access
     - Contents
   * - 0 to 4
     - read
     - number of results with status 0 to 4, 32 bits, wrapping
   * - 5
     - read
     - bit 0 set while a job is in progress
   * - 6
     - read
     - cycles from job acceptance to the first result word of the last job
   * - 8 to 15
     - read
     - words 0 to 7 of the last result record
   * - 16
     - write
     - bit 0 set clears the five counters. The reply comes after the 5-cycle clear.

A read of any other address returns zero. An increment reads a counter in one cycle and writes it in the next, so a read between the two returns the count before the increment, and an increment that meets a clear is lost. The increment and the register port share one read port of the counters, so a register access in the cycle of the increment's read delays the increment by one cycle.

Fetch failures and reset
------------------------

Each job increments ``fq_tag``, and only words with the current tag are taken while the fetch is open. Words with another tag, and all words once the job has left the fetch, are accepted and dropped. A word with ``fr_stale`` ends the job with status 2. A fetch not complete 7680 cycles (100 us) after the request was raised ends it with status 3, and so does a request that is never accepted.

``rst`` aborts any job without a record, holds ``jb_ready`` and ``fr_ready`` low, and leaves the engine idle. ``jb_ready`` rises in the second cycle after reset. The tag is not reset, so a fetch that was under way continues with a tag the next job does not use and its late words are dropped. The counters and the last record live in distributed RAM and keep their values through a reset.

Decoding performance
--------------------

The model decodes SCH bursts made by ``SchStimulus`` (``model/src/sch_stimulus.h``): the GMSK modulator of ``model/gsm`` at the channel-sample instants, random bits around the burst, a frequency error uniform in +-300 Hz, a timing error uniform in +-8 bits (acquisition) or +-1 bit (tracking), white complex noise at the stated SNR per 400 ksps channel sample and 8-bit ring words with gain. A burst counts as decoded when the parity holds and BSIC and frame number are right. Figures are for 500 bursts per point from ``make -C verif/unit/sch sweep``.

.. list-table::
   :header-rows: 1
   :widths: 22 13 13 13 13 13 13

   * - Channel, acquisition
     - 3 dB
     - 6 dB
     - 9 dB
     - 12 dB
     - 20 dB
     - timing rms at 9 dB
   * - static
     - 100%
     - 100%
     - 100%
     - 100%
     - 100%
     - 9.1 samples
   * - 2 taps, 0 and 1 bit, 0 and -3 dB
     - 99.6%
     - 100%
     - 100%
     - 100%
     - 100%
     - 55.9 samples
   * - 3 taps, 0, 1 and 2 bits, 0, -4.4 and -8 dB
     - 93.6%
     - 99.6%
     - 100%
     - 100%
     - 100%
     - 13.0 samples

Tracking jobs give the same rates within 3% at 3 dB and 100% from 9 dB. Noise alone (500 windows per kind) never passed the parity and always reported no burst. The residual frequency error is 113 Hz rms at 6 dB and 60 Hz at 12 dB on the static channel. The timing of a multipath channel follows its strongest tap, so the two-tap channel reads about 55 samples late. The SNR figure tracks the true SNR within 1.5 dB on these channels up to 12 dB and saturates near 17 dB because of the 9-bit quantization of the trellis values. The power is within 0.1 dB of the ring level on the static channel at every SNR. On the multipath channels it differs by up to 1.5 dB because the stimulus scales the paths as if they were uncorrelated, which GMSK paths one bit apart are not.

Verification
------------

``make -C verif/unit/sch`` checks ``sch_rom.v`` against the model, runs a four-state Icarus check that no control output is unknown after reset, builds the RTL with Verilator and runs 60 jobs against the model (``BURSTS=n`` for more). Every fetch request (time, count, channel) and every word of every record must match, and so must the counters and the last record read over the register port at the end. The jobs mix both kinds, SNR from -3 to 40 dB, four channel profiles, gain codes 2 to 9 with AGC steps inside the window, noise-only windows, frequencies up to 9 kHz, and random stalls on every port. One job in 20 gets a stale word, one a fetch that never answers (followed later by its words with the old tag), and one a reset in mid-fetch, after which a register read in the first cycle and the same job follow while the old fetch's words are still arriving. Words with a foreign tag are mixed into every fetch. Register reads of the counters and the last record are made every few cycles all through every job, and each must return the value before or after that job. The testbench also watches the trellis and fails if a branch reaches it in the cycle that selects state 15 of a step. At the end the counters are cleared over the register port and read again. ``make -C verif/unit/sch ooc`` runs the out-of-context synthesis and place and route recorded in ``runs/sch_ooc.md``.

Not covered: a fetch window that wraps the 40-bit time word, a ring-word gain step of more than one code, and the hyperframe wrap of the frame number, which only a failed decode with T1 = 2047 and an invalid T2 or T3 can reach.
