# Verilator speed of the Decode image

The top level runs in Verilator with `--timing`, because the harness drives the board's clock pins from their own periods and the shell's clocking cells are behavioural models with delays. Every time slot of any clock is one `eval()`, and the image has seven clocks, so 1 ms of simulated time is about 1.9 million evaluations.

The first figures were taken before the real shell was in the tree, for the whole image with the testbench's stand-in shell (`verif/tb/standin/shell_standin.v`), whose internal clocks are `#` delays in place of the PLL model, and with the model chain, the SRAM, PHY and host models running in the same process. The last row is the real shell with its PLL model.

## Runs

Build and run, for one and for three threads:

```
make -C verif/tb BUILD=$PWD/build/tb image-standin TOP_FILE=<top>
make -C verif/tb BUILD=$PWD/build/tb/t3 THREADS=3 $PWD/build/tb/t3/image_standin/Vtop TOP_FILE=<top>
build/tb/image_standin/Vtop tests/cases/tb_ci_cells.txt duration_ms=4
build/tb/t3/image_standin/Vtop tests/cases/tb_ci_cells.txt duration_ms=4
```

`<top>` was a copy of `rtl/top/decode_top.v` without its `cap_header` connection, which `mac_packetizer` does not have. The machine had 15 cores and a load average of 16 during the runs, and three threads were used in place of four to keep within the three cores allowed for long jobs.

| Build | Simulated | Wall clock | ms per minute |
|---|---|---|---|
| `--threads 1` | 4 ms | 20.7 s | 11.6 |
| `--threads 3` | 4 ms | 50.9 s | 4.7 |
| `--threads 1`, ADC pins without noise windows | 4 ms | 21.8 s | 11.0 |
| `--threads 1`, the CI cases `cells` and `pps` (12.5 ms) | 12.5 ms | 63 s and 68 s | 11.8 and 11.0 |
| `--threads 1`, real shell, `build/tb/image/Vtop tests/cases/tb_ci_errors.txt mdio_delay_ns=280` | 13 ms | 98.8 s | 7.9 |
| `--threads 1`, synthesized netlist (`make netlist-smoke`), first 1.5 ms of `cells` | 1.5 ms | 55.3 s | 1.63 |
| `--threads 1`, real shell, RTL, the same 1.5 ms | 1.5 ms | 8.8 s | 10.2 |
| `--threads 1`, synthesized netlist, the whole `cells` case beside its RTL run | 21.5 ms | 1150 s | 1.12 |

The netlist rows are the flattened yosys netlist with the cell models of `verif/tb/sim`, with each of its about 85 files of 2 to 3 MB compiled alone at -O1 (-O0 for the slow path). That took 4.4 minutes on two jobs after about 3.5 minutes of verilation. The default build, at -Os in two large groups, was stopped unfinished after 7 minutes, so its time and speed were not measured. Both runs take the same 3,168,510 evaluations for 1.5 ms, so the netlist's 6.3 times longer wall clock is all in the evaluation of its 71,000 cells. The whole case ran at 1.12 ms per minute, on a machine loaded by other jobs.

Threads make it slower. Each evaluation does little work, and the threads meet at every one of them. `perf` on a 1.5 ms run puts 35% of the time in Verilator's trigger evaluation (`eval_triggers_vec__act` 22.8%, `__ico` 12.0%), about 10% in the harness's event queue and allocation, and the model chain below 1%.

## Full-length runs

At 7.9 ms per minute (real shell) a 1 s run takes about 2.1 hours and a 5 s run about 10.5 hours, each on one core. Both are make targets outside CI (`make -C verif/tb full`, the 40-cell scenario of `tests/cases/gen_forty.scn`). The 5 s run, and system-information decoding in it, needs the BCCH engines, which are not built.

To bring the 5 s run under a working day with margin we propose a harness-driven clock model selected by a define. A testbench-only `EHXPLLL` would take its outputs from the harness, which already knows every edge of the ADC clock, so the image could be built without `--timing`. That removes the timing scheduler and lets the harness evaluate only on edges. It is not written yet, and its gain is not measured.

The CI set took about 4 minutes on three cores with the stand-in shell and 3 to 14 ms per case. With the real shell every case must run past the PHY's 10 ms reset, so the cases are 13 to 32 ms long.
