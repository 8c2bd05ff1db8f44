Design review
=============

The plan was read by reviewers who had no part in it and who had only the requirements and the plan. They worked concrete cases through it (rates, buffer depths, clock crossings, resources and pins) and recomputed its budgets. The figures that held are 400 ksps per channel and 102.4 Msps in all, 5 write cycles in 12 on the SRAM, 86.0 and 34.8 Mwords/s, the 20.48 ms ring, 1530 byte times per capture packet and 26.1 Mwords/s on the link, the resource totals, and the ADC PLL (614.4 MHz VCO divided by 12, 6, 8 and 5). The table lists every fault that was shown with a failing case, the fix taken into the specification, and the test or run that covers it. A test marked open does not exist yet.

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
     - Open: top-level test with 40 cells and busy engines, every block decoded and no slot leaked (BCCH engines not built).
   * - R2
     - serious
     - A burst 5 ms before PPS k+1 is reported 9.4 ms after it. Measured from the latest latch its time is -5 ms instead of 995 ms. After a 50 ms ADC outage, reports still use the old latch and are marked valid.
     - Reports carry the absolute sample index and epoch. The packetizer keeps two latches and uses the latest pulse at or before the burst in the same epoch.
     - Packetizer unit test of a straddling burst and a missing pulse. Top-level outage scenario open.
   * - R3
     - serious
     - The profiler on a whole-sample free grid reads a cell 0.21 ms off the grid 1.9 dB low in TS0 and leaks TS0 into TS7, and the grid drifts one slot in 0.58 s.
     - Fractional slot phase per channel from the scheduler or the host, quarter-slot bins for channels without timing, 8-bit log codes.
     - Open: Interference test with an offset cell and an idle slot over 2 s (profiler not built).
   * - R4
     - serious
     - A domain leaves reset in the last cycles of a register access. The far side performs a snapshot trigger while the near side times out, the host repeats it and the trigger fires twice. A late acknowledge can also complete the next access.
     - Accesses to a domain in reset or without a clock fail at once. A domain leaves reset only with its bridge idle. Accesses are tagged and a late acknowledge is dropped.
     - Shell unit test of an access in every cycle around a reset release and with the ADC clock stopped.
   * - R5
     - serious
     - The 122.88 MHz domain is reset while an engine has 60 of 116 fetch words, and the engine waits for ever. A short 76.8 MHz reset lets a burst's tail land in an emptied FIFO and shifts every later fetch.
     - Fetches carry a tag and a 100 us timeout. Every multi-word unit crossing a FIFO is marked at its first and last word, and a partial unit is dropped.
     - Shell unit test of each domain's reset in mid-fetch. Top-level scenario open.
   * - R6
     - serious
     - A 10 us reset of the 122.88 MHz domain drops two ring words whose addresses still hold data 20.48 ms old, which then pass as valid. The published position also jumps, which a gray-coded counter cannot carry.
     - Committed and valid-from positions published by handshake, stale flag outside them, write address from the carried time word.
     - Shell unit test of a memory-domain reset during a fetch and a snapshot read.
   * - R7
     - serious
     - The host program restarts at sequence 1 while the endpoint expects 48,213, so every request is dropped. After an endpoint reset a repeated side-effect write runs twice.
     - A stale error naming the expected sequence, a boot number in every response, and requests naming an old boot number refused. The models showed that host-chosen sessions still let a write run twice after a host restart, so the endpoint assigns the session against a fresh nonce for every open, and stays off the bus for 1024 cycles after its reset.
     - Murphi models of the protocol (five counterexamples, each now a case in the endpoint's unit testbench), ``make model``.
   * - R8
     - minor
     - After a reset of the 102.4 MHz domain alone, RAMs still hold old history and detector state, and a restart on an odd frame splits ring words across time words, shifting every timestamp by 128 samples.
     - Output held for 16 frames while a sweep clears the state, and ring words paired from even frames only.
     - Power unit test of a reset in mid-traffic.
   * - R9
     - minor
     - 16 history banks take all 16 of the channelizer's RAMs before the coefficients and FFT delays.
     - Banks 2i and 2i+1 share one DP16KD, since one branch reads blocks of one parity only.
     - Channelizer synthesis resource report.
   * - R10
     - minor
     - nextpnr gives I/O cells no clock insertion delay, which decides RGMII receive hold. With the SRAM clock forwarded in phase the address changes about 0.25 ns after the SRAM's edge, against an assumed 0.4 to 0.5 ns hold.
     - Insertion and I/O cell figures taken from the datasheet and marked assumed. SRAM clock forwarded inverted.
     - Interface timing budgets for the ADC, SRAM and RGMII.
   * - R11
     - minor
     - About 1 G clock evaluations per simulated second. Thirteen serial CI scenarios would take 6 to 20 minutes before the builds, and the 5 s run 1.4 to 4.6 hours.
     - CI runs its scenarios in parallel from one build per image, with one system-information scenario. Simulation speed is measured on the first top level.
     - Verilator speed measurement in runs/.
   * - R12
     - minor
     - The top edge has two PLL input pairs and the ULC PLL already takes the ADC's DCO.
     - The 25 MHz oscillator enters on URC_GPLL1 in bank 1.
     - Pin check against the package database.
   * - R13
     - serious
     - With exactly 16 history blocks, the 128 samples of frame m+1 arrive while frame m is read for 256 cycles, and they overwrite block m-15, which frame m still reads.
     - Two slots per history bank (32 blocks in the same 8 DP16KD), so a block is written only after its last read.
     - Channelizer unit test against the model with irregular input spacing.
   * - R14
     - serious
     - Nothing releases a cell context. Driving on until 25 of 40 cells have been replaced gives 65 cells, and the 65th finds no free context, so it is never identified. False tones whose SCH never decodes use contexts up in the same way, and the profiler keeps a departed cell's slot phase.
     - A context is released after a set number of consecutive failed SCH decodes (fewer if it never decoded) or when no FCCH has refreshed it for a set time. Its jobs are cancelled and its channel's slot phase is withdrawn.
     - Scheduler unit test with more than 64 cells over time and with false tones.
   * - R15
     - serious
     - A BCCH block has three bursts equalized in a slot when the 122.88 MHz domain is reset alone. The fourth burst's fetch fails and the block never completes, so its slot is never freed. Two such resets can strand every slot of an engine.
     - A dropped burst counts as arrived with erased soft bits, so every block finishes at its fourth burst position, decoded or failed, and frees its slot.
     - Open: BCCH engine test with a failed fetch in each burst position (BCCH engines not built).
   * - R16
     - serious
     - After ten minutes the sample index is about 3.07e10. A reset of the capture domain alone restarts it at zero while the scheduler still waits for bursts near 3.07e10, and the epoch, which counted only clock losses, does not change.
     - The epoch lives in the reset controller and advances on every capture reset. Units discard time-based state when the epoch changes.
     - Scheduler unit test of an epoch change. Top-level capture reset scenario open.
   * - R17
     - serious
     - A burst received before PPS returns is reported after it and marked valid, although no pulse of its epoch precedes it. After a 60 s PPS gap, a burst 10 ms before the pulse returns is measured from a pulse 60 s old (about 3,070 samples off at an assumed 1 ppm).
     - A report's time is valid only if a latch of its own epoch lies at or before the burst and no more than 1.1 s before it.
     - Packetizer unit test of both cases.
   * - R18
     - serious
     - With the SRAM clock forwarded inverted, read data can be captured 4.07 ns or 12.21 ns after the SRAM's launching edge. The first is too short for the SRAM's clock-to-output and setup, and at the second the next word may already be arriving, with an assumed fast round trip of 3.6 ns.
     - See the SRAM interface budget in the specification for the capture arrangement and its figures at both extremes.
     - SRAM interface timing budget.
