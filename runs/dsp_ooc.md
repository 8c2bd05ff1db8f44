# Power unit out-of-context closure

The power unit (`dsp_unit`) closes alone at 136.5 MHz, a third above `clk_dsp`, with 3,627 LUT4 and 10 each of DP16KD and MULT18X18D. The routed maximum is 148.79 MHz on the default seed and 143.20 MHz with `--seed 2` on the same netlist. Other seeds and the unit inside the full image were not run.

```
make -C verif/unit/dsp ooc
```

which runs

```
yosys -q -l build/dsp/ooc/yosys.log -p "read_verilog rtl/dsp/dsp_unit.v rtl/dsp/dsp_ram.v rtl/dsp/dsp_table_ram.v \
  rtl/dsp/dsp_decibels.v rtl/dsp/dsp_log_serial.v; synth_ecp5 -top dsp_unit -json build/dsp/ooc/dsp_unit.json; stat"
nextpnr-ecp5 --85k --package CABGA554 --speed 7 --out-of-context --freq 136.5 --placer static \
  --json build/dsp/ooc/dsp_unit.json --report build/dsp/ooc/report.json --placed-svg build/dsp/ooc/placed.svg \
  -l build/dsp/ooc/nextpnr.log
```

| Resource | Used | Budget |
|---|---|---|
| LUT4 (logic + carry, nextpnr count) | 3,627 (2,243 + 1,384) | 4,000 |
| Combinational cells after packing, feed-throughs included | 3,905 | |
| FF | 8,844 | |
| DP16KD | 10 | 10 |
| MULT18X18D | 10 | 10 |

The final worst path runs from the phase threshold register through its multiplier, with 0.61 ns of slack:

```
Info:   clk-to-q  0.46  0.46 Source tone_phase_TRELLIS_FF_Q_4.Q
Info:    routing  1.58  2.04 Net tone_phase[4] (63,41) -> (63,34)
Info:      logic  3.50  5.54 Source s15_projected_positive_MULT18X18D_A9.P13
Info:    routing  1.18  6.72 Net s15_projected_positive_MULT18X18D_A9_P9[13] (63,34) -> (63,37)
Info: Max frequency for clock 'clk': 148.79 MHz (PASS at 136.50 MHz)
```

![Placement of run 8](dsp_ooc_placement.png)

The picture shows used cells per tile, darker for fuller tiles, from nextpnr's 36 MB `--placed-svg` through `python3 verif/unit/dsp/placement_png.py build/dsp/ooc/placed.svg runs/dsp_ooc_placement.png`. The unit covers a region about a third of the die wide and two thirds of its height.

## Runs

| Run | Change before the run | Comb. cells | FF | Routed MHz | Worst path (ns) |
|---|---|---|---|---|---|
| 1 | first complete version | 4,267 | 7,674 | 83.22 | frame-number compare, restart, hold count + 1, update flag (12.0) |
| 2 | framing decided one stage later from registered compares, RAM sweep through zeroed write registers, tone log normalized during the report samples | 3,991 | 7,711 | 116.47 | run-length compares at stage 18 into the state write mux (8.6) |
| 3 | run-length compares registered at stage 17 | 3,964 | 7,715 | 130.16 | power-record select (frame and channel compare) into the serial log's enables (7.7) |
| 4 | record select registered at stage 6 | 4,113 | 7,716 | 139.94 | sign LUT in front of a threshold multiplier (7.2) |
| 5 | history RAM holds `y'[n-1]`, which removes the `(31 + 56j)^2` adders, and the sign is registered | 3,853 | 8,844 | 134.64 | register into a squaring multiplier, 3.5 ns of routing (7.4) |
| 6 | own operand registers for every multiplier | 3,854 | 8,844 | 136.44 | leading one of the 36-bit average, a 36-deep mux chain (7.3) |
| 7 | leading one in six groups of six bits | 3,873 | 8,844 | 140.11 | register into a lag-1 multiplier (7.1) |
| 8 | `keep` on the filter register as well | 3,905 | 8,844 | 148.79 | phase threshold register into its multiplier (6.7) |

Before run 1 a synthesis of the first version, with a 12-stage pipelined CORDIC and a pipelined log for both outputs, gave 2,964 LUT4 and 1,379 CCU2C, about 5,700 LUTs. We moved the CORDIC into the detector's state, one step per sample of the channel over the 12 samples after a tone, and made the power record's log serial, since a record leaves only every 16 frames. That saved about 1,400 LUTs, but run 1 still packed into 4,267 cells. Run 2 removed the zeroing mux in front of each state RAM (about 280 LUTs) by holding the write registers at zero during the sweep.

Run 1 failed on the framing logic, where the 41-bit frame compare, the restart decision, the hold increment and the comparison for the update flag sat in one cycle. The compares now run a stage earlier, and the flags come from registered `hold >= 1` and `hold >= 16`. Run 4 was over the LUT budget by 113 cells once packed, although its LUT4 count was 3,831. The rotation of `q[n-2]` by `(31 + 56j)^2` took about 220 CCU2C, so run 5 keeps `y'[n-1]` in the history RAM and the previous sample in the detector RAM, at the cost of about 1,100 FFs. It then failed by 0.1 ns on a squaring multiplier whose operand register fed three DSPs. Run 6 gave each multiplier its own operand registers (`keep`), and yosys still merged one copy per operand with the filter register, which limited run 7. Run 8 marks the filter register `keep` too, so every multiplier input has a register of its own.

## Not checked

- Only the default seed and seed 2 were run. The slack (0.61 and 0.34 ns) depends on where the DSP operand registers land.
- The nextpnr log has no hold analysis, so hold was not checked.
