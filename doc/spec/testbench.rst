Top-level testbench
===================

The top-level testbench runs either image in Verilator, pin for pin, from a scenario of the bit-exact model's generator. A C++ harness (``verif/tb``) drives the board's clock pins, plays the ADC, the SRAM, the Ethernet PHY and the GPS receiver, and talks to the image as the host would. Every ring word the image writes and every report record it sends is checked against the model chain, which the harness runs in the same process on the same ADC samples, and every cell identification is checked against the scenario's truth. A case fails on any wrong word or field, on a record that the model did not make, on a model record that never arrived, on a protocol violation at any pin, on a crash and on reaching its wall-clock limit.

Harness
-------

The harness owns time. It keeps its own picosecond event queue, and the board clocks and the pins they pace run from timers beside it. Every board clock is a phase that runs from its nominal period and a frequency offset over time, computed in double precision, so an edge falls on the nearest picosecond of the queue and no error builds up whatever the period.

The image is built in one of two ways:

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Build
     - Clocking
   * - edge-clocked (``image``, the default)
     - Verilator without ``--timing``. The EHXPLLL, DELAYF and DELAYG of ``verif/tb/sim`` (selected by ``TB_EDGE_CLOCKS``) have no delays. The harness places every PLL output edge itself and evaluates the image only at instants when some clock moves, because every other input is sampled at a clock edge.
   * - timing (``image_timing``)
     - Verilator with ``--timing`` and the behavioural cells of ``verif/sim``, which measure the DCO and make their outputs with delays. The harness merges Verilator's timed events into its queue. This build is the reference of the netlist smoke test.

In the edge-clocked build each PLL output toggles at a fixed fraction of its input's phase: ``(phase + 8 * DIV * m) / (16 * V)`` input cycles after the lock edge, where ``V`` is the VCO periods per input period (12 for the ADC PLL, 25 for the system PLL) and ``phase`` the output's static phase in sixteenths of a VCO period from ``CPHASE`` and ``FPHASE``, with the behavioural model's rule. The outputs therefore follow the DCO through any drift at their exact ratios. LOCK rises at the 17th rising edge of a steady input, and falls with every output held low two periods after the input stops or at once when a period moves by more than 1%. The harness finds each PLL by its harness variables and tells the two apart by raising one board clock at a time. The DELAYF and DELAYG cells pass their input straight through, and the SRAM and PHY models add the delay of their tap count (the DELAYF count as the image moves it) to the data they drive.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Part
     - Behaviour
   * - Clocks
     - ``adc_dco`` (51.2 MHz), ``osc_25mhz`` (25 MHz) and ``rgmii_rxc`` (125 MHz). A case sets each frequency (``adc_mhz``, ``osc_mhz``, ``rx_mhz``) and its offset, either constant (``adc_ppm``) or as points in time (``adc_ppm_at 12 20``, milliseconds and ppm), between which the offset moves linearly. Two points at one time make a step. The DCO can be stopped over an interval, and comes back at its first rising edge after the stop. In the timing build the DCO runs at 19,532 ps, 12.8 ppm slow, and cannot drift, because the behavioural PLL measures its input in whole picoseconds and walks off a period it cannot represent.
   * - ADC
     - Takes 12-bit I and Q from ``akebia::Generator`` as it goes. Sample ``n`` puts I on the pins around rising DCO edge ``n`` and Q around the falling edge after it. The data are valid from ``adc_setup`` before to ``adc_hold`` after each edge (3.0 ns and 3.0 ns unless the case says otherwise) and carry random bits between the windows, so a capture outside its budget reads garbage. While the DCO is stopped the generator keeps running, so air time and sample numbers stay consistent.
   * - SRAM
     - 1M x 36 pipelined single-cycle-deselect burst SRAM, clocked by ``sram_clk``. An access is registered on a rising edge when ``sram_ce_n`` and ``sram_adsc_n`` are low, as a write if ``sram_we_n`` is low. Read data leave the output register on the following edge. Figures: tCO 3.1 ns, tDOH 1.5 ns, tCLZ 1.3 ns, tCHZ 3.0 ns, tOELZ 0, tOEHZ 3.0 ns, setup 1.4 ns, hold 0.4 ns, 0.7 ns of board trace each way. Data lines carry random bits whenever nobody drives them and between tDOH and tCO.
   * - PHY
     - RGMII receive with data changing 2 ns after each RXC edge (centred), preamble, SFD, FCS and a gap of at least 12 byte times. Transmit is sampled at each TXC edge with 1 ns setup and hold, because the shell sends TXC 90 degrees after the data and the PHY adds no delay of its own. The PHY holds its link down while ``phy_reset_n`` is low and reports link up on MDIO (clause 22, register 1 bit 2) 20 us after its release. It answers MDIO reads at any PHY address and drives each read bit 10 ns after the MDC rising edge (``mdio_delay_ns``, which clause 22 allows from 0 to 300 ns).
   * - GPS
     - Rising edges at the times the case lists, 100 us wide. Simulated runs are short, so a case places every pulse itself.
   * - Host
     - ARP request, then an open and requests on its session as the register protocol asks of a host, with a 200 us retransmission timeout. Frames are built with ``model/src/packets.h``. It checks every frame it receives (FCS, addresses, ports, packet formats) and passes report packets to the checker.

The figures of the SRAM, ADC and PHY are assumed values of parts of this class. They will follow the interface budgets once those fix them, and only the ADC setup and hold are settings of a case.

The edge-clocked image also makes a few internal nets readable by name (``verif/tb/tb_signals.vlt``): the domain resets and reset requests, the register hub's state and its view of each domain, ``gm_rx_dv``, the capture's first FIFO write, the sample reader's output and the packetizer's ready signals. The reset cases use them to time an access to one clock cycle and to check that it landed there.

The harness also builds with a stand-in of the shell (``verif/tb/standin/shell_standin.v``), which has behavioural clocks, a plain capture and simple register bridges around the shell's own SRAM subsystem and register endpoint. It has no clock-loss handling, no PPS monitor and no reset by register, so the outage and reset cases fail on it.

Checks
------

The model chain is ``akebia::Channelizer``, ``akebia::DspUnit``, ``akebia::Scheduler`` and ``akebia::SchEngine``, run on the ADC samples the harness sent, with the scheduler's jobs answered at once by the engine model on the model's own ring. The scheduler model takes the image's ``BLOCK_ENGINES`` (``block_engines``, 4 by default as ``decode_top`` leaves it), so it tracks every SCH in block mode as the image does. With ``bcch_engines N`` (4 by default, as ``decode_top`` has four BCCH engines) the first ``N`` block ports each get an ``akebia::BcchEngine`` of their own, which keeps the block slots. A block job goes to the port that the scheduler binds its block to, and the engine's results (at the fourth burst, or on a timeout of its 65,536-cycle tick) go back to the scheduler, which makes the type-3 records. A port without a model engine is never ready, so its block jobs stay pending until their deadline.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Check
     - Rule
   * - Sample alignment
     - Index 0 of each epoch is found from the first complete time word that the image writes. Exactly one ADC sample start makes every channel of frame ``2T + 1`` requantize to sample 1 of its ring word with the word's own gain code. Finding none is a failure.
   * - Ring
     - Every SRAM write must equal the model's ring word for its address, all 36 bits.
   * - Report records
     - Matched by type, epoch, sample index and channel, never by order. Every word must equal the model's except words 3 and 4, flag bit 0 and the context number of a type-1 or type-3 record. The model's engines answer at once, so contexts are freed and handed out in a different order than in the image whenever a context is released while another job is at an engine. A duplicate, or a record with no model match by the end of the run, fails.
   * - Missing records
     - A model record of type 1 whose burst lies more than 3 ms before the end of its epoch, of type 2 more than 2 ms before, or of type 3 whose burst 0 lies more than 17 ms before, must have arrived, if its burst came after the host armed the reports. The 3 ms cover the SCH burst (0.58 ms), the engine (0.34 ms) and the packet close (1 ms) with 1 ms to spare, and a block adds its three later bursts (13.85 ms).
   * - Report time
     - The harness knows each pulse's first DCO edge. The latched index is learned from the first valid record and must lie within 8 samples of that edge. Every later record must name the latest pulse of its own epoch at or before its burst, within one sample of the same latency, with counts one apart per pulse. The specification does not say where the count starts, so the count of each epoch's first pulse is learned from its first valid record. A record with no such pulse within 1.1 s must be invalid with words 3 and 4 zero. A record sent after a ``clk_sys`` reset may only be timed from a pulse after that reset, because the reset clears the packetizer's latches.
   * - Truth
     - A type-1 record must name a cell on the air in its channel, with its BSIC, the frame number on the air at its burst (an SCH frame), and a burst start within 40 samples of the truth for a static cell and 240 for a faded one. The SCH engine gives 9.1 samples rms at 9 dB on a static channel and 55.9 on the two-tap channel, so these are about 4.4 standard deviations.
   * - Identification
     - Every static cell at least 9 dB above the noise, interferers and co-channel cells of its channel must be identified in every epoch that holds its whole FCCH and SCH, from 1 ms after the epoch starts to 3 ms before it ends. A faded cell may miss its one chance in a short run, so it is only held to the model.
   * - Pins
     - SRAM: bus contention, a read of a word never written, a write strobe without an access, a write with undriven data, setup and hold at the SRAM. RGMII: preamble and SFD, FCS, frames under 64 bytes, TX_ER, a gap under 12 bytes, TXC period, setup and hold. MDIO: both ends driving.
   * - Register protocol
     - Each response must carry the status the register protocol specifies, and a write with a side effect (a scheduler status request, register 0x4002) must give exactly one status record per write that ran.

Interference image
------------------

The harness is built a second time on ``interference_top`` (``image_int``, compiled with ``TB_IMAGE=1``). Its net file is ``tb_signals.vlt`` with the top module renamed, together with ``verif/tb/tb_interference.vlt``, which makes the ports of ``profiler_unit`` readable. A case names its image (``image interference``, Decode when absent), and a case run on the build of the other image fails at once with a message naming both. The ring, report time, truth and identification checks are the same in both images. The model chain differs as follows:

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Part
     - Interference chain
   * - Scheduler
     - ``akebia::Scheduler`` in image 1 with four block engines, so every synchronized context asks for one kind-3 job per 51-multiframe, on the burst of frame 2 after its SCH on T3 = 1.
   * - C/I engines
     - One ``akebia::CiEngine`` per port 4 to 7 (``bcch_engines`` sets how many). A kind-3 job goes to the lowest idle port, which is port 4 because the models answer at once, and the result goes back to the scheduler, which makes the type-4 record.
   * - Slot-power profiler
     - ``akebia::SlotProfiler``, fed with the image's own ``pw_*`` samples and ``ph_*`` updates as ``profiler_unit`` takes them, sampled before every rising edge of its ``clk_dsp``, and given back one word of room for every word taken on ``sp_*``. It is reset when ``rst_dsp`` rises.
   * - Snapshot reader
     - ``akebia::SnapshotReader``, run once per window on the model's ring (below)

The profiler model takes the image's inputs rather than the model chain's, because the model's engines answer at once, so its scheduler sends each slot phase update a few hundred microseconds before the image does (the sync-burst engine alone takes 0.34 ms), and an update that crosses a window boundary would then change a different window. The inputs are checked instead: every update that the profiler takes must be one that the model's scheduler made, with the same channel, start, epoch and withdrawal, each model update matched once. An update that lands within 100 samples of its channel's sample in a window's first frame is counted and noted, because the specification leaves free whether it takes effect in that window or the next.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Check
     - Rule
   * - C/I records
     - Type-4 records are matched like type-1 records, with the context number left out. A record is required as a type-1 record is (3 ms), except that the record of a cell whose own type-1 record was not required is not required either.
   * - Slot-power records
     - Every record on ``sp_*`` must equal the profiler model's next record word for word, with ``sp_first`` on its first word only. Every model record must also arrive in a report packet, matched by type, epoch, index and first channel, with words 3 and 4 and flag bit 0 left out, if its window started after the host armed the reports and 7 ms or more before the end of the run.
   * - Capture packets
     - The first packet of a window (flag bit 7) opens it. The first window of a trigger must start at the ``T0`` that the host read back (unit 14, registers 0x008 and 0x009), and a chained window where the last one ended, under the same trigger number. A trigger number is one more than the last or 1. The reader model is then given the window's channels, length and absolute ``T0`` and reads it at once from the model's ring, and its units are the packets that the window must have, in order. Every header field, the flags, every ring word and the padding word must equal the model's. A packet out of order is named with the place it came in.
   * - Capture stream
     - Packet counts run on by one (from zero after a ``clk_sys`` reset), no payload is above 1,464 bytes (320 ring words, so the MAC's 2 KB frame slot never overflows), no window is cut by the next, and no packet carries a stale word or ends its window early unless the case allows it (``allow_stale``, ``allow_abandon``). ``snapshot_windows`` and ``snapshot_rate`` set the whole windows and the Mwords/s, from the first packet to the last, that must arrive.
   * - Trigger
     - The decision read from ``STATUS`` must be 1 (admitted), ``C_now`` (0x00a) must be ``T0`` less the offset, and it may lie at most 2 time words after and 16 before the model ring's latest time word when the write was answered.
   * - Counters
     - When the host reads them (``host snapshot counters``), the reader's packets sent must lie between the packets received before the read and six more than those received after it (three in the capture FIFO, two in the MAC and one on the wire), the MAC must have dropped no capture packet or unit, and the scheduler's deadline misses (0x4018) must be zero.

Resets
------

Each reset case resets one domain alone by the shell's reset command (word 2) while the engines fetch SCH bursts, and checks both the traffic around it and an access at the first moment the domain can take one. The access is placed from the clock edges, which the harness knows in advance, and the internal nets then show whether it landed on the intended cycle. A miss by one cycle fails the case.

For ``clk_dsp``, ``clk_eng`` and ``clk_mem`` the access is a register read that reaches the hub in the first ``clk_sys`` cycle in which the hub counts the domain as out of reset. The host first sets the reset length (word 3) to 4,000 cycles. At 0.3 ms before the reset a read of the same register measures the latency from the start of its request frame on the wire to its decode at the hub, which is constant while RXC and ``clk_sys`` run at the same frequency. When the domain's reset request rises, the harness predicts its fall 4,001 ``clk_sys`` edges later, the domain's release on the third edge of its own clock after that and the hub's view on the second ``clk_sys`` edge after that, and holds the read's frame until that edge less the latency. The read must decode exactly on that edge, the hub's view must fall exactly there, and the read must succeed.

.. list-table::
   :header-rows: 1
   :widths: 12 44 44

   * - Domain
     - Access in the first cycle
     - Outcome required
   * - capture
     - The capture's first FIFO word after the release, which must come on the fourth ``clk_adc`` edge after ``rst_adc`` falls (three synchronizer cycles, then the word of index 0)
     - The epoch in shell word 1 advances by one and the request bit is clear. The checker starts a new epoch at the write, aligns it afresh, and requires records to be invalid until the first pulse of the new epoch and the cells that come after the reset to be found in it. The scheduler model clears its contexts on the new epoch as the image must.
   * - ``clk_dsp``
     - Read of the power unit's status (0x2001) on the hub's first open cycle
     - The read succeeds. The model stops at the last sample the image's channelizer took before the reset and restarts the channelizer and power unit at the first sample after it, so every later ring word and record must equal the model's, which holds the output for 16 frames and pairs ring words from even frames. Records made and cells found from 0.3 ms before the write to 0.2 ms after the restart are not required.
   * - ``clk_eng``
     - Read of the scheduler (0x4000) on the hub's first open cycle
     - The read succeeds. The model's scheduler is reset at the write. Model records made from 2 ms before to 0.5 ms after it are not required, and neither is a cell whose FCCH came before it.
   * - ``clk_mem``
     - Read of the SRAM controller (0x3000) on the hub's first open cycle
     - The read succeeds. Cell records of bursts from 0.7 ms before to 0.1 ms after the write are not required, and neither is a cell whose SCH ends within 0.1 ms before to 0.7 ms after it.
   * - ``clk_sys``
     - The packetizer's record port, which must be ready in the first cycle after ``rst_sys`` falls. No register access can come sooner than the endpoint's 1024 cycles off the bus.
     - The write is answered first. The record and response ports hold ready low through the reset. Frames cut by the reset are dropped without failing. The host opens a new session, whose boot number has its low 12 bits one higher and its upper bits unchanged, and records are untimed until the next pulse.
   * - ``clk_rx``
     - A register request whose RX_DV reaches the receiver in the first cycle after ``rst_rx`` falls, placed from the RXC edges (RX_CTL sampled on edge ``k`` reaches ``gm_rx_dv`` on edge ``k + 2``)
     - That request is answered. In a first reset a request already under way when the reset ends is ignored whole.

The new checks were each run once on a bad input and failed:

.. list-table::
   :header-rows: 1
   :widths: 52 48

   * - Run
     - Failure
   * - ``tb_ci_reset_dsp.txt rx_ppm=100 duration_ms=16``, so the latency measured 0.3 ms earlier no longer holds
     - The read reached the hub one cycle after the first open cycle.
   * - ``tb_ci_reset_rx.txt rx_offset_ns=10 duration_ms=15``, which moves every receive nibble one RXC cycle late
     - RX_DV rose one cycle after the last cycle of the rx reset.
   * - ``tb_ci_drift_adc.txt 'adc_ppm_at=18 20000'``, a 2% step of the DCO
     - The ADC PLL lost lock, and 126,165 failures followed from the unexpected restart.
   * - ``tb_full_forty_1s.txt duration_ms=150 bcch_engines=4`` on the image of commit b5123bb, whose ports 4 to 7 had no engines
     - The model's type-3 records were never reported (15 missing records, of which the ten printed are all of type 3).
   * - ``full_summary.py`` on the log of a CI case, and on an empty record file
     - It stops with the missing line or the empty file named.
   * - ``tb_ci_reset_mem_bcch.txt`` on the checker of commit 6c93cf7, before the erased-position rule
     - The type-3 records of channels 60 and 121 differ from the model's in words 7 and 8 (position 2 stale, power and SNR over three bursts).
   * - ``tb_ci_reset_mem_bcch.txt`` with the reset moved to 15.2 ms, before any block opens
     - Three type-3 records checked, none with an erased position, against four and two required. The reset took the first SCH of the cell on channel 20, so its block never came.
   * - ``tb_ci_reset_mem_bcch.txt`` on a copy of the checker whose second decode keeps the model's power and SNR
     - Both erased blocks differ from the second decode in word 8.
   * - ``tb_ci_int_cells.txt duration_ms=14`` on a copy of ``slot_profiler.v`` that inverts bit 0 of the last word of every record
     - Every record on ``sp_*`` differs at word 70 (record 0 first, ``b1b1afb1`` against ``b1b1afb0``), and every type-5 record differs in its report, 65 failures.
   * - ``tb_ci_int_snapshot.txt duration_ms=12`` on a copy of ``snapshot_reader.v`` that inverts bit 0 of the last word of every capture unit
     - Ring word 319 of every full packet differs from the model's ring, 42 failures.
   * - ``pps_compare.py`` on the Interference record file of ``pps`` with one timed offset raised by 2 and another type-1 record removed
     - It names the record found in the Decode image only and the offsets 2 samples apart.
   * - Each build on a case of the other image
     - The case fails at once, naming both images.
   * - ``tb_ci_int_cells.txt`` on a working tree whose C/I engine model measured the residual over the whole burst while the RTL still measured it over the training bits
     - All six type-4 records differ from the model in word 7 (the C/I), and the case passed once the checker's engines were set to the training bits.

Fetches after a ``clk_dsp`` or ``clk_mem`` reset may read ring words that were never written, across the gap that the reset leaves. The SRAM controller flags such words stale, so these cases pass a read of a never-written word (``allow_unwritten``) and count it, and the engines' results still have to equal the model's, which sees the same gap as a stale fetch.

A ``clk_mem`` reset alone also loses the ring writes and the fetches that meet it in the image, while the model's ring has no gap. A BCCH block open across the reset can therefore have a position stale or timed out in the image that the model's engine equalized. The checker keeps the jobs and fetched words of every model block, and it accepts a type-3 record that differs from the model's only as follows. Every position whose outcome differs from the model's must show 2 or 3 (stale or timed out), and its burst must start from 0.7 ms before to 0.1 ms after the reset write, the window of the cell records above. The block is then decoded again in a fresh model engine with exactly those positions failed as the record shows, and the record must equal that decode in every compared word, so the status, the other outcomes, the corrected bits, the means over the equalized bursts and the octets are all checked. The record of such a block is still required, and any other difference fails. For example, in ``reset_mem_bcch`` the blocks on channels 60 and 121 report position 2 stale and still pass the fire code, with power and SNR means over three bursts.

Cases
-----

The CI cases are the files ``tests/cases/tb_ci_*.txt``. A case names its scenario, its simulated length, its wall-clock limit, its pulses, clock settings and host programs. The shell holds the PHY in reset for 10 ms after power-up and the register endpoint until the link is up, so the host arms the reports at about 10.1 ms. The scenarios ``tests/cases/tb_cells.scn`` and ``tb_outage.scn`` therefore place every cell's first FCCH between 10.4 and 12.6 ms (and after the outage between 21.0 and 22.7 ms), so that a run of about 20 ms sees every SCH.

.. list-table::
   :header-rows: 1
   :widths: 14 32 34 10

   * - Case
     - Drives
     - Passes when
     - Finding
   * - ``cells``
     - Nine cells, a co-channel pair 9 dB apart on channel 20, an adjacent pair on channels 40 and 41 (3 dB apart), a faded cell, a drifting cell, a carrier on channel 150, 21.5 ms
     - Every check above holds. The weaker cell of the co-channel pair lies 9 dB under its neighbour, so only the stronger one must be identified.
     - R13, R8
   * - ``bcch``
     - Four cells (``tb_bcch.scn``) whose FCCH on T3 = 0 falls between 10.4 and 11.3 ms, on multiframes of TC 0, 1, 2 and 3, each with its own system information, 42 ms
     - As ``cells``, and the four type-3 records of the first blocks (SI1 to SI4), octets included, equal to those of the checker's four BCCH engine models
     - R1
   * - ``stall``
     - As ``cells``, with the host sending back-to-back requests of eight register reads until 20 ms
     - As ``cells``, and every read succeeds
     - R11
   * - ``errors``
     - A request with a bad FCS and one with RX_ER, then the same request good. Wrong version, wrong length, opcode 7 after a write, an 11-byte payload, a write in an open. A duplicate, an older sequence number, a wrong boot number and the right session from another port.
     - The good copy runs once and the bad-frame counter moves by 2. Statuses 5, none, 5, 5, 5, stored bytes, 2 naming the next sequence, 3 with our boot number, 4. One status record per write that ran.
     - R7
   * - ``replay``
     - The four counterexamples of the register protocol
     - A copy of a write on a session the host left gets status 4. Two opens in flight echo their own nonces and get two sessions, the older one then answers 4 and the newer one runs. A session never handed out answers 4.
     - R7
   * - ``drift_fast``, ``drift_slow``
     - As ``cells``, with the oscillator and ``rgmii_rxc`` at +100 and at -100 ppm
     - As ``cells``
     -
   * - ``drift_adc``
     - As ``cells``, with the DCO ramping from +50 to -50 ppm (the scheduler section's limit) until 18 ms and stepping back to +50 ppm, the oscillator stepping from -100 to +100 ppm at 12 ms and ``rgmii_rxc`` ramping from +50 to -50 ppm, pulses at 0.5 and 13.7 ms
     - As ``cells``
     - R30
   * - ``pps``
     - As ``cells``, pulses at 5.0 and 15.3 ms. The channel 20 cell's SCH starts at 15.0 ms, and power records are made every 40 us.
     - As ``cells``, and at least one record is reported after a pulse later than its burst
     - R2, R17
   * - ``outage``
     - Three cells before and three after an ADC clock stop from 18.0 to 18.2 ms, pulses at 0.5, 16.0, 19.0 and 25.0 ms, 32 ms
     - A new epoch aligns and writes its first ring word within 100 ms of the clock's return, records are invalid until the 25.0 ms pulse, the later cells are identified in the new epoch
     - R2, R6, R16, R17
   * - ``reset_adc``
     - A capture reset at 15.2 ms, pulses at 0.5 and 18.0 ms
     - As in the table of resets, and at least one record goes out untimed
     - R16
   * - ``reset_dsp``, ``reset_eng``, ``reset_mem``
     - A reset of the 102.4, 76.8 or 122.88 MHz domain at 15.2 ms, with the first-cycle read
     - As in the table of resets, with no engine stuck and no stale word in any record
     - R4, R5, R6, R8, R27
   * - ``reset_mem_bcch``
     - The four cells of ``bcch`` with a ``clk_mem`` reset at 29.6 ms, inside burst 2 of the blocks on channels 60 and 121, and the first-cycle read, 36 ms
     - As ``reset_mem``. All four type-3 records arrive, two of them by the erased-position rule above, and register 9 of every BCCH engine (``host blocks``) shows no open slot and an empty queue at 35.6 ms.
     - R15
   * - ``reset_sys``
     - A ``clk_sys`` reset at 13.2 ms, pulses at 0.5 and 16.0 ms
     - As in the table of resets, and at least one record goes out untimed
     -
   * - ``reset_rx``
     - ``clk_rx`` resets at 14.0 and 14.4 ms, each 2,000 ``clk_sys`` cycles long
     - As in the table of resets
     -

The reset cases other than ``reset_sys`` and ``reset_rx`` use ``tests/cases/tb_reset.scn``, the nine cells of ``tb_cells.scn`` and three whose first FCCH falls at 16.0 to 17.4 ms, after the reset. R27 (the power unit's restart with state preloaded) is covered in ``reset_dsp`` because every channel carries state from the traffic before the reset, and any old state that survived the restart sweep would show in the ring words against the model.

Stand-in cases (``tests/cases/tb_standin_*.txt``, ``make standin``) check the harness on ``verif/tb/standin/standin_top.v``, which stores the captured ADC samples by index in the SRAM through the shell's ``sram_io``, reads them back and echoes RGMII frames. Each ``tb_standin_bad_*`` case breaks one thing (bus turnaround, a read ahead of the writes, the ADC window, an FCS, the RGMII receive timing) and must fail.

Interference cases
~~~~~~~~~~~~~~~~~~

The Interference cases are ``tests/cases/tb_ci_int_*.txt``. Every Decode case that does not need BCCH engines runs on the Interference build as well, with ``image=interference`` on its command line, and is named ``int_`` and the Decode name (``int_tb_ci_reset_mem``). Only ``bcch`` and ``reset_mem_bcch`` stay on Decode.

.. list-table::
   :header-rows: 1
   :widths: 14 36 40

   * - Case
     - Drives
     - Passes when
   * - ``int_cells``
     - Six cells of ``tb_int_cells.scn`` whose FCCH on T3 = 0 falls between 10.4 and 11.9 ms, so that each C/I burst of frame 2 comes within the run. Channel 60 has a co-channel GMSK carrier 12 dB down, channel 90 a cell at -60 dBFS and channel 150 a faded cell. 24.5 ms.
     - Every check above holds, with at least 5 type-4 and 32 type-5 records checked
   * - ``int_snapshot``
     - The nine cells of ``tb_cells.scn`` with a continuous snapshot of channels 0 to 124, 400 time words each, triggered at 10.3 ms with ``T0`` 400 words back, so that the reader runs at its cap while the sync-burst engines fetch. 20 ms.
     - Every check above holds, with at least two whole windows, 24 Mwords/s or more and no deadline miss
   * - ``int_snapshot_refuse``
     - Every unit 14 register read at reset and written back, then refused triggers (first above last, length 0, a window ending more than 2^20 words ahead, too old, too long), an absolute ``T0``, a busy trigger that rewrites the window registers while a window waits, a window ending exactly 2^20 words ahead and aborts while idle. 13.6 ms.
     - Each decision in STATUS and its counter as the interface section gives them, ``T0`` unchanged on a refusal, the waiting window sent with its own registers and trigger numbers in sequence
   * - ``int_snapshot_abort``
     - A continuous 125-channel chain at the cap, a busy trigger against it, an abort while a window is read, abort with and without a trigger while idle and on a second chain. 12.3 ms.
     - The aborted window cut and none of its packets later than 300 us after the abort's reply, the trigger beside an abort ignored, the last window whole and equal to the model's ring
   * - ``int_level``
     - Channel 10 armed at code 0 (must not fire in 1 ms, then disarmed) and at code 254 (must fire). 12.8 ms.
     - The trigger's time word at the end of a quarter slot of the free grid with no earlier one passed over, ``C_now`` within -4 to +8 words of it, the armed bit cleared and the window equal to the model's ring
   * - ``int_profiler_reset``
     - Host slot phases of modes 0, 1 and 2, then ``rst_dsp`` and ``rst_mem`` each during a 100-channel continuous snapshot. 21 ms.
     - Records equal to the model's with the host modes, profiler registers at their reset values after ``rst_dsp`` with the pending table kept, the reader's registers and counters reset after ``rst_mem`` and the next trigger numbered 1

The PPS latency of the two images is compared on ``pps``. Every case of ``make test`` writes its records, and ``verif/tb/pps_compare.py`` pairs the type-1 records of ``tb_ci_pps`` and ``int_tb_ci_pps`` by epoch, channel, BSIC and frame number. It fails on a record found in one image only, on a difference in time validity or PPS count, on offsets more than one ADC sample apart and when fewer than four timed records are compared. It counts as the case ``pps_compare``. In the run below both images gave the same offset for all 8 timed records, a difference of 0 samples.

The table gives each case's wall time in ``make -C verif/tb BUILD=/work/main/build/inttb JOBS=8 test`` on the working tree on top of commit 3690f2b, on a machine at a load average of 20 to 26, where a case simulated 14 to 16 ms per minute (about half the speed of an idle machine). The whole target took 9 min 20 s, of which the 17 Interference runs took 1,597 s of the 3,636 s of case time, and it ended with 39 passed, 0 failed and 1 listed miss.

.. list-table::
   :header-rows: 1
   :widths: 30 12 30 12 16

   * - Interference run
     - Wall (s)
     - Decode run
     - Wall (s)
     - Result
   * - ``tb_ci_int_cells``
     - 94
     -
     -
     - passes
   * - ``tb_ci_int_snapshot``
     - 75
     -
     -
     - listed miss (below)
   * - ``int_tb_ci_cells``
     - 95
     - ``tb_ci_cells``
     - 82
     - both pass
   * - ``int_tb_ci_drift_adc``
     - 95
     - ``tb_ci_drift_adc``
     - 99
     - both pass
   * - ``int_tb_ci_drift_fast``, ``int_tb_ci_drift_slow``
     - 88, 88
     - ``tb_ci_drift_fast``, ``tb_ci_drift_slow``
     - 75, 75
     - all pass
   * - ``int_tb_ci_errors``, ``int_tb_ci_replay``
     - 56, 58
     - ``tb_ci_errors``, ``tb_ci_replay``
     - 47, 52
     - all pass
   * - ``int_tb_ci_outage``
     - 132
     - ``tb_ci_outage``
     - 151
     - both pass
   * - ``int_tb_ci_pps``
     - 96
     - ``tb_ci_pps``
     - 87
     - both pass, ``pps_compare`` passes
   * - ``int_tb_ci_reset_adc``, ``_dsp``, ``_eng``, ``_mem``
     - 111, 113, 112, 110
     - ``tb_ci_reset_adc``, ``_dsp``, ``_eng``, ``_mem``
     - 117, 124, 127, 120
     - all pass
   * - ``int_tb_ci_reset_rx``, ``_sys``
     - 91, 90
     - ``tb_ci_reset_rx``, ``_sys``
     - 110, 108
     - all pass
   * - ``int_tb_ci_stall``
     - 93
     - ``tb_ci_stall``
     - 84
     - both pass
   * -
     -
     - ``tb_ci_bcch``, ``tb_ci_reset_mem_bcch``
     - 177, 155
     - both pass
   * -
     -
     - ``tb_ci_update_*`` (five cases)
     - 46 to 56
     - all pass

``tb_ci_int_snapshot`` found a fault in the snapshot reader, which counted its packet buffers wrongly when a unit's last word left in the cycle that a later request of the next packet was accepted. The reader then sent a freed buffer again with its old header and a request of count 0, which the SRAM controller reads as 256 words. The unit case ``freed`` of ``verif/unit/prof`` now makes that coincidence on purpose.

Flash update cases
------------------

The flash model of the host tests is attached to the image's flash pins, with its clock read from the ``USRMCLKI`` net behind ``USRMCLK``, and the ``update_*`` cases run the host program's own update code (``host/src/flash_update.cpp``) through the image's register endpoint and flash engine. A host program blocks on each response, so its link runs the harness loop one step at a time until the response arrives, and these cases open their own sessions without arming the reports. Their scenario is noise alone, which leaves no cell to identify, and every ring word is still checked against the model. A case sets the flash's page program and block erase times (``flash_page_us``, ``flash_block_us``) and the cut in its ``host flash_update`` line. The cases, the boot rule they check and their results are described in ``doc/host.rst``.

Full-length runs
----------------

``make full-int`` runs ``tests/cases/tb_full_int_forty_1s.txt``, the same 40 cells for 1 s on the Interference image with a continuous snapshot of channels 0 to 124 (400 time words) from 12 ms on, which the host triggers again whenever its chain ends, and its summary adds the capture stream, the snapshot and fetch read rates, the window counts and the type-4 and type-5 records.

``make full`` runs ``tests/cases/tb_full_forty_1s.txt`` and ``tb_full_forty_5s.txt``, the 40 cells of ``gen_forty.scn`` for 1 s and 5 s, and writes a summary of each (``verif/tb/full_summary.py``) beside its log and record file in ``$(BUILD)/full``. The 5 s run leaves out the pulse after 1000.3 ms, so records from 2100.3 ms until the pulse at 2500.3 ms must go out untimed. A summary gives each cell's first identification by the image and by the model chain of the same run (burst times), the deadline misses of the image's scheduler (counter 8, read at the end) and of the model, the SRAM write and read rates from the first write, the transmit link use with the 12-byte gaps, the timed and untimed records around every pulse gap over 1.1 s, and the type-3 records with the first burst of each system information type per cell. The summary script fails when a line it needs is missing from the log, and the target fails when either run fails. The figures are kept in ``runs/full_runs.md``.

Running
-------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Target (``make -C verif/tb``)
     - Does
   * - ``test``
     - Builds both edge-clocked images side by side (half of ``JOBS`` each), runs the Interference cases, the shared cases on the Interference build and the Decode cases in one pool of ``JOBS``, then ``pps_compare``, and prints ``N passed, M failed, K listed misses``. Each case's wall time goes to ``logs/wall.txt``. ``CASE_ARGS`` passes settings to every case.
   * - ``test-decode``
     - The Decode build and its cases alone
   * - ``test-timing``
     - The same cases on the timing build. ``drift_adc`` and the reset cases, which set the DCO's frequency or time an access from the nets, fail there with a message that names the build they need.
   * - ``test-standin``
     - The same cases on the stand-in shell
   * - ``standin``
     - The harness's own cases
   * - ``fourstate``
     - Icarus run of the real image to 50 us after the last reset falls (below), about 3 minutes
   * - ``netlist-smoke``
     - The synthesized netlist in Verilator on ``cells`` against the timing build of the RTL (below), about 20 minutes when built
   * - ``speed``
     - Both builds side by side on ``cells``
   * - ``full``
     - The 1 s and 5 s runs with their summaries, outside CI
   * - ``full-int``
     - The 1 s run of the Interference image with its summary, outside CI

A single case runs as ``build/tb/image/Vtop tests/cases/tb_ci_cells.txt`` (``build/tb/image_int/Vtop tests/cases/tb_ci_cells.txt image=interference`` on the other image), and any setting of the case can be overridden on the command line (``duration_ms=3 print=200``, ``'adc_ppm_at=18 20000'``). Arguments that start with ``+`` go to the cell models (``+tap_ps=30``).

Four-state run
--------------

``verif/tb/fourstate/tb_fourstate.v`` runs the whole Decode image in Icarus, with the behavioural primitives of ``verif/sim``. Icarus starts every register and memory at X, so the run shows what reset leaves undefined at the pins. The board is simple: nominal clocks (DCO 19,532 ps for the behavioural PLL, oscillator 40 ns, RXC 8 ns), random ADC data that changes 4 ns after each DCO edge, one GPS pulse at 1 us, an idle receive side, MDIO pulled up and an SRAM of 4K words, initialized to zero, with the pipelined read of the real part.

Checking starts when the last of the six domain resets falls. The ADC-derived domains wait for 1 ms of good ADC clock, so this is at 1,004.8 us, and the run lasts 50 us longer. In that window every output pin, every output enable and the value each bidirectional pin drives while it is enabled must be 0 or 1 at every change:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Group
     - Signals
   * - SRAM
     - ``sram_clk``, ``sram_address``, ``sram_ce_n``, ``sram_we_n``, ``sram_oe_n``, ``sram_adsc_n``, the 36 data output enables (``sram_io`` ``pin[b].tristate_q``) and the data driven while enabled (``out_q``)
   * - Ethernet
     - ``rgmii_txc``, ``rgmii_tx_ctl``, ``rgmii_txd``, ``phy_mdc``, ``phy_reset_n``, the MDIO enable (``mdio_drive``) and the MDIO data while enabled
   * - Control
     - ``adc_spi_sclk``, ``adc_spi_mosi``, ``adc_spi_cs_n``, ``fe_spi_sclk``, ``fe_spi_mosi``, ``fe_spi_cs_n``, ``fe_control``, ``led``
   * - Flash
     - ``flash_cs_n``, ``flash_mosi`` and the configuration clock behind ``USRMCLK``

The address and transmit data are checked even while the SRAM is deselected and TX_CTL is low, because an unknown pin is unknown to the board whatever the strobe says. The run names each group the first time it is unknown. It fails on any unknown group, when a reset is still asserted at 1.5 ms, and when the pins change fewer than 100 times in the window. It fails as well when the image does not elaborate. A plain ``-g2012`` run on the image takes about 3 minutes of one core.

.. list-table::
   :header-rows: 1
   :widths: 42 38 20

   * - Image
     - Result
     - Wall clock
   * - RTL as committed
     - Fails. ``sram_address`` and ``rgmii_txd`` are unknown from the release on.
     - 2 min 48 s
   * - ``sram_controller.v`` holding ``io_address`` between accesses from a zero start, and ``mac_transmit.v`` sending zero data while idle (build copies only)
     - Passes, with 24,814 pin changes checked
     - 3 min 3 s
   * - As above, with ``led[0]`` forced to X once ``rst_dsp`` falls
     - Fails on ``led`` only
     - 2 min 54 s

The two unknown groups of the committed RTL are both registers without reset that load every idle cycle. ``sram_controller`` takes ``{read_time, read_channel}`` into ``io_address`` whenever it does not write, and these are unknown until the first fetch. ``mac_transmit`` loads ``b_byte`` into ``gm_tx_data`` whenever it is not sending the FCS, and it is unknown until the first frame. The SRAM and the PHY ignore both while CE is high and TX_CTL is low, but the pins are outputs after reset and the run stays failed until both have a value.

Netlist smoke test
------------------

``make netlist-smoke`` runs the synthesized Decode netlist in the same harness as the RTL. The netlist comes from the project's own ``make syn`` into ``$(BUILD)/syn`` (4.4 minutes when the RTL has changed), and yosys writes it out with ``write_verilog``. Verilator builds it with the cell models below and the harness, and the RTL image and the netlist each run the whole ``cells`` case (21.5 ms).

The harness already checks every ring word and every report against the model, so the test compares what the two runs end with. It passes when both end with the same failures (none for ``cells``), the same checker summary (ring words checked, none wrong, records checked by type, cells identified, tone events) and the same first 40 report records, word for word and in order. It fails when either build fails, when the RTL sends fewer than 40 records and when any of the three differs. ``SMOKE_ARGS`` passes settings to both runs, by default ``wall_s=1800`` because the netlist needs about 19 minutes where the case allows 15. ``SMOKE_ARGS=duration_ms=1.5 SMOKE_RECORDS=0`` gives a one-minute check of the first 20,908 ring words alone, because reports start only after the PHY's 10 ms reset.

.. list-table::
   :header-rows: 1
   :widths: 26 34 40

   * - Cell
     - Model
     - Modes
   * - LUT4, PFUMX, L6MUX21, CCU2C, TRELLIS_FF, TRELLIS_DPR16X4
     - ``verif/tb/sim/fabric_cells.v``
     - Every parameter value of the netlist. A flip-flop starts from its set or reset value, as after configuration.
   * - DP16KD
     - ``verif/tb/sim/DP16KD.v``
     - Widths 1 to 36 with both ports alike, NORMAL, WRITETHROUGH and READBEFOREWRITE, NOREG and OUTREG, synchronous and asynchronous reset, INITVAL. The 36-bit shape writes on port A and reads on port B, as ``ram_sdp_outreg`` and yosys use it.
   * - MULT18X18D
     - ``verif/tb/sim/MULT18X18D.v``
     - Combinational, with SIGNEDA and SIGNEDB. Elaboration stops on any input, pipeline or output register, on the bypass and on the shift inputs.
   * - ``$_TBUF_``
     - ``verif/tb/sim/TBUF.v``
     - The MDIO driver
   * - TRELLIS_IO, EHXPLLL, DELAYF, DELAYG, IDDRX1F, ODDRX1F, USRMCLK
     - ``verif/sim``
     - As for the RTL

The netlist holds 64 DP16KD and 18 MULT18X18D. Every multiplier uses the default parameters, so none of its registers is in use. The DP16KD come in NOREG shapes of 36, 18 and 9 bits from yosys's memory mapping (READBEFOREWRITE at 18 and 9, nine of them with INITVAL) and in OUTREG shapes of 36, 18, 9 and 2 bits from ``ram_sdp_outreg``. Yosys's own simulation library is not used, because its DP16KD and MULT18X18D are black boxes and Verilator rejects its TRELLIS_IO, which compares an enable with Z, on a top-level pin.

Building the netlist takes the synthesis, 8 s of ``write_verilog``, 3.3 minutes of verilation and 8.3 CPU minutes of compilation (4.4 minutes on two jobs). The netlist runs 6 to 8 times slower than the RTL.

.. list-table::
   :header-rows: 1
   :widths: 34 46 20

   * - Run
     - Result
     - Wall clock
   * - ``cells``, 21.5 ms, RTL and netlist side by side
     - Passes. Both pass the case with 1,044,830 ring words and 294 records, all 294 equal in order.
     - 21 min, netlist 19.2 min
   * - ``cells`` on the netlist alone, stopped by the case's own 900 s limit at 18.6 ms
     - 897,310 ring words and 213 records, every record equal to the RTL's first 213, 1,201 SRAM reads, five cells identified
     - 15 min
   * - First 1.5 ms of ``cells``, ring words only
     - 20,908 ring words in each, none wrong, in the same 3,168,510 evaluations
     - 55 s (RTL 9 s)
   * - As above, with bit 4 of the MULT18X18D product inverted whenever both operands are odd
     - Fails. No ADC sample start reproduces the netlist's first ring words, so it checks none against the RTL's 20,908.
     - 62 s

Not covered
-----------

The netlist runs without delays, so the smoke test says nothing about timing, and only ``cells`` is run on it. The four-state run covers 50 us after reset with an idle Ethernet receive side, so the register endpoint, the MDIO master and the SPI masters are seen only idle.

The BCCH cases open one block per engine, so no engine is busy when a burst lands (the failing case of R1), and only a stale fetch, not a timed-out one, meets the ``clk_mem`` reset in ``reset_mem_bcch``. The first-cycle reads rely on RXC and ``clk_sys`` running at the same frequency between the latency measurement and the read, so the reset cases keep both at 0 ppm. In the capture reset no register sits behind the capture domain, so its first-cycle access is the FIFO write. In the ``clk_sys`` reset the record port is checked for ready but sees no transfer in its first cycle, because the FIFO in front of it comes out of the same reset empty. Type-6 records written on request are checked for their count and header only, because their index and counters follow the moment of the write.

On the Interference image the profiler model runs on the image's own ``pw_*`` stream, which is not compared sample by sample with the power unit model's full-precision output, only through the ring words and type-2 records of the same unit. An update noted as landing near a window start is not exempted, so a case would fail if the image took it in the other window. The snapshot cases trigger by register in relative mode only, with an even window length. The level trigger, an abort, absolute ``T0``, refused triggers, host-written slot phases, the profiler's registers and a reset of any domain during a snapshot are covered by the unit testbench alone (``verif/unit/prof``), not at the top level.
