# C/I engine, out-of-context closure at 102.4 MHz

The engine (`rtl/engine/ci_engine.v` with the sync-burst engine's `sch_rom.v`, top `ci_engine`) closes alone at 113.88 MHz on the default seed and 110.51 MHz on seed 2 against the 102.4 MHz target (76.8 MHz plus a third). It takes 3,755 LUTs, 4 DP16KD and 4 MULT18X18D against the estimate of 4,300, 5 and 6 (run 8). Runs 6 and 7 added the residual over the whole burst, with its trellis, drift term and divider (see the specification's Decisions, and Burst residual and C/I, and `runs/ci_accuracy.md`), which took the engine to 4,946 LUTs. Run 8 took 1,191 of them out again by spending cycles. Run 5 had added the residual floor and the 2 S > 3 W detection.

```
yosys -c syn/ooc_ci.tcl             # synth_ecp5 -nowidelut, then nextpnr-ecp5 on seed 1
SEED=2 yosys -c syn/ooc_ci.tcl
# run 5: OUT=build/ci-accuracy/ooc with SEED=1 and SEED=2
# runs 6 and 7: OUT=build/ciacc/ooc with SEED=1 and SEED=2
# run 8: OUT=build/ciarea/ooc with SEED=1, OUT=build/ciarea/ooc2 with SEED=2
# the nextpnr step of the script is
nextpnr-ecp5 --85k --package CABGA554 --speed 7 --out-of-context --freq 102.4 --placer static \
    --seed 1 --json build/ci/ooc/ci_engine.json --report build/ci/ooc/report_seed1.json
```

| | Estimate | Run 4 | Run 5 | Run 7 | Run 8 |
|---|---|---|---|---|---|
| LUTs (nextpnr TRELLIS_COMB) | 4,300 | 2,431 | 2,615 | 4,946 | 3,755 |
| of which yosys LUT4 and CCU2C | | 1,677 and 270 | 1,859 and 270 | 3,416 and 572 | 2,673 and 376 |
| Distributed RAM (TRELLIS_RAMW) | | 16 DPR16X4 (counters and last record) | 16 DPR16X4 | 22 DPR16X4 (also the path metrics) | 22 DPR16X4 |
| FFs | | 2,027 | 2,028 | 2,904 | 2,548 |
| DP16KD | 5 | 3 (fetched words, half-bit samples and correlation, interpolator and sine ROM) | 3 | 4 (the same, the samples now also holding the burst, and survivors and decided bits) | 4 (the samples also hold the 9-bit taps and the branch replicas) |
| MULT18X18D | 6 | 2 | 2 | 4 (2 in the datapath, 2 for the drift products `t y`) | 4 |
| Fmax, default seed | 102.4 MHz | 120.80 MHz | 121.62 MHz | 110.05 MHz | 113.88 MHz |
| Fmax, `--seed 2` | 102.4 MHz | 131.53 MHz | 125.50 MHz | 121.04 MHz | 110.51 MHz |
| Cycles from job to result, status 0 (`make -C verif/unit/ci test`, 240 jobs) | 2,638 (budget), 12,696 from run 6 | mean 2,670, largest 2,822 | mean 2,679, largest 2,845 | mean 12,729, largest 12,886 | mean 15,663, largest 15,808 |

The engine keeps the sync-burst engine's pipeline (memory, operand, product, sum and accumulator stages with one shared accumulator adder) and its fetch, counter and register logic, but it needs none of the trellis, decoder, divider, frequency estimate or second pass. The taps stay at full scale in five registers, so no work memory is needed, and the spare block of the estimate is not used. The rebuilt training sample is formed one tap per cycle in its own 18-bit adders, and 17 S - 5 W and 22 W come from shifts and adds in the 44-bit register of the logarithm, so neither costs a multiplier pass. This is why the LUT count of runs 1 to 5 was well under the estimate, which was taken from the sync-burst engine's front end and sequencer without its trellis.

Run 6 adds most of what the estimate left out: the BCCH engine's trellis (its add-compare-select with path metrics in distributed RAM, the branch replica from 9-bit taps, and traceback through a survivor memory), the scaling of taps and samples to 9 bits, a second interpolation pass over the whole burst, and the drift term with three 44-bit sums, two multipliers, a normalizing shift and a 36-cycle-plus long divider. The accumulators grew from 40 to 44 bits and the scalar register from 44 to 48. That costs 2,321 LUTs, 876 FFs, one DP16KD and two multipliers. The trellis logic is inside `ci_engine.v` rather than an instance of `bcch_acs.v`, so that the engine stays one file for the scripts that read it.

## Runs

| Run | Change | TRELLIS_COMB | FF | Fmax (MHz) | Worst path |
|---|---|---|---|---|---|
| 1 | first RTL | 2,419 (1,665 LUT4, 270 CCU2C) | 1,981 | 106.24 | combine step decode, S or W operand select, 44-bit scalar adder (9.41 ns) |
| 2 | addend of each scalar add registered one step ahead | 2,446 | 2,023 | 118.60 | `inner`, index `4 - inner` of the training bit, replica adder (8.43 ns) |
| 3 | training bit of the replica from a 5-bit shift register, `rg_reply` held low in reset | 2,449 | 2,027 | 119.85, seed 2 128.27 | `scalar_a` through the 44-bit zero test of the logarithm into the next state (8.34 ns, 6.43 ns routing) |
| 4 | zero value of the logarithm found by the shift count | 2,431 | 2,027 | 120.80, seed 2 131.53 | `inner` through the sample-address step into its 7-bit adder (8.28 ns, 5.87 ns routing) |
| 5 | residual floor W' written back to `acc1`, detection 2 S > 3 W, 8 more scalar steps | 2,615 (1,859 LUT4, 270 CCU2C) | 2,028 | 121.62, seed 2 125.50 | default seed as run 4 (8.22 ns, 5.85 ns routing), seed 2 `last_g` decode into the `acc1` load (7.97 ns, 5.62 ns routing) |
| 6 | residual over bits 4 to 144 from trellis decisions, drift term and divider, floor share 3/512, decision knee | 4,936 (3,408 LUT4, 571 CCU2C) | 2,903 | 113.93, seed 2 117.10 | default seed `inner` through the sample-address step (8.78 ns, 6.09 ns routing), seed 2 `combine_step` into the scalar operand (8.54 ns, 6.42 ns routing) |
| 7 | status 4 when 21 S - 5 W' is not positive, knee saturated at -32768 | 4,946 (3,416 LUT4, 572 CCU2C) | 2,904 | 110.05, seed 2 121.04 | default seed path metric through the add-compare-select into the metric RAM (2.89 ns logic, 5.79 ns routing), seed 2 the survivor memory's output into the replica's bit register (5.05 ns of DP16KD output, 8.26 ns in all) |
| 8 | drift sums through the shared accumulator in four burst passes, division in the scalar register, branch replicas in the sample memory, shifted scalar operands, one burst step adder, shared operand selects | 3,755 (2,673 LUT4, 376 CCU2C) | 2,548 | 113.88, seed 2 110.51 | default seed `inner` through the step decode into the sample read address (8.78 ns, 6.32 ns routing), seed 2 `combine_step` through the scalar step decode into the enable of `scalar_a` (9.05 ns, 6.93 ns routing) |

Run 1 passed, but its worst path ran from the step counter of the scalar sequence through three levels of decode into the operand select of the 44-bit adder. The addend (S, W or its complement, with the carry) is now registered in the step before its add, so the decode only drives the final load, shift or add select. Run 2 then showed the replica's training bit picked by a subtracted index. It now comes from a 5-bit register that shifts once per tap and reloads once per bit. Run 3's worst path was the all-zero test of the 44-bit logarithm register. A value whose top bit is still clear after 43 shifts was zero, so the shift count now ends the loop and the compare is gone. This costs 43 more cycles when S, W or P is zero.

Run 5 takes 184 LUTs more than run 4. The operand register of the scalar adder now also selects S >> 8, S >> 11 and W >> 2 with their complements, the scalar register can clear itself when negative (the clamp of W'), and `acc1` gains a load from the scalar register so that W' replaces W for the remaining steps. That load is the only new path near the top, on seed 2.

Run 7 differs from run 6 only in the carrier test and the saturated knee, so the 4 MHz it lost on the default seed is placement. Its worst path there is the add-compare-select of the trellis, the same loop as in the BCCH engine's unit, and on seed 2 the survivor memory read, whose DP16KD has no output register. The margin is 7% and 18%. Registering the survivor read would cost a cycle per traceback step, 122 cycles a job, if the margin is needed when the engines are placed together.

```
Info: Max frequency for clock 'clk': 110.05 MHz (PASS at 102.40 MHz)
Info:               DP16KD:       4/    208     1%
Info:           MULT18X18D:       4/    156     2%
Info:           TRELLIS_FF:    2904/  83640     3%
Info:         TRELLIS_COMB:    4946/  83640     5%
Info:         TRELLIS_RAMW:      22/  10455     0%
```

The worst path of run 5 on the default seed is still the loop counter `inner` through the step decode of the sample read address (8.22 ns, 5.85 ns of routing), and on seed 2 it runs from the stage-G decode into the new `acc1` load (7.97 ns, 5.62 ns of routing). Seed 2 lost 6 MHz against run 4 and the default seed gained 0.8 MHz. We left both, because the margin is 19% and 23%.

Run 8 leaves the arithmetic and every port alone and trades cycles for LUTs, because a found burst used only 0.7% of an engine's time. We split the 3,416 LUT4 and 572 CCU2C of run 7's yosys netlist among the registers that each one feeds (a short script on the netlist, not kept), and about 830 LUTs sat in the drift term and divider: three 44-bit adders of their own, two 44-bit negations, the normalizing shift with its 27-bit zero tests and a 43-bit trial subtractor with its remainder. The scalar operand (210), the scalar register (190), the four multiplier operand selects (520), the burst pass's doubled position and phase adders (190) and the branch replica's adder tree (220) came next.

The changes:

- The burst residual loop runs four times. The pipeline already issues one operation per cycle, so every drift sum can go through the shared accumulator adder into `acc0` or `acc1`, and a new `hold` bit per operation keeps the sums of the other passes out. Pass 0 gives the signs of `A`, pass 1 adds the negated products where `A` is negative and so leaves `|A_I|` and `|A_Q|`, pass 2 gives `B` in `acc1`, and pass 3 gives `S` and `W` as before.
- The shift `m` comes from the logarithm of `|A_I| | |A_Q|` (an AND-OR on the existing load of the scalar register). Each part is loaded into the scalar register and shifted left `31 - m` times, which puts `|A| >> m` in bits 47:31, and it is squared through the pipeline into `acc1`.
- The long division runs in the scalar register with its own adder, two cycles per quotient bit, and the numerator shifts out of the top of `quotient` as the quotient bits enter at the bottom. `B` = 0 is found by the logarithm's zero flag.
- `S >> 8`, `S >> 9` and `(W - D) >> 2` come from arithmetic right shifts of the registered scalar operand while the scalar register waits. A complemented operand stays complemented under that shift, so the operand select keeps three sources and an invert.
- The 32 branch replicas depend on the taps only, so they are formed once per burst by the correlation operation at a scale of 16384 and written to the sample memory at 448 to 479, with the 9-bit taps at 416 to 420. The observation is held in its own register for the 32 branches. This costs 330 cycles and one more cycle per trellis step.
- The burst pass steps the position and phase twice per sample instead of by a doubled increment, one more cycle per sample.
- A square takes both multiplier operands from one select, one shifter serves the I and Q parts of an interpolation step, and the window energies are compared in 32 bits (10 x 19,501^2 is below 2^32).

The cost is about 2,940 cycles per found burst, of which about 2,150 are the three extra passes. Both seeds pass with 11% and 8% margin. The worst paths are the sequencer's step decodes, as in runs 1 to 4, not the new division or operand shift.

```
Info: Max frequency for clock 'clk': 113.88 MHz (PASS at 102.40 MHz)
Info:               DP16KD:       4/    208     1%
Info:           MULT18X18D:       4/    156     2%
Info:           TRELLIS_FF:    2548/  83640     3%
Info:         TRELLIS_COMB:    3755/  83640     4%
Info:         TRELLIS_RAMW:      22/  10455     0%
```

## Checks

The RTL of run 8 passed `make -C verif/unit/ci test BUILD=build/ciarea/unit-final` from an empty build folder (241 of 241 with the four-state check of `ci_reset_tb.v`, every measured job with a drift sum of 2^17 or more), the same with `BURSTS=600 SEED=3` (601 of 601, mean 15,658 and largest 15,819 cycles) and `make -C verif/unit/ci plant BUILD=build/ciarea/unit-final`, which caught its four planted faults. The line that the drift fault edits is unchanged, and a `u` taken a cycle early still shows (job 40, record word 4). The changes passed the 240-job run in four steps: the drift passes and division, then the burst steps, operand selects and 32-bit window compare, then the shared shifter and branch replicas, then the operand shifts. The testbench's reset now falls 1 to 15,600 cycles after acceptance instead of 1 to 12,600, so that it can still reach the last steps of the longer job, and this run had 12 resets. The planted-bug row M008 edits the record word 4 line, which run 8 leaves as it was.

The RTL of run 7 passed `make -C verif/unit/ci test BUILD=build/ciacc/unit-final` from an empty build folder (241 of 241 with the four-state check of `ci_reset_tb.v`, 48 s), the same with `BURSTS=600 SEED=3` and `make -C verif/unit/ci plant` with its four planted faults (see the specification's Verification for the figures). Run 6 passed the 240-job run as well. During run 6 the testbench caught a real fault: the drift term's `u` was taken in cycle 2 of a bit, so the last of its three operations saw the next bit's value, and one job in 149 differed from the model in record word 4. That fault is now the fourth planted one.

The RTL of run 5 passed `make -C verif/unit/ci test BUILD=build/ci-accuracy/unit` (241 of 241, with the four-state check of `ci_reset_tb.v`), the same with `BURSTS=600 SEED=3` (601 of 601, largest job 2,848 cycles), and `make -C verif/unit/ci plant`, which caught its three planted faults. The RTL of runs 2 to 4 passed `make -C verif/unit/ci test` (241 of 241, every record word, fetch request and register equal to `akebia::CiEngine`). Run 1 came before that testbench and was compared only with a separate C++ reading of the specification, which is not kept. Run 4 also passed it with `BURSTS=600 SEED=3` (601 of 601, largest job 2,834 cycles), and `make -C verif/unit/ci plant` caught its three planted faults. A four-state run in Icarus (the sync-burst engine's `sch_reset_tb.v` adapted to this engine, then a job and a second reset in its fetch) saw no unknown `jb_ready`, `fq_valid`, `fr_ready`, `er_valid`, `er_first`, `er_last`, `rg_reply` or `fq_tag` in the 20 cycles after either reset, and `jb_ready` high at the end. That bench is not in the unit folder yet.

## Not checked

nextpnr reports setup only, so hold is not checked. Runs 6, 7 and 8 were placed on two seeds each, and the Interference image was not synthesized or placed with the engines of run 7 or run 8, so whether the static placer now gets through legalisation is not known. As in run 7, no RTL test reaches a drift sum below 2^16 (the branch that sets `m` to 0 from a small logarithm) or a zero `B`. The figures below bound runs 1 to 5. Run 7's widths are derived in the specification's Burst residual and C/I, and no test drives them to their bounds either. Two seeds were run for runs 3 and 4 and one for runs 1 and 2. The engine was placed alone, without the other engines around it. No test reaches a zero residual with a nonzero rebuilt power, so the C/I of 32767 is not exercised. The widths rest on a bound rather than a test. Worked from the committed interpolator and sine tables, full-scale ring bytes in the worst sign pattern give at most 13,731 per part of an interpolated sample and 19,418 after derotation at 45 degrees. A tap is then below 19,418, a rebuilt sample below 97,090 and a difference below 116,508, all within 18 bits. S stays below 4.2e11 and W below 6.0e11, which is above 2^39 but below 2^40, and the scalar unit takes both as unsigned, so neither wraps. W' is never above W, and the largest scalar sum, 22 W', stays below 1.4e13, under 2^44. No test drives full-scale bytes on every word.
