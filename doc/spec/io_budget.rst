Interface timing budgets
========================

Every interface register of the shell sits in an I/O cell, so the figures below do not depend on fabric placement. nextpnr gives the I/O cells no clock insertion delay, so the budgets take the I/O cell and clock tree figures from datasheet-style values. Every figure marked (a) is assumed and must be replaced by the real part's datasheet value before release. Times are referred to the ``clk_mem``, ``clk_adc`` or ``clk_rx`` edge at the I/O cells, so the insertion delay common to launch and capture cancels.

SRAM
----

The board figures below are those of the scanner board (0.7 ns traces each way, tCO 3.1 ns at the slow corner).

.. list-table:: Figures
   :header-rows: 1
   :widths: 50 16 16 18

   * - Quantity
     - Fast
     - Slow
     - Note
   * - I/O register to SRAM pin, clock and signals alike (ODDRX1F or output register, buffer, 0.7 ns trace)
     - 2.4
     - 5.3
     - (a)
   * - Skew between the forwarded clock and any other output at the SRAM
     - 0.5
     - 0.5
     - (a)
   * - SRAM clock to output, tCO
     - 1.0
     - 3.1
     - (a)
   * - SRAM output hold, tDOH
     - 1.5
     -
     - (a)
   * - SRAM input setup and hold
     - 1.4, 0.4
     -
     - (a)
   * - Trace back to the FPGA
     - 0.7
     - 0.7
     - (a)
   * - FPGA input register setup and hold at the I/O cell
     - 0.5, 0.8
     -
     - (a)
   * - DELAYF tap, 25 ps plus or minus 25%
     - 0.01875
     - 0.03125
     - (a)

The period is 8.14 ns. A command leaves the I/O registers at time 0 and the SRAM samples it at 4.07 ns plus the clock's output delay, so address, data and controls have 4.07 - 0.5 - 1.4 = 2.17 ns of setup and 4.07 - 0.5 - 0.4 = 3.17 ns of hold at the SRAM.

For reads, the SRAM edge that launches the word is at 1.5 periods (12.21 ns) plus the clock's output delay. The FPGA can capture at 2 periods or at 3 periods, 4.07 ns or 12.21 ns after that SRAM edge at the FPGA. At 2 periods setup fails by 4.07 - 5.3 - 3.1 - 0.7 - 0.5 = -5.53 ns, so we capture at 3 periods, where the next word is already launched half a period before the capture:

.. list-table:: Read capture at 3 periods with n taps (ns, positive is met)
   :header-rows: 1
   :widths: 30 35 35

   * - Taps
     - Setup (slow)
     - Hold (fast)
   * - none
     - 12.21 - 5.3 - 3.1 - 0.7 - 0.5 = +2.61
     - 2.4 + 1.5 + 0.7 - 4.07 - 0.8 = -0.27
   * - n
     - 2.61 - 0.03125 n
     - -0.27 + 0.01875 n
   * - 58 (default)
     - +0.80
     - +0.82
   * - 96 (the earlier fixed delay)
     - -0.39
     - +1.53

The eye is 2.34 ns wide before the delay, and the spread of the delay line takes 0.0125 ns per tap from it. Both sides are met from 15 to 83 taps, and they are equal at 57.6 taps, so the default is 58. The earlier board figures (0.2 ns traces, tCO 3.0 ns) give +3.71 and -1.27 ns before the delay and balance at 100 taps, which shows why the count must follow the board rather than be frozen in the shell.

Each data input therefore passes a DELAYF whose tap count comes from the SRAM controller's register (unit 3, word 9, 58 after a ``clk_mem`` reset, ``DATA_DELAY`` in ``sram_io``). When the register changes, the delay lines step one tap at a time towards it. Reads issued while they move are marked stale, so a new count can be written while fetches run. The controller's read pipeline is aligned to the 3-period capture (``READ_LATENCY``).

The unit testbench runs the board at three settings. The nominal run models a 2.5 ns output delay, 0.2 ns return, tCO 3.0 ns and tDOH 1.5 ns. The slow and fast runs use the figures above at their corners, with the FPGA's setup added to tCO and its hold taken from tDOH, and the tap scaled to 31 and 19 ps. The model drives the data bus unknown between tDOH and tCO, so a capture outside the eye shows up as unknown data (``make -C verif/unit/shell sram sram_slow sram_fast``). With the default the slow and fast runs pass, and with 96 taps the slow run fails on 5,418 words.

The bus turnaround uses tOEHZ 3.5 ns and tOELZ 0.5 ns (a), and is derived in the SRAM controller section.

ADC
---

The ADC sends DDR data at 102.4 Mb/s per pair with the DCO centred in each bit (a), so each bit is 9.77 ns wide and its centre sits on a DCO edge. ``clk_adc`` is the ADC PLL's output at 51.2 MHz. The PLL feeds back ``clk_dsp`` through the global network, which compensates the clock tree, and ``clk_adc`` is set to 0 degrees (``ADC_COARSE`` and ``ADC_FINE`` in ``pll_adc``, steps of 1.63 ns and 0.20 ns).

.. list-table:: DDR capture in IDDRX1F (ns)
   :header-rows: 1
   :widths: 60 20 20

   * - Item
     - Setup side
     - Hold side
   * - Half bit around the capture edge
     - 4.88
     - 4.88
   * - DCO to data skew at the ADC (a)
     - -0.30
     - -0.30
   * - Pair-to-pair board skew (a)
     - -0.10
     - -0.10
   * - PLL static phase error after compensation (a)
     - -0.30
     - -0.30
   * - PLL output jitter (a)
     - -0.20
     - -0.20
   * - LVDS buffer difference, clock pin to data pins (a)
     - -0.30
     - -0.30
   * - IDDRX1F setup, hold (a)
     - -0.30
     - -0.60
   * - Margin
     - 3.38
     - 3.08

The margin is large on both sides, so the phase needs no trimming within these figures. Bit ``b`` of I is taken on the rising edge and bit ``b`` of Q on the following falling edge of the same pair, which the IDDRX1F presents together as Q0 and Q1.

RGMII
-----

The PHY runs with its internal receive and transmit delays off (plain RGMII timing), so receive data changes within 0.5 ns of each RXC edge at the pins (a). RXC enters on a PCLK pin and reaches the IDDRX1F cells through the global network with an insertion delay of 1.5 to 3.0 ns (a). Without help the capture edge lands too late at the slowest insertion, so every receive data input and RX_CTL passes a DELAYG of 16 taps (``RX_DELAY`` in ``rgmii_io``), 0.30 to 0.50 ns, which moves the data eye later by about the shortfall.

.. list-table:: RGMII (ns)
   :header-rows: 1
   :widths: 40 30 30

   * - Direction
     - Setup
     - Hold
   * - Receive without delay, data valid 0.5 to 3.5 ns after RXC, capture 1.5 to 3.0 ns after it, IDDRX1F setup 0.3 and hold 0.6 (a)
     - 1.5 - 0.5 - 0.3 = +0.7
     - 3.5 - 3.0 - 0.6 = -0.1
   * - Receive with 16 taps, 0.50 ns at the slow corner and 0.30 ns at the fast corner
     - 1.5 - 0.5 - 0.50 - 0.3 = +0.2
     - 3.5 + 0.30 - 3.0 - 0.6 = +0.2
   * - Transmit, TXC from an ODDRX1F on the 90 degree ``clk_sys`` copy, so it rises 2.0 ns after each data change, 0.3 ns output skew, PHY needs 1.0 and 1.0 (a)
     - 2.0 - 0.3 - 1.0 = +0.7
     - 2.0 - 0.3 - 1.0 = +0.7

Transmit meets the PHY's figures because the data ODDRX1F cells and the TXC ODDRX1F have identical output paths and only the PLL's 90 degree phase separates them. Receive has 0.2 ns on each side over the whole insertion range. Turning the PHY's receive delay on instead, with an equal delay on the data, would move clock and data together and leave the -0.1 ns of hold as it is, so that arrangement is not used.

``make -C verif/unit/shell rgmii`` drives the receive pins edge-aligned, with each data change placed 0.5 ns before or after the PHY's edge at random, and delays RXC by the insertion. It checks setup and hold at every IDDRX1F input on both edges and every received byte, once at 1.5 ns with 31 ps taps and once at 3.0 ns with 19 ps taps. Both pass, and without the delay the 3.0 ns run fails on hold (0.5 ns after the edge against 0.6 ns).
