Channel power, requantizer and tone detector
============================================

The power unit (``dsp_unit``, register unit 2) sits behind the channelizer in the ``clk_dsp`` domain. It takes one channel sample per cycle at most, 256 channels in a fixed order, and does three jobs on every sample: it measures ``|X|^2`` and keeps a per-channel average, it requantizes the sample to 8-bit I and Q with the channel's own gain and pairs two frames into one ring word, and it runs one step of an FCCH search for that channel. All three keep their per-channel state in block RAM. A sample reads its channel's state at the top of a fixed 20-stage pipeline and writes it back at stage 19. The same channel comes back no earlier than 256 cycles later, because the 255 other samples of a frame lie between two samples of one channel and at most one sample arrives per cycle. Jitter and gaps only widen that distance, so the pipeline needs no bypass. A frame that does not hold exactly 256 samples restarts the unit (below), which keeps the argument valid after a broken frame.

The bit-exact model is ``akebia::DspUnit`` (``model/src/dsp_tone.h``) built from ``akebia::ChannelPower``, ``akebia::Requantizer`` and ``akebia::ToneDetector``. It takes the same sample stream and produces the same four output streams.

Ports
-----

Every port is on ``clk_dsp``. The stream formats are those of the unit boundaries in the scanner specification.

.. list-table::
   :header-rows: 1
   :widths: 22 10 68

   * - Port
     - Direction
     - Use
   * - ``clk``, ``rst``
     - in
     - ``clk_dsp`` and ``rst_dsp``
   * - ``ch_valid``, ``ch_channel``, ``ch_i``, ``ch_q``, ``ch_frame``, ``ch_epoch``, ``ch_first``, ``ch_last``
     - in
     - Channel samples, no backpressure
   * - ``rw_valid``, ``rw_ready``, ``rw_data``, ``rw_channel``, ``rw_time``, ``rw_epoch``, ``rw_first``, ``rw_last``
     - out
     - Ring words. A word offered while ``rw_ready`` is low is dropped and counted.
   * - ``te_valid``, ``te_ready``, ``te_channel``, ``te_index``, ``te_frequency``, ``te_level``, ``te_epoch``
     - out
     - Tone events, dropped and counted when ``te_ready`` is low
   * - ``cp_valid``, ``cp_ready``, ``cp_channel``, ``cp_power``, ``cp_frame``, ``cp_epoch``
     - out
     - Channel power records, dropped and counted when ``cp_ready`` is low
   * - ``pw_valid``, ``pw_channel``, ``pw_power``, ``pw_frame``, ``pw_epoch``
     - out
     - ``|X|^2`` of every sample, 36 bits
   * - ``rg_request``, ``rg_write``, ``rg_address``, ``rg_write_data``, ``rg_reply``, ``rg_read_data``
     - in, out
     - Register access, replied two cycles after the request

A valid output is offered for exactly one cycle. Outputs of one kind leave in the order of their samples.

Channel power
-------------

``pw_power`` is ``I^2 + Q^2`` of the 18-bit sample at full precision (two multipliers). The average ``Y`` of channel ``k`` is kept with 12 fraction bits (48 bits) and updated on every sample as

``Y <- Y + ((P * 2^12 - Y) >> s)``

with an arithmetic shift. After the state is cleared, ``s`` starts at 0 and grows as ``floor(log2(h - 1))`` with the frame count ``h`` of the hold (below), so the first few frames form a running mean, and it stays at 12 from the 4097th frame. A time constant of 2^12 samples is 10.24 ms, or 2.2 TDMA frames, so every timeslot of a cell counts in the average, and a cell that sends in one slot of eight leaves a ripple of about 1.7 dB.

In each frame ``m`` with ``m mod 16 = 0`` the unit sends one ``cp`` record, for channel ``(m >> 4) mod 256`` with its average after that frame's sample. Each channel is then reported every 4096 frames (10.24 ms, one time constant), which makes 25,000 records per second.

Levels are given in 1/256 dB below full scale, where full scale is the power of a full-scale 18-bit complex sine, ``2^34``. They are computed from a base-2 logarithm in Q.10 octaves. For ``v > 0`` with its leading one at bit ``E``, let ``f`` be the ten bits below the leading one (zeros shifted in when ``E < 10``). Then

``L(v) = 1024 E + f + C[f >> 5]``, with ``C[j] = round(1024 (log2(1 + (j + 0.5)/32) - (j + 0.5)/32))``

which is within 7/1024 octave (0.021 dB) of ``1024 log2(v)`` before the mantissa truncation. A distance ``t`` in Q.10 octaves below full scale becomes

``level = (t >> 1) + (t >> 2) + (t >> 9) + (t >> 11)`` for ``t > 0``, and 0 otherwise,

which scales by 0.75244 instead of ``256 x 10 log10(2) / 1024 = 0.75257``. The record level is ``t = 46 x 1024 - L(Y)`` (12 fraction bits and the ``2^34`` full scale), and 65535 when ``Y = 0``. A channel at -60 dBFS reads about 15,360.

Requantizer and AGC
-------------------

The gain code ``c`` (0 to 15) scales the 18-bit sample ``x`` by ``2^(c - 10)`` and keeps 8 bits. Code 10 takes bits 7:0, code 0 bits 17:10, and codes above 10 shift left. As in the bit-reduction stage of the thesis (section A.5.3) the 8-bit window is sliced with one more bit below it, one is added at that bit, and the upper 8 bits are kept, which rounds half up:

``q = clamp((x * 32 + 2^(e - 1)) >> e, -127, 127)`` with ``e = 15 - c`` (no rounding term for ``e = 0``)

The thesis slice wraps on overflow, and we clamp instead. The clamp is symmetric, so a saturated sample carries no DC bias and the value -128 never appears.

The AGC aims at an RMS of 16 to 32 LSB for the complex 8-bit sample (``|q|^2`` from 256 to 1024). At the top of that range, a component reaches full scale (127) only 12 dB above the RMS envelope. A Rayleigh-faded envelope exceeds its mean power by 12 dB with probability ``e^(-15.8)``, about 1e-7 per sample, so the 10 ms average leaves room for fast fading and the GMSK envelope needs none. At the bottom the quantization noise (1/6 LSB^2) lies 32 dB under the signal, far below the 9 dB at which cells must be found. The ideal code for an average ``Y`` with its integer part's leading one at bit ``E`` is ``floor((29 - E) / 2)`` (0 for ``E > 29``, 15 for an integer part of zero). Hysteresis uses the half-octave index ``H = 2E + b``, where ``b`` is the bit below the leading one. The code ``c`` is kept while ``55 - 4c <= H <= 60 - 4c``, which lets the RMS wander from 1.25 dB below to 1.76 dB above the range (13.9 to 39.2 LSB) before the code moves. At 39.2 LSB the clamp still sits 10.2 dB above the RMS.

The code changes only on the sample of an even frame, so both samples of a ring word share it. It also stays put while the channel's detector has a run or a report under way (run count neither 0 nor 511), so the level of a tone is measured with one gain. A fixed code can be set per channel (``GAIN_OVERRIDE``), and it takes effect on the next even frame while ``CONTROL.override`` is set.

The sample of frame ``2T`` is kept in the channel RAM. The sample of frame ``2T + 1`` completes the word ``{c, I1, Q1, I0, Q0}``, which leaves with ``rw_time = T``. ``rw_first`` and ``rw_last`` copy ``ch_first`` and ``ch_last`` of the odd frame's samples.

Tone detector
-------------

The FCCH is 148 bits of constant frequency, +1625/24 kHz (+67.708 kHz) from the carrier, or about 218 channel samples. The detector works on the requantized samples ``q``, so its state is narrow and already normalized by the AGC. One step per sample does the following, in integers exactly as in ``ToneDetector::step``:

#. A two-tap filter ``y[n] = 64 q[n] + (31 + 56j) q[n-1]`` (``(31 + 56j)/64`` is ``e^(j 1.06522)``, within 1.7 mrad of the tone's lag-1 phase ``w0 = 2 pi 67.708/400``). It has a gain of 2 at the tone and a zero 200 kHz away, at -132.3 kHz, which is where an adjacent cell's FCCH lands in this channel. Noise passes with a gain of 2 in power, so the tone gains 3 dB against white noise.
#. The lag-1 product of ``y`` rotated back by the same angle, ``z = (y[n] conj(y'[n-1])) >> 8`` with ``y'[n-1] = ((31 + 56j) y[n-1]) >> 6``, and the power ``p = |y[n]|^2 >> 8``. Per channel we keep ``q[n-1]`` and ``y'[n-1]``, which is all the next step needs.
#. First-order averages ``R <- R + ((z - R) >> 5)`` and ``P <- P + ((p - P) >> 5)``, an effective length of 63 samples.
#. The test ``u > 0``, ``256 u >= M x Pr`` and ``256 |v| <= A x u``, with ``u = Re(R) >> 5``, ``v = Im(R) >> 5`` and ``Pr = P >> 5``. ``M`` is ``TONE_MAGNITUDE`` and ``A`` is ``TONE_PHASE``, both in 1/256.
#. A run counts consecutive passing samples (saturating at 511). Its first 128 samples sum ``z`` and ``p``. When the test fails after a run of at least ``max(TONE_MIN_RUN, 128)`` and at most ``TONE_MAX_RUN`` samples, the tone has ended, and the next 12 samples of the channel work out the report, one CORDIC step each.

The report phase turns the sum ``S = (sum z) >> 6`` to the real axis in 12 vectoring steps (shifts 1 to 12) while it accumulates the angle directly in Hz of lag-1 phase, ``round(atan(2^-k) x 400000 / 2 pi)``. The event's ``te_frequency`` is that angle plus 105 Hz, the difference between ``atan2(56, 31)`` and ``w0``, clamped to 16 bits. In the same 12 samples the summed power is normalized three bits at a time for its logarithm, and ``te_level`` is the decibel level of ``t = (27 + 2c) x 1024 - L(sum p)``. That is the mean tone power over the 128 summed samples, with the filter's gain of 4 and the scale ``2^(2(10 - c))`` of code ``c`` taken out. Noise in the sum raises it by ``10 log10(1 + N/(2C))``. A new run cannot start during the report. That loses nothing, because the FCCH bursts of one cell are ten TDMA frames apart.

The event leaves at the last report sample, frame ``m``. Its index refers the end of the tone to the antenna:

``te_index = 128 (m - 40) + 127 - round(D)``, modulo ``2^48``

where 40 is the 12 report samples, one sample between the last passing sample and the failing one, and ``END_LAG`` = 27 samples by which the failing sample trails the end of the FCCH on a BCCH carrier on average. ``D`` is the channelizer's group delay in ADC samples, the single parameter ``GROUP_DELAY_HALF`` = 2 D, 2047 for the channelizer's D = 1023.5, which rounds to 1024.

``END_LAG`` is set on a BCCH carrier because that is where every FCCH is sent. The carrier keeps transmitting through the guard period after the FCCH, and the 1 bits that the modulator sends there (TS 45.004, clause 2.2) continue the tone, so the run goes on past the FCCH's 148 bits. Through the system model, with ``END_LAG`` at its former 22 samples, ``te_index`` fell on average 3.0 bits after the FCCH's end in static scenarios and 3.5 bits under TU50 fading, about 5 samples (``akebia_stats``, the identification run record). The scheduler takes ``te_index`` as the FCCH's end, and an error there eats into its 8-bit consistency window, so we moved the constant by 5 samples. On the test cells below, whose guard bits are random, the tone really ends with the FCCH, and the failing sample trails it by only about 9 samples at 9 dB and 12 at 20 dB, so their ``te_index`` lies about 18 and 15 samples early.

Thresholds
~~~~~~~~~~

``M`` = 232/256 = 0.906. Take a tone of power ``C`` in white noise of power ``N`` per sample. The filter passes ``4C`` of tone and ``2N`` of noise, and because both taps see each noise sample, the filtered noise has a lag-1 correlation of ``N`` in the tone's direction. ``u / Pr`` therefore tends to ``(4C + N) / (4C + 2N)``, which is 0.5 for noise alone and 0.97 for a tone at 9 dB, and the threshold is reached at ``C/N`` = 3.4 dB.

The channel samples do not carry white noise, though. The channelizer's prototype passes about +-110 kHz of the 400 kHz, so after the two-tap filter the lag-1 product of noise alone has a projected ratio of 0.62 and lies 30° below the tone's direction, and only the phase test keeps it out. The lower edge of a carrier on the channel above, which the prototype passes near +110 kHz, turns that product towards the tone's direction and lifts it to about 0.7 at some level of the carrier. At the former threshold of 0.625, which was set for white noise, the empty channel below a cell therefore gave events in series. In the same coloured noise a tone reaches 0.906 at 3.2 dB C/N in its 200 kHz channel, which leaves about 6 dB at 9 dB for fading and for the spread of the 63-sample average. We chose ``M`` through the system model, on the seed-1 scenarios of the identification statistics and on one isolated TU50 cell at 30 dB (``akebia_stats run SCENARIO --magnitude M``, 1 s each, with ``END_LAG`` still at 22 except in the faded run at 240):

.. list-table::
   :header-rows: 1
   :widths: 12 22 22 22 22

   * - ``M``
     - False events, 40 static cells
     - False events, 40 faded cells
     - False events, one faded cell
     - FCCH found, faded required cells (of 784)
   * - 160 (former)
     - 3,520
     - 4,391
     - 39
     - 602
   * - 192
     - 4
     - 743
     - 26
     - 604
   * - 208
     - 0
     - 293
     - 24
     - 609
   * - 224
     - 0
     - 95
     - 6
     - 640
   * - 232
     - 0
     - 22
     - 1
     - 655
   * - 240
     - 1
     - 2
     - 0
     - 605

Of these, 0.906 found the most FCCH under fading and left 22 false events in 1 s of 40 faded cells, which the scheduler now releases after one failed acquisition (its section, "Release"). Random GMSK data spreads its lag-1 phase over ±61° per sample, which keeps the projected ratio low, but bursts do give events once the window is widened (below).

``A`` = 64/256 = 0.25 opens the phase window to ±14.0°, that is ±15.6 kHz around the tone, far more than the cell and local-oscillator offsets, and 3.1 rad away from the adjacent cell's tone at -132.3 kHz.

``TONE_MIN_RUN`` = 144 and ``TONE_MAX_RUN`` = 320. The FCCH lasts 218 samples, and with the guard period a run on a BCCH carrier lasts at most about 230. Two runs of 144 cannot fit in one tone, so a tone gives at most one event. A run longer than 320 is not an FCCH (a carrier without modulation, for example) and is dropped.

Measured performance
~~~~~~~~~~~~~~~~~~~~

The figures below come from ``make -C verif/unit/dsp stats`` (``tone_statistics --seconds 1 --seeds 2``, about 25 minutes on one core), which runs the bit-exact model on 256 independent channels per case, each with a GSM-like cell (bursts of random data with training sequences, SCH, dummy bursts, FCCH in the 51-frame pattern, GMSK with BT 0.3), a carrier offset within ±1 kHz, powers spread over 40 dB, which moves the AGC over seven gain codes, and white noise. C/(N+I) is measured over the full 400 kHz of the channel samples, which is up to 3 dB harder than a 200 kHz channel. A tone counts as found when an event on its channel lies within 64 samples of its end. Any other event is false.

.. list-table::
   :header-rows: 1
   :widths: 30 9 9 8 8 12 12 12

   * - Case (256 channels, 2 seeds)
     - FCCH
     - Found
     - P_d
     - False
     - End error mean / std (samples)
     - Frequency error mean / std (Hz)
     - Level error (dB)
   * - Tone at 9 dB C/(N+I)
     - 10,836
     - 10,835
     - 0.9999
     - 0
     - -18.4 / 4.5
     - -5 / 296
     - +0.27
   * - Tone at 6 dB
     - 10,836
     - 5,806
     - 0.536
     - 0
     - -21.3 / 4.1
     - 1 / 530
     - +0.54
   * - Tone at 20 dB
     - 10,836
     - 10,836
     - 1.000
     - 0
     - -15.1 / 5.3
     - 0 / 46
     - +0.03
   * - Tone at 9 dB, flat Rayleigh fading, 80 Hz Doppler
     - 10,825
     - 6,667
     - 0.616
     - 0
     - -18.1 / 4.8
     - 0 / 299
     - +1.26
   * - Tone at 9 dB, adjacent cell 12 dB below the carrier, noise for the rest
     - 10,834
     - 10,834
     - 1.000
     - 0
     - -18.8 / 4.2
     - 940 / 283
     - +0.21
   * - Tone at 0 dB, adjacent cell as strong as the carrier, no noise
     - 10,834
     - 26
     - 0.002
     - 1
     - -32.9 / 17.4
     - 39 / 154
     - -0.25

These cells have random guard bits, so their tone ends with the FCCH, and ``te_index`` lies early by the difference between ``END_LAG`` and the run's real lag (above). White noise over the whole 400 kHz is harder on the detector than the channelizer's coloured noise, for which the threshold was set, and the threshold of 0.906 shows here. At 6 dB and under flat fading at 9 dB it finds far fewer tones than the former 0.625 did (1.000 and 0.952). Through the system model, where the noise comes through the channelizer, faded cells gave more FCCH events at 0.906 than at 0.625 (table above).

False events without any tone of the channel's own, in 2,048 channel-seconds per case (``--seconds 4 --seeds 2``):

.. list-table::
   :header-rows: 1
   :widths: 60 20 20

   * - Case
     - Default thresholds
     - ``M`` 128, ``A`` 96, min run 128 (256 channel-seconds)
   * - White noise only
     - 0
     - 15,616
   * - Cell without FCCH (normal, SCH and dummy bursts) at 30 dB
     - 0
     - 15
   * - Dummy bursts only at 30 dB
     - 0
     - 15
   * - Adjacent cell with FCCH at 40 dB over noise, own channel empty
     - 0
     - 19

A tone two slots long (462 samples) at 20 dB, repeated every TDMA frame, gave no event in 512 channel-seconds (``--case long_tone_20db``). Noise alone at ``M`` = 144 and 152 (256 channel-seconds each) gave no event either. The one false event at 0 dB C/I lies inside a tone, cut short by the interferer after more than 144 samples and reported more than 64 samples before the real end. The adjacent cell pulls the frequency by about 1 kHz at 12 dB below the carrier, because its GMSK spectrum reaches the tone's side of the filter. A stronger neighbour on the channel above pulls it by some kilohertz, beyond the sync-burst engine's correction. The estimate is left as it is, and the scheduler sends a failed acquisition far from 0 Hz once more at 0 Hz (cell scheduler section, "Engine results"). The level error at 9 dB is the noise in the summed power.

The model takes a frame at a time (``DspUnit::push_frame``, channels in the channelizer's bit-reversed order) or a sample at a time (``DspUnit::push``), with the same results. On the shared 2 GHz machine, under a load of 8 to 14 from other jobs, ``make -C verif/unit/dsp speed`` measured 17 to 28 M channel samples per processor-second with whole frames and all four outputs collected, and 10 to 14 M one sample at a time. The target of 20 M per second is met by whole frames only on the quieter runs.

Restart and hold
----------------

A restart clears the channel, history and detector RAMs by a sweep of 256 cycles, during which the pipeline's own write-backs are dropped, and it withholds every output for 16 frames. It happens on ``rst`` (after which the first ``ch_first`` starts the count), and on a ``ch_first`` whose epoch differs from the last frame's, whose frame number is not the last one plus one, or which follows a frame of other than 256 samples. The frame that triggers a restart is frame 1 of the hold. Its samples update nothing, because the sweep is still running, and the second frame comes at least 256 cycles later, after the sweep. From frame 2 on, samples update the state (the AGC average converging with its short shift) and outputs stay off. Output starts with the first even frame whose hold count exceeds 16, so a ring word always pairs frames ``2T`` and ``2T + 1`` of one epoch, and no word, event or record comes from RAM contents written before the restart. Samples that arrive before the first ``ch_first`` after a reset are ignored.

Register changes take effect on the samples in the pipeline when they are written. The override table is not cleared by ``rst``, because ``CONTROL.override`` returns to 0 and disables it. Rewrite the table before setting it again.

Registers
---------

Addresses are word addresses within unit 2. Counters wrap and are cleared by ``rst``. Every read of an address not listed returns zero.

.. list-table::
   :header-rows: 1
   :widths: 12 22 8 12 46

   * - Address
     - Name
     - Access
     - Reset
     - Contents
   * - 0x000
     - ``CONTROL``
     - RW
     - 0
     - Bit 0 ``override``, enables the gain override table
   * - 0x001
     - ``STATUS``
     - R
     - 0
     - Bit 0 outputs live, bit 1 sweep running, bits 15:8 epoch of the last frame
   * - 0x002
     - ``RING_DROPS``
     - R
     - 0
     - Ring words offered while ``rw_ready`` was low
   * - 0x003
     - ``EVENT_DROPS``
     - R
     - 0
     - Tone events offered while ``te_ready`` was low
   * - 0x004
     - ``POWER_DROPS``
     - R
     - 0
     - Power records offered while ``cp_ready`` was low
   * - 0x005
     - ``EVENTS``
     - R
     - 0
     - Tone events offered
   * - 0x006
     - ``RESTARTS``
     - R
     - 0
     - Restarts caused by the input (bits 15:0)
   * - 0x010
     - ``TONE_MAGNITUDE``
     - RW
     - 232
     - ``M``, bits 7:0
   * - 0x011
     - ``TONE_PHASE``
     - RW
     - 64
     - ``A``, bits 7:0
   * - 0x012
     - ``TONE_MIN_RUN``
     - RW
     - 144
     - Bits 8:0, values below 128 act as 128
   * - 0x013
     - ``TONE_MAX_RUN``
     - RW
     - 320
     - Bits 8:0
   * - 0x100 + k
     - ``GAIN_OVERRIDE[k]``
     - RW
     - kept
     - Bit 4 fixed, bits 3:0 code for channel ``k``

Implementation
--------------

The unit uses 10 DP16KD and 10 MULT18X18D. The channel RAM (69 bits, 2 blocks) holds the average, the gain code, sample 0 of the pending ring word and the flag that holds the gain, read at stage 0 and written at stage 19. The history RAM (32 bits, 1 block) holds ``y'[n-1]``, read at stage 5 and written at stage 10. The detector RAM (206 bits, 6 blocks) holds ``q[n-1]``, ``R``, ``P``, the sums, the run count, the report flag, the CORDIC angle and the log exponent, read at stage 5 and written at stage 19. The override table takes one block. Two multipliers form ``|X|^2``, six form the lag-1 products and ``|y|^2``, and two scale the thresholds. The power record's logarithm is formed one bit per cycle, because a record leaves only every 16 frames. Timing and size are recorded in ``runs/dsp_ooc.md``.

Verification
------------

``make -C verif/unit/dsp test`` builds the RTL with Verilator against the model and runs three seeds of 12,000 frames each. Samples come in the channelizer's bit-reversed channel order with jittered timing and gaps, and every stream sees random backpressure. The channels carry dense tones, adjacent-cell tones, tones two and three slots long, clipping carriers, silence and noise alone. The run writes and reads back the thresholds and the override table, resets the unit in mid-frame with a register read in the first cycle after it, and changes the epoch, skips frame numbers and sends a short frame. Every field of every output is compared, and so are the drop, event and restart counters. Outputs of samples still in the pipeline when ``rst`` is asserted may be lost, and any other missing, extra or different output fails the run. ``make -C verif/unit/dsp coverage`` reports 90% line coverage of the RTL for one seed. ``make -C verif/unit/dsp speed`` first checks that ``push`` and ``push_frame`` agree, then fails under 20 M channel samples per second.
