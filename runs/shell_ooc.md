# Shell alone: synthesis and place and route

The shell is synthesized alone and placed and routed on the LFE5U-85F (speed 7, CABGA554) with every clock a third above its rate. nextpnr's `--out-of-context` mode cannot be used for the shell, because its IDDRX1F, ODDRX1F, DELAYG and I/O registers need pinned PIOs ("IOLOGIC functionality ... can only be used with pin-constrained PIO"). The flow therefore places the shell in a harness (`rtl/shell/ooc/harness.py`) that gives the shell's pins balls in their planned banks and registers every internal port in its own clock domain: inputs come from one shift register per domain and outputs are folded through registered XOR trees into one pin per domain. The ball assignment is the harness's own, not the integrator's pin file.

Clocks are constrained through the PLL inputs, and nextpnr derives every PLL output from them, which its log confirms (`clk_mem` at 163.88 MHz and so on):

```
FREQUENCY PORT "adc_dco" 68.27 MHz;    # clk_dsp 136.56, clk_adc 68.27, clk_eng 102.42, clk_mem 163.88
FREQUENCY PORT "osc_25mhz" 33.34 MHz;  # clk_sys 166.72
FREQUENCY PORT "rgmii_rxc" 166.67 MHz;
```

Command, from a checkout (`make -C rtl/shell/ooc -j2 seeds` for seeds 1 and 2 side by side, `make -C rtl/shell/ooc synth` for the shell alone):

```
yosys -p "read_verilog <rtl/common> <rtl/shell>; synth_ecp5 -top shell -json shell.json; stat"
python3 rtl/shell/ooc/harness.py rtl/shell/shell.v build/shell/ooc
yosys -p "read_verilog <rtl/common> <rtl/shell> shell_harness.v; synth_ecp5 -top shell_harness -json harness.json"
nextpnr-ecp5 --85k --package CABGA554 --speed 7 --json harness.json --lpf shell_harness.lpf --placer static --seed <1 or 2>
```

Runs 1 to 6 used seed 1 only. Runs 7 to 10 ran seeds 1 and 2 on the same netlist.

## Resources (`synth_ecp5 -top shell`, the RTL as left after run 9)

| Resource | Run 6 | Run 9 | Budget |
|---|---|---|---|
| LUT4 | 4,894 | 4,762 | |
| CCU2C (2 LUTs each) | 555 | 556 | |
| TRELLIS_DPR16X4 | 30 | 48 | |
| LUTs as nextpnr counts them (LUT4 + carry + RAM) | about 6,180 | about 6,160 | 3,900 |
| DP16KD | 5 | 5 | 6 |
| Flip-flops | 5,782 | 6,047 | |
| DELAYF, DELAYG | 0, 36 | 36, 5 | |

The shell is still about 58% over its LUT estimate, which is a miss. The register endpoint, which sits in the shell, takes about 1,300 of these LUTs (1,078 LUT4 and 107 CCU2C when synthesized alone), the SRAM controller about 2,100, the shell registers with their SPI, MDIO and flash engines about 900, and the bridges, hub, reset controller, sample reader and FIFO logic the rest. The 5 DP16KD are the sample FIFO (1), the ring-word FIFO (2, now with their output registers) and 2 in the endpoint. The fetch return FIFO went to distributed RAM in run 2 to stay inside 6, and the ring-word FIFO's output queue adds the further distributed RAM of run 9. Run 9 has about 270 more flip-flops than run 6 (pipeline stages and the delay stepper) and fewer LUT4, because the MDIO link poll is gone and many data registers lost their reset.

All 85 interface registers are in I/O cells: 36 SRAM data pins with output, enable and input registers and a DELAYF (a DELAYG up to run 6), the 5 RGMII receive inputs with a DELAYG from run 7, 24 SRAM address and control registers, the SRAM clock, 12 ADC pairs, 5 RGMII receive and 6 transmit cells, and the PPS register. Each is marked `syn_useioff` or is an I/O register primitive, and nextpnr stops if it cannot place one in an I/O cell.

## Timing

| Clock | Target (MHz) | Run 1 | Run 2 | Run 3 | Run 4 | Run 5 | Run 6 | Run 7 (seed 1, 2) | Run 8 (seed 1, 2) | Run 9 (seed 1, 2) | Run 10 (seed 1, 2) |
|---|---|---|---|---|---|---|---|---|---|---|---|
| `clk_mem` | 163.88 | 67.2 | 93.8 | 94.8 | 102.3 | 121.1 | 110.9 | 110.3, 110.3 | 119.5, 116.0 | 125.1, 132.4 | 120.7, 111.1 |
| `clk_dsp` | 136.56 | 97.1 | 151.8 | 137.6 | 162.3 | 156.2 | 142.1 | 151.1, 164.3 | 155.1, 165.7 | 166.3, 162.8 | 154.3, 162.6 |
| `clk_eng` | 102.42 | 129.2 | 124.5 | 137.8 | 132.8 | 131.9 | 135.8 | 146.4, 153.0 | 136.1, 127.6 | 148.4, 145.0 | 152.6, 159.4 |
| `clk_adc` | 68.27 | 205.6 | 209.7 | 185.4 | 209.4 | 197.3 | 190.5 | 174.2, 186.6 | 193.8, 185.7 | 196.8, 197.6 | 218.8, 207.4 |
| `clk_sys` | 166.72 | 87.1 | 118.1 | 116.8 | 118.5 | 145.6 | 127.5 | 140.0, 135.8 | 146.2, 147.3 | 164.4, 166.3 | 155.9, 167.2 |
| `clk_rx` | 166.69 | 272.1 | 286.0 | 309.1 | 317.8 | 328.0 | 309.5 | 224.3, 206.7 | 210.5, 207.0 | 209.2, 194.7 | 192.9, 208.3 |

Run 1 failed `clk_mem` and `clk_dsp` on paths that start at a DP16KD's data output (5.05 ns clock to output without the output register) and run straight into the SRAM controller's unit tracking and the sample reader's block logic, and `clk_sys` on the shell registers' address decode into the flash engine:

```
clk-to-q  5.05  5.05 Source dut.sram.ring_words.fifo.memory.0.1.DOB11
Info: 7.08 ns logic, 7.81 ns routing          (clk_mem, 67.15 MHz)
clk-to-q  4.85  4.85 Source dut.sample_fifo.fifo.memory.0.0.DOA6
Info: 6.18 ns logic, 4.12 ns routing          (clk_dsp, 97.07 MHz)
```

The changes that followed, one run each:

| Run | Cause found in the previous run | Change |
|---|---|---|
| 2 | RAM outputs and register decode in long paths | register after both FIFOs and after the hub's access into the shell registers, SPI engines without their alignment shifter, return FIFO in distributed RAM |
| 3 | port multiplexer and age compare in one cycle | port scan registered before its age compare, register access decoded one cycle after its request |
| 4 | return FIFO level compare and `eng_reset` in the bus decision | return FIFO room and `eng_reset` judged a cycle early, bridge answers matched a cycle before use |
| 5 | stale check behind the fetch and snapshot choice | stale check moved one stage after issue on captured positions, flash requests registered before their check |
| 6 | array form of the read sideband | read sideband kept as a flat vector (the array form had cost about 400 LUTs) |
| 7 | `rst_mem` in the request crossings' valid term, then a fetch start that loads 60 registers, and the bus decision reaching the write FIFO's RAM enable and the whole range tracker | ring-word FIFO rebuilt on the output-registered RAM wrapper with a four-word registered queue, engine requests registered (`eq_pending`) before the scan and the fetch start, written words tracked one cycle after issue and reads judged against the range one cycle later, positions published from registers, reset removed from data registers, shell registers decoded into registered strobes and selects with the read data an OR of selected words, MDIO link poll removed |
| 8 | unit tracking's `unit_count + 1 == 256` carry chain into the range update (`clk_mem`), and the hub's abort terms (`domain_in_reset[domain]`, timer) into `bus_reply` (`clk_sys`) | last word found by `unit_count == 255`, unit's domain decoded at capture, abort reasons registered a cycle ahead |
| 9 | the 40-bit distance `committed - check_time` into the sideband (seed 1) and the tracker's piece multiplexer into the 40-bit compare with `committed` (seed 2), and the hub's reach check into `send_valid` through the flip-flops' LSR (`clk_sys`) | tracking split into a registered verdict and the range update, the distance registered before its compare (each read judged against the range two cycles after its issue), reach check registered in its own hub state |
| 10 | the 40-bit compare of the unit's time with `committed` in the range update (seed 1 of run 9) | the compare moved into the verdict stage. This made `committed` drive one more 40-bit compare, and its fanout then set both seeds' worst paths (`committed` into the port scan's age and into `span`), so `clk_mem` fell below 122.88 MHz. The change was taken out again, and the RTL as left is that of run 9. |

Run 7 shows the cause of run 6 gone but the next one in its place, at the same frequency:

```
clk-to-q  0.46  0.46 Source dut.sram.controller.unit_count_TRELLIS_FF_Q_2.Q
Info: 2.90 ns logic, 6.16 ns routing          (clk_mem, 110.33 MHz, seed 1)
clk-to-q  0.46  0.46 Source dut.hub.domain_TRELLIS_FF_Q_2.Q
Info: 2.08 ns logic, 5.06 ns routing          (clk_sys, 140.04 MHz, seed 1)
```

With the RTL of run 9 every clock meets its own frequency on both seeds (`clk_mem` 125.1 and 132.4 MHz against 122.88 MHz, `clk_sys` 164.4 and 166.3 MHz against 125 MHz). `clk_mem` misses the one-third target (163.88 MHz) by about 24% and `clk_sys` misses it by 0.3 to 1.4%, so both stay in the known-issues list after the attempts of runs 7 to 10. The worst paths of run 9 are:

```
clk-to-q  0.46  0.46 Source dut.sram.controller.committed_TRELLIS_FF_Q_37.Q
setup     0.00  8.00 Source dut.sram.controller.span_TRELLIS_FF_Q.DI
Info: 2.29 ns logic, 5.71 ns routing          (clk_mem, 125.05 MHz, seed 1)
clk-to-q  0.46  0.46 Source dut.sram.controller.snap_first_..._TRELLIS_FF_Q.Q
setup     0.00  7.55 Source dut.sram.controller.snap_left_TRELLIS_FF_Q_7.CE
Info: 1.50 ns logic, 6.05 ns routing          (clk_mem, 132.36 MHz, seed 2)
clk-to-q  5.05  5.05 Source dut.endpoint.tx_ram.0.0.DOB3
Info: 5.05 ns logic, 0.97 ns routing          (clk_sys, 166.28 MHz, seed 2)
```

In `clk_mem` what is left is routing: the range update still compares and loads about 150 registers from the verdict and `committed` in one cycle, and the bus decision still enables the fetch and snapshot counters (about 100 registers) directly. The next step would be to give the counters a registered copy of the decision, issued one cycle ahead, and to split the range update over two cycles with a forwarded `committed`. In `clk_sys` the last path is the register endpoint's inferred DP16KD straight into a register (5.05 ns of the 6.0 ns), which only the output register can remove. The endpoint is outside the files changed here, and its RAMs can move to `ram_sdp_outreg` at the cost of one cycle of read latency.

## Not run or not checked

nextpnr printed no hold analysis for these runs, so hold is unchecked. Runs 1 to 6 used seed 1 only, and runs 7 to 10 seeds 1 and 2, which differ by up to 8% in `clk_mem`. The harness balls are the harness's own, not the integrator's pin file, and the full images were not placed again. The SRAM, ADC and RGMII budgets in the I/O budget section use assumed datasheet figures and no routed I/O delays. Cross-domain paths are reported by nextpnr but not constrained, and every crossing in the shell goes through a synchronizer, a gray-pointer FIFO, a toggle synchronizer or a handshake whose data is held until acknowledged.
