C/I measurement engine
======================

Four identical engines (clock ``clk_eng``, ports 4 to 7 of the job, fetch and result buses, register units 10 to 13, Interference only) measure the carrier-to-interference ratio of a synchronized cell from one normal burst. An engine fetches the burst, runs the sync-burst engine's tracking front end on it and estimates five channel taps from the training sequence of the cell's BCC. The training part, rebuilt from those taps, tells whether the burst is there and gives the SNR. For a burst that is there, the engine then samples the whole burst once per bit, decides its data bits with a 16-state trellis, rebuilds the burst from the taps and the decided bits and measures what is left over bits 4 to 144. The ratio of the rebuilt power to that residual, corrected for the taps' own estimation error, for a linear drift of the channel across the burst and for the residual that the engine leaves on a clean burst, is the C/I. Interference here means everything that the cell's own signal, as five taps model it, does not explain: noise, co-channel and adjacent-channel carriers and, beyond the share that is taken off, the part of the cell's own signal that five taps do not model. That is the C/(N+I) of the requirements.

The measurement covers the whole burst because an adjacent carrier, which reaches the channel through the edge of the channel filter, changes its power from bit to bit with its own data. Over the 26 training bits alone it differs from its mean over the burst by about 2 dB (one standard deviation), which no measurement on the training sequence can follow.

The bit-exact model is ``akebia::CiEngine`` (``model/src/ci_engine.cpp``) and the RTL is ``rtl/engine/ci_engine.v``. Integer division and right shifts round toward minus infinity unless stated.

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

The fetch request, the grid and the oscillator are those of a tracking job of the sync-burst engine (``L`` = 17, ``N`` = 8, ``J`` = 303, ``G`` = 2,897,731, 116 or 117 words), so the scheduler uses its tracking window (``F`` = 323 and ``L`` = 29,765 samples) for kind 3 too. Grid samples 122 to 180 are interpolated and derotated first, because the channel estimate needs nothing else. Each of them equals the sync-burst engine's first-pass sample ``j`` of the same job: the oscillator phase is ``j * inc`` modulo 2^24, as if it had stepped from sample 0, and ``c_min`` is the smallest gain code of every fetched word, not only of the words that these samples use. The sample of bit ``b`` at lag ``l`` is ``r(2 b - 8 + l)``. The oscillator removes ``jb_frequency`` and there is no frequency estimate. A found burst gets a second pass over the grid samples ``l* + 2 s`` for ``s`` = 0 to 143, the samples ``r_n = r(2 n - 8 + l*)`` of bits ``n`` = 4 to 147 at the window's lag, with the same phase rule.

Channel estimate
~~~~~~~~~~~~~~~~

The training correlation and the choice of the window ``l*`` are those of the BCCH engine (Channel estimate): ``c(l)`` over the 16 middle training bits 66 to 81 for ``l`` = 0 to 24, ``h(l) = (c(l) + 8) >> 4`` and the five-tap window of largest energy for ``l`` = 0 to 16. The taps are ``g_k = h(l* + 2 k)``. A window energy is below 10 x 19,501^2 (see the bound on ``r`` below), under 2^32, so the windows are compared in 32 bits. The taps and samples that the sums below use stay at the interpolator's scale, 4 times the 12-bit sample, because the 9-bit values of the equalizing engines limit the sync-burst engine's SNR to about 17 dB. Only the trellis works on 9-bit copies (Decisions).

Detection and SNR
~~~~~~~~~~~~~~~~~

For the 22 bits ``n`` = 65 to 86, whose five taps see only training bits, the rebuilt sample is ``y_n = sum_k g_k x_(n-k)`` with ``x = 1 - 2 d`` the training bits, and the observation is ``r_n = r(2 n - 8 + l*)``. The engine forms

``S = sum |y_n|^2`` and ``W = sum |r_n - y_n|^2``

in 44-bit accumulators. For any ring words the parts of ``r`` stay below 19,500 in magnitude after derotation (13,731 before it, for full-scale bytes in the worst sign pattern of the interpolator ROM, and up to a factor of 1.414 at 45 degrees), so ``S`` stays below 2^39 and ``W`` below 2^40 here.

The burst is found when ``2 S > 3 W`` and the burst's own carrier estimate below is positive. Otherwise the status is 4 and the C/I is -32768. On the training bits ``2 S = 3 W`` corresponds to a C/I of -0.3 dB (``10 log10(20.5 / 22)``, with 17 of the 22 degrees of freedom left by five fitted taps). Five taps from only 16 training bits pick up about a third of the noise power as signal, and the best of 17 windows picks up more, so on noise alone ``S / W`` has a median of 0.57 and exceeds 1 in 6% of jobs, 1.5 in 0.5% and 2 in none of 3000 (``ci_stats alone 3000 4 1``). The factor 1.5 is the smallest that meets the noise-alone target with a margin of two.

The SNR is the uncorrected training ratio, ``SNR = ((L(S) - L(W)) * 771) >> 8`` in 1/256 dB, saturated to 16 bits, or 32767 when ``W`` is 0 whatever the status, with the sync-burst engine's logarithm ``L``. ``L(0)`` is 0, and ``L(1)`` is 11 from the table. The power ``P = sum |r(128 + l* + 2 i)|^2`` over ``i`` = 0 to 15 gives ``((9728 - L(P) - 512 (GAIN_ZERO - c_min - 6)) * 771) >> 8`` in 1/256 dB below full scale, clamped to 0 and 65535, as in the BCCH engine. It includes the interference, so the interference level is the power less ``10 log10(1 + C/I)``, which the host can work out. The lag ``l* - 8`` gives the burst's position against ``jb_start`` in half bits.

Decisions
~~~~~~~~~

The data bits are decided as the BCCH engine equalizes a burst (its Channel estimate, and Equalizer and soft bits). The scale ``s`` comes from the window energy ``E(l*)``, the taps and the samples of bits 4 to 147 are rounded and saturated to 9 bits, and the sync-burst engine's 16-state trellis runs backward from bit 60 to bit 0, starting in the state of training bits 61 to 64, and forward from bit 87 to bit 147, starting in the state of bits 83 to 86. Each half is traced back from the better of states 0 and 8. Together with the training bits that gives ``x_n`` for bits 0 to 147. There are no soft bits. The branch replica of a trellis step depends only on the taps and the five bits of the branch, so the engine forms all 32 replicas once per burst, ``sum_k (1 - 2 p_k) g_k`` over the 9-bit taps for each pattern ``p``, and keeps them in the sample memory beside the 9-bit taps and samples. The 9-bit values serve the decisions only. Everything below uses the full-scale taps and samples.

Burst residual and C/I
~~~~~~~~~~~~~~~~~~~~~~

Over the 141 bits ``n`` = 4 to 144 the engine rebuilds ``y_n = sum_k g_k x_(n-k)`` from the decided bits and forms ``S`` and ``W`` as above, with ``e_n = r_n - y_n``. The taps come from the middle of the burst, so a frequency error left in the job (up to 100 Hz, which turns the phase by 10 degrees at the ends of the burst) or a fading channel leaves a residual that grows toward both ends. The engine fits that part by least squares with one more regressor, the rebuilt signal times its distance from the centre of the training. With ``t = 2 n - 147`` and ``u_n = (t y_n) >> 8`` in each part, it forms

``A = sum conj(u_n) e_n`` (``A_I = sum u_I e_I + u_Q e_Q``, ``A_Q = sum u_I e_Q - u_Q e_I``) and ``B = sum |u_n|^2``,

and the share of ``W`` that the drift explains is ``D = |A|^2 / B``. To keep the products within 18 bits, both parts of ``|A|`` are shifted right by the smallest ``m`` that brings them below 2^17, and ``D = floor(((|A_I| >> m)^2 + (|A_Q| >> m)^2) 4^m / B)``, or 0 when ``B`` is 0. ``D`` is never above ``W``, because ``|A|^2 <= B W``.

Even a clean burst leaves a residual, because five linear taps do not describe GMSK exactly (its second Laurent pulse is left over) and the ring words have 8 bits. On random data bits that floor is higher than on the training bits that the taps were fitted to. On clean bursts ``S / (W - D)`` has a median of 22.9 dB on a static channel and 22.3 dB under TU50, and the median moves by less than 1 dB between carrier levels from -12 to -62 dBFS (``ci_stats floor 400 3 1``). The engine therefore takes 3/512 of ``S`` (22.3 dB below it) off before the ratio:

``W' = max(W - D - (S >> 8) - (S >> 9), (W - D) >> 2)``

The clamp at a quarter keeps a burst whose own residual is smaller than the median from reading far too high, so the correction never adds more than 6 dB.

Each tap is a mean over 16 training bits, so it carries 1/16 of the noise power per sample. A rebuilt sample then carries 5/16 of it on top of the carrier, and a residual sample 21/16 of it (the noise itself and the taps' error), so over the bits the noise power sums to ``16 W' / 21`` and the carrier power to ``S - 5 W' / 21``. The C/I before the decision correction is

``CI0 = ((L(21 S - 5 W') - L(16 W')) * 771) >> 8``

in 1/256 dB, saturated to 16 bits. The trellis picks the sequence of least metric, so a wrong decision lowers ``W``, and wrong decisions become common below about 8 dB. On the accuracy bursts ``CI0`` read 0.24 to 0.65 dB high at true values of 2 to 4 dB and within 0.08 dB of the truth at 10 dB (``ci_stats 300 3 1``). The C/I is therefore

``CI = CI0 - ((2048 - CI0) >> 4)`` when ``CI0 < 2048`` (8 dB), and ``CI0`` otherwise,

which takes off 0.31 dB at 3 dB and 0.5 dB at 0 dB, and is saturated at -32768. When ``W'`` is 0 the C/I is 32767.

The detection on the training bits does not bound the burst's sums. A burst whose ``21 S - 5 W'`` is zero or below (``W'`` at least 4.2 ``S``, no carrier left in the estimate) is therefore not found either, with status 4 and a C/I of -32768, but with the SNR, power and lag of its training bits.

The widths follow from the bound on the parts of ``r``, which also bounds a tap. A rebuilt part is below 97,090 and a residual part below 116,508, so the burst's ``S`` stays below 2.7e12 and ``W`` below 3.9e12, under 2^42, and the unsigned 44-bit accumulators never wrap. ``21 S - 5 W'`` and ``16 W'`` are formed in one 48-bit register. A part of ``u`` stays below 53,476, within 18 bits, ``A`` below 1.8e12 in each part and ``B`` below 8.1e11, under 2^40.

The engine has two accumulators and five sums, so it rebuilds the burst four times and keeps the sums of one pass each time. Pass 0 gives the signs of ``A_I`` and ``A_Q``, pass 1 subtracts the products of a negative part and so gives ``|A_I|`` and ``|A_Q|``, pass 2 gives ``B`` and pass 3 gives ``S`` and ``W``. The shift ``m`` is read from the logarithm of ``|A_I| | |A_Q|``: with ``e = L(|A_I| | |A_Q|) >> 8``, ``m = e - 16`` when ``e`` is 16 or more and 0 otherwise. Each part is shifted left by ``31 - m`` in the 48-bit register, which leaves ``|A| >> m`` in bits 47 to 31, and squared in the pipeline. ``D`` is then formed by restoring division in the same register, one quotient bit every two cycles over ``35 + 2 m`` bits, and ``B`` = 0 is found by the logarithm. For example, ``|A_I|`` = 300,000 and ``|A_Q|`` = 70,000 give ``e`` = 18 and ``m`` = 2, and the squared parts are 75,000 and 17,500.

Three examples:

.. list-table::
   :header-rows: 1
   :widths: 14 12 10 14 16 16 18

   * - ``S``
     - ``W``
     - ``D``
     - ``W'``
     - ``L(21 S - 5 W')``
     - ``L(16 W')``
     - C/I
   * - 10^6
     - 10^5
     - 0
     - 94,141
     - ``L(20529295)`` = 6217
     - ``L(1506256)`` = 5246
     - 2924 (11.42 dB, 11.34 dB exactly)
   * - 2^30
     - 2^21
     - 0
     - 524,288 (clamped)
     - 8796
     - 5899
     - 8724 (34.08 dB)
   * - 1000
     - 1000
     - 0
     - 996
     - 3578
     - 3578
     - ``CI0`` = 0, C/I = -128 (-0.5 dB)

For ``A`` = (-131,075, 131,077) and ``B`` = 2^20, one shift gives 65,537 and 65,538, and ``D`` = 8,590,327,813 x 4 / 2^20 = 32,769.

Accuracy
~~~~~~~~

The requirements define the cells of interest as those at least 9 dB above the noise and interference in their channel, so the measurement has to place a cell against that 9 dB. A residual over the 22 training bits alone has 34 real degrees of freedom, which spreads a single estimate by about 1 dB (one standard deviation) at any level. A cell gives 4.25 bursts per second, and a host averaging over one second then sees 0.5 dB from noise. We therefore set these targets, for a static channel and for the 2-tap and 3-tap profiles of the sync-burst engine's table, with white noise and with one co-channel GMSK carrier of another training sequence:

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

With these met, the one-second mean of a 9 dB cell spreads by at most 0.73 dB and lies within 2 dB of the truth in 98% of cases, even with the largest bias allowed.

The model was measured on bursts from the scenario generator, each passed through the channelizer, power unit and requantizer models (``ci_stats 300 3 1``, a tool of ``make -C model``, recorded in ``runs/ci_accuracy.md``). The interference was white noise, a co-channel BCCH carrier with another BCC, or a BCCH carrier on the adjacent channel, on a static channel and with both cells under TU50. The truth is the burst's own C/(N+I) in the channel samples over bits 3 to 144. About 300 bursts per 5 dB step were run on a static channel and 400 to 600 under TU50, with the job up to one bit and 100 Hz away from the truth. Measured minus true, one burst:

.. list-table::
   :header-rows: 1
   :widths: 25 25 25 25

   * - True C/(N+I)
     - Found
     - Mean error
     - Standard deviation
   * - -5 dB
     - 9 to 20%
     - +4.1 to +6.2 dB
     - 1.7 to 3.7 dB
   * - 0 dB
     - 56 to 64%
     - +0.5 to +1.7 dB
     - 1.5 to 2.0 dB
   * - 5 dB
     - 98.2 to 100%
     - -0.09 to +0.07 dB
     - 1.0 to 1.3 dB
   * - 10 dB
     - 100%
     - -0.01 to +0.08 dB
     - 0.83 to 1.04 dB
   * - 15 dB
     - 100%
     - +0.01 to +0.24 dB
     - 0.80 to 1.06 dB
   * - 20 dB
     - 100%
     - +0.12 to +0.47 dB
     - 1.0 to 1.4 dB
   * - 25 dB
     - 100%
     - +0.06 to +0.96 dB
     - 1.4 to 2.2 dB
   * - 30 dB
     - 100%
     - -1.86 to -0.64 dB
     - 1.4 to 2.3 dB

From 5 to 15 dB a single reading lies within -2.3 and +1.9 dB of the truth in 90% of bursts, whatever the interference and channel. Against the targets, the mean error at the 5, 10 and 15 dB steps lies within 0.5 dB (-0.09 to +0.24 dB) and at the 20 dB step within 1 dB (+0.12 to +0.47 dB) for every interference and channel. The spread at the 10 dB step is 0.83 to 1.04 dB, with an adjacent carrier 0.83 and 0.88 dB, and over true values of 8 to 10 dB only it is 0.80 to 1.08 dB. At true values of 2 to 4 dB the mean error is -0.06 to +0.38 dB. Noise alone gave status 4 in 99.3% of 300 jobs and 99.5% of 3000 (``ci_stats alone 3000 3 1``), and a co-channel carrier alone in 96.3% and 97.2%, with a highest false reading of 13.2 dB. All four targets are met. A second run on seed 2 (``ci_stats 300 3 2``) gives -0.07 to +0.17 dB at the 5 to 15 dB steps, -0.03 to +0.48 dB at 20 dB and a spread of 0.79 to 1.03 dB at the 10 dB step.

Above 20 dB the spread grows, because the engine's own residual varies from burst to burst around the share taken off (the clean-burst S / (W - D) spreads from 21.3 to 23.8 dB between its 5% and 95% points on a static channel and from 18.4 to 23.8 dB under TU50), and at 30 dB the clamp of ``W'`` holds the readings low. Below 5 dB the detection threshold cuts off the low readings, so the found bursts read high. The 2-tap and 3-tap profiles were not run.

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

The first byte is 3 whatever ``jb_kind`` is. With status 2 or 3, words 4 and 5 are zero. With status 4 they carry the power, lag and SNR of the best window, and the C/I is -32768. Status 1 is not used.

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

A read of any other address returns zero. Counters and the last record follow the sync-burst engine's rules for increments, clears and register reads in the same cycle. Register 6 is taken before ``er_valid`` rises and may lie up to 8 cycles below the count from the job handshake to the first cycle with ``er_valid`` high. The model has no clock, so it reads 0 at addresses 5 and 6.

Fetch failures and reset
------------------------

Tags, stale words and the 7680-cycle fetch timeout work as in the sync-burst engine, and give status 2 and 3. The tag steps once per job when the request is raised, so a request that is never taken still uses up a tag. A timeout result comes 7680 to 7880 cycles after the request was raised, and ``fq_valid`` is low again by then.

``rst`` aborts any job without a record. It holds ``jb_ready`` and ``fr_ready`` low in every cycle of the reset, and ``fq_valid``, ``er_valid`` and ``rg_reply`` from its first clock edge on. ``jb_ready`` rises in the second cycle after reset, so a job offered in the first cycle is taken in the second. The tag is not reset. The counters and the last record keep their values, and a register read in the first cycle after reset returns them. A reset of ``clk_mem`` or ``clk_dsp`` alone reaches the engine as a stale or timed-out fetch.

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
   * - detection, logarithms and record
     - 78
   * - total per job without a burst
     - 2,646 (34 us)
   * - burst samples, 145 slots of 20 cycles, and the advance to ``l*``
     - 2,916
   * - scale, 9-bit taps and 144 9-bit samples
     - 310
   * - branch replicas, 32 patterns x 5 taps x I and Q
     - 330
   * - training bits and 122 trellis steps of 46 cycles
     - 5,638
   * - traceback, 122 steps of 4 cycles
     - 488
   * - rebuilt burst over 141 bits, four passes of 725
     - 2,900
   * - shift, squares and division of the drift share, logarithms and C/I
     - 400
   * - total per job with a burst found
     - 15,628 (204 us)

The measured jobs of the unit testbench take 15,663 cycles on average with a burst found (see Verification). The system model charges the table's 15,628 cycles for a found burst (``CiEngine::kJobCycles`` and ``kBurstCycles``).

The engines take 170 jobs per second between them, so each is busy about 0.9% of the time, and the scheduler's deadline bound (1.5 ms per job, 115,200 cycles) holds with a wide margin.

.. list-table::
   :header-rows: 1
   :widths: 40 15 45

   * - Resource
     - Budget
     - Use
   * - LUT4
     - 4,300
     - 3,755 out of context (``runs/ci_ooc.md``, run 8), 545 under the budget. Run 7 took 4,946, because the budget was taken from the sync-burst engine without its trellis, and run 8 spends cycles instead.
   * - DP16KD
     - 5
     - interpolator and sine ROM 1, fetched words 1, samples (half-bit, correlation, burst, 9-bit samples and taps, branch replicas) 1, survivors and decided bits 1, one spare
   * - MULT18X18D
     - 6
     - 2 in the datapath, as the sync-burst engine, and 2 for the drift products
   * - Clock
     - 76.8 MHz
     - closed out of context at 102.4 MHz (113.88 and 110.51 MHz on two seeds)

Verification
------------

``model/tests/test_spec_ci_engine.cpp`` checks the model's logarithm, ratios, power, fetch window, record and report packing and registers against values worked from this section (among them the three examples of ``W'`` and the C/I and the drift share above, the knee and its saturation, the rule 21 S > 5 W', the detection bound at ``S`` = 301 and 300 for ``W`` = 200, and a ``W'`` of 0 that gives 32767 while the SNR stays finite), the grid samples of a constant input at 0 and 1000 Hz, the training part recomputed from the grid samples, and three generator bursts. For every found generator burst it recomputes the burst's ``S``, ``W``, ``A`` and ``B`` from the decided bits, taps and burst samples of the trace and the C/I from them, and it checks that a clean burst's decisions leave ``S / W`` above 20 dB.

``make -C verif/unit/ci test`` lints the RTL, builds it with Verilator and runs 240 jobs against the model (``BURSTS=n`` and ``SEED=n`` for others). The bursts come from ``CiStimulus`` (``model/src/ci_stimulus.h``) with the three kinds of interference above, static and TU50, at C/I steps from -5 to 30 dB, with a random channel, BSIC, level, frequency and timing. ``jb_kind``, ``jb_slot`` and ``jb_burst`` are random. Every fetch request (time, count, channel and tag), every record word with ``er_first`` and ``er_last``, register 6 after every job and the timing of every timeout are compared, and register reads all through each job must return the value before or after it. One job in 15 is noise alone. One job in 20 gets a stale word, one a fetch that is taken and never answered (its words follow with the old tag during the next job), one a request that is never taken, and one a reset 1 to 15,600 cycles after acceptance, which can fall in any step of a job with a burst. During the reset the ports must be quiet as stated above, and in the first cycle after it a counter is read and the job is offered again. Words with foreign tags are mixed into every fetch and every port stalls at random. A run of 120 jobs or more fails unless some measured job has the floor taken off ``W - D``, some has ``W'`` clamped at a quarter, some reads below the knee, some has a drift sum of 2^17 or more, and some job with ``W < S <= 1.5 W`` is not found. At the end every register is read, writes that must not clear are made, and the counters are cleared and read again. A missing ``rtl/engine/ci_engine.v`` fails the run.

The target also runs the four-state check of ``ci_reset_tb.v`` in Icarus. On the current RTL all 240 jobs and the final register check pass from an empty build folder (149 measured, 23 stale, 21 timed out, 47 not found, 12 resets). The floor was taken off ``W - D`` in 126 measured jobs and clamped in 23, 36 read below the knee, every measured job had a drift sum of 2^17 or more, and 10 jobs fell between ``W`` and ``1.5 W``. A measured job took 15,663 cycles on average and at most 15,808 with the testbench's fetch stalls. With ``BURSTS=600 SEED=3`` all 600 jobs pass (mean 15,658, largest 15,819 cycles). ``make -C verif/unit/ci plant`` runs four faults, each of which was caught: three in a wrapper around a renamed copy of the engine (a flipped record bit, ``fq_time`` plus one, ``jb_ready`` high in reset) and one inside the copy, where the drift term's ``u`` is taken a cycle early.

Not covered: a reset while the record is being sent, a register request during reset, a fetch window that wraps the 40-bit time word, a gain step of more than one code inside the window, and in the RTL a burst whose 21 S - 5 W' is not positive (one burst in about 17,000 of the accuracy runs), a drift sum below 2^17 and a ``B`` of 0, which only the model's tests reach.
