# Register endpoint, out-of-context closure at 167 MHz

The register endpoint (`rtl/shell/reg_endpoint.v`, top `reg_endpoint`) closes alone at 168.01 MHz (seed 1) and 169.23 MHz (seed 2) against the 167 MHz target (125 MHz plus a third).

```
yosys -p "read_verilog rtl/shell/reg_endpoint.v; synth_ecp5 -top reg_endpoint -json build/reg/pnr/reg_endpoint.json"
nextpnr-ecp5 --85k --package CABGA554 --speed 7 --out-of-context --json build/reg/pnr/reg_endpoint.json \
    --freq 167 --placer static --seed 1 --log build/reg/pnr/pnr_seed1.log
```

| | Result |
|---|---|
| LUTs (nextpnr TRELLIS_COMB) | 1,484 |
| of which yosys LUT4 and CCU2C | 1,088 and 107 |
| Distributed RAM | 18 TRELLIS_RAMW (slot addresses and lengths) |
| FFs | 1,053 |
| DP16KD | 2 (receive queue 512 x 8, response slots 1024 x 8) |
| MULT18X18D | 0 |
| Fmax, seed 1 and seed 2 | 168.01 and 169.23 MHz |

```
Info: Max frequency for clock 'clk': 168.01 MHz (PASS at 167.00 MHz)
Info:   clk-to-q  5.05  5.05 Source tx_ram.0.0.DOB3
Info:    routing  0.91  5.95 Net tx_ram_data[3] (64,46) -> (63,45)
```

## Runs

| Run | Change | Fmax (MHz) | Worst path |
|---|---|---|---|
| 1 | first RTL (1,479 LUT4) | 92.23 FAIL | request address compare, entry select, entry update |
| 2 | table search over three cycles (compare, select, order) | 107.93 FAIL | DP16KD read (5.05 ns clock to output), opcode check, enable of `any_bad` |
| 3 | both RAMs read through a second register | 131.80 FAIL | `request_count`, length adder, format check, decision, next state |
| 4 | format check registered | 135.87 FAIL | receive length, saturating increment, range check, commit, slot length write |
| 5 | receive length limits kept as flags for the next byte | 154.13 FAIL | `request_count`, fetch limit compare, `step` |
| 6 | fetch down-counter | 152.95 FAIL | `step`, 24-way header byte mux, RAM write data |
| 7 | RAM write port registered | 147.45 FAIL | `step`, next-step logic shared by fetch, store and build |
| 8 | separate counter for the response writes | 153.05 FAIL | `write_step`, header byte mux, write data register |
| 9 | response written as a word, then its byte | 153.30 FAIL | `request_seq`, 32-bit subtract, zero detect for the duplicate flag |
| 10 | equality compare for the duplicate flag | 160.23 FAIL | DP16KD read, read-write bypass LUT, register |
| 11 | `no_rw_check` on both RAMs | 166.42 FAIL | `entry_session`, 64-bit host and session compare |
| 12 | host and session compares registered every cycle | 168.01 PASS (169.23 with seed 2) | DP16KD read straight into its register |

Runs 1 to 11 used seed 1 and the same commands. Run 10 showed a LUT between each RAM output and its register, which was the read-write bypass that yosys adds when it cannot rule out a read and a write of one address in one cycle. Neither RAM ever sees that (the receive queue writes the head slot and reads the tail slot, and the response RAM is written before it is sent), so `no_rw_check` is safe. The LUT4 count fell from 1,479 in run 1 to 1,088 in run 12 over these changes. We did not attribute the saving to single runs.

The remaining path is the DP16KD's own clock-to-output time of 5.05 ns plus the route to the first register, which leaves under 0.1 ns at 167 MHz and nothing in the RTL to shorten. The block's output register (REGMODE OUTREG) would remove it, but yosys does not map a second read register into it and we do not instantiate the primitive. At the real clock of 125 MHz the path has 2 ns of slack.

Not checked here: hold, which nextpnr reports only in the full design, and the placement inside the shell's region.
