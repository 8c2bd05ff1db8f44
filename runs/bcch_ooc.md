# BCCH engine, out-of-context closure at 102.4 MHz

The engine (`rtl/engine/bcch_engine.v` with `bcch_queue.v`, `bcch_store.v`, `bcch_deinterleave.v`, `bcch_acs.v` and the shared `sch_rom.v`, top `bcch_engine`) closes alone at 111.9 MHz on seed 1 and 107.4 MHz on seed 2 against the 102.4 MHz target (76.8 MHz plus a third), with the soft bits weighted by each burst's residual (run 4). It uses 5,064 LUTs, 64 over the estimate of 5,000, with 9 DP16KD against 10 and 2 MULT18X18D against 8.

```
OUT=build/sicomb/ooc_s1 SEED=1 yosys -c syn/ooc_bcch.tcl
OUT=build/sicomb/ooc_s2 SEED=2 yosys -c syn/ooc_bcch.tcl
# which runs
synth_ecp5 -nowidelut -top bcch_engine -json $OUT/bcch_engine.json
nextpnr-ecp5 --85k --package CABGA554 --speed 7 --out-of-context --freq 102.4 --placer static \
    --seed $SEED --json $OUT/bcch_engine.json --report $OUT/report_seed$SEED.json
```

## Result

| | Estimate | Run 3 | Run 4 |
|---|---|---|---|
| LUTs (nextpnr TRELLIS_COMB) | 5,000 | 4,952 | 5,064 |
| of which yosys LUT4 and CCU2C | | 3,562 and 462 | 3,662 and 465 |
| Distributed RAM (DPR16X4) | | 22 (metrics 6, counters 8, last record 8) | 22 |
| FFs | | 3,545 | 3,573 |
| DP16KD | 10 | 9 | 9 |
| MULT18X18D | 8 | 2 | 2 |
| Fmax, seed 1 | 102.4 MHz | 115.31 MHz | 111.93 MHz |
| Fmax, seed 2 | 102.4 MHz | 118.54 MHz | 107.37 MHz |

The block RAMs are the interpolator and sine ROM, the fetched words, the half-bit samples, the work memory, three for the soft-bit store, the job queue and the slot table. The decoder's 228 decision words share the work memory with the equalizer's decisions and bits, because the equalizer's contents are dead by the time a block is decoded, so the separate decision RAM of the estimate was not needed. The datapath keeps the sync-burst engine's two multipliers, and the interpolation loop did not have to be shortened.

```
Info: Max frequency for clock 'clk': 111.93 MHz (PASS at 102.40 MHz)
Info:          TRELLIS_FF:    3573/  83640     4%
Info:        TRELLIS_COMB:    5064/  83640     6%
Info:              DP16KD:       9/    208     4%
Info:          MULT18X18D:       2/    156     1%
```

## Runs

| Run | Change | TRELLIS_COMB | Fmax seed 1 (MHz) | Fmax seed 2 (MHz) | Worst path |
|---|---|---|---|---|---|
| 1 | first RTL | 5,092 (3,700 LUT4, 463 CCU2C, 3 MULT18X18D) | 91.35 FAIL | | slot number through a multiplier into the slot ages (10.95 ns) |
| 2 | slot ages cleared by a per-slot compare, counts and ticks settled between jobs | 4,982 | 118.22 | 108.62 | add-compare-select into the tail-state difference (9.21 ns, seed 2) |
| 3 | tail-state difference from registered metrics (`bcch_acs.v`) | 4,952 | 115.31 | 118.54 | add-compare-select loop (8.67 ns, seed 1), `scalar_a` into the state register (8.44 ns, seed 2) |
| 4a | soft sums weighted by the burst's residual, whole accumulator through the shifter | 5,184 | 114.81 | | |
| 4 | only the six bits kept go through the shifter, range check by mask | 5,064 | 111.93 | 107.37 | owed-count flags into the state register's enable (8.93 and 9.31 ns) |

Run 1 failed because the age of the opening slot was written as a part-select at `6 * slot`, and yosys built the index with a MULT18X18D. The ages now sit in their own always block, where each slot compares its own number, and the third multiplier went with it. Run 2 left the tail-state difference (metric 8 less metric 0) behind the select of state 8, so the add-compare-select path ran on through another carry chain into `tail_eight`. `bcch_acs.v` is the sync-burst engine's unit with that difference taken one cycle later from two registers. The equalizer reads `tail_eight` at least ten cycles after the select, so nothing else changed. `sch_acs.v` itself is untouched, because the sync-burst engine's tests depend on it.

Run 4 adds the soft-bit weighting of the specification (Equalizer and soft bits). The first version (4a) shifted all 40 bits of the accumulator and checked the range on the shifted value, which cost 232 LUTs. The kept version takes the six bits at `soft_shift` with a part-select and checks that bits 39 down to `soft_shift + 5` equal the sign, with a 16-bit mask that is set once per burst together with the shift and the rounding constant, so it costs 112 LUTs and 28 FFs. On both seeds the worst path is now the owed-count flags (`owed_superseded`, `owed_missing`) into the enable of the one-hot state register, 6.4 and 6.8 ns of it routing. The soft stage is not on it, and the slower seed 2 is placement.

In run 3 the remaining worst paths were the modulo add-compare-select loop itself on seed 1 (predecessor metric, add, compare, select and the write into the metric RAM, 5.84 ns of it routing) and, on seed 2, the logarithm's shift register through the next-state logic into the one-hot state (6.52 ns routing). Both loops are unpipelined as intended.

## Not checked

nextpnr reports setup only, so hold is unchecked. Two seeds were run for runs 2, 3 and 4 and one for runs 1 and 4a. The engine was placed alone, so routing beside the other engines and units is not covered. The placement picture was not kept.
