# Shell alone: synthesis and place and route

The shell is synthesized alone and placed and routed on the LFE5U-85F (speed 7, CABGA554) with every clock a third above its rate. nextpnr's `--out-of-context` mode cannot be used for the shell, because its IDDRX1F, ODDRX1F, DELAYG and I/O registers need pinned PIOs ("IOLOGIC functionality ... can only be used with pin-constrained PIO"). The flow therefore places the shell in a harness (`rtl/shell/ooc/harness.py`) that gives the shell's pins balls in their planned banks and registers every internal port in its own clock domain: inputs come from one shift register per domain and outputs are folded through registered XOR trees into one pin per domain. The ball assignment is the harness's own, not the integrator's pin file.

Clocks are constrained through the PLL inputs, and nextpnr derives every PLL output from them, which its log confirms (`clk_mem` at 163.88 MHz and so on):

```
FREQUENCY PORT "adc_dco" 68.27 MHz;    # clk_dsp 136.56, clk_adc 68.27, clk_eng 102.42, clk_mem 163.88
FREQUENCY PORT "osc_25mhz" 33.34 MHz;  # clk_sys 166.72
FREQUENCY PORT "rgmii_rxc" 166.67 MHz;
```

Command, from a checkout (`make -C rtl/shell/ooc`):

```
yosys -p "read_verilog <rtl/common> <rtl/shell>; synth_ecp5 -top shell -json shell.json; stat"
python3 rtl/shell/ooc/harness.py rtl/shell/shell.v build/shell/ooc
yosys -p "read_verilog <rtl/common> <rtl/shell> shell_harness.v; synth_ecp5 -top shell_harness -json harness.json"
nextpnr-ecp5 --85k --package CABGA554 --speed 7 --json harness.json --lpf shell_harness.lpf --placer static --seed 1
```

## Resources (run 6, `synth_ecp5 -top shell`, the RTL as left)

| Resource | Shell | Budget |
|---|---|---|
| LUT4 | 4,894 | |
| CCU2C (2 LUTs each) | 555 | |
| TRELLIS_DPR16X4 | 30 | |
| LUTs as nextpnr counts them (LUT4 + carry + RAM) | about 6,180 | 3,900 |
| DP16KD | 5 | 6 |
| Flip-flops | 5,782 | |
| IOLOGIC and SIOLOGIC | 59 + 26 | |

The shell is about 60% over its LUT estimate, which is a miss. The register endpoint, which sits in the shell, takes about 1,300 of these LUTs (1,078 LUT4 and 107 CCU2C when synthesized alone), the SRAM controller about 2,100 (1,689 LUT4 and 212 CCU2C alone), the shell registers with their SPI, MDIO and flash engines about 900, and the bridges, hub, reset controller, sample reader and FIFO logic the rest. The 5 DP16KD are the sample FIFO (1), the ring-word FIFO (2) and 2 in the endpoint. The fetch return FIFO went to distributed RAM in run 2 to stay inside 6.

All 85 interface registers are in I/O cells: 36 SRAM data pins with output, enable and input registers and a DELAYG, 24 SRAM address and control registers, the SRAM clock, 12 ADC pairs, 5 RGMII receive and 6 transmit cells, and the PPS register. Each is marked `syn_useioff` or is an I/O register primitive, and nextpnr stops if it cannot place one in an I/O cell.

## Timing

| Clock | Target (MHz) | Run 1 | Run 2 | Run 3 | Run 4 | Run 5 | Run 6 |
|---|---|---|---|---|---|---|---|
| `clk_mem` | 163.88 | 67.2 | 93.8 | 94.8 | 102.3 | 121.1 | 110.9 |
| `clk_dsp` | 136.56 | 97.1 | 151.8 | 137.6 | 162.3 | 156.2 | 142.1 |
| `clk_eng` | 102.42 | 129.2 | 124.5 | 137.8 | 132.8 | 131.9 | 135.8 |
| `clk_adc` | 68.27 | 205.6 | 209.7 | 185.4 | 209.4 | 197.3 | 190.5 |
| `clk_sys` | 166.72 | 87.1 | 118.1 | 116.8 | 118.5 | 145.6 | 127.5 |
| `clk_rx` | 166.69 | 272.1 | 286.0 | 309.1 | 317.8 | 328.0 | 309.5 |

Run 1 failed `clk_mem` and `clk_dsp` on paths that start at a DP16KD's data output (5.05 ns clock to output without the output register) and run straight into the SRAM controller's unit tracking and the sample reader's block logic, and `clk_sys` on the shell registers' address decode into the flash engine:

```
clk-to-q  5.05  5.05 Source dut.sram.ring_words.fifo.memory.0.1.DOB11
Info: 7.08 ns logic, 7.81 ns routing          (clk_mem, 67.15 MHz)
clk-to-q  4.85  4.85 Source dut.sample_fifo.fifo.memory.0.0.DOA6
Info: 6.18 ns logic, 4.12 ns routing          (clk_dsp, 97.07 MHz)
```

The changes that followed, one run each:

| Run | Change |
|---|---|
| 2 | register after both FIFOs and after the hub's access into the shell registers, SPI engines without their alignment shifter, return FIFO in distributed RAM |
| 3 | port scan registered before its age compare, register access decoded one cycle after its request |
| 4 | return FIFO room and `eng_reset` judged a cycle early, bridge answers matched a cycle before use |
| 5 | stale check moved one stage after issue on captured positions, flash requests registered before their check |
| 6 | read sideband kept as a flat vector (the array form had cost about 400 LUTs) |

`clk_dsp`, `clk_eng`, `clk_adc` and `clk_rx` pass with their margin in every run from 2 on. `clk_mem` and `clk_sys` still fail, and the paths left are mostly routing on high-fanout control:

```
clk-to-q  0.46  0.46 Source dut.domain_bridge_mem.answers.src_rst_TRELLIS_FF_Q.Q
Info: 1.85 ns logic, 7.16 ns routing          (clk_mem, 110.89 MHz)
clk-to-q  0.46  0.46 Source dut.registers.request_q_..._TRELLIS_FF_Q_3.Q
Info: 2.15 ns logic, 5.69 ns routing          (clk_sys, 127.53 MHz)
```

In `clk_mem` the synchronous uses of `rst_mem` (the handshakes' acknowledge and ready terms) and the bus decision (write or read this cycle) each reach several hundred registers. `clk_mem` also misses its own rate (122.88 MHz) in run 6, after reaching 121.1 MHz in run 5 with nearly the same netlist, so placement noise is about 10%. `clk_sys` meets 125 MHz but not 166.7 MHz. The next step is to give the bus decision its own registered inputs and narrower fanout (the unit tracking needs only the write decision, the read pipeline only the read decision) and to keep `rst_mem` out of the handshakes' combinational terms.

## Not run or not checked

nextpnr printed no hold analysis for these runs, so hold is unchecked. Only seed 1 was run, and runs 5 and 6 show how much one seed varies. The SRAM, ADC and RGMII budgets in the I/O budget section use assumed datasheet figures and no routed I/O delays. Cross-domain paths are reported by nextpnr but not constrained, and every crossing in the shell goes through a synchronizer, a gray-pointer FIFO or a handshake whose data is held until acknowledged.
