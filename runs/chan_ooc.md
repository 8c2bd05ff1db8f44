# Channelizer out-of-context closure

The channelizer (`channelizer`) closes alone at 136.5 MHz, a third above `clk_dsp`, with 4,766 combinational cells, 16 DP16KD and 28 MULT18X18D. With nextpnr's default placer the routed maximum is 142.47 MHz on seed 1 and 141.42 MHz on seed 2. The static placer gave 142.98 MHz on seed 2 and failed on seed 1 at 124.46 MHz, so the slack of about 0.3 ns rests on where the multiplier registers land. The unit inside the full image was not run.

```
make -C verif/unit/chan ooc SEED=1
make -C verif/unit/chan placement
```

which run

```
yosys -q -l build/chan/ooc/yosys.log -p "read_verilog rtl/chan/channelizer.v rtl/chan/chan_fir.v rtl/chan/chan_fft.v \
  rtl/chan/chan_sdf_stage.v rtl/chan/chan_delay.v rtl/chan/chan_twiddle.v rtl/chan/chan_multiply.v rtl/chan/chan_tick.v; \
  synth_ecp5 -top channelizer; stat; write_json build/chan/ooc/chan.json"
nextpnr-ecp5 --85k --package CABGA554 --speed 7 --out-of-context --freq 136.5 --placer heap --seed 1 \
  --json build/chan/ooc/chan.json --write build/chan/ooc/routed.json --report build/chan/ooc/report.json \
  -l build/chan/ooc/nextpnr.log
python3 verif/unit/chan/place_picture.py build/chan/ooc/routed.json runs/chan_ooc_placement.png
```

| Resource | Used | Budget |
|---|---|---|
| Combinational cells after packing (nextpnr `TRELLIS_COMB`) | 4,766 | 5,500 |
| LUT4 and CCU2C from yosys | 2,056 and 1,075 | |
| FF | 7,483 | |
| DP16KD | 16 | 16 |
| MULT18X18D | 28 | 28 |

The worst path of the final run on seed 1 runs through a combinational multiplier of the second twiddle, with 0.30 ns of slack. Between 50 and 75 endpoints have less than 0.62 ns.

```
Info:   clk-to-q  0.46  0.46 Source fft.twiddle_2.multiply_ri.b_1_TRELLIS_FF_Q_7.Q
Info:    routing  1.72  2.18 Net fft.twiddle_2.multiply_ri.b_1[8] (73,21) -> (73,10)
Info:      logic  3.50  5.68 Source fft.twiddle_2.multiply_ri.b_1_MULT18X18D_B9.P29
Info:    routing  1.34  7.02 Net fft.twiddle_2.multiply_ri.b_1_MULT18X18D_B9_P9[29] (73,10) -> (74,15)
Info: Max frequency for clock 'clk': 142.47 MHz (PASS at 136.50 MHz)
```

![Placement of run 6, seed 1](chan_ooc_placement.png)

The picture shows the placed cells of run 6 (seed 1) on the 128 x 96 tile grid, drawn from the routed netlist with one dot per tile: history RAM (dark blue), coefficient ROM (cyan), branch filter (green), FFT stages 1 and 2 (orange), stage 3 (olive), stages 4 to 8 (purple), twiddle multipliers (red) and control (grey). Block RAMs and multipliers fill their tile in a darker shade. The unit spans about half the die's width across three DSP rows in its upper third. nextpnr's own `--placed-svg` is 36 MB, and ImageMagick did not convert it within 10 minutes.

## Runs

Every run used `--freq 136.5` and seed 1, and runs 1 to 5 used `--placer static`, unless noted.

| Run | Change before the run | Comb. cells | FF | DP16KD | Routed MHz | Worst path (ns) |
|---|---|---|---|---|---|---|
| 1 | first complete version | 5,534 | 5,742 | 15 | 97.91 | twiddle round and saturate, carry chain into two 21-bit compares (10.2) |
| 2 | saturation by bit tests in its own tick; short FFT delays keep exact differences, which removes their write rounding; -j folded into one add-subtract chain; the frame sign by branch rotation instead of negation; delay 32 forced into block RAM | 4,632 | 6,028 | 16 | 143.74 | coefficient register into a multiplier, 1.97 ns of routing (7.0) |
| 3 | register port added | 4,772 | 6,157 | 16 | 125.75 | coefficient register shared by two multipliers, 2.76 ns of routing (8.0) |
| 3 | same, `-nowidelut` | 4,816 | 6,157 | 16 | 141.24 | coefficient register into a multiplier (7.1) |
| 4 | every multiplier in a kept hierarchy with its own input register; tick enable copied per stage | 4,790 | 6,542 | 16 | 139.55 | multiplier output, 1.99 ns of routing to the product register (7.2) |
| 4 | same, `-nowidelut` | 4,829 | 6,542 | 16 | 134.34 | multiplier output, 2.17 ns of routing (7.4) |
| 5 | second output register in every multiplier | 4,771 | 7,482 | 16 | 143.78 | twiddle multiplier, 1.80 ns in and 1.20 ns out (7.0) |
| 5 | same, `-nowidelut` | 4,812 | 7,482 | 16 | 143.18 | twiddle multiplier (7.0) |
| 5 | same, seed 2 | 4,771 | 7,482 | 16 | 140.94 | output position compare through the frame tag into `out_valid`, 13 cells (7.1) |
| 6 | position 0 taken from the previous tick | 4,766 | 7,483 | 16 | 124.46 | twiddle multiplier, 1.74 ns in and 2.34 ns out (8.0) |
| 6 | same, seed 2 | 4,766 | 7,483 | 16 | 142.98 | twiddle multiplier (7.0) |
| 6 | same, default placer (heap) | 4,766 | 7,483 | 16 | 142.47 | twiddle multiplier, 1.72 ns in and 1.34 ns out (7.0) |
| 6 | same, default placer, seed 2 | 4,766 | 7,483 | 16 | 141.42 | twiddle multiplier, 1.78 ns in and 1.33 ns out (7.1) |

Run 1 was over the LUT budget and failed on the twiddle's rounding and saturation, where yosys built the saturation as two 21-bit magnitude compares behind the rounding carry chain. We now round in one tick and saturate in the next from the top four bits and a zero test. The same pass took the LUT count from 5,534 to 4,632. The FFT's rounding of every difference before its delay line cost a 19-bit incrementer per component and stage, so the stages whose delay lines are registers (16 and below) now store the exact 19-bit difference and round it on the way out. A separate add and subtract for the -j rotation became one chain with its operand selected in front, and the `(-1)^(k m)` negation of odd bins became a half-frame rotation of the branch order in odd frames, which gives the same bits because the rounding is odd-symmetric.

From run 2 on, the worst path is the combinational MULT18X18D: 3.50 ns inside, with about 1.2 to 2.8 ns of routing on each side, because the nearest slices are a row away from the DSP. Yosys merged the coefficient register shared by the two multipliers of a tap and all copies of the FFT's tick enable, even with `keep` on them. Kept hierarchies (`chan_multiply`, `chan_tick`) stop the merge, and a second output register lets the first one sit next to the DSP. Runs 3 and 4 show that one seed or synthesis option can lose 0.5 ns on these routes. Run 5 passed on both synthesis options and showed a control path on seed 2, which run 6 shortens by taking position 0 from the previous tick. Run 6 then failed on seed 1 with the static placer, which left a multiplier's first output register 2.34 ns from its DSP, and passed with the default placer on the same netlist. The flow now uses the default placer.

We also tried the MULT18X18D's own input and output registers in a copy of the RTL (instantiated primitive, constant inputs tied low). Routing failed on the ground net after 24,000 iterations, and the project instantiates no DSP primitive, so that copy was dropped.

## Not checked

- Seeds 3 and 4, and the unit inside the full image, were not run.
- The 3.5 ns of the combinational multiplier leaves about 3.5 ns for the two fabric routes beside it. With the MULT18X18D's own registers those routes would leave the critical path, which needs a DSP primitive in `chan_multiply` and its simulation model.
