C/I measurement engine
======================

Four identical engines (clock ``clk_eng``, ports 4 to 7 of the job, fetch and result buses, register units 10 to 13, Interference only) measure the carrier-to-interference ratio of a synchronized cell from one normal burst. An engine fetches the burst, runs the sync-burst engine's tracking front end on it, estimates five channel taps from the training sequence of the cell's BCC, rebuilds the training part of the burst from those taps and measures what is left. The ratio of the rebuilt power to the residual power, corrected for the taps' own estimation error, is the C/I. Interference here means everything that the cell's own training sequence does not explain: noise, co-channel and adjacent-channel carriers and the part of the cell's own signal that five taps do not model. That is the C/(N+I) of the requirements.

The engines are specified here and not built. The bit-exact model interface is ``akebia::CiEngine`` (``model/src/ci_engine.h``), which is declared and not implemented yet. Integer division and right shifts round toward minus infinity unless stated.

Jobs
----

A synchronized context in Interference asks for one job of kind 3 per 51-multiframe, for the burst on TS0 of frame 2, which is the first burst of the BCCH block and always a normal burst with the cell's training sequence (TS 45.002 clause 7, table 3). The scheduler sends it to any idle C/I engine under its readiness and deadline rules, with ``jb_start`` predicted from the cell's timing and ``jb_tsc`` set to the cell's BCC. ``jb_tsc`` is a new 3-bit field of the job bus (see the BCCH engine's ports). ``jb_slot`` and ``jb_burst`` are ignored.

With 40 cells that is 170 jobs per second. An engine takes one job at a time and holds ``jb_ready`` low while busy, as the sync-burst engine does.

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
     - one job at a time. ``jb_kind`` is ignored.
   * - ``fq_valid``, ``fq_ready``, ``fq_tag``, ``fq_channel``, ``fq_time``, ``fq_count``
     - out, in
     - one fetch request per job
   * - ``fr_valid``, ``fr_ready``, ``fr_tag``, ``fr_data``, ``fr_first``, ``fr_last``, ``fr_stale``
     - in, out
     - fetched words, taken as by the sync-burst engine
   * - ``er_valid``, ``er_ready``, ``er_data``, ``er_first``, ``er_last``
     - out, in
     - result record, 6 words
   * - ``rg_request``, ``rg_write``, ``rg_address``, ``rg_write_data``, ``rg_reply``, ``rg_read_data``
     - in, out
     - register port

Processing
----------

Front end
~~~~~~~~~

The fetch request, the grid and the oscillator are those of a tracking job of the sync-burst engine (``L`` = 17, ``N`` = 8, ``J`` = 303, ``G`` = 2,897,731, 116 or 117 words), so the scheduler uses its tracking window (``F`` = 323 and ``L`` = 29,765 samples) for kind 3 too. Only grid samples 122 to 180 are interpolated and derotated, because nothing else is used. The sample of bit ``b`` at lag ``l`` is ``r(2 b - 8 + l)``. The oscillator removes ``jb_frequency`` and there is no second pass.

Channel estimate
~~~~~~~~~~~~~~~~

The training correlation and the choice of the window ``l*`` are those of the BCCH engine (Channel estimate): ``c(l)`` over the 16 middle training bits 66 to 81 for ``l`` = 0 to 24, ``h(l) = (c(l) + 8) >> 4`` and the five-tap window of largest energy for ``l`` = 0 to 16. The taps are ``g_k = h(l* + 2 k)``. Unlike the equalizing engines, this engine does not scale or saturate the taps and samples to 9 bits. It keeps them at the interpolator's scale, 4 times the 12-bit sample, because the 9-bit values limit the sync-burst engine's SNR to about 17 dB.

Residual and C/I
~~~~~~~~~~~~~~~~

For the 22 bits ``n`` = 65 to 86, whose five taps see only training bits, the rebuilt sample is ``y_n = sum_k g_k x_(n-k)`` with ``x = 1 - 2 d`` the training bits, and the observation is ``r_n = r(2 n - 8 + l*)``. The engine forms

``S = sum |y_n|^2`` and ``W = sum |r_n - y_n|^2``

in 40-bit accumulators. Five complex taps fitted to 22 observations leave the residual with 17 of its 22 degrees of freedom and add five noise terms to the rebuilt power. So the noise per sample is ``W / 17`` and the carrier per sample ``(S - 5 W / 17) / 22``, and the C/I is

``CI = ((L(17 S - 5 W) - L(22 W)) * 771) >> 8``

in 1/256 dB, saturated to 16 bits, with the sync-burst engine's logarithm ``L``. The factors 17 and 5 are exact for a least-squares fit. The correlation estimate comes close to one because the cyclic training sequence keeps the taps nearly uncorrelated, and the accuracy targets below check what is left. When ``W`` is 0 the C/I is 32767.

The burst is found when ``S > W``, which also keeps ``17 S - 5 W`` positive. Otherwise the status is 4 and the C/I is -32768, which means below -2.6 dB (``10 log10(12 / 22)``). The test is stricter than the sync-burst engine's ``2 S > W``, because five taps from only 16 training bits pick up about a third of the noise power as signal, and the best of 17 windows picks up more.

The uncorrected ratio is also given, ``SNR = ((L(S) - L(W)) * 771) >> 8``. The power ``P = sum |r(128 + l* + 2 i)|^2`` over ``i`` = 0 to 15 gives ``((9728 - L(P) - 512 (GAIN_ZERO - c_min - 6)) * 771) >> 8`` in 1/256 dB below full scale, clamped to 0 and 65535, as in the BCCH engine. It includes the interference, so the interference level is the power less ``10 log10(1 + C/I)``, which the host can work out. The lag ``l* - 8`` gives the burst's position against ``jb_start`` in half bits.

Accuracy
~~~~~~~~

The requirements define the cells of interest as those at least 9 dB above the noise and interference in their channel, so the measurement has to place a cell against that 9 dB. One burst's residual has 34 real degrees of freedom, which alone spreads a single estimate by about 1 dB (one standard deviation) at any level. A cell gives 4.25 bursts per second, and a host averaging over one second then sees 0.5 dB from noise. We therefore set these targets, for a static channel and for the 2-tap and 3-tap profiles of the sync-burst engine's table, with white noise and with one co-channel GMSK carrier of another training sequence:

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Target
     - Value
   * - Mean error, true C/(N+I) from 3 to 15 dB
     - within 0.5 dB
   * - Mean error, 15 to 20 dB
     - within 1 dB
   * - Standard deviation of one burst at 9 dB
     - at most 1.5 dB
   * - Noise alone
     - status 4 in at least 99% of jobs

With these met, the one-second mean of a 9 dB cell spreads by at most 0.73 dB and lies within 2 dB of the truth in 98% of cases, even with the largest bias allowed. Below 3 dB the detection threshold cuts off the low readings, so the mean reads high. Above 20 dB the five-tap linear model of GMSK and the 8-bit ring words limit the residual, so a reading above 20 dB means at least about 20 dB. These targets come from the estimator's statistics and are not yet shown by the model.

Result record
-------------

.. list-table::
   :header-rows: 1
   :widths: 10 90

   * - Word
     - Contents
   * - 0
     - ``{8'd3, status[7:0], context[7:0], 8'd6}``. Status 0 measured, 2 stale fetch, 3 fetch timeout, 4 no burst.
   * - 1
     - ``{epoch[7:0], channel[7:0], 13'd0, tsc[2:0]}``
   * - 2
     - ``{16'd0, start[47:32]}``, the job's ``jb_start``
   * - 3
     - ``start[31:0]``
   * - 4
     - ``{ci[15:0], power[15:0]}``, C/I in 1/256 dB signed, power in 1/256 dB below full scale
   * - 5
     - ``{lag[7:0], 8'd0, snr[15:0]}``, lag signed in half bits, SNR in 1/256 dB signed

With status 2 or 3, words 4 and 5 are zero. Status 1 is not used.

Type-4 report
~~~~~~~~~~~~~

The scheduler writes a type-4 record (8 words, version 1) for each result with status 0 or 4 from a context that still exists. The index in words 1 and 2 is ``start``, and results with status 2 or 3 count as fetch failures and give no record.

.. list-table::
   :header-rows: 1
   :widths: 10 90

   * - Word
     - Contents
   * - 0
     - ``{8'd4, 8'd1, 8'd8, flags}``, flags bit 1 set for status 4 (C/I below the floor)
   * - 5
     - ``{2'b0, context[5:0], channel[7:0], 2'b0, bsic[5:0], lag[7:0]}``
   * - 6
     - ``{10'd0, frame_number[21:0]}`` of the burst
   * - 7
     - ``{ci[15:0], power[15:0]}``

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
     - number of results with status 0 to 4, 32 bits, wrapping (1 stays zero)
   * - 5
     - read
     - bit 0 set while a job is in progress
   * - 6
     - read
     - cycles from job acceptance to the first result word of the last job
   * - 8 to 13
     - read
     - words 0 to 5 of the last result record
   * - 16
     - write
     - bit 0 set clears the five counters

A read of any other address returns zero. Counters and the last record follow the sync-burst engine's rules for increments, clears and register reads in the same cycle.

Fetch failures and reset
------------------------

Tags, stale words and the 7680-cycle fetch timeout work as in the sync-burst engine, and give status 2 and 3. ``rst`` aborts any job without a record, holds ``jb_ready`` and ``fr_ready`` low, and ``jb_ready`` rises in the second cycle after reset. The tag is not reset. The counters and the last record keep their values. A reset of ``clk_mem`` or ``clk_dsp`` alone reaches the engine as a stale or timed-out fetch.

Budget
------

.. list-table::
   :header-rows: 1
   :widths: 60 20

   * - Step
     - Cycles
   * - fetch of 116 or 117 words with the controller's latency
     - 300
   * - interpolation, 59 samples x 8 taps x I and Q
     - 944
   * - derotation with the sine lookup
     - 130
   * - training correlation, 25 lags x 16 bits x I and Q
     - 800
   * - tap energies and window
     - 110
   * - rebuilt samples and sums over 22 bits
     - 264
   * - power over 16 samples
     - 20
   * - logarithms, C/I and record
     - 70
   * - total per job
     - 2,638 (34 us)

The engines take 170 jobs per second between them, so each is busy well under 1% of the time, and the scheduler's deadline bound (1.5 ms per job) holds with a wide margin.

.. list-table::
   :header-rows: 1
   :widths: 40 15 45

   * - Resource
     - Budget
     - Use
   * - LUT4
     - 4,300
     - the sync-burst engine's front end and sequencer, without the trellis and decoder
   * - DP16KD
     - 5
     - interpolator and sine ROM 1, fetched words 1, half-bit samples 1, work memory 1, one spare
   * - MULT18X18D
     - 6
     - 2 in the datapath, as the sync-burst engine
   * - Clock
     - 76.8 MHz
     - closed out of context at 102.4 MHz

Verification
------------

Not built, so nothing has run. The unit testbench is to compare every fetch request, every record word and the registers with ``akebia::CiEngine``, on bursts from the scenario generator at known C/(N+I) with the stalls, foreign tags, stale words, timeouts and resets of the sync-burst engine's testbench. A model sweep like the sync-burst engine's decoding table must show the accuracy targets above before the RTL is written.
