# Scheduler, out-of-context closure at 102.4 MHz

The scheduler (`rtl/sched/scheduler.v`, top `scheduler`) closes alone at 113.3 MHz against the 102.4 MHz target (76.8 MHz plus a third) and fits the unit's budget of 3,000 LUTs, 12 DP16KD and no multipliers.

```
yosys -p "read_verilog rtl/sched/scheduler.v; synth_ecp5 -top scheduler -json build/sched/scheduler.json; stat"
nextpnr-ecp5 --85k --package CABGA554 --speed 7 --out-of-context --freq 102.4 \
    --json build/sched/scheduler.json --placer static --report build/sched/pnr_report.json
```

| | Budget | Result |
|---|---|---|
| LUTs (nextpnr TRELLIS_COMB) | 3,000 | 2,899 |
| of which yosys LUT4 and CCU2C | | 2,239 and 241 |
| Distributed RAM (TRELLIS_RAMW, counters) | | 8 DPR16X4 |
| FFs | | 1,331 |
| DP16KD | 12 | 7 (6 context RAM, 1 report queue) |
| MULT18X18D | 0 | 0 |
| Fmax, default seed | 102.4 MHz | 113.28 MHz |
| Fmax, `--seed 2` | 102.4 MHz | 113.11 MHz |

## Runs

| Run | Change | TRELLIS_COMB | FF | Fmax (MHz) | Worst path |
|---|---|---|---|---|---|
| 0 | first RTL, synthesis only | 3,466 (yosys LUT4 plus two per CCU2C) | 1,836 | | one MULT18X18D, read-first emulation on both RAMs |
| 1 | arrays for engine fields, `no_rw_check` on the RAMs, context valid bit moved into the RAM, job times modulo 2^20, takeover of stale contexts added | 2,840 | 1,188 | 93.81 FAIL | state decode, counter address mux, LUT RAM read, 32-bit increment, counter write |
| 2 | counter read registered, increment over two cycles | 2,858 | 1,226 | 95.58 FAIL | state decode, adder operand mux, 52-bit carry chain, carry out to the enable of `acc` (modulo step) |
| 3 | adder operands registered, own 32-bit subtractor for the modulo | 2,912 | 1,331 | 105.26 PASS | `committed` to the 16-bit refresh age, timeout compare, next state |
| 4 | loop variable in the clocked block replaced by combinational orphan flags | 2,899 | 1,331 | 112.02 PASS (107.92 with seed 2) | `epoch` to the epoch comparison of a tone event, idle priority, next state |
| 5 | signals renamed and comments added, same logic | 2,899 | 1,331 | 113.28 PASS (113.11 with seed 2) | `committed` to the refresh age, timeout compare, next state |

Run 0 was 2,938 LUT4, 264 CCU2C and 87 L6MUX21 in yosys. The multiplier came from indexing a packed vector with `6 * engine`, and yosys emulated read-first behaviour in LUTs on the context RAM and the report queue. Neither RAM is ever read and written at one address in one cycle, so `no_rw_check` is safe. A 64-bit valid vector with its priority encoder and 40-bit job times cost another 300 LUTs, and the tone scan now finds the free context as it reads the RAM.

Run 1 failed on the counter increment. The counters live in distributed RAM with an asynchronous read, and the address mux decoded the controller state in front of the read and the 32-bit carry chain. Registering the read and writing one cycle later removed it. The controller never counts the same counter in two consecutive cycles, which the two-cycle increment needs.

Run 2 failed on the shared 52-bit adder, whose operand mux decoded the state in front of the carry chain, and whose carry out enabled `acc` in the modulo step. The operands are now registered (the result is used one state later) and the modulo step has its own 32-bit subtractor on registers. That cost three states per tone and 105 FFs.

Run 3 passed. Yosys also warned of a flip-flop driven by a constant, which was the `for` loop variable used in the clocked block to orphan engines. Run 4 computes those flags combinationally and clears the warning. Run 5 is the final netlist, which differs from run 4 only in names, and its placement moved the worst path back to the timeout decision of a pass (8.83 ns). Both runs leave about 1 ns of slack on paths that end in the next-state logic, so that is where later additions to the controller should be watched.

```
Info: Max frequency for clock 'clk_eng': 113.28 MHz (PASS at 102.40 MHz)
Info:          TRELLIS_FF:    1331/  83640     1%
Info:        TRELLIS_COMB:    2899/  83640     3%
Info:              DP16KD:       7/    208     3%
```

Not checked: nextpnr reported setup only, so hold is unchecked in this out-of-context run. Two seeds were run, the default and seed 2. The scheduler was placed alone, so routing next to other units in the images is not covered. The 101-LUT margin to the budget is small, and building the BCCH and C/I job kinds will need more LUTs than it leaves.
