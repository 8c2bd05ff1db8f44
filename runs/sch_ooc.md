# Sync-burst engine, out-of-context closure at 102.4 MHz

The engine (`rtl/engine/sch_engine.v` with `sch_acs.v` and `sch_rom.v`, top `sch_engine`) closes alone at 109.7 MHz on the default seed and 106.4 MHz on seed 2 against the 102.4 MHz target (76.8 MHz plus a third). It meets the RAM and multiplier budgets but not the LUT budget. The first closure took 6,657 LUTs, and the area work in the last section brought it to 4,211, which still misses the 2,800 budget by a factor of 1.5.

```
make -C verif/unit/sch ooc          # BUILD=build/sch2 for the area runs
# which runs
yosys -p "read_verilog rtl/engine/sch_engine.v rtl/engine/sch_acs.v rtl/engine/sch_rom.v; synth_ecp5 -top sch_engine -json build/sch/ooc/sch_engine.json; stat"
nextpnr-ecp5 --85k --package CABGA554 --speed 7 --out-of-context --freq 102.4 --placer static \
    --json build/sch/ooc/sch_engine.json --report build/sch/ooc/report.json
# and the same with --seed 2
```

## First closure

| | Budget | Result |
|---|---|---|
| LUTs (nextpnr TRELLIS_COMB) | 2,800 | 6,657 (missed) |
| of which yosys LUT4 and CCU2C | | 4,091 and 926 |
| Distributed RAM (TRELLIS_RAMW, counters and last record) | | 24 DPR16X4 |
| FFs | | 3,291 |
| DP16KD | 4 | 4 (fetched words, half-bit samples, interpolator and sine ROM, survivors and soft bits) |
| MULT18X18D | 6 | 2 |
| Fmax, default seed | 102.4 MHz | 118.82 MHz |
| Fmax, `--seed 2` | 102.4 MHz | 114.50 MHz |

### Runs

| Run | Change | TRELLIS_COMB | FF | Fmax (MHz) | Worst path |
|---|---|---|---|---|---|
| 0 | first RTL, synthesis only | 7,858 (4,884 LUT4, 1,487 CCU2C) | 3,532 | | |
| 1 | 40-bit accumulators with one adder each, saturation by sign bits, counters in distributed RAM | 7,310 | 3,148 | 69.11 FAIL | replica, five taps added one after another with a sign mux each (14.5 ns) |
| 2 | replica as complements plus a count in two stages, memory outputs registered, product sum and accumulation in separate stages, branch metrics in a shift register | 6,802 | 3,480 | 87.29 FAIL | soft-bit clamp behind the 40-bit accumulator adder |
| 3 | clamp from the settled accumulator, fetch count, frequency and frame number split over two cycles | 6,990 | 3,528 | 97.56 FAIL | 40-bit scan maximum compare into the clock enables of 47 flip-flops |
| 4 | scan compare registered, peak scan one lag per two cycles | 6,931 | 3,578 | 102.85 PASS | job kind through the lag count into the timing operand |
| 5 | kind constants registered at job start, path metrics 12 to 10 bits | 6,790 | 3,515 | 104.14, seed 2 103.25 | work RAM output (5.05 ns clock to out) into the traceback's 16-way mux |
| 6 | survivor word registered, divider and logarithm operands formed in the accumulators | 6,743 | 3,300 | 105.55, seed 2 111.52 | state decode, counter RAM address, increment, counter write |
| 7 | counter read one cycle before its write | 6,627 | 3,335 | 122.53, seed 2 119.09 | accumulator through the power and soft clamps |
| 8 | lint and four-state clean-up (work RAM 16 bits wide, declarations before use) | 6,883 | 3,291 | 120.71, seed 2 111.62 | divisor to the state enable (default), accumulator to the soft clamp (seed 2) |
| 9 | `jb_ready` and `fr_ready` gated by `rst` in its first cycle, gain codes as the requantizer defines them (smallest code sets the scale) | 6,657 | 3,291 | 118.82, seed 2 114.50 | state and fetch count into the reset of the loop counter `outer` |

Run 1 failed on the replica sum, which added five sign-muxed taps in a chain of five carry chains. Each negated tap is now its complement, and the number of negated taps enters as a small constant. Two partial sums are registered in stage B and the last add in stage C. The block RAM outputs go straight into registers, because the DP16KD's clock-to-out alone is 5 ns.

Runs 2 and 3 failed on wide compares after the 40-bit accumulator adder. The soft clamp now reads the settled accumulator one cycle later. The scan maximum takes three cycles (hold, compare, take over), so the single-tap scan issues one lag every other cycle. Run 4 passed by 0.04 ns. Registering the kind-dependent constants and then the survivor word and the counter read gave the margin of run 7.

```
Info: Max frequency for clock 'clk': 118.82 MHz (PASS at 102.40 MHz)
Info:          TRELLIS_FF:    3291/  83640     3%
Info:        TRELLIS_COMB:    6657/  83640     7%
Info:              DP16KD:       4/    208     1%
Info:          MULT18X18D:       2/    156     1%
```

The remaining worst paths are 8.42 ns (default seed, `state` to the synchronous reset of the loop counter `outer`, 6.1 ns of it routing) and 8.73 ns (seed 2, the fetch word count `received` to the same reset, 6.5 ns routing). Runs 7 to 9 differ in a few gates and moved between 113 and 123 MHz, so about 10 MHz of the spread is placement.

### The LUT budget

Three attempts (runs 1, 2 and 6, with the narrower metrics of run 5) took the engine from 7,858 to about 6,700 LUTs. Synthesis with parts removed shows where the rest goes (yosys LUT4 plus two per CCU2C, 6,171 in all):

| Removed | LUT4 + 2 CCU2C | Share |
|---|---|---|
| nothing | 6,171 | |
| add-compare-select array (16 units, 10-bit metrics) | 5,290 | 881 |
| divider, normalization and logarithm | 5,121 | about 1,050 |
| multiplier operand selection (every operation fed from one source) | 4,373 | about 1,800 |
| all multiplier products (constant zero) | 2,758 | 3,400 |

These were synthesized from run 8. The shares overlap, because each removal also lets synthesis drop logic that depended on it. Finer removals on run 9 (5,943 in all) each save a few hundred: the replica 510, the interpolator and rotation operands 450, the frequency and SNR operands 330, the scalar operands 235. No single part holds the excess. The parallel array alone takes a third of the budget. Most of the rest is the general-purpose sequencer: thirteen operations, each with its own operand sources into four 18-bit multiplier inputs, and 40-bit scalar arithmetic (division for the timing fraction and the frequency, normalization, logarithm) that runs a handful of times per job. Closing the budget needs a different datapath rather than more local trimming, for example a microcoded sequencer whose operands come from one register file in distributed RAM, and a single 40-bit ALU shared by the scalar steps.

## Area reduction

The first closure spent its LUTs on a parallel trellis and on a general pipeline whose operands, addresses and scalar steps each had their own adders and muxes, while the engine sat idle most of the time. We traded time for area where the engine waits anyway, moved the scattered fixed-point steps onto the multipliers and the accumulator adder, and removed carry chains and distributed-RAM read ports that the arithmetic did not need. Ports, result record, registers and every result field are unchanged and bit-exact with `akebia::SchEngine`. The model was not touched, so the decoding-rate sweep was not run again. The job time grew from 0.35 to 0.55 ms in acquisition, almost all of it from step 16.

| | Budget | First closure | After |
|---|---|---|---|
| LUTs (nextpnr TRELLIS_COMB) | 2,800 | 6,657 | 4,211 (missed) |
| of which yosys LUT4 and CCU2C | | 4,091 and 926 | 3,017 and 416 |
| Distributed RAM (DPR16X4) | | 24 | 22 (metrics 6, counters 8, last record 8) |
| FFs | | 3,291 | 2,734 |
| DP16KD | 4 | 4 | 4 |
| MULT18X18D | 6 | 2 | 2 |
| Fmax, default seed | 102.4 MHz | 118.82 MHz | 109.67 MHz |
| Fmax, `--seed 2` | 102.4 MHz | 114.50 MHz | 106.39 MHz |
| Cycles per job, acquisition and tracking (mean of the 60 testbench jobs) | | 26,788 and 18,884 | 41,988 and 27,174 |
| Longest job | 1.5 ms (scheduler deadline analysis) | 26,911 (0.35 ms) | 42,135 (0.55 ms) |

Every step below passed `make -C verif/unit/sch test` before the next one. The LUT count of each step comes from synthesis as in `make ooc` followed by `nextpnr-ecp5 --85k --package CABGA554 --speed 7 --out-of-context --pack-only`, and Fmax from full runs where they were made (default seed, then seed 2).

| Step | Change | TRELLIS_COMB | Fmax (MHz) |
|---|---|---|---|
| 0 | first closure | 6,657 | 118.82, 114.50 |
| 1 | one add-compare-select for the 16 states, metrics in two banks of distributed RAM, branch metrics streamed in the order s, 16 + s instead of a 224-bit shift register | 5,657 | |
| 2 | divider on a 24-bit remainder that shifts left, normalization by left shifts in the logarithm's register | 5,619 | |
| 3 | correlation scaled by 256, so it writes back from the accumulators like the rotation | 5,608 | |
| 4 | fetch request from one 48-bit add, product difference in one carry chain | 5,474 | |
| 5 | compares against constants as equalities or bit tests, soft-bit index as a counter | 5,309 | |
| 6 | negation of the parabola terms in the accumulator adder | 5,215 | |
| 7 | one metric read port, the high predecessor read in the select cycle | 5,138 | 92.37 FAIL |
| 8 | predecessor read registered, select one cycle after the high branch | 5,168 | 103.97 |
| 9 | counters on one read port shared with the register port | 5,107 | |
| 10 | soft clamp over two cycles, oscillator increment and estimate sign from the multiplier's rounding constant, parity straight from the decoded bits | 5,041 | 102.57 |
| 11 | 2S > W by a serial compare in the divider's shift registers | 4,993 | |
| 12 | one-hot sequencer | 4,912 | 109.66 |
| 13 | sample-memory reads step from the last address | 4,760 | 98.97 FAIL |
| 14 | grid start from the fetch origin, work-memory addresses from loop counters, loop limits per kind as registers | 4,681 | 115.42, 118.33 |
| 15 | taps and trellis samples scaled by a multiply with 2^(14 - s) and the rotation's rounding, instead of two barrel shifters and rounding adders | 4,428 | 111.79, 116.51 |
| 16 | I and Q halves of the interpolation, correlation and scaling issued as separate operations, so both accumulators share one adder | 4,337 | 114.47, 116.43 |
| 17 | a negative slope or imaginary part computed again with the other sign instead of negated | 4,282 | 110.08, 109.40 |
| 18 | frame number sum and hyperframe wrap as products in the accumulator | 4,211 | 109.67, 106.39 |

Step 1 saved 1,000 LUTs alone. The array's 48 ten-bit adders go, and so does the shift register that held all 32 branch metrics, because the pipeline now delivers branches s and 16 + s back to back and one unit decides state s. Step 7 then dropped the second metric read port, but read the RAM, added, compared and selected in one cycle and failed (10.8 ns, 7.4 ns of it routing). Step 8 registers the read and selects one cycle later, which needs the next step's first branch to come at least two cycles after the last one. The sequencer leaves nine or more, and the unit testbench now fails on any branch that arrives in the cycle selecting state 15 (6,273 steps checked in the 60 jobs, and 1,989 overlaps reported when the decoder was made to issue two steps back to back).

Steps 15 to 18 use the fact that the multipliers and the accumulator adder are idle outside their loops. A right shift with rounding is a multiply by a power of two with the rounding constant already in the accumulator, a sum is a run of products by one, and a negation is the same operation issued again with the negate flag. Step 16 doubles the interpolation and correlation loops, which is where the extra 15,000 cycles of an acquisition job go.

Two effects make single steps hard to judge. nextpnr counts each DPR16X4 as six TRELLIS_COMB and adds a cell at the end of most carry chains, so the counters' second read port cost 48 LUTs and every short compare about ten. ABC also moves whole cones between steps. Step 8 first computed the tail-state difference from two registers after the select and came out at 5,449. Computing it before the register gave 5,168, with nothing else changed, so differences under about 50 LUTs are noise.

Steps 8 to 10 ran close to the target. Synthesis had turned the soft clamp's 27-bit sign test into a chain of seven LUTs, so the clamp now takes two cycles with the test split over two registers. Step 10 then ran at 102.57 MHz on a control path, and step 13 failed on the path from the loop counter `outer` through its loop-end compares into its own synchronous reset (10.1 ns). Step 14 made the kind-dependent loop limits registers. The final worst paths are 9.12 ns on the default seed and 9.40 ns on seed 2, both from one state bit through the next-state logic into the synchronous reset of another, with 6.4 and 6.5 ns of routing. The margin is smaller than at the first closure.

```
Info: Max frequency for clock 'clk': 109.67 MHz (PASS at 102.40 MHz)
Info:          TRELLIS_FF:    2734/  83640     3%
Info:        TRELLIS_COMB:    4211/  83640     5%
Info:              DP16KD:       4/    208     1%
Info:          MULT18X18D:       2/    156     1%
```

### What limits it

Three kinds of attempt (the sequential trellis, the scalar and fetch arithmetic on the shared multipliers and accumulator, and the sequencer with its addresses) leave the engine at 4,211 LUTs, 1.5 times the budget. Attributing each LUT of the final netlist to the registers it feeds, shared where cones overlap, splits its 3,849 yosys LUT equivalents as follows: multiplier operand selection 600, divider, logarithm and serial compare 370, sample and work memory addresses and write data 284, replica and error 267, accumulators and product sum 239, scalar operands 113 and scan 78. The other 1,899 are spread over the sequencer, the fetch, timing and frequency arithmetic and the record and registers, in pieces of 62 or less. Packing adds about 360 for carry-chain ends and RAM write ports. The operand selection is now the one large block, and it follows from thirteen operations with their own sources into four 18-bit inputs. Meeting the budget needs the datapath that the first closure already pointed to, operands from one register file and a microcoded sequencer, which is a rewrite of the engine rather than a change to it.

## Not checked

nextpnr reported setup only, so hold is unchecked in these out-of-context runs. Two seeds were run for the first closure and for area steps 14 to 18, one for steps 7 to 13 and none for the others. The unit testbench never reaches the hyperframe wrap of the frame number, which only a failed decode with T1 = 2047 and an invalid T2 or T3 can produce, so step 18's version of it is not exercised in simulation. The engine was placed alone, so routing next to other units and the other three engines is not covered. The placement picture (`--placed-svg`) is 36 MB and is not kept.
