Channelizer
===========

The channelizer (``channelizer``, register unit 1) cuts the 51.2 Msps complex ADC stream into 256 channels on the 200 kHz grid, each at 400 ksps, in the ``clk_dsp`` domain. It is the polyphase filter bank of the F-engine in the thesis "Digital Back End Development and Interference Mitigation Methods for Radio Telescopes with Phased-Array Feeds" (sections 3.5.1 and A.5.2, table A.5), with the taps and the oversampling changed for GSM. The prototype low-pass has L = 2048 taps with 18-bit coefficients, spread over N = 256 branches of 8 taps. The hop is M = 128 input samples, so the bank is 2x oversampled. Each cycle forms one branch from 8 complex taps with 16 real multipliers, and a 256-point radix-2^2 single-path delay-feedback FFT with three complex twiddle multipliers (12 real multipliers) turns the 256 branches of a frame into 256 channel samples.

The bit-exact model is ``akebia::Channelizer`` (``model/src/channelizer.h``). ``push(i, q, index, epoch)`` takes one ADC sample, and ``pop(frame)`` returns the completed frames in order, each with its frame number, its epoch and 256 complex samples indexed by channel. ``reset()`` does what ``rst`` does. The model runs at 6 to 8 Msps on one core of the build machine.

Ports
-----

Every port is on ``clk_dsp``. The streams are those of the unit boundaries in the scanner specification, under the port names used at the image top level.

.. list-table::
   :header-rows: 1
   :widths: 30 8 62

   * - Port
     - Direction
     - Use
   * - ``clk``, ``rst``
     - in
     - ``clk_dsp`` and ``rst_dsp``
   * - ``in_valid``, ``in_i`` (12), ``in_q`` (12), ``in_index`` (48), ``in_epoch`` (8)
     - in
     - ADC samples (``smp_*``), at most one per cycle, no backpressure
   * - ``out_valid``, ``out_channel`` (8), ``out_i`` (18), ``out_q`` (18), ``out_frame`` (41), ``out_epoch`` (8), ``out_first``, ``out_last``
     - out
     - Channel samples (``ch_*``), at most one per cycle, no backpressure
   * - ``rg_request``, ``rg_write``, ``rg_address`` (12), ``rg_write_data`` (32), ``rg_reply``, ``rg_read_data`` (32)
     - in, out
     - Register access, answered one cycle after the request

Output
------

Frame ``m`` covers the 2048 ADC samples from index ``128 m - 1920`` to ``128 m + 127``. For a complex input ``x[n]`` and the prototype ``h[0..2047]``, channel ``k`` of frame ``m`` is, apart from rounding,

   ``X[k, m] = 2^-19 sum_{j=0}^{2047} h[j] x[128 m - 1920 + j] exp(-2 pi i k (128 m - 1920 + j) / 256)``

The phase reference is the absolute sample index, so a channel is the input mixed down by ``k x 200 kHz`` and filtered by ``h``, with no phase step from frame to frame. Channel ``k`` is centred at ``((k + 128) mod 256 - 128) x 200 kHz``, so channels 0 to 127 cover 0 to +25.4 MHz and channels 128 to 255 cover -25.6 to -0.2 MHz. The prototype is symmetric, so its group delay is D = 1023.5 ADC samples, and the sample of channel ``k`` in frame ``m`` represents the signal at index ``128 m + 127 - 1023.5 = 128 m - 896.5``.

The 256 samples of a frame leave in bit-reversed channel order: output position ``s`` carries channel ``bitrev8(s)``, so a frame begins with channels 0, 128, 64, 192, 32 and ends with 127, 255. ``out_first`` marks position 0 and ``out_last`` position 255. ``out_frame`` is ``m`` (``in_index[47:7]`` of the frame's newest sample) and ``out_epoch`` the epoch of its samples. Frames of one run leave in order with consecutive numbers.

A complex tone of amplitude ``A`` at a channel centre gives ``A x G`` in that channel, with ``G = sum(h) / 2^19 = 19,239,026 / 524,288 = 36.6955``. A full-scale tone (``A`` = 2047) gives 75,116, 4.8 dB below the 18-bit full scale.

Fixed-point arithmetic
----------------------

Every rounding is half away from zero, which is the "Round (unbiased: +/- Inf)" of table A.5 in the thesis: a value is shifted right by ``f`` bits after adding ``2^(f-1)``, less one if it is negative. It is odd-symmetric, and so is the only saturation, so negating the input of any stage negates its output exactly.

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - Stage
     - Operation
     - Result
   * - Branch filter
     - 8 products of a 12-bit sample and an 18-bit coefficient, summed exactly (30 bits)
     - rounded at 2^-11 to 18 bits
   * - Butterfly, 8 stages
     - sum and difference of two 18-bit values (19 bits). The second stage of each pair first multiplies the later operand by -j, exactly.
     - rounded at 2^-1 to 18 bits
   * - Twiddle, after stages 2, 4 and 6
     - 18-bit value times 18-bit factor with 1.0 = 65,536, summed exactly (37 bits)
     - rounded at 2^-16, saturated to +-131,071
   * - Frame sign
     - multiplication by ``(-1)^(k m)``
     - exact

No overflow is possible before the first twiddle. The generator scales the coefficients so that the largest absolute sum of a branch's 8 taps is 131,062, so a branch cannot pass ``2048 x 131,062 < 2^28``, and after the 11-bit shift every branch lies within +-131,071. A butterfly's rounded half-sum cannot exceed its larger operand. Only a twiddle factor can raise a component, by up to ``sqrt(2)``, and that is where the saturation sits. Values therefore stay within +-131,071 everywhere, and -131,072 never appears. The sign ``(-1)^(k m)`` comes from the hop of N/2. It is applied by rotating the branch order by half a frame in odd frames (branch ``p`` takes offset ``p`` instead of ``p + 128``), which by the symmetry above equals negating the odd channels of the FFT output bit for bit.

The FFT follows the radix-2^2 decimation in frequency. Stage pair ``q`` (delays ``2^(9-2q)`` and ``2^(8-2q)``) works on blocks of ``S = 256 / 4^(q-1)`` samples, and the twiddle after it multiplies stream position ``s`` of a block by ``W_S^(e n)``, where ``n = s mod S/4`` and ``e`` is 0, 2, 1 and 3 in the four quarters. ``Channelizer::fft`` in the model performs the same steps on arrays.

Prototype filter
----------------

The prototype is a weighted least-squares design, symmetric and quantized to 18 bits. It minimizes the weighted squared error against 1 over 0 to 90 kHz (weight 3) and against 0 over 140 to 300 kHz (weight 1) and over 300 kHz to 25.6 MHz (weight 1000), and leaves 90 to 140 kHz free. ``rtl/chan/gen_chan_tables.py`` forms the normal equations from closed-form band integrals, solves them, writes the coefficient table (its first 1024 taps), the three twiddle tables and the same tables for the model, and ``--check`` fails if a committed table differs from the generator's output or a target is missed. The check computes the quantized prototype's response on a 2^21-point FFT (24 Hz bins). A channel sample at 400 ksps folds every frequency into +-200 kHz, so everything beyond 300 kHz lands outside +-100 kHz only if the stopband holds from there.

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Quantity (``make -C verif/unit/chan filter``)
     - Result
     - Target
   * - Passband flatness over +-90 kHz
     - 0.29 dB
     - 0.5 dB
   * - Largest response beyond 300 kHz, relative to the passband
     - -77.2 dB
     - -60 dB
   * - Adjacent GMSK carrier in the channel samples
     - -14.3 dB
     - -14 dB
   * - Largest absolute sum of one branch
     - 131,062
     - 131,071

The passband and alias targets are fixed for the scanner. The adjacent-carrier target is our own, and it comes from adjacent cells. The tone detector and the sync-burst engine take the channel samples as they are, with no filter of their own down to 200 kHz, so whatever the prototype passes of a neighbour 200 kHz away reaches them. A GMSK carrier puts 17 dB less power into the 200 kHz channel next to it than into its own, so a cell received at exactly 9 dB C/(N+I) can have a neighbour up to 8 dB stronger. We require that an adjacent GMSK carrier (random data, BT 0.3) puts no more than -14 dB of its power into the channel samples, which leaves that cell about 6 dB over the neighbour in the samples. The sync-burst engine decodes every static burst at 6 dB SNR (its section, "Decoding performance"). The first prototype (a Kaiser-windowed sinc with its cutoff at 195 kHz) passed -4.4 dB, which left such a cell 4 dB under its neighbour. The check estimates the share from a Welch spectrum of random GMSK data and the quantized response.

The response is -1.2 dB at 100 kHz, -7.1 dB at 120 kHz, -38 dB at 150 kHz and -43 dB at 200 kHz. Its noise bandwidth is 220 kHz, against 362 kHz for the first prototype, so the noise in the channel samples is no longer white. That matters for the tone detector, whose thresholds were set again for it (see its section). Through the bit-exact model, tones at 19 offsets within +-90 kHz of a channel centre vary by 0.28 dB, and tones 300 kHz to 3 MHz away reach at most -75 dB in that channel.

Input history
-------------

The history holds 32 blocks of 128 samples in 8 DP16KD (512 x 36). Blocks are numbered ``w`` as they are written since ``rst`` (5 bits, modulo 32). Block ``w`` lives in bank ``w mod 16`` and slot ``(w div 16) mod 2``, and banks ``2i`` and ``2i + 1`` share RAM ``i``, at address ``{slot, w[0], offset[6:0]}``. Branch ``p`` of a frame whose newest block is ``B`` reads offset ``j`` (``p + 128`` modulo 256 in even frames, ``p`` in odd frames) of blocks ``B - 15 + (j div 128) + 2t`` for taps ``t`` = 0 to 7. These 8 blocks have one parity, so they lie in 8 different banks of one parity and therefore in 8 different RAMs. Each RAM serves one read per cycle on one port and takes the incoming samples on the other. The coefficients fill 4 more DP16KD. Each holds the first half of the symmetric prototype (1024 x 18), since ``h[2047 - n] = h[n]``, and serves two taps on its two ports, so RAM ``r`` takes tap ``t = (r - (B - 15 + j div 128) div 2) mod 8`` at coefficient ``{t, j}``, folded.

A block is written only inside a run that started on a block boundary. Block ``w`` completes when its offset-127 sample is written, and when it completes the 16th or later consecutive block of its run, frame ``m = in_index[47:7]`` is queued with ``B = w``.

Three cases show that no read sees a half-written or overwritten block.

* A frame is queued in the same cycle as the write of its newest sample. Its sweep starts one cycle later at the earliest, and offset ``x`` of block ``B`` is read no earlier than ``x`` cycles into the sweep, so every read of block ``B`` comes after that offset was written.
* While frame ``m`` is swept, the samples of the next frames go to blocks ``B + 1``, ``B + 2`` and on. The first block that frame ``m`` reads, ``B - 15``, is overwritten only by block ``B + 17``, which starts 16 blocks (2048 samples, at least 2048 cycles) after frame ``m`` was queued. A queued frame starts within 4 sweeps (1024 cycles) and finishes within 1280 cycles, so it is always done first. With exactly 16 blocks, block ``B + 1`` would overwrite ``B - 15`` during the sweep.
* After a restart the new run continues at block ``w + 1`` (or at ``w`` if the old run ended inside it). Frames of the old run that are still queued read blocks up to ``w``, which the new run reaches only after 16 new blocks, so they are emitted intact.

Frame scheduling and rates
--------------------------

The sweeper reads a queued frame as 256 branches on 256 consecutive cycles and starts the next queued frame in the cycle after the last branch, so frames can follow without a gap. The FFT advances one tick per branch and holds still between frames. A frame's first channel sample leaves on the 38th tick of the next frame's sweep and its last on the 37th tick of the sweep after that, so a frame leaves only while the two frames behind it are swept. After the last frame of a run (a restart, with a frame of the old run in the FFT) the sweeper feeds two empty frames, whose output is suppressed, to push that frame out. A frame that a restart follows therefore still leaves complete, and the next run cannot have a frame ready for 2048 cycles, so the empty frames never delay it. A frame stays inside only while the input stops altogether without a restart.

The input is locked to the output clock, so the newest sample of frame ``m`` arrives at ``r_m = r_0 + 256 m + e_m`` cycles, where ``e_m`` is the input FIFO's jitter, bounded by ``E``. The sweep starts at ``s_m = max(r_m + 4, s_(m-1) + 256)``, so ``s_m - r_m = 4 + max_(i<=m) (e_i - e_m) <= 4 + 2E``. The lag never grows, and the frame queue (4 entries) holds at most 2 frames while ``2E < 256``. A frame would be dropped (and counted in ``DROPPED``) only if the input ran faster than one sample per two cycles for long. Gaps inside a frame's output occur only when one of the two sweeps after it starts late, and they last as long as that delay.

The latency from the cycle with ``in_valid`` for sample ``128 m + 127`` to ``out_valid`` with ``out_first`` of frame ``m``, measured by the unit testbench:

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Input spacing
     - ``out_first`` (cycles)
     - ``out_last`` (cycles)
     - Widest gap in a frame
   * - Every second cycle
     - 308
     - 563
     - 0
   * - Jittered (up to 6 cycles late)
     - 308 to 314
     - 563 to 569
     - 2
   * - Bursts of 2 in 3 cycles, then 3 idle
     - 313 to 315
     - 568 to 570
     - 0
   * - 60-cycle stall every 1500 cycles
     - 308 to 364
     - 563 to 619
     - 49

The fixed part is 308 cycles: 15 to queue the frame and fill the branch filter, and 293 ticks of FFT (255 for the reordering in the delay lines, 37 of pipeline and 1 output register). With input every second cycle the sweeps are back to back, so the figures are exact, and any idle cycle of the sweeper between two frames adds to them.

Restart
-------

The channelizer restarts on ``rst``, on a sample whose index is not one more than the previous sample's (modulo 2^48), and on a sample whose epoch differs from the previous sample's. It then discards its history. Samples are written from the first sample of the new run with ``in_index mod 128 = 0``, and the first frame emitted is the one whose newest sample completes the 16th block from there. The samples before that boundary are never used. For example, a run starting at index 1,000,003 writes from 1,000,064 (block 7813) and emits frame 7828 first, when index 1,002,111 arrives. ``rst`` also drops the frames in flight, and a frame cut short is never finished.

Buffers
-------

.. list-table::
   :header-rows: 1
   :widths: 24 20 56

   * - Buffer
     - Size
     - Why no entry is read before it is written or after it is overwritten
   * - History
     - 32 blocks, 8 DP16KD
     - See above.
   * - FFT delays 128, 64, 32
     - 3 DP16KD
     - A ring of ``D`` entries written once per tick, read ``D - 4`` entries behind the write (two ticks ahead of use, with a register on each side). An entry is read 4 ticks before it is rewritten, and the read and write addresses never meet. For ``D`` = 32 the entry written at tick ``t`` is read at ``t + 28`` and rewritten at ``t + 32``.
   * - FFT delays 16, 8, 4, 2, 1
     - registers
     - Shift registers advancing on each tick, which hold exact 19-bit differences
   * - Frame queue
     - 4 entries
     - At most 2 in use at the specified input rate (above)
   * - Frame tags
     - 4 entries
     - A tag is written when a sweep starts and read when the frame's first sample leaves, on the 38th tick of the next sweep, so at most 2 are in use.

The FFT has no output reorder buffer. Channels leave in bit-reversed order, which the power unit takes as it comes.

Registers
---------

Addresses are word addresses within unit 1. Every register is read-only, and a write is answered and ignored. Counters wrap and are cleared by ``rst``. Every read of an address not listed returns zero.

.. list-table::
   :header-rows: 1
   :widths: 12 16 72

   * - Address
     - Name
     - Contents
   * - 0x000
     - ``FRAMES``
     - Frames emitted (counted at ``out_last``)
   * - 0x001
     - ``RESTARTS``
     - Restarts, counting the first sample after ``rst``
   * - 0x002
     - ``DROPPED``
     - Frames dropped because the frame queue was full
   * - 0x003
     - ``STATUS``
     - Bits 23:16 epoch of the last sample, bits 12:8 blocks of the current run (saturating at 16), bits 2:0 frames queued

Implementation
--------------

The unit uses 16 DP16KD (8 history, 4 coefficient, 3 FFT delay, 1 twiddle table for the first twiddle) and 28 MULT18X18D. The second and third twiddle tables (64 and 16 entries) are logic. The multipliers are inferred and combinational. Each has its own input register and two output registers in a kept hierarchy (``chan_multiply``), so that yosys cannot share an input register between two multipliers and the placer can put the registers next to the MULT18X18D. Every block RAM read is registered once more before it reaches a multiplier or an adder. One copy of the FFT's tick enable is registered for each stage in its own kept hierarchy (``chan_tick``), so no enable net spans the whole FFT. The tables are read with ``$readmemh`` from the ``TABLE_DIR`` parameter, ``rtl/chan/`` by default, which holds when a tool runs from the top of the checkout. Size and timing are recorded in ``runs/chan_ooc.md``.

Verification
------------

``make -C verif/unit/chan test`` runs four checks, and each fails the target on a miss.

* ``filter`` runs the generator's check on the committed tables.
* ``model`` compares ``Channelizer::fft`` with a double-precision DFT on random full-scale data (worst error 2.6 LSB), checks that a tone at the centre of channels 5, 6 and 251 comes out real and positive in odd and even frames, measures the channel gain, passband and alias rejection through the model, and requires at least 5 Msps.
* ``fft`` runs ``chan_fft`` alone in Verilator against ``Channelizer::fft`` on 120 frames with a stalled tick every 7 cycles: 40 of random full-range values, 40 drawn from a few levels whose sums land on rounding ties, and 40 of full-scale corners that saturate the twiddles.
* ``rtl`` runs the RTL in Verilator against the model, frame by frame and sample by sample. It covers the four input spacings in the latency table, an index gap, an epoch change, a run too short for a frame, ``rst`` while a frame is leaving, full-scale extreme inputs and the wrap of the 48-bit index, and it checks the channel order, the frame marks, the registers and that every frame the model emits leaves the RTL. It matches 233 frames with no difference.

The testbenches do not drive input faster than the specified rate, so the frame-drop path is not exercised. Rounding ties and twiddle saturation are reached only in the ``fft`` check, because the branch filter's output seldom makes them. A planted change of the twiddle's tie rounding passed ``rtl`` and failed ``fft``, and a planted change of the butterfly rounding failed both.
