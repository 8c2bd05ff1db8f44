Design review
=============

The plan was read by reviewers who had no part in it and who had only the requirements and the plan. They worked concrete cases through it (rates, buffer depths, clock crossings, resources and pins) and recomputed its budgets. The figures that held are 400 ksps per channel and 102.4 Msps in all, 5 write cycles in 12 on the SRAM, 86.0 and 34.8 Mwords/s, the 20.48 ms ring, 1530 byte times per capture packet and 26.1 Mwords/s on the link, the resource totals, and the ADC PLL (614.4 MHz VCO divided by 12, 6, 8 and 5). The amended plan, with the changes found while building, was reviewed again in the same way (R23 to R35), and the model's statistics added R19 to R21. The sections added for the BCCH and C/I engines, the profiler and snapshot reader, the two top levels, the flash map and the ADC clock tolerance were reviewed in the same way once more (R38 to R48), and so were the local reset copies, register slices and unit floorplan that the whole-image runs led to (R49 to R54). R55 and R56 come from testbench probes and routed runs, and R57 from a reading of the crossing check. The table lists every fault that was shown with a failing case, the fix taken into the specification, and the test or run that covers it. A test marked open does not exist yet.

.. list-table::
   :header-rows: 1
   :widths: 5 9 34 28 24

   * - ID
     - Severity
     - Failing case
     - Fix
     - Test or run
   * - R1
     - serious
     - A BCCH block's first burst goes to engine 0, which opens a block slot. Burst 2 lands while engine 0 is busy and goes to engine 1, which has no slot for it, so the block never completes (about 12% of blocks at 680 bursts/s).
     - The scheduler binds a block to one engine and slot at its first burst, and the other bursts wait in that engine's queue.
     - Scheduler testbench case ``blocks`` (3.5 s, 40 aligned cells): all 840 bursts 1 to 3 reach an engine already at work, all 280 blocks give exactly one matched result, no slot stays open (a planted split binding gives 715 superseded blocks). The top-level case through the whole image is open, because the BCCH engines are not yet in the Decode top level's testbench.
   * - R2
     - serious
     - A burst 5 ms before PPS k+1 is reported 9.4 ms after it. Measured from the latest latch its time is -5 ms instead of 995 ms. After a 50 ms ADC outage, reports still use the old latch and are marked valid.
     - Reports carry the absolute sample index and epoch. The packetizer keeps two latches and uses the latest pulse at or before the burst in the same epoch.
     - Packetizer unit test of a straddling burst, a missing pulse and a 60 s gap, and the top-level cases ``tb_ci_pps`` and ``tb_ci_outage`` (pass).
   * - R3
     - serious
     - The profiler on a whole-sample free grid reads a cell 0.21 ms off the grid 1.9 dB low in TS0 and leaks TS0 into TS7, and the grid drifts one slot in 0.58 s.
     - Fractional slot phase per channel from the scheduler or the host, quarter-slot bins for channels without timing, 8-bit log codes.
     - Open: Interference test with an offset cell and an idle slot over 2 s (profiler not built).
   * - R4
     - serious
     - A domain leaves reset in the last cycles of a register access. The far side performs a snapshot trigger while the near side times out, the host repeats it and the trigger fires twice. A late acknowledge can also complete the next access.
     - Accesses to a domain in reset or without a clock fail at once. A domain leaves reset only with its bridge idle. Accesses are tagged and a late acknowledge is dropped.
     - Shell bridge testbench: an access in each of 48 cycles around the release of the dsp, eng and mem resets, and with the ADC clock stopped (pass).
   * - R5
     - serious
     - The 122.88 MHz domain is reset while an engine has 60 of 116 fetch words, and the engine waits for ever. A short 76.8 MHz reset lets a burst's tail land in an emptied FIFO and shifts every later fetch.
     - Fetches carry a tag and a 100 us timeout. Every multi-word unit crossing a FIFO is marked at its first and last word, and a partial unit is dropped.
     - Shell SRAM testbench with resets of clk_mem and clk_eng alone in mid-fetch (pass), and the top-level cases ``tb_ci_reset_eng`` and ``tb_ci_reset_mem`` (pass, the second after the fix of R37).
   * - R6
     - serious
     - A 10 us reset of the 122.88 MHz domain drops two ring words whose addresses still hold data 20.48 ms old, which then pass as valid. The published position also jumps, which a gray-coded counter cannot carry.
     - Committed and valid-from positions published by handshake, stale flag outside them, write address from the carried time word.
     - Shell SRAM testbench with a memory-domain reset during a fetch and a snapshot read, no stale word served as valid (pass).
   * - R7
     - serious
     - The host program restarts at sequence 1 while the endpoint expects 48,213, so every request is dropped. After an endpoint reset a repeated side-effect write runs twice.
     - A stale error naming the expected sequence, a boot number in every response, and requests naming an old boot number refused. The models showed that host-chosen sessions still let a write run twice after a host restart, so the endpoint assigns the session against a fresh nonce for every open, and stays off the bus for 1024 cycles after its reset.
     - Murphi models of the protocol (five counterexamples, each now a case in the endpoint's unit testbench), ``make model``.
   * - R8
     - minor
     - After a reset of the 102.4 MHz domain alone, RAMs still hold old history and detector state, and a restart on an odd frame splits ring words across time words, shifting every timestamp by 128 samples.
     - Output held for 16 frames while a sweep clears the state, and ring words paired from even frames only.
     - Power unit testbench with a reset in mid-frame and a register read in the first cycle after it (pass), and the top-level case ``tb_ci_reset_dsp``: a ``clk_dsp`` reset alone at 15.2 ms, a read on the first cycle the hub treats the domain as out of reset, and every later ring word and record equal to the model restarted at the image's own sample (pass).
   * - R9
     - minor
     - 16 history banks take all 16 of the channelizer's RAMs before the coefficients and FFT delays.
     - Banks 2i and 2i+1 share one DP16KD, since one branch reads blocks of one parity only.
     - Channelizer out-of-context run: 16 DP16KD and 28 MULT18X18D (``runs/chan_ooc.md``).
   * - R10
     - minor
     - nextpnr gives I/O cells no clock insertion delay, which decides RGMII receive hold. With the SRAM clock forwarded in phase the address changes about 0.25 ns after the SRAM's edge, against an assumed 0.4 to 0.5 ns hold.
     - Insertion and I/O cell figures taken from the datasheet and marked assumed. SRAM clock forwarded inverted.
     - Interface timing budgets in ``spec/io_budget.rst``.
   * - R11
     - minor
     - About 1 G clock evaluations per simulated second. Thirteen serial CI scenarios would take 6 to 20 minutes before the builds, and the 5 s run 1.4 to 4.6 hours.
     - CI runs its scenarios in parallel from one build per image, with one system-information scenario. Simulation speed is measured on the first top level.
     - ``runs/verilator_speed.md`` (7.9 ms of simulated time per minute on one thread), and the CI cases run side by side.
   * - R12
     - minor
     - The top edge has two PLL input pairs and the ULC PLL already takes the ADC's DCO.
     - The 25 MHz oscillator enters on URC_GPLL1 in bank 1.
     - ``pnr/check_pins.py`` on every CI run (pass), and the placed PLLs in ``runs/decode_pnr.md``.
   * - R13
     - serious
     - With exactly 16 history blocks, the 128 samples of frame m+1 arrive while frame m is read for 256 cycles, and they overwrite block m-15, which frame m still reads.
     - Two slots per history bank (32 blocks in the same 8 DP16KD), so a block is written only after its last read.
     - Channelizer testbench against the model with four input spacings (pass).
   * - R14
     - serious
     - Nothing releases a cell context. Driving on until 25 of 40 cells have been replaced gives 65 cells, and the 65th finds no free context, so it is never identified. False tones whose SCH never decodes use contexts up in the same way, and the profiler keeps a departed cell's slot phase.
     - A context is released after a set number of consecutive failed SCH decodes (fewer if it never decoded) or when no FCCH has refreshed it for a set time. Its jobs are cancelled and its channel's slot phase is withdrawn.
     - Scheduler testbench case ``churn``: 8 s, 427 contexts opened and 363 released, 40 false tones per second, every cell identified within 1 s (pass).
   * - R15
     - serious
     - A BCCH block has three bursts equalized in a slot when the 122.88 MHz domain is reset alone. The fourth burst's fetch fails and the block never completes, so its slot is never freed. Two such resets can strand every slot of an engine.
     - A dropped burst counts as arrived with erased soft bits, so every block finishes at its fourth burst position, decoded or failed, and frees its slot.
     - BCCH engine testbench (``make unit-bcch``): a stale fetch, a fetch that never answers and a fetch never accepted at each of the four positions, each block decoded and its slot freed, equal to the model. Top-level case ``tb_ci_reset_mem_bcch`` (``make -C verif/tb test``, pass in 53 s): a ``clk_mem`` reset at 29.6 ms with four blocks open. The two blocks whose burst 2 met the reset are sent with position 2 stale and equal to the model's decode with that position erased, the other two equal the model's, and no engine has a slot open at 35.6 ms. Without the checker's rule for erased positions the case fails on the two records, and with the reset at 15.2 ms it fails with no erased block. A timed-out fetch is not reached at the top level.
   * - R16
     - serious
     - After ten minutes the sample index is about 3.07e10. A reset of the capture domain alone restarts it at zero while the scheduler still waits for bursts near 3.07e10, and the epoch, which counted only clock losses, does not change.
     - The epoch lives in the reset controller and advances on every capture reset. Units discard time-based state when the epoch changes.
     - Scheduler testbench case ``epoch`` (pass), the top-level outage case ``tb_ci_outage`` (pass) and ``tb_ci_reset_adc``, a capture reset alone by register in mid-traffic: the epoch advances, the scheduler clears and records go out untimed until the next pulse (pass).
   * - R17
     - serious
     - A burst received before PPS returns is reported after it and marked valid, although no pulse of its epoch precedes it. After a 60 s PPS gap, a burst 10 ms before the pulse returns is measured from a pulse 60 s old (about 3,070 samples off at an assumed 1 ppm).
     - A report's time is valid only if a latch of its own epoch lies at or before the burst and no more than 1.1 s before it.
     - Packetizer testbench cases for both, and the exact 1.1 s boundary (pass).
   * - R18
     - serious
     - With the SRAM clock forwarded inverted, read data can be captured 4.07 ns or 12.21 ns after the SRAM's launching edge. The first is too short for the SRAM's clock-to-output and setup, and at the second the next word may already be arriving, with an assumed fast round trip of 3.6 ns.
     - See the SRAM interface budget in the specification for the capture arrangement and its figures at both extremes.
     - SRAM interface timing budget in ``spec/io_budget.rst``, with a fixed input delay on the data pins.
   * - R19
     - serious
     - A cell at 9 dB C/(N+I) may have a neighbour 200 kHz away and 7.5 dB stronger. The prototype's transition band from 90 to 300 kHz passes much of the neighbour into the channel samples (an equal-power neighbour puts -3.3 dB into the +-195 kHz band), so the detector misses the cell with the neighbour as strong as the cell and the engine fails it with the neighbour 3 dB weaker. The model identified 78.6% of required cells over 20 static seeds.
     - A weighted least-squares prototype in the same 2048 taps keeps 0.29 dB over 90 kHz and -77 dB beyond 300 kHz, and holds an adjacent GMSK carrier to -14.3 dB in the channel samples (our own target is -14 dB).
     - Channelizer filter check, and the model identification statistics (731 of 740 static, 740 of 740 faded).
   * - R20
     - serious
     - Fading makes tens of false tone events per second per cell (about 640 per second with 40 faded cells). Each opens an unsynchronized context that lives for 3 failed acquisitions or 0.49 s, so the 64 contexts are full for most of a faded run and real cells find no room.
     - An unsynchronized context is released at its first failed acquisition, and the tone threshold rises from 160 to 232 for the coloured noise of the sharper filter.
     - Scheduler and power unit testbenches, and the model identification statistics (false tones per run 640 to 26 faded).
   * - R21
     - minor
     - The BCCH carrier transmits through the guard period, so the tone runs on past the FCCH and te_index falls 6.7 bits late on average. A synchronized cell's next tones then fall outside the 8-bit consistency window and it is acquired again.
     - END_LAG moves from 22 to 27 in the power unit, which brings the mean tone-end error to -0.4 bits static and +0.2 bits faded.
     - Power unit testbench and the model identification statistics.
   * - R22
     - minor
     - The sync-burst engine built to one add-compare-select per state per cycle takes 6,657 LUTs against 2,800, which is 15,000 LUTs of fill over four engines, while a job uses 0.35 ms of the 2.1 ms that the deadline bound allows.
     - One add-compare-select per cycle with metrics in RAM and sequential arithmetic, keeping the results bit-exact. Three attempts reached 4,211 LUTs, still above the estimate, which stays a listed miss.
     - Sync-burst engine testbench (200 jobs against the model, pass) and out-of-context run (109.7 MHz).
   * - R23
     - serious
     - A tone matches a context only within 8 bits, and the detector's end error spread (6.8 channel samples at 9 dB) makes 8.5% of a synchronized cell's tones miss. Each miss opens a new context whose acquisition finds the same SCH, giving 1.8 synchronized duplicates per cell per second, so the spare contexts fill in 0.35 s with 40 cells.
     - The tone window widens to 16 bits, and an acquisition that decodes the BSIC and timing (within 4 bits) of a synchronized context on the same channel releases its own context.
     - Scheduler testbench case ``duplicates`` (40 cells with measured faded tone jitter, 5 new cells at 5 s), and the identification statistics (cells acquired more than once, 375 of 800 faded before, none after).
   * - R24
     - minor
     - The 8-bit epoch aliases. Sixteen packets of eight capture-reset writes move it by 128, after which the scheduler treats every input as older. 256 ADC losses with no PPS between them bring it back to a value the packetizer still holds a latch for.
     - Units clear their state on any change of the epoch, never on an order comparison, and the packetizer clears its latches on a change.
     - Scheduler testbench case ``epoch`` with steps of +128 and +200 (pass). MAC testbench case ``test_report_epochs`` (``make -C verif/unit/mac test``): two latches in one epoch, then a jump of the ``epoch`` level by +1, +128 and +200 and 256 single steps back to the same value, each followed by records that must be invalid until the new epoch's first pulse and timed from it after. Before the fix it failed the three checks of the 256-step change, because ``mac_report`` never looked at the ``epoch`` level and kept both latches. ``mac_report`` now drops every latch of another epoch when the level changes, and the case passes (438 checks). A copy that keeps the older latch fails two. Scheduler testbench case ``epoch_wrap`` (``make -C verif/unit/sched test``): with eight synchronized contexts and a job at an engine, the epoch takes 256 single steps from 3 back to 3, each brought by the first ring positions of its epoch. The first step must leave no context in use and none counted as released, the new committed position and the engine marked orphan, and the steps must give 256 type-6 records. Then the old job's result must be an orphan and an old tone with the returned value must open a new context (pass). Copies that compare epochs by order or keep the contexts over a change fail it (``make planted``). Case ``epoch_alias`` (``make full``) takes the same steps with no input between them and fails, because the scheduler sees the epoch only on its inputs: the eight contexts stay, no type-6 record is written and the old tone refreshes an old context.
   * - R25
     - minor
     - The MAC answers only the last requester. Host B's request 150 cycles after host A's changes the destination, so A's response is lost and A retries after 20 ms. An ARP request during execution does the same.
     - The MAC keeps a 16-entry table from recent requesters' IP addresses to their MAC addresses and answers each response to its own requester.
     - MAC testbench with two hosts 100 cycles apart and an ARP request during execution (failed three checks before the fix, passes now).
   * - R26
     - minor
     - The boot number's varying part is captured on the 1 ms PHY poll grid, so a link-up spread of 1 ms gives one or two values and repeats across power cycles about half the time.
     - The free-running count is captured at the end of the first received frame with a good FCS.
     - Shell testbench ``boot``: ten power-ups give ten distinct values, where the old capture gave one value nine times (pass).
   * - R27
     - minor
     - The power unit's 256-cycle restart sweep ends before the triggering frame's last write-backs. Channel 247 reads at cycle 239 and writes back at cycle 258, after its address was cleared at cycle 247, so its old state returns.
     - No write-back from any sample of the triggering frame.
     - Top-level case ``tb_ci_reset_dsp``: a restart with every channel's state preloaded by traffic, with every later ring word equal to the model's (pass). Power unit testbench case ``restarts`` (``make -C verif/unit/dsp restarts``, seeds 1 to 3): two restarts 1, 2, 3, 40, 255, 256, 257 and 300 cycles apart, both from the input or one from the input and one from ``rst`` in either order, and also 19, 20, 254 and 275 cycles apart from the input, each between traffic that loads every channel's state and traffic whose every output is compared with the model (84 pairs, pass). Every channel is loaded inside its gain code's hysteresis band, so a returned state changes each later ring word. Run on seed 1 against a copy of the RTL in which the triggering frame writes back, the case fails 13 of its 28 pairs. A state returned in the detector RAM alone does not show within the case's 26 frames, and a copy whose detector sweep skips channel 255 passes it.
   * - R28
     - minor
     - The SRAM read eye has 1.24 ns of total slack, and with 0.7 ns traces and a 3.1 ns clock-to-output the fixed 96-tap input delay gives -0.39 ns of setup. The delay sits in the frozen shell.
     - A DELAYF on each data pin with its tap count in unit 3 word 9, default 58 taps for +0.80 and +0.82 ns of setup and hold.
     - Shell testbenches ``sram_slow`` and ``sram_fast`` (5,418 wrong words at the old 96 taps on the slow corner, none now).
   * - R29
     - minor
     - The RGMII receive fallback (PHY delay on and an equal data delay) cancels itself, leaving -0.1 ns of hold, -0.6 ns with the delay spread.
     - PHY receive delay off and a fixed 16-tap input delay on the data, giving +0.2 and +0.2 ns.
     - Shell testbench ``rgmii`` at the latest assumed clock insertion delay, and the receive budget in ``spec/io_budget.rst``.
   * - R30
     - minor
     - Tracking covers 3 bits over retries up to 2.59 s. With the ADC clock 10 ppm off, the first retry is 3.19 bits off and every retry fails, so a synchronized cell is released.
     - The specification states a tolerance of +-50 ppm (a packaged crystal oscillator over temperature and ten years of ageing), and a synchronized context tracks every SCH (10 or 11 frames, at most 0.69 bits at 50 ppm), with each block timed from the SCH just before it.
     - Identification and system-information statistics at +50 and -50 ppm, 10 seeds static and 10 faded each (``runs/identification.md``, ``runs/system_information.md``): 370 of 370 identified within 1 s at each end, and 7,437 of 7,437 static tracking decodes at +50 ppm where the old rule decoded none. The scheduler testbench compares the RTL's tracking with the model. A run of four failed decodes in a row is R45.
   * - R31
     - minor
     - Releasing one of two synchronized cells on a channel withdraws the whole channel's slot phase, and the other cell's grid is lost for up to 941.5 ms.
     - Withdraw only when no synchronized context remains on the channel.
     - Model test ``shared_channel_release`` (``make -C model test``) and scheduler testbench case ``shared`` (``make -C verif/unit/sched test``), both passing. Each fails with the old withdrawal put back, the testbench case through ``make -C verif/unit/sched planted-withdraw``.
   * - R32
     - minor
     - The link budget assumes 8,000 records/s, but the default channel-power records alone are 25,000/s, so the total is 97.9%, not 97.7%. It still fits.
     - The budget is corrected and the sweep divider stated.
     - Corrected budget in ``spec/packets.rst``: 98.21% at a sweep divider of 1, so the divider must be 2 or more at full snapshot rate. Superseded by R48, whose recount gives 97.84% at divider 1.
   * - R33
     - minor
     - The interface document counted 113 balls, taking each LVDS pair as one. The count is 126 balls of 259 for 113 signals.
     - Corrected in the interface document.
     - Pin check.
   * - R34
     - minor
     - Units 0 and 3 use byte offsets where every other unit uses word addresses, so a host reading unit 0 status at 0x0001 reads zero.
     - Word addresses in every unit.
     - Shell testbench ``registers`` reads every word of the unit 0 and 3 tables (27 errors before the fix).
   * - R35
     - minor
     - The scheduler's window table gives +166.7 and +154.7 bits where its own L values are 169.4 and 157.4 bits.
     - Both ends given in bits from the same F and L.
     - Corrected in the scheduler section, and the fetch window check against the engine model (pass).
   * - R36
     - serious
     - A cell at 9.5 to 11.1 dB with a neighbour 5.4 to 7.0 dB stronger on the channel above has every tone detected, but the neighbour pulls the tone's frequency estimate by about 2.5 kHz (channel 194 of static seed 1 reads +2,336 to +2,834 Hz against -194 Hz), so every acquisition fails. Nine of 740 static cells are missed within 1 s.
     - An acquisition that fails while its tone reads outside -1024 to +1023 Hz is sent once more for the same burst at 0 Hz. A cell more than about 1 kHz off with such a neighbour would still be missed, and the detector's estimate itself is unchanged.
     - Scheduler testbench case ``pulled`` (all 10 pulled cells missed without the retry), and the static identification statistics (731 to 740 of 740).
   * - R37
     - serious
     - After a reset of the memory domain alone, the SRAM controller publishes an empty range (epoch 0, position 0). The scheduler took it as a real position, so every context looked 2^16 stamp units old and was released with its jobs, and six pending SCH jobs never reached an engine.
     - Position updates with an empty range are ignored, except that they set the epoch while none is known.
     - Scheduler testbench case ``ring_reset``, and the top-level case ``tb_ci_reset_mem`` (fails with the rule removed, passes with it).
   * - R38
     - serious
     - The scheduler reads a block every multiframe only until SI types 1 to 4 are seen, then one in three. A cell that sends other types on TC 4 or 5 (SI13, SI2quater) has them first read up to 23 multiframes (5.41 s) after its first block in 3 of the 8 starting phases, although every block decodes.
     - Read every multiframe until all eight TC values have been read with the fire code holding, then one in three (at most 8 multiframes, 1.88 s, without failures).
     - Model test ``block_progress`` (a failed block on TC 4 keeps the cell at every multiframe until TC 4 comes round again) and scheduler testbench case ``block_rereads`` (eight cells, 20 of 92 blocks failing their fire code), both passing. Each fails with the old rule put back, the testbench case through ``make -C verif/unit/sched planted-rate``. The system-information statistics have not been run again.
   * - R39
     - serious
     - The flash map put the golden image at 0x000000 and the jump page naming 0x000000. An ECP5 loads address 0 first and follows the jump page only when that load fails, so a failed update either loops on the broken primary or never reaches the golden image.
     - Primary at 0x000000 to 0x3FFFFF, the only region the shell programs or erases; golden image at 0x400000; jump page at 0xFFFF00 naming 0x400000.
     - Flash image check (``make flash``, seven bad images caught), the shell's ``tb_flash`` (13 errors with the old range test) and the host's update tests (``make host-test``) on the new map, all passing. The fallback itself cannot be simulated.
   * - R40
     - serious
     - At the specification's +-50 ppm ADC clock, a cell on an outer channel (beyond 20 MHz from the centre, 55 of 256 channels) appears more than 1 kHz off. With a stronger neighbour above, its tone reads about 1.25 kHz high, and both the first acquisition and the R36 retry at 0 Hz miss it on every FCCH.
     - Retry at the channel's expected offset, ``-f_k e``, with ``e`` measured from the PPS latches or set by the host, and at 0 Hz and both tolerance ends without PPS.
     - Open: identification statistics at +-50 ppm with the R36 pair on channels 125 and 130.
   * - R41
     - minor
     - A slot of a timed channel that ends within one channel sample after a free-grid frame boundary is written twice in one window and missing from the next (R_k = 5,377,000: window 56 has no slot-0 code, window 58 two), for 0.43% of phases.
     - Assign a closed bin to the window that holds its nominal end instant, found from the closing sample's instant less its phase into the new bin.
     - Open: profiler model test with R_k = 5,377,000 and its seven slot-shifted copies over 100 windows.
   * - R42
     - minor
     - A type-5 record cut by a ``clk_dsp`` reset leaves the record merger waiting 4.6 to 9.3 ms for the next type-5 record, while 730 to 1,470 scheduler record words arrive against a 512-word FIFO.
     - Each of the merger's streams has a cut input, high while its source is in reset (``rst_eng``, ``rst_dsp`` synchronized to ``clk_sys``), that closes a record of that stream left open. The packetizer drops the cut record.
     - ``tb_record_merge`` (in ``make unit-common``): the other stream keeps flowing while the cut stream is silent, 255 records in 2000 cycles, none with the cut ignored.
   * - R43
     - minor
     - Continuous snapshot capture of 125 channels with a window length of 1 sends one 567-byte packet every 5 us, 131.4 Mbyte/s (105% of the link), because each window starts its own packets and each packet costs 90 byte times of framing.
     - Check the link share at admission of a continuous window and refuse a window whose packets do not fit beside the reports, or let continuous packets run across window boundaries.
     - Open: snapshot model test with a link model, n = 125 and lengths 1, 3 and 2000.
   * - R44
     - minor
     - Unit 14's profiler registers live in ``clk_dsp`` behind a handshake inside the unit, which the shell's bridge does not guard: a write during ``rst_dsp`` succeeds without effect, a one-sided reset replays the last access (re-arming the level trigger), and a ``rst_mem`` can produce a phantom level trigger.
     - Route profiler addresses to the ``clk_dsp`` bridge so that they fail at once while ``rst_dsp`` is requested, and make both crossings inside the unit return to zero or reset both ends from either domain's reset.
     - Open: bridge sweep around ``rst_dsp`` on a profiler write and read through unit 14, and single-domain resets after an odd number of accesses.
   * - R45
     - minor
     - At 50 ppm the fifth SCH attempt after a synchronized cell's last success is 3.19 bits off, beyond the 3-bit tracking range, so a cell whose SCH fails four times in a row (a 0.19 s fade) is released after 0.37 s.
     - A timing rate per context (R30), or the acquisition window after two consecutive failures.
     - Open: scheduler case at 50 ppm with a cell switched off for 0.2 s.
   * - R46
     - minor
     - At 50 ppm a cell's slot edges move 20 channel samples per second against the profiler's grid. A scheduler phase is refreshed every 10 or 11 frames and reaches one sample off before each update, and a host phase never catches up.
     - A frame-period correction from the measured ADC clock error or set by the host, added to ``R_k`` at each window copy.
     - Open: the R3 case of the profiler model test at 50 ppm with a scheduler phase and a host phase.
   * - R47
     - minor
     - With the MAC transmitter's state reset a cycle late, ``gm_tx_en`` could stay high in the first cycle of a ``clk_sys`` reset, which the packet section rules out.
     - The transmitter's ten output registers take ``rst_sys`` itself.
     - MAC unit test ``transmit cut by clk_sys reset`` (``make -C verif/unit/mac test``, pass): a register response cut by a 16- or 64-cycle reset at eight wire bytes, from the first preamble byte to the last FCS byte, keeps ``gm_tx_en`` and ``gm_tx_er`` low from the first reset edge and sends exactly the bytes before the reset, and the next response is whole with preamble, SFD and a good FCS (a planted late reset on the output registers fails at all eight cuts). The case does not cover resets shorter than the shell's 16-cycle minimum.
   * - R48
     - minor
     - Budget figures that do not hold: tracking load 0.30 s/s, not 0.21; cell, C/I and status records 0.038 Mbyte/s on the link, not 0.01; the packet and profiler sections disagree on whether sweep divider 1 is allowed at full snapshot rate.
     - Correct the figures and keep one link table.
     - Corrected in the Deadlines section of ``spec/scheduler.rst`` (0.30 s/s, 7.4% of the four engines) and in the Link budget sections of ``spec/packets.rst`` and ``spec/profiler.rst``. The packet section holds the one link table, 97.84% at a sweep divider of 1 in place of the 98.21% of R32, so every divider is allowed at full snapshot rate, and the profiler section refers to it. No test checks the figures.
   * - R49
     - serious
     - Three ``reset_copy`` instances on one clock and reset synthesize to one flip-flop, because the keep sat on the register and not on its process, so yosys merged them. In run 12's Decode netlist 13 of 17 copies were merged and one register drove every engine and the scheduler again.
     - Keep on the process as well. ``syn/check_reset_copies.py`` runs after each image's synthesis and fails when a copy has no flip-flop of its own.
     - ``make syn`` (in CI): 17 of 17 copies kept in Decode. The check fails on run 12's netlist with 13 merged copies.
   * - R50
     - minor
     - The reset section put every ``clk_adc`` register on ``rst_adc``, which would hold the clock monitor's heartbeat after an ADC clock loss, so the monitor would never count edges and the ADC-derived domains would never be released.
     - The heartbeat already toggles through every reset. The section now names it as the one exception.
     - ``tb_ci_outage`` on both images (ADC clock stopped and restarted, release 1 ms after lock).
   * - R51
     - minor
     - ``gm_tx_en`` comes from registers with a synchronous reset, so it stays high until the first ``clk_sys`` edge of a reset, and longer if the system PLL loses lock, against the packet section's "low while ``rst_sys`` is high".
     - The packet section states the pins are low from the first edge of the reset. The input ports' readies are gated by ``rst_sys`` itself and are low at once.
     - MAC unit tests ``no ready during clk_sys reset`` for the readies and ``transmit cut by clk_sys reset`` for the pins' first edge (pass).
   * - R52
     - minor
     - A request taken by a unit's register slice in the cycle before its domain's reset request still reaches the unit, whose copy is a cycle late, so a register write lands while the hub reports the access failed.
     - Stated in the shell section: such an access may have taken effect and is reported failed, and the host reads back when it matters.
     - Shell testbench ``bridge_reset`` (``make -C verif/unit/shell bridge_reset``), 64 writes against a reset request of each of ``clk_dsp``, ``clk_eng`` and ``clk_mem``. A write put to the unit's register slice in the cycle before the request (5, 6 and 4 trials) lands and is reported failed, and one put to it in the cycle of the request (4, 7, 4) or the cycle after (4, 7, 5) has no effect and is reported failed. No write is reported done without its effect or replayed after the release, and every read-back agrees with the report (pass). A hub that reports an abandoned access as done fails the case with 72 such writes.
   * - R53
     - minor
     - The job, fetch and result slices around each engine and the register slices still take the shell's ``rst_eng``, and a slice's ready is combinational from it, so ``rst_eng`` still fans out across the engines' boxes in one cycle.
     - Read the routed delay of ``rst_eng`` on every seed; if it fails, give each engine's slices the engine's copy and state the extra cycle at the shell's fetch ports.
     - Run 13 (six seeds): ``rst_eng`` is on no clock's worst path. Its routed delay is not yet read on the paths below the worst, so the row stays open.
   * - R54
     - minor
     - If the two halves of a register bridge hand over by toggles on their own resets, a reset of one side after an odd number of accesses leaves the toggles unequal, and the far half would replay the last access after the release.
     - The handshake toggles of both crossings are never reset, and the far half acknowledges requests without acting on them while its domain is in reset.
     - Shell testbench ``bridge_reset`` (``make -C verif/unit/shell bridge_reset``), each of ``clk_dsp``, ``clk_eng`` and ``clk_mem`` reset alone after 3 and after 8 accesses over its bridge, and ``clk_sys`` alone after 13 and after 18 on each. The far registers see exactly the writes reported done, and the first write after each reset, issued in the first cycle after it ends, completes (pass). With the far toggle reset to zero, the last write is replayed after every odd count and not after the even ones.
   * - R55
     - minor
     - A ``rst_sys`` pulse of one or two cycles in mid-frame lets the MAC transmitter send the cut register response again after the release, and a one-cycle pulse leaks a byte first. Resets of 3 to 6 cycles and the shell's 16-cycle minimum are clean.
     - None yet. The shell's reset controller never asserts ``rst_sys`` for fewer than 16 cycles, so the image cannot produce it, but the packet section states no minimum.
     - Open: a MAC testbench case with reset lengths of 1 and 2 cycles, which today fails.
   * - R56
     - minor
     - Flip-flops whose synchronous reset yosys builds from logic (a saturation test, an event decode) share a control set with nothing near their driver, and both placers have put them 40 to 100 tiles away, 4 to 8 ns on one net. They were the worst paths on most seeds of Decode runs 15 to 18.
     - Write such registers so that no constant is selected (limits built from the sign bit, events as products of their flags), as done for the channelizer's twiddles and tag entry, the power unit's samples and the MAC parser's events.
     - Open. Decode run 19 has none of these registers on a worst path, but run 20 has two (the power unit's sample clamp, 5.45 ns on one net, and a twiddle's output), whose resets synthesis still builds from the clamp's carry chain. Run 20's netlist has 5,121 flip-flops with a logic-derived synchronous reset in 736 control sets, 299 of them alone (``runs/decode_pnr.md``, runs 19 and 20).
   * - R57
     - serious
     - The crossing check bounded only the worst path of each clock pair, at two periods of the faster clock for most pairs. A capture FIFO write pointer bit routed in 11 ns and its neighbour in 2 ns passes it, yet clk_sys can then sample the second increment without the first, a pointer that was never written.
     - Every bit of each of the 20 Gray pointers (``pnr/gray_pointers.csv``) is bounded on its own routed arc by one period of the clock that advances it, and must drive the other clock's first synchronizer with no logic between (the Clocks section of the specification). The pair rule stays for handshakes and synchronizers.
     - ``make crossings-selftest`` (CI): at 1,400 MHz a two-clock FIFO's write pointer fails the pointer rule and passes the pair rule. Every routed seed passes it, with every pointer bit under 30% of one period of its own clock: Decode runs 19 and 20 (four seeds each) and the three seeds of Interference run 8, routed with the shell unlocked (``runs/decode_pnr.md``, ``runs/interference_pnr.md``). No Interference seed has routed with the shell locked (run 9).
