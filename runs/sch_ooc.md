# Sync-burst engine, out-of-context closure at 102.4 MHz

The engine (`rtl/engine/sch_engine.v` with `sch_acs.v` and `sch_rom.v`, top `sch_engine`) closes alone at 118.8 MHz on the default seed and 114.5 MHz on seed 2 against the 102.4 MHz target (76.8 MHz plus a third). It meets the RAM and multiplier budgets but not the LUT budget, which it misses by a factor of 2.4.

```
make -C verif/unit/sch ooc
# which runs
yosys -p "read_verilog rtl/engine/sch_engine.v rtl/engine/sch_acs.v rtl/engine/sch_rom.v; synth_ecp5 -top sch_engine -json build/sch/ooc/sch_engine.json; stat"
nextpnr-ecp5 --85k --package CABGA554 --speed 7 --out-of-context --freq 102.4 --placer static \
    --json build/sch/ooc/sch_engine.json --report build/sch/ooc/report.json
# and the same with --seed 2
```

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

## Runs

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

## The LUT budget

Three attempts (runs 1, 2 and 6, with the narrower metrics of run 5) took the engine from 7,858 to about 6,700 LUTs. Synthesis with parts removed shows where the rest goes (yosys LUT4 plus two per CCU2C, 6,171 in all):

| Removed | LUT4 + 2 CCU2C | Share |
|---|---|---|
| nothing | 6,171 | |
| add-compare-select array (16 units, 10-bit metrics) | 5,290 | 881 |
| divider, normalization and logarithm | 5,121 | about 1,050 |
| multiplier operand selection (every operation fed from one source) | 4,373 | about 1,800 |
| all multiplier products (constant zero) | 2,758 | 3,400 |

These were synthesized from run 8. The shares overlap, because each removal also lets synthesis drop logic that depended on it. Finer removals on run 9 (5,943 in all) each save a few hundred: the replica 510, the interpolator and rotation operands 450, the frequency and SNR operands 330, the scalar operands 235. No single part holds the excess. The parallel array alone takes a third of the budget. Most of the rest is the general-purpose sequencer: thirteen operations, each with its own operand sources into four 18-bit multiplier inputs, and 40-bit scalar arithmetic (division for the timing fraction and the frequency, normalization, logarithm) that runs a handful of times per job. Closing the budget needs a different datapath rather than more local trimming, for example a microcoded sequencer whose operands come from one register file in distributed RAM, and a single 40-bit ALU shared by the scalar steps.

## Not checked

nextpnr reported setup only, so hold is unchecked in this out-of-context run. Two seeds were run. The engine was placed alone, so routing next to other units and the other three engines is not covered. The placement picture (`--placed-svg`) is 36 MB and is not kept.
