Top-level testbench
===================

The top-level testbench runs the Decode image in Verilator, pin for pin, from a scenario of the bit-exact model's generator. A C++ harness (``verif/tb``) drives the board's clock pins, plays the ADC, the SRAM, the Ethernet PHY and the GPS receiver, and talks to the image as the host would. Every ring word the image writes and every report record it sends is checked against the model chain, which the harness runs in the same process on the same ADC samples, and every cell identification is checked against the scenario's truth. A case fails on any wrong word or field, on a record that the model did not make, on a model record that never arrived, on a protocol violation at any pin, on a crash and on reaching its wall-clock limit.

Harness
-------

The harness owns time. It keeps its own event queue in picoseconds and merges it with the model's timed events (``--timing``), so each board part acts at the instants its datasheet would give. After every evaluation it looks at the output pins and hands edges to the parts that watch them.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Part
     - Behaviour
   * - Clocks
     - ``adc_dco`` (51.2 MHz), ``osc_25mhz`` and ``rgmii_rxc`` (125 MHz) each run from their own period. A case sets the oscillator and the receive clock off by a number of ppm against the ADC clock, and can stop the DCO over an interval. The DCO period is 19,532 ps, 12.8 ppm slow, because the PLL model measures its input in whole picoseconds and its output walks off a period it cannot represent (by about 1.2 ns in 5,000 samples at 19,531.25 ps, which moves the capture out of the ADC's data window).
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

The harness also builds with a stand-in of the shell (``verif/tb/standin/shell_standin.v``), which has behavioural clocks, a plain capture and simple register bridges around the shell's own SRAM subsystem and register endpoint. It has no clock-loss handling, no PPS monitor and no reset by register, so the outage and reset cases fail on it.

Checks
------

The model chain is ``akebia::Channelizer``, ``akebia::DspUnit``, ``akebia::Scheduler`` and ``akebia::SchEngine``, run on the ADC samples the harness sent, with the scheduler's jobs answered at once by the engine model on the model's own ring.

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
     - Matched by type, epoch, sample index and channel, never by order. Every word must equal the model's except words 3 and 4, flag bit 0 and the context number of a type-1 record. The model's engines answer at once, so contexts are freed and handed out in a different order than in the image whenever a context is released while another job is at an engine. A duplicate, or a record with no model match by the end of the run, fails.
   * - Missing records
     - A model record of type 1 whose burst lies more than 3 ms before the end of its epoch, or of type 2 more than 2 ms before, must have arrived, if its burst came after the host armed the reports. The 3 ms cover the SCH burst (0.58 ms), the engine (0.34 ms) and the packet close (1 ms) with 1 ms to spare.
   * - Report time
     - The harness knows each pulse's first DCO edge. The latched index is learned from the first valid record and must lie within 8 samples of that edge. Every later record must name the latest pulse of its own epoch at or before its burst, within one sample of the same latency, with counts one apart per pulse. The specification does not say where the count starts, so the count of each epoch's first pulse is learned from its first valid record. A record with no such pulse within 1.1 s must be invalid with words 3 and 4 zero.
   * - Truth
     - A type-1 record must name a cell on the air in its channel, with its BSIC, the frame number on the air at its burst (an SCH frame), and a burst start within 40 samples of the truth for a static cell and 240 for a faded one. The SCH engine gives 9.1 samples rms at 9 dB on a static channel and 55.9 on the two-tap channel, so these are about 4.4 standard deviations.
   * - Identification
     - Every static cell at least 9 dB above the noise, interferers and co-channel cells of its channel must be identified in every epoch that holds its whole FCCH and SCH, from 1 ms after the epoch starts to 3 ms before it ends. A faded cell may miss its one chance in a short run, so it is only held to the model.
   * - Pins
     - SRAM: bus contention, a read of a word never written, a write strobe without an access, a write with undriven data, setup and hold at the SRAM. RGMII: preamble and SFD, FCS, frames under 64 bytes, TX_ER, a gap under 12 bytes, TXC period, setup and hold. MDIO: both ends driving.
   * - Register protocol
     - Each response must carry the status the register protocol specifies, and a write with a side effect (a scheduler status request, register 0x4002) must give exactly one status record per write that ran.

Cases
-----

The CI cases are the files ``tests/cases/tb_ci_*.txt``. A case names its scenario, its simulated length, its wall-clock limit, its pulses, clock errors and host programs. The shell holds the PHY in reset for 10 ms after power-up and the register endpoint until the link is up, so the host arms the reports at about 10.1 ms. The scenarios ``tests/cases/tb_cells.scn`` and ``tb_outage.scn`` therefore place every cell's first FCCH between 10.4 and 12.6 ms (and after the outage between 21.0 and 22.7 ms), so that a run of about 20 ms sees every SCH.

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
   * - ``pps``
     - As ``cells``, pulses at 5.0 and 15.3 ms. The channel 20 cell's SCH starts at 15.0 ms, and power records are made every 40 us.
     - As ``cells``, and at least one record is reported after a pulse later than its burst
     - R2, R17
   * - ``outage``
     - Three cells before and three after an ADC clock stop from 18.0 to 18.2 ms, pulses at 0.5, 16.0, 19.0 and 25.0 ms, 32 ms
     - A new epoch aligns and writes its first ring word within 100 ms of the clock's return, records are invalid until the 25.0 ms pulse, the later cells are identified in the new epoch
     - R2, R6, R16, R17
   * - ``reset_mem``, ``reset_eng``
     - A reset of the 122.88 MHz or the 76.8 MHz domain alone at 15.2 ms, while SCH fetches run. One packet writes the reset command (shell word 2, bit 3 or bit 2) and reads the domain (0x3000 or 0x4000), and three single reads follow 0.2 us apart, so that the four fill the endpoint's receive queue without overflowing it.
     - As ``cells``, with no engine stuck and no stale word in any record. Every read is answered, with operation status 1 while the domain is in reset and 0 from the first success on.
     - R4, R5, R6

The reset cases use ``tests/cases/tb_reset.scn``, the nine cells of ``tb_cells.scn`` and three whose first FCCH falls at 16.0 to 17.4 ms, after the reset. The shell's section does not list its registers yet, so the reset command's address and bits are taken from the shell's RTL. It decodes byte addresses (word 2 at 0x008), unlike every other unit. After a reset of the 76.8 MHz domain the model's scheduler is reset at the moment of the write, model records made from 2 ms before to 0.5 ms after it are not required, and neither is a cell whose FCCH came before it, because its context is gone until its next FCCH. After a reset of the 122.88 MHz domain, cell records of bursts from 0.7 ms before to 0.1 ms after it are not required, and neither is a cell whose SCH ends within 0.1 ms before to 0.7 ms after it, because its fetch may meet the gap in the ring. Every record that does arrive is still checked in full.

Stand-in cases (``tests/cases/tb_standin_*.txt``, ``make standin``) check the harness on ``verif/tb/standin/standin_top.v``, which stores the captured ADC samples by index in the SRAM through the shell's ``sram_io``, reads them back and echoes RGMII frames. Each ``tb_standin_bad_*`` case breaks one thing (bus turnaround, a read ahead of the writes, the ADC window, an FCS, the RGMII receive timing) and must fail.

Running
-------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Target (``make -C verif/tb``)
     - Does
   * - ``test``
     - Builds the image and runs the CI cases, three at a time (``JOBS``), and prints ``N passed, M failed``. A case runs at about 8 ms of simulated time per minute, so the set takes about 13 minutes on three cores. ``CASE_ARGS`` passes settings to every case.
   * - ``test-standin``
     - The same cases on the stand-in shell
   * - ``standin``
     - The harness's own cases
   * - ``fourstate``
     - Icarus run of the image for 40 us (``verif/tb/fourstate/tb_fourstate.v``, with a small SRAM), failing on any unknown or floating control output after 20 us. On the stand-in shell it takes 6 s.
   * - ``netlist-smoke``
     - ``build/syn/decode.json`` written out by yosys and run in Verilator on the first 3 ms of ``cells``, whose first 40 records must equal the RTL's, in order
   * - ``speed``, ``full``
     - Speed measurement and the 1 s and 5 s runs, outside CI

A single case runs as ``build/tb/image/Vtop tests/cases/tb_ci_cells.txt``, and any setting of the case can be overridden on the command line (``duration_ms=3 print=200``).

Not covered
-----------

The netlist smoke test has not run. It needs the synthesized netlist and a simulation model of MULT18X18D (``verif/tb/sim/MULT18X18D.v``), which yosys's ECP5 cell library does not provide and which is not written.

The BCCH engines are not built, so system information and R1 and R15 are not tested here. The host cannot place a request on a given clock cycle from the pins, so the access after a reset is only brought within about 0.4 us of the release. A reset of the 102.4 MHz or the capture domain alone by register is not among the cases. Type-6 records written on request are checked for their count and header only, because their index and counters follow the moment of the write.
