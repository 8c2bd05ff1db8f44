Interface timing budgets
========================

Every interface register of the shell sits in an I/O cell, so the figures below do not depend on fabric placement. nextpnr gives the I/O cells no clock insertion delay, so the budgets take the I/O cell and clock tree figures from datasheet-style values. Every figure marked (a) is assumed and must be replaced by the real part's datasheet value before release. Times are referred to the ``clk_mem``, ``clk_adc`` or ``clk_rx`` edge at the I/O cells, so the insertion delay common to launch and capture cancels.

SRAM
----

.. list-table:: Figures
   :header-rows: 1
   :widths: 50 16 16 18

   * - Quantity
     - Fast
     - Slow
     - Note
   * - I/O register to SRAM pin, clock and signals alike (ODDRX1F or output register, buffer, 0.2 ns trace)
     - 1.9
     - 4.8
     - (a)
   * - Skew between the forwarded clock and any other output at the SRAM
     - 0.5
     - 0.5
     - (a)
   * - SRAM clock to output, tCO
     - 1.0
     - 3.0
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
     - 0.2
     - 0.2
     - (a)
   * - FPGA input register setup and hold at the I/O cell
     - 0.5, 0.8
     -
     - (a)
   * - DELAYG, 96 taps of 25 ps (2.4 ns), plus or minus 25%
     - 1.8
     - 3.0
     - (a)

The period is 8.14 ns. A command leaves the I/O registers at time 0 and the SRAM samples it at 4.07 ns plus the clock's output delay, so address, data and controls have 4.07 - 0.5 - 1.4 = 2.17 ns of setup and 4.07 - 0.5 - 0.4 = 3.17 ns of hold at the SRAM.

For reads, the SRAM edge that launches the word is at 1.5 periods (12.21 ns) plus the clock's output delay. The FPGA can capture at 2 periods or at 3 periods, 4.07 ns or 12.21 ns after that SRAM edge at the FPGA.

.. list-table:: Read capture (ns, positive is met)
   :header-rows: 1
   :widths: 40 20 20 20

   * - Capture
     - Setup (slow)
     - Hold (fast)
     - Result
   * - 2 periods, no delay
     - 4.07 - 4.8 - 3.0 - 0.2 - 0.5 = -4.43
     - not reached
     - fails
   * - 3 periods, no delay
     - 12.21 - 4.8 - 3.0 - 0.2 - 0.5 = +3.71
     - 1.9 + 1.5 + 0.2 - 4.07 - 0.8 = -1.27
     - fails on hold
   * - 3 periods, DELAYG 2.4 ns
     - 3.71 - 3.0 = +0.71
     - -1.27 + 1.8 = +0.53
     - met

At the later edge the next word is already launched half a period before the capture, so the hold check compares the fastest round trip (1.9 + 1.5 + 0.2 = 3.6 ns) with half a period plus the input hold (4.87 ns). The fixed input delay moves the whole data eye later by more than that 1.27 ns shortfall and still leaves setup margin at the slow corner. We therefore capture three periods after the address and put a DELAYG of 96 taps (``DATA_DELAY`` in ``sram_io``) on each data input. The controller's read pipeline is aligned to this (``READ_LATENCY``). The unit testbench models the board with a 2.5 ns output delay, 0.2 ns return, tCO 3.0 ns and tDOH 1.5 ns, and drives the data bus unknown between tDOH and tCO, so a wrong capture edge shows up as unknown data.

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

The PHY runs with its internal receive and transmit delays off (plain RGMII timing), and the shell adds no input delay. Receive data changes within 0.5 ns of each RXC edge at the pins (a). RXC enters on a PCLK pin and reaches the IDDRX1F cells through the global network with an insertion delay of 1.5 to 3.0 ns (a), which centres the capture in the 4 ns bit.

.. list-table:: RGMII (ns)
   :header-rows: 1
   :widths: 40 30 30

   * - Direction
     - Setup
     - Hold
   * - Receive, data valid 0.5 to 3.5 ns after RXC, capture 1.5 to 3.0 ns after it, IDDRX1F setup 0.3 and hold 0.6 (a)
     - 1.5 - 0.3 - 0.5 = +0.7
     - 3.5 - 3.0 - 0.6 = -0.1
   * - Transmit, TXC from an ODDRX1F on the 90 degree ``clk_sys`` copy, so it rises 2.0 ns after each data change, 0.3 ns output skew, PHY needs 1.0 and 1.0 (a)
     - 2.0 - 0.3 - 1.0 = +0.7
     - 2.0 - 0.3 - 1.0 = +0.7

Transmit meets the PHY's figures because the data ODDRX1F cells and the TXC ODDRX1F have identical output paths and only the PLL's 90 degree phase separates them. Receive fails by 0.1 ns at the latest assumed insertion delay, with 0.7 ns to spare at the earliest, so the real insertion delay of the RXC path decides it. If the datasheet figure is above 2.9 ns the PHY's receive delay must be turned on together with an input delay on the data pins that moves the eye by the same amount.
