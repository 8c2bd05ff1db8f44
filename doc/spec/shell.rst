Interface shell
===============

The shell holds everything that touches a pin or a clock source: the two PLLs, the reset controller with the clock and PPS monitors, ADC capture with the sample index, the SRAM controller with its crossing FIFOs, the register endpoint with one bridge per clock domain, the Ethernet I/O cells and small engines for SPI, MDIO, LEDs and the configuration flash. It is synthesized alone (``synth_ecp5 -top shell``) into one netlist that both images instantiate unchanged, so it has no parameters and its port list is the same in Decode and Interference. The SRAM controller is described in its own section and the interface timing in the I/O budget.

Ports
-----

Multi-port fields are packed vectors, port ``p`` of a field of width ``W`` at bits ``[W*p +: W]``. Register buses are indexed by unit number (register address bits 15:12), so unit ``u`` uses bit ``u`` of ``request`` and ``reply`` and bits ``[32*u +: 32]`` of ``read_data``. A reply bit of a unit that is not on that bus is ignored, and unused inputs may be tied to zero.

Pins
~~~~

.. list-table::
   :header-rows: 1
   :widths: 26 8 14 52

   * - Port
     - Dir
     - Standard
     - Use
   * - ``adc_dco``
     - in
     - LVDS25
     - ADC data clock, 51.2 MHz, to the ADC PLL's dedicated input (left bank)
   * - ``adc_data[11:0]``
     - in
     - LVDS25
     - DDR data, bit ``b`` of I on the rising DCO edge and bit ``b`` of Q on the falling edge of pair ``b``
   * - ``sram_clk``
     - out
     - LVCMOS25
     - SRAM clock, ``clk_mem`` inverted
   * - ``sram_address[19:0]``
     - out
     - LVCMOS25
     - SRAM address
   * - ``sram_data[35:0]``
     - inout
     - LVCMOS25
     - SRAM data
   * - ``sram_ce_n``, ``sram_we_n``, ``sram_oe_n``, ``sram_adsc_n``
     - out
     - LVCMOS25
     - chip enable, global write, output enable, address strobe (controller)
   * - ``osc_25mhz``
     - in
     - LVCMOS33
     - system PLL input, on URC_GPLL1
   * - ``gps_pps``
     - in
     - LVCMOS33
     - GPS pulse per second, rising edge
   * - ``rgmii_rxc``, ``rgmii_rx_ctl``, ``rgmii_rxd[3:0]``
     - in
     - LVCMOS33
     - RGMII receive, RXC on a PCLK pin
   * - ``rgmii_txc``, ``rgmii_tx_ctl``, ``rgmii_txd[3:0]``
     - out
     - LVCMOS33
     - RGMII transmit
   * - ``phy_mdc``, ``phy_mdio``
     - out, inout
     - LVCMOS33
     - PHY management
   * - ``phy_reset_n``
     - out
     - LVCMOS33
     - PHY reset
   * - ``adc_spi_sclk``, ``adc_spi_mosi``, ``adc_spi_cs_n``, ``adc_spi_miso``
     - out, in
     - LVCMOS33
     - ADC configuration
   * - ``fe_spi_sclk``, ``fe_spi_mosi``, ``fe_spi_cs_n``
     - out
     - LVCMOS33
     - front-end synthesizer and attenuator SPI
   * - ``fe_control[7:0]``
     - out
     - LVCMOS33
     - front-end control lines
   * - ``led[3:0]``
     - out
     - LVCMOS33
     - LEDs, high is on
   * - ``flash_cs_n``, ``flash_mosi``, ``flash_miso``
     - out, in
     - config bank
     - configuration flash, clock through USRMCLK

Clocks, resets and time
~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 30 8 12 50

   * - Port
     - Dir
     - Clock
     - Use
   * - ``clk_dsp``, ``clk_eng``, ``clk_mem``, ``clk_sys``, ``clk_rx``
     - out
     -
     - domain clocks
   * - ``rst_dsp``, ``rst_eng``, ``rst_mem``, ``rst_sys``, ``rst_rx``
     - out
     - own
     - active high, asserted at once, released on the domain's own clock
   * - ``smp_valid``, ``smp_i[11:0]``, ``smp_q[11:0]``, ``smp_index[47:0]``, ``smp_epoch[7:0]``
     - out
     - dsp
     - ADC samples with their full index
   * - ``pps_strobe``, ``pps_index[47:0]``, ``pps_epoch[7:0]``, ``pps_count[31:0]``
     - out
     - sys
     - PPS latches
   * - ``adc_clock_good``, ``pps_good``, ``epoch[7:0]``
     - out
     - sys
     - monitor levels and the current epoch

SRAM ports
~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 30 8 12 50

   * - Port
     - Dir
     - Clock
     - Use
   * - ``rw_valid``, ``rw_data[35:0]``, ``rw_channel[7:0]``, ``rw_time[39:0]``, ``rw_epoch[7:0]``, ``rw_first``, ``rw_last``
     - in
     - dsp
     - ring words
   * - ``rw_ready``
     - out
     - dsp
     - low while the memory domain is in reset or the write FIFO is full
   * - ``pos_eng_update``, ``pos_eng_committed[39:0]``, ``pos_eng_valid_from[39:0]``, ``pos_eng_epoch[7:0]``
     - out
     - eng
     - ring positions for the scheduler
   * - ``pos_mem_update``, ``pos_mem_committed[39:0]``, ``pos_mem_valid_from[39:0]``, ``pos_mem_epoch[7:0]``
     - out
     - mem
     - ring positions for the snapshot reader
   * - ``fq_valid[7:0]``, ``fq_tag[31:0]``, ``fq_channel[63:0]``, ``fq_time[319:0]``, ``fq_count[63:0]``
     - in
     - eng
     - fetch requests, eight ports
   * - ``fq_ready[7:0]``
     - out
     - eng
     -
   * - ``fr_valid[7:0]``, ``fr_tag[31:0]``, ``fr_data[287:0]``, ``fr_first[7:0]``, ``fr_last[7:0]``, ``fr_stale[7:0]``
     - out
     - eng
     - fetched words, eight ports
   * - ``fr_ready[7:0]``
     - in
     - eng
     -
   * - ``sq_valid``, ``sq_channel[7:0]``, ``sq_time[39:0]``, ``sq_count[7:0]``
     - in
     - mem
     - snapshot requests (tie ``sq_valid`` low in Decode)
   * - ``sq_ready``
     - out
     - mem
     -
   * - ``sr_valid``, ``sr_data[35:0]``, ``sr_first``, ``sr_last``, ``sr_stale``
     - out
     - mem
     - snapshot words, no backpressure

Registers and Ethernet
~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 30 8 12 50

   * - Port
     - Dir
     - Clock
     - Use
   * - ``rq_valid``, ``rq_data[7:0]``, ``rq_first``, ``rq_last``, ``rq_good``, ``rq_host_ip[31:0]``, ``rq_host_port[15:0]``
     - in
     - sys
     - register request payload from the MAC
   * - ``rs_valid``, ``rs_data[7:0]``, ``rs_first``, ``rs_last``, ``rs_host_ip[31:0]``, ``rs_host_port[15:0]``
     - out
     - sys
     - register response payload to the MAC
   * - ``rs_ready``
     - in
     - sys
     -
   * - ``rg_dsp_request[15:0]``, ``rg_dsp_write``, ``rg_dsp_address[11:0]``, ``rg_dsp_write_data[31:0]``
     - out
     - dsp
     - register bus of units 1 and 2
   * - ``rg_dsp_reply[15:0]``, ``rg_dsp_read_data[511:0]``
     - in
     - dsp
     -
   * - ``rg_eng_request[15:0]``, ``rg_eng_write``, ``rg_eng_address[11:0]``, ``rg_eng_write_data[31:0]``
     - out
     - eng
     - register bus of units 4 to 8 and 10 to 13
   * - ``rg_eng_reply[15:0]``, ``rg_eng_read_data[511:0]``
     - in
     - eng
     -
   * - ``rg_mem_request[15:0]``, ``rg_mem_write``, ``rg_mem_address[11:0]``, ``rg_mem_write_data[31:0]``
     - out
     - mem
     - register bus of unit 14 (unit 3 is the shell's own SRAM controller)
   * - ``rg_mem_reply[15:0]``, ``rg_mem_read_data[511:0]``
     - in
     - mem
     -
   * - ``rg_sys_request[15:0]``, ``rg_sys_write``, ``rg_sys_address[11:0]``, ``rg_sys_write_data[31:0]``
     - out
     - sys
     - register bus of unit 9
   * - ``rg_sys_reply[15:0]``, ``rg_sys_read_data[511:0]``
     - in
     - sys
     -
   * - ``gm_rx_dv``, ``gm_rx_er``, ``gm_rx_data[7:0]``
     - out
     - rx
     - GMII-style receive from the RGMII I/O cells
   * - ``gm_tx_en``, ``gm_tx_er``, ``gm_tx_data[7:0]``
     - in
     - sys
     - GMII-style transmit to the RGMII I/O cells

Unit 14 has both a 102.4 MHz and a 122.88 MHz part. Its register bus is on ``clk_mem``, next to the snapshot trigger, and the unit crosses to its profiler itself.

Clocks
------

``pll_adc`` takes the ADC's DCO on the ULC PLL input and runs its VCO at 614.4 MHz. ``clk_dsp`` (divide by 6) is the feedback output, and ``clk_adc`` (12), ``clk_eng`` (8) and ``clk_mem`` (5) come from the other three outputs. ``pll_sys`` takes the 25 MHz oscillator on URC_GPLL1, runs at 625 MHz and gives ``clk_sys`` and a copy shifted by 90 degrees that only clocks the RGMII TXC output cell. ``clk_rx`` is RXC from its PCLK pin. The simulation models in ``verif/sim`` replace both PLLs with a behavioural EHXPLLL that measures its input period.

Resets and monitors
-------------------

The reset controller runs on ``clk_sys`` from the system PLL's lock. It keeps one reset request per domain (``adc``, ``dsp``, ``eng``, ``mem``, ``sys``, ``rx``) and each domain releases its own reset through a ``reset_sync`` on its own clock. A request is raised at once by power-up, by a register command or, for the four ADC-derived domains, by a lost ADC clock. It is dropped only when the domain's register bridge has no access open.

Every domain reset has the same style. It is asserted asynchronously, at once, and released synchronously on the domain's own clock by its ``reset_sync``. Inside the shell every register of the domain leaves reset on the same edge. The one exception is the heartbeat of the ADC clock monitor, which toggles through every reset so that the monitor can see the clock return while the ADC-derived domains are still held. A reset net that reaches every unit crosses the die within one cycle only on some seeds, so each unit outside the shell (channelizer, power unit, scheduler, each engine, the profiler's two halves and the MAC's receiver, parser, registers, response, report and capture parts) takes its reset from a local copy (``reset_copy``), which enters and leaves reset one cycle late. The MAC transmitter makes its own copy the same way, and its output registers take ``rst_sys`` itself, so the pins are idle from the first cycle of the reset. The one-cycle shift does not show at the ports. A unit's register bus passes a ``register_slice`` on the domain reset, so a request in the first cycle after the reset reaches the unit in its own first cycle out of reset. The MAC's input ports are stream slices on ``rst_sys``, and ``rq_valid`` is gated by it, so they are quiet in every cycle of the reset and take a word in the first cycle after it. The receiver delays ``gm_rx_*`` by one more register, so a frame that starts in the first cycle after ``rst_rx`` still meets an idle cycle first. The shell's own SRAM controller registers its bus fields before the decode, so unit 3 answers a cycle later than before. Registers that control a port or a crossing (FIFO pointers, handshake toggles, valid and ready flags) take the reset asynchronously, so a port is quiet from the moment of the request, even with the domain's clock stopped. Datapath and state registers take it synchronously, which lets yosys map them to the flip-flops' synchronous reset and keeps the asynchronous reset net small. Both uses see the same release edge, so lint's SYNCASYNCNET message on each reset net is waived for this reason (``verif/lint/waivers.csv``).

.. list-table::
   :header-rows: 1
   :widths: 15 20 65

   * - Reset
     - Clock
     - Released
   * - ``rst_adc``
     - ``clk_adc``
     - by the capture domain's request, held with the other ADC-derived domains after an ADC clock loss
   * - ``rst_dsp``
     - ``clk_dsp``
     - by its request or an ADC clock loss
   * - ``rst_eng``
     - ``clk_eng``
     - by its request or an ADC clock loss
   * - ``rst_mem``
     - ``clk_mem``
     - by its request or an ADC clock loss
   * - ``rst_sys``
     - ``clk_sys``
     - by its request; the system PLL's lock holds it
   * - ``rst_rx``
     - ``rgmii_rxc``
     - by its request

The ADC clock monitor counts edges of a heartbeat that toggles every 16 ``clk_adc`` cycles in windows of 512 ``clk_sys`` cycles (13.1 edges expected, 11 to 15 accepted) and watches the ADC PLL's lock. When either fails, the ADC-derived domains go into reset at once. They are released when both have been good for 1 ms (125,000 cycles), so scanning resumes about 1 ms after the clock returns. ``adc_clock_good`` is low from the loss to the release.

The epoch advances at every assertion of the capture domain's reset, so once for each ADC clock loss and once for each commanded capture reset. The capture domain samples it while it is in reset, because it cannot change while that domain runs.

The PPS monitor clears ``pps_good`` when 1.1 s (137,500,000 cycles) pass without a PPS latch arriving. While the ADC clock is lost no latches arrive, so ``pps_good`` also falls 1.1 s into an outage.

The boot number for the register endpoint is built as the register protocol section asks. The PHY is held in reset for 10 ms after configuration. The shell watches its own ``gm_rx_*`` outputs with a CRC check on ``clk_rx`` (``frame_check``), and at the end of the first frame whose FCS is good the low 20 bits of a free-running ``clk_sys`` count are captured as bits 31:12, while bits 11:0 count endpoint resets from 1. The endpoint is held in reset until the capture, so that first frame is not answered if it is a register request, and the host sends it again. The PHY's link-up and the first frame's arrival are set by the PHY and the network, with no relation to ``clk_sys``, so the count varies over all its values from one power-up to the next. (An earlier version captured at the first PHY status poll showing link, on a 1 ms grid, which repeated the value across power cycles about half the time.)

Sample capture
--------------

Each ADC pair enters an IDDRX1F on ``clk_adc``, which gives bit ``b`` of I (rising edge) and Q (following falling edge) together. The sample index counts from zero, starting three cycles after the capture reset is released (when the sample FIFO's own reset synchronizer lets it accept words), and every sample is written to the sample FIFO on ``clk_dsp``. The FIFO is one DP16KD of 36 bits:

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Bits
     - Contents
   * - 35:24
     - I
   * - 23:12
     - Q
   * - 11:6
     - ``index[5:0]``
   * - 5:0
     - piece ``index[5:0]`` of ``{4'b0, epoch, index[47:6]}`` for ``index[5:0]`` below 9, else zero

The reader on ``clk_dsp`` passes samples through a nine-word delay, so that all nine pieces of a 64-sample block have arrived before the block's first sample leaves, and puts out ``smp_index`` and ``smp_epoch`` whole. After any break in the low index bits it waits for the next complete block. After a capture reset the first sample out has index 0, and after a reset of ``clk_dsp`` alone output resumes within 73 samples. The latency from the ADC pins to ``smp_*`` is the same in every epoch (``make -C verif/unit/shell capture``).

The PPS pin is registered in its I/O cell on ``clk_adc`` and passes one more flip-flop before its rising edge is detected. The latch holds the index of the sample being captured in that cycle, a count of pulses since the capture reset (the first pulse is 1) and the epoch. The latched index is that of the sample taken 0 samples before the PPS rising edge at the pin, the sample on the ADC data pins at that edge (N = 0 in the ``capture`` unit testbench, within one sample over the pulse's phase to the ADC clock, the same in both images), so word 4 of a record is the time from the PPS edge to the burst at the ADC data pins, in samples. It reaches ``clk_sys`` through a handshake as ``pps_strobe`` and the ``pps_*`` fields.

Register bridges
----------------

The endpoint's bus goes to the hub on ``clk_sys``. Unit 0 is answered there. The other units are reached over four bridges, one each for ``clk_dsp`` (units 1 and 2), ``clk_eng`` (4 to 8 and 10 to 13), ``clk_mem`` (3, which is the shell's SRAM controller, and 14) and ``clk_sys`` (9). Unit 15 fails at once.

Each access gets a 4-bit tag. The hub fails an access at once, without raising any request, when the unit's domain has its reset requested or has not yet been seen out of reset on ``clk_sys``, when the ADC clock is not good (for the ADC-derived domains), or when the bridge's request crossing still holds an earlier access because the far clock stopped. Otherwise it waits for an answer with the same tag for 250 cycles (2 us) and then fails the access. A late answer carries an old tag and is thrown away. The far half holds its unit's fields until the reply, gives up after 63 cycles of its own clock, and while its domain is in reset it acknowledges requests without acting on them, so nothing pending is carried across a reset. A domain's reset request is only dropped while the hub has no access open to it, and the hub's 250-cycle timeout closes an access whose far half stopped with its clock. An access that reached its unit before the reset request but whose answer had not yet reached the hub can still take effect there (a register write lands) and is reported failed, because its answer is lost in the reset. This holds from a few cycles before the request up to the cycle before it, since the unit's reset copy is a cycle behind the request. The host reads the register again when that matters.

Registers (unit 0)
------------------

Addresses are word indices within the unit, as in every other unit (status is word 1, register address 0x0001), and an unused word reads zero. An access is registered, decoded into one strobe per word and answered three cycles after it arrives.

.. list-table::
   :header-rows: 1
   :widths: 10 8 82

   * - Word
     - Access
     - Contents
   * - 0
     - R
     - identity, 0x5348454C
   * - 1
     - R
     - bit 0 ``adc_clock_good``, 1 ``pps_good``, 2 ADC PLL lock, 3 boot number captured, 15:8 epoch, 21:16 reset requests (adc, dsp, eng, mem, sys, rx)
   * - 2
     - W
     - reset command: bits 5:0 select the domains (adc, dsp, eng, mem, sys, rx). A reset of ``clk_sys`` starts 8192 cycles later, so the write is answered first.
   * - 3
     - RW
     - reset length in ``clk_sys`` cycles, 16 at least, 64 after reset
   * - 4
     - R
     - ADC clock losses since configuration
   * - 5, 6, 7
     - R
     - latest PPS latch: count, ``index[31:0]``, and ``{8'b0, epoch, index[47:32]}``
   * - 8
     - R
     - boot number
   * - 9
     - RW
     - LEDs 3:0. LED 0 also shows ``adc_clock_good`` and LED 1 ``pps_good``.
   * - 10
     - RW
     - ``fe_control[7:0]``
   * - 11
     - RW
     - bit 0 holds the PHY in reset
   * - 12
     - RW
     - ADC SPI: a write sends the low ``length`` bits, most significant first, in SPI mode 0 (SCLK idles low, data change after the falling edge and are sampled on the rising edge). Read: bit 31 busy, 23:0 bits received.
   * - 13
     - RW
     - front-end SPI: a write sends the low ``length`` bits, most significant first, in SPI mode 0 (SCLK idles low, data change after the falling edge and are sampled on the rising edge). Read: bit 31 busy.
   * - 14, 15
     - RW
     - ADC and front-end SPI lengths in bits, 24 and 32 after reset
   * - 16
     - RW
     - MDIO: write bit 28 read, 25:21 PHY, 20:16 register, 15:0 data. Read: bit 31 busy, 15:0 last data read.
   * - 20
     - W
     - flash command with address: bits 31:24 opcode, 23:0 address
   * - 21
     - W
     - flash command without address: bits 7:0 opcode
   * - 22
     - RW
     - flash byte: a write sends bits 7:0, a read returns the last byte received
   * - 23
     - RW
     - flash word: a write sends bits 31:0 as four bytes, bits 31:24 first. A read returns the last 32 bits received.
   * - 24
     - W
     - raise the flash chip select and close the command
   * - 25
     - RW
     - read: bit 0 busy, 1 refused, 2 command open. A write clears the refused flag.

``rst_sys`` returns every unit-0 register to its reset value, ``fe_control`` and the LEDs included.

The host must not write a SPI, MDIO or flash register while that engine is busy. Such a write is ignored.

Flash
-----

The configuration flash is reached through USRMCLK and the configuration pins. We assume a 16 MB (128 Mbit) SPI flash with 4 KB sectors and 64 KB blocks. At power-up the device loads the image at address 0, so the primary image, which updates replace, sits at the bottom and the golden image above it. An uncompressed LFE5U-85F bitstream fits in 4 MB.

.. list-table::
   :header-rows: 1
   :widths: 30 20 50

   * - Range
     - Size
     - Use
   * - 0x000000 to 0x3FFFFF
     - 4 MB
     - primary image, loaded at power-up, the only region an update writes
   * - 0x400000 to 0x7FFFFF
     - 4 MB
     - golden image, never written by the shell
   * - 0x800000 to 0xFFFEFF
     - 8 MB less a page
     - free, never written by the shell
   * - 0xFFFF00 to 0xFFFFFF
     - 256 bytes
     - jump page naming the golden image at 0x400000, never written by the shell

A command opens the chip select and data bytes follow it until the host closes it. Only these opcodes are sent: read (0x03, 0x0B), read status (0x05), read identity (0x9F), write enable and disable (0x06, 0x04), release from power-down (0xAB), page program (0x02) and sector and block erase (0x20, 0x52, 0xD8). Program and erase are sent only for addresses below 0x400000, the end of the primary region. That boundary is on a 64 KB block, so an erase that starts below it also ends below it, and no program or erase can reach the golden image, the free region or the jump page. Anything else is refused: the chip select stays high, the refused flag is set, and data writes are refused until a command is accepted again, so a data byte can never start a command of its own. Status register writes and chip erase are never sent, so the flash's own protection bits cannot be changed from the shell.

An update replaces the image that the device loads at power-up, not the one it is running. Between a successful update and the next reconfiguration the old image keeps running, and the shell has no command that starts a reconfiguration. The board starts one with a power cycle or a pulse on PROGRAMN. A power cycle always loads the new primary. PROGRAMN loads the image named by the running image's next address, and in the images that ``make -C flash`` builds the primary names the golden image and the golden image names the primary. From a running primary, PROGRAMN therefore loads the golden image first, and a second pulse loads the new primary.

The fallback happens in the device's configuration logic. When the load from 0x000000 fails (no preamble, a wrong ID code or a bad CRC16), the device reads the jump command in the last page of the flash and loads the image it names, the golden image at 0x400000. A good primary is loaded at every power-up without going through the golden image, and a primary left broken by a failed or interrupted update always falls back to it. These rules are taken from the ECP5 and ECP5-5G sysCONFIG Usage Guide (its sections on master SPI configuration and on dual boot) and from the technical note LatticeECP3, LatticeECP2/M, ECP5 and ECP5-5G Dual Boot and Multiple Boot Feature (its ECP5 dual boot section). We could not confirm the section numbers or exact headings of either from a public copy, so only the subject is given.

The configuration logic is not part of any model or testbench, so the fallback itself cannot be simulated. The host tests (``make -C host test``, described in ``doc/host.rst``) show the flash state it relies on. After an update cut by a lost link or an endpoint reset, the golden region and the jump page are unchanged byte for byte and the primary region holds no bitstream header, so the load from 0x000000 fails and the jump page leads to the golden image. The host program refuses every address outside the primary region before it sends anything, and the shell refuses them again (``verif/unit/shell/tb_flash.v`` programs and erases at both ends of the primary region and tries the golden region, 0x800000 and the jump page).

I/O cells
---------

Every interface register sits in an I/O cell. The ADC pairs and RGMII receive use IDDRX1F, the RGMII receive inputs behind a DELAYG of 16 taps, RGMII transmit and both forwarded clocks (SRAM clock and TXC) use ODDRX1F. The SRAM address, controls, write data and output enables use one OFS1P3DX per pin, and the read data one DELAYF and one IFS1P3DX per pin, with each data pin's TRELLIS_IO instantiated so that its output enable register drives the pad's T input directly. Plain registers marked ``syn_useioff`` would be packed as well, but yosys merges identical registers (the 36 output enables, and CE with ADSC), and a merged register cannot sit in several I/O cells. The PPS input is a single plain register marked ``syn_useioff``. nextpnr stops with an error if it cannot put a register marked this way into an I/O cell, so a successful place and route shows that every one of them is there.

Verification
------------

The unit testbenches run under Icarus with ``make -C verif/unit/shell`` (one target each, or ``all``), and each fails unless it prints ``PASS``. ``make -C verif/unit/shell test BUILD=<dir>`` runs every one of them, reports each, and exits non-zero if any failed. ``make -C verif/unit/shell lint`` runs Verilator over the whole shell with every warning on.

.. list-table::
   :header-rows: 1
   :widths: 14 56 30

   * - Target
     - What it checks
     - Result
   * - ``cdc_fifo``
     - order, full and empty, and 40 resets of one side or the other in mid-traffic, with no transfer accepted or delivered in reset
     - pass, 5,836 words
   * - ``ram``
     - the block RAM wrapper in five shapes (36 x 512, 71 x 512, 20 x 1024, 8 x 2048, 30 x 64) against a reference array with the read enables toggled at random, once as its behavioural model and once through a DP16KD model of the wrapper's configuration
     - pass, 112,241 words each
   * - ``sram``
     - 1.5 ms of ring writes at 51.2 Mwords/s with eight fetch ports and the snapshot port against a timed SRAM model that flags bus contention, undriven writes and unknown read data. Every word not marked stale must be the word written for its time and channel, words below the valid-from position must be stale, a fetch that was safe when requested must not be stale, and no ring word may be refused while ``clk_mem`` runs. It reads every unit 3 register by word address, resets ``clk_mem`` alone during a fetch and a snapshot, ``clk_eng`` alone in mid-fetch and ``clk_dsp`` alone, then breaks the ring and changes the epoch.
     - pass, reads 59.8 Mwords/s
   * - ``sram_slow``, ``sram_fast``
     - 300 us of the same traffic on the board of the I/O budget at its slow and fast corners, the unit 3 registers, and two changes of the read data delay (62 and back to 58 taps), after which every delay line must be at the written count
     - pass
   * - ``capture``
     - IDDRX1F capture, the sample FIFO and index reassembly across a capture reset (index back to 0, new epoch, same latency) and a reader reset, and the PPS latch offset, count and epoch
     - pass, 6,930 samples
   * - ``bridge``
     - an access started in each of 48 consecutive cycles around the reset release of ``clk_dsp``, ``clk_eng`` and ``clk_mem``, each failing at once without a request or completing with exactly one, a late reply after a stalled clock, the silent-unit timeout, and an ADC clock stop and restart (accesses fail at once, ``clk_sys`` still answers, the epoch advances once, release 1 ms after lock)
     - pass
   * - ``bridge_reset``
     - a write reaching its unit's register slice in the cycle before, of and after a reset request of ``clk_dsp``, ``clk_eng`` and ``clk_mem`` (64 trials each): a write reported done must have landed, one reported failed may have, none is replayed after the release and the read-back agrees with the report. Each of the three domains and ``clk_sys`` is then reset alone after an odd and an even number of accesses, and no access is replayed and the first access after the release completes.
     - pass
   * - ``clocks``, ``clocks_verilator``
     - the behavioural PLLs: output rates, the 2 ns TXC shift, loss of lock and relock, under Icarus and under Verilator with ``--timing``
     - pass
   * - ``flash``
     - allowed commands reach the pins byte for byte, and program, erase, chip erase, status writes and stray data bytes aimed at the golden region never lower the chip select
     - pass
   * - ``registers``
     - every word of the unit 0 table read at its word address, the read and write words written and read back with their pins, the reset command with its mask, and unused words (26 to 39, 0x044, 0x100) reading zero
     - pass
   * - ``boot``
     - the whole shell over ten power-ups (the oscillator stopped and restarted), with the PHY reset shortened to 100 us, the link up 120 to 220 us after configuration and a frame with a bad FCS ahead of the first good one. The ten boot numbers must differ and each must show one endpoint reset.
     - pass, ten distinct values
   * - ``rgmii``
     - edge-aligned receive data at the earliest and latest RXC insertion with slow and fast taps, setup and hold at every IDDRX1F input and every byte received
     - pass

Each testbench was run once against a copy of the RTL with a planted fault (write turnaround removed, valid-from check removed, read latency off by one, the reset check in the hub removed, the block boundary in the sample reader moved, the golden check in the flash engine removed, two DP16KD data inputs swapped in the RAM wrapper, the RAM output register bypassed in its model), and each failed. The newer tests were also run against the shell as it was before their fixes, and failed there: ``registers`` on byte offsets (27 errors), ``sram_slow`` with the fixed 96-tap delay (5,418 wrong words), ``boot`` with the capture on the link poll (the same value in nine of ten power-ups, with the poll period shortened to 100 us like the PHY reset), and ``rgmii`` without the input delay (hold 0.5 ns against 0.6 ns at 3.0 ns insertion). The MDIO and SPI engines and the RGMII transmit path are not covered by a unit testbench.
