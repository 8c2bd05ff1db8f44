# Decode main path, full place and route

The Decode image's main path (shell, channelizer, power unit, scheduler, four sync-burst engines, MAC and packetizer, with the BCCH engines not yet built) is synthesized with `make syn` and placed and routed on the whole LFE5U-85F with the real pin constraints, every clock at its own frequency and no allow-fail option:

```
nextpnr-ecp5 --85k --package CABGA554 --speed 7 --json build/syn/decode.json --lpf pnr/scanner.lpf \
  --placer static --seed 1 --write build/pnr/decode-seed1.json --report build/pnr/decode-seed1-report.json
python3 pnr/check_crossings.py --report build/pnr/decode-seed1-report.json --list pnr/crossings.csv
python3 pnr/place_picture.py build/pnr/decode-seed1.json runs/decode_run1_placement.png
```

## Run 1 (commit efc98e8, seed 1)

Synthesis took 4 minutes and place and route 20 minutes (placement 7.8 minutes). The pin check passed: 113 ports on 126 balls in the planned banks.

| Resource | Used | Device |
|---|---|---|
| TRELLIS_COMB | 47,254 | 83,640 (56%) |
| TRELLIS_FF | 39,023 | 83,640 |
| DP16KD | 62 | 208 |
| MULT18X18D | 46 | 156 |
| TRELLIS_IO | 113 | 365 |
| EHXPLLL | 2 | 4 |

| Clock | Target (MHz) | Routed (MHz) | Result |
|---|---|---|---|
| clk_dsp | 102.4 | 122.22 | pass |
| clk_eng | 76.8 | 77.88 | pass, 1.4% margin |
| clk_mem | 122.88 | 105.30 | fail |
| clk_sys | 125.0 | 96.18 | fail |
| clk_adc | 51.2 | 197.63 | pass |
| clk_rx | 125.0 | 149.63 | pass |

Every cross-domain path is in the crossing list and within its bound (`check_crossings.py`, 18 clock pairs). Hold was not analysed, because nextpnr reports setup only.

The 102.4 MHz channelizer, the main closure risk, passes inside the full device with 16% margin; its worst path is the restart sweep's control into the tag buffer (1.86 ns of logic, 6.33 ns of routing). The failing clocks have these worst paths:

```
clk_mem  u_shell.rst_mem -> u_shell.sram.fetches.port[3].order.seen...   8 cells, 1.66 ns logic, 7.83 ns routing (rst_mem 2.91 ns)
clk_sys  u_report_fifo.fifo.memory -> u_mac.u_report.state               8 cells, 6.29 ns logic (5.05 ns DP16KD clock to data)
clk_eng  u_scheduler.state -> sync_engine[2].u_engine.state               10 cells, 2.16 ns logic, 10.68 ns routing
```

Causes and fixes taken into the next run:

- clk_mem: the synchronous memory-domain reset fans out across the SRAM controller and fetch ports, and the fetch-order decision runs from a handshake register through a wide comparison. The shell's reset use and the controller's decisions are being pipelined (the shell's own run record, `runs/shell_ooc.md`).
- clk_sys: the report FIFO's block RAM, without its output register, fed the packetizer's state logic directly. A register slice now sits between the FIFO and the packetizer.
- clk_eng: the scheduler's dispatch decision ran straight into an engine placed far away. Register slices now sit on every engine's job, result and fetch ports.

The sync-burst engines take most of the area in this run (6,657 LUTs each). They have since been reduced to 4,211 LUTs each, which the next run includes.

![Placement of run 1](decode_run1_placement.png)

The picture shows every placed cell on the 128 x 96 tile grid: shell grey, channelizer blue, power unit green, scheduler red, sync-burst engines orange, MAC purple, crossing FIFOs and slices cyan, with block RAMs and multipliers in a darker shade. No region constraint is applied yet, so the shell's cells are spread over the upper part of the die instead of lying in strips beside their I/O.

## Run 2 (commit a899bde, seeds 1 and 2 side by side)

This run has the smaller sync-burst engines (4,211 LUTs each), the MAC with block RAM output registers, and register slices on every engine port and on the report FIFO's output. The shell is unchanged from run 1. Synthesis took 4 minutes, and the two seeds routed side by side in 24 minutes.

| Resource | Run 1 | Run 2 |
|---|---|---|
| TRELLIS_COMB | 47,254 | 39,411 (47%) |
| TRELLIS_FF | 39,023 | 38,812 |
| DP16KD | 62 | 64 |
| MULT18X18D | 46 | 46 |

| Clock | Target (MHz) | Run 1, seed 1 | Run 2, seed 1 | Run 2, seed 2 |
|---|---|---|---|---|
| clk_dsp | 102.4 | 122.22 | 119.43 | 112.30 |
| clk_eng | 76.8 | 77.88 | 99.77 | 91.25 |
| clk_mem | 122.88 | 105.30 fail | 107.96 fail | 97.34 fail |
| clk_sys | 125.0 | 96.18 fail | 126.15 | 125.34 |
| clk_adc | 51.2 | 197.63 | 171.09 | 206.36 |
| clk_rx | 125.0 | 149.63 | 191.90 | 166.09 |

The slices took clk_eng from 1.4% to 30% margin and clk_sys from failing to passing, with less than 1% margin. clk_mem still fails on both seeds on the same kind of path as before, from the memory-domain reset register across the die into the shell's fetch-order and snapshot logic (seed 1: 8 cells, 1.66 ns of logic and 7.60 ns of routing). The clk_sys paths now run through the shell's flash engine (seed 1) and the packetizer's report write (seed 2), five to six LUT levels each. Both seeds pass the crossing check.

![Placement of run 2, seed 1](decode_run2_placement.png)

## Run 4 (commit 508e3d6, seeds 1 and 2 side by side)

This run adds the shell's pipelined memory and system decisions (`runs/shell_ooc.md`, runs 7 to 9), its word-addressed registers, DELAYF on the SRAM data and the boot-number capture, and the scheduler with the retry, duplicate release and empty-range rules. (Run 3 was started on the shell change alone and stopped when the scheduler change landed.) Synthesis took 4 minutes and the two seeds routed side by side in 19 minutes.

| Clock | Target (MHz) | Run 2, seed 1 | Run 4, seed 1 | Run 4, seed 2 |
|---|---|---|---|---|
| clk_dsp | 102.4 | 119.43 | 120.21 | 112.92 |
| clk_eng | 76.8 | 99.77 | 90.24 | 89.60 |
| clk_mem | 122.88 | 107.96 fail | 133.82 | 129.15 |
| clk_sys | 125.0 | 126.15 | 124.77 fail | 119.89 fail |
| clk_adc | 51.2 | 171.09 | 171.70 | 210.08 |
| clk_rx | 125.0 | 191.90 | 173.16 | 178.51 |

TRELLIS_COMB is 39,608 (47%), TRELLIS_FF 39,087, DP16KD 64 and MULT18X18D 46. Both seeds pass the crossing check.

clk_mem now passes on both seeds. Its worst path is the controller's own fetch-order decision from `committed` to `best_port` (23 cells, 3.18 ns of logic and 4.29 ns of routing), with 8% margin. clk_sys fails by 0.2% on seed 1 and 4% on seed 2, on two paths that cross from one unit into another's logic:

```
seed 1  u_mac.u_parser.state -> u_mac.u_parser.event_udp      8 LUT levels of the parser's drop-reason chain, 5.54 ns routing
seed 2  u_shell.rg_sys_address -> u_mac.u_registers.host_known  the bridge's address into the MAC's decode, 6.60 ns routing
```

The fix taken into the next run registers the MAC's register-bus inputs on entry and computes the parser's IP and UDP drop verdicts one byte earlier (MAC testbench, 287 checks, pass).

![Placement of run 4, seed 1](decode_run4_placement.png)

## Run 5 (commit 94573db, seeds 1 to 4 side by side)

This run adds the registered register-bus inputs of the MAC and its earlier drop verdicts. The four seeds routed side by side in 21 to 23 minutes. TRELLIS_COMB is 39,701 (47%), and every seed passes the crossing check.

| Clock | Target (MHz) | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|---|
| clk_dsp | 102.4 | 124.22 | 99.09 fail | 100.29 fail | 125.25 |
| clk_eng | 76.8 | 97.92 | 90.38 | 92.68 | 92.49 |
| clk_mem | 122.88 | 120.37 fail | 127.16 | 129.94 | 121.64 fail |
| clk_sys | 125.0 | 125.96 | 129.60 | 127.29 | 126.94 |
| clk_adc | 51.2 | 198.41 | 185.05 | 163.13 | 145.88 |
| clk_rx | 125.0 | 164.85 | 159.11 | 167.76 | 139.39 |

clk_sys now passes on every seed, but no seed passes every clock. clk_dsp and clk_mem each miss on two seeds by 1 to 3%:

```
seeds 2, 3  u_channelizer.branch -> u_channelizer.drop_count     38 cells (the sweep control into a 32-bit carry chain), 3.00 ns logic, 7.09 ns routing
seeds 1, 4  u_shell.sram.controller.snap_read -> snap_left       5 to 7 cells, 1.1 to 1.5 ns logic, 6.7 to 7.2 ns routing
```

The channelizer path ends in a statistics counter, so the next run counts a registered drop event instead. The shell path is the snapshot port's counter, which is idle in Decode but kept because the shell netlist is shared. Its routing runs between the snapshot port's registers and the controller, placed up to 27 tiles apart, which the shell's region constraint (not yet written) is meant to prevent. It is not changed for the next run.

![Placement of run 5, seed 1](decode_run5_placement.png)

## Run 6 (commit ca07536, seeds 1 to 4 side by side)

This run counts registered events in the channelizer. Seed 2 meets every clock, with no allow-fail option (nextpnr exit code 0), passes the crossing check, and its configuration packs into a bitstream with `ecppack --compress` (1.13 MB, not kept). Seeds 1, 3 and 4 each fail one or two clocks, and all four seeds pass the crossing check.

| Clock | Target (MHz) | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|---|
| clk_dsp | 102.4 | 107.56 | 109.04 | 102.06 fail | 117.04 |
| clk_eng | 76.8 | 93.69 | 92.17 | 95.39 | 89.41 |
| clk_mem | 122.88 | 120.00 fail | 123.87 | 120.47 fail | 123.05 |
| clk_sys | 125.0 | 131.94 | 127.00 | 128.44 | 108.05 fail |
| clk_adc | 51.2 | 167.53 | 170.62 | 160.51 | 209.34 |
| clk_rx | 125.0 | 173.16 | 184.13 | 174.67 | 167.28 |

TRELLIS_COMB is 39,621 (47%), TRELLIS_FF 39,137, DP16KD 64, MULT18X18D 46 and TRELLIS_IO 113. Seed 2 is the committed seed (`make pnr` packs its bitstream).

The margins are thin: clk_mem passes by 0.2 to 0.8% and clk_sys by 1.6% on seed 2, and seed 4's clk_sys path runs from the system-domain reset register across 32 tiles into the MAC transmitter's synchronous resets (2.55 ns on `rst_sys` alone). The planned fixes are the shell's region constraint, which keeps the shell's registers beside its I/O instead of spread over the die, a replicated or localized `rst_sys` in the MAC, and the snapshot counter path of run 5. Hold was not analysed.

![Placement of run 6, seed 2](decode_run6_placement.png)

## Run 7 (commit 63b7b6c, seeds 1 to 4 side by side)

This run placed the shell's SRAM subsystem (controller, fetch ports, ring FIFO, positions, everything under `u_shell.sram` except the pin registers) in a region of columns 88 to 125 and rows 5 to 45, beside the SRAM pins, through a `--pre-place` script, and gave the MAC transmitter a local copy of `rst_sys`. It is also the first run whose seeds go through the new timing, hold and crossing checks of `make pnr`. TRELLIS_COMB is 39,640 (47%), DP16KD 64 and MULT18X18D 46.

| Clock | Target (MHz) | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|---|
| clk_dsp | 102.4 | 89.57 fail | 81.49 fail | 88.25 fail | 90.08 fail |
| clk_eng | 76.8 | 97.93 | 80.30 | 90.99 | 93.16 |
| clk_mem | 122.88 | 115.73 fail | 107.98 fail | 113.33 fail | 104.16 fail |
| clk_sys | 125.0 | 140.23 | 123.11 fail | 135.24 | 123.18 fail |
| clk_adc | 51.2 | 209.95 | 202.84 | 225.43 | 212.31 |
| clk_rx | 125.0 | 164.66 | 170.07 | 146.91 | 173.88 |

Every seed passes the hold check (`pnr/check_hold.py`: no `Hold/min time violations` line after routing, in a log whose post-route report is complete) and the crossing check. Run 6's four logs read the same way, so hold has been met on every seed of run 6 and run 7.

The region made things worse on every seed. clk_mem now fails on the register bus, because the bridge's far side stayed near the middle of the die while the controller moved into the region (seed 2, 3.21 ns on one net from (47,20) to (108,19)):

```
u_shell.rg_mem_address -> ... -> u_shell.domain_bridge_mem.far.selected    1.73 ns logic, 7.53 ns routing
u_channelizer.branch -> sweep_next -> queue_push -> queue_write             1.71 ns logic, 9.62 ns routing (seed 3)
u_mac.register_address -> counter_read -> scan_step -> burst (LSR)          2.27 ns logic, 5.85 ns routing (seed 2)
```

The channelizer lost 20% because the engines pushed out of the region took its space and spread its sweep control. `queue_push` also drove the write enables of all 216 queue bits. The MAC path ran through the parser's and transmitter's event logic into the counters' burst registers.

The region is dropped for the next run. The channelizer's frame queue gets eight slots and writes every push, so `queue_push` only drives the pointers, and the MAC counts its events from a register. Make deleted the routed netlists of this run as intermediate files, so it has no placement picture; they are kept from now on.

## Run 8 (commit fc45eaf, seeds 1 to 4 side by side)

This run drops run 7's region and adds the channelizer's eight-slot frame queue and the MAC's registered events. Three seeds meet every clock with nextpnr exiting 0, and the committed seed 2 packs (`ecppack --compress`, 1.13 MB, not kept). Every seed passes the hold and crossing checks. TRELLIS_COMB is 39,523 (47%), TRELLIS_FF 39,157, DP16KD 64, MULT18X18D 46 and TRELLIS_IO 113.

| Clock | Target (MHz) | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|---|
| clk_dsp | 102.4 | 122.79 | 113.68 | 115.81 | 107.00 |
| clk_eng | 76.8 | 93.98 | 90.51 | 97.85 | 91.52 |
| clk_mem | 122.88 | 131.41 | 123.89 | 125.06 | 112.33 fail |
| clk_sys | 125.0 | 145.16 | 133.32 | 130.26 | 131.20 |
| clk_adc | 51.2 | 159.36 | 190.99 | 176.49 | 198.02 |
| clk_rx | 125.0 | 144.51 | 162.15 | 157.21 | 155.74 |

clk_dsp comes back above run 6 on every seed (worst 107.0 against 102.06), and clk_sys passes by 4 to 16%, where run 6 seed 4 failed at 108.05. Seed 4's clk_mem is the snapshot port's path of run 5 again:

```
u_shell.sram.controller.snap_read (106,24) -> (114,65)    2.97 ns on one net; 1.50 ns logic, 7.40 ns routing
```

`snap_read` enables the 49 registers of the snapshot port's time, count and first flag. In Decode the port is idle, its inputs are constants at the shell's boundary, and nothing pulls those registers towards the controller, so on some seeds they sit 40 rows away. The path is left for the whole-image run, where the snapshot port sees real traffic in Interference only.

![Placement of run 8, seed 2](decode_run8_placement.png)

## Run 9 (commit b5123bb with the BCCH engines wired in, seeds 1 to 4 side by side)

This is the first run of the whole Decode image: the tree of commit b5123bb with the four BCCH engines on job ports 4 to 7 and the scheduler in block mode (`BLOCK_ENGINES` 4), as the top level will carry them once its testbench's model chain has the engines. TRELLIS_COMB is 62,370 (74%) against the mission's 50,600 LUTs, TRELLIS_FF 55,858 (66%), DP16KD 106 of the mission's 112 and MULT18X18D 54 of its 94. Seeds 1, 3 and 4 routed in 40 to 45 minutes and seed 2 in about 60.

| Clock | Target (MHz) | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|---|
| clk_dsp | 102.4 | 104.11 | 80.53 fail | 102.77 | 107.64 |
| clk_eng | 76.8 | 78.20 | 82.99 | 83.93 | 69.50 fail |
| clk_mem | 122.88 | 119.55 fail | 120.06 fail | 123.20 | 119.25 fail |
| clk_sys | 125.0 | 94.02 fail | 103.24 fail | 110.02 fail | 105.88 fail |
| clk_adc | 51.2 | 178.64 | 221.83 | 181.32 | 171.85 |
| clk_rx | 125.0 | 105.78 fail | 137.72 | 159.29 | 155.01 |

No seed meets every clock. Every seed passes the hold check and the crossing check. (The hold check first reported seed 1's post-route report as missing, because every one of its padded clock lines had failed and was printed as an error; the check now reads both forms.)

At 74% the static placer splits units: the scheduler lies in two patches, the shell in a band across the die, and seed 4's sync-burst engine 0 runs one path through (25,57), (57,28), (67,19) and back to (26,55). The worst paths are of three kinds:

```
clk_sys  u_mac.register_address -> counter_read -> scan_step -> burst       2.48 ns logic, 8.16 ns routing (seed 1)
clk_eng  u_shell.rst_eng -> bcch[5].u_engine queue push ...                4.78 and 5.65 ns on rst_eng alone (seeds 1, 3)
clk_mem  u_shell.rg_mem_address -> SRAM controller register decode          2.59 to 3.29 ns on one address bit (seeds 1, 3, 4)
clk_eng  sync_engine[0] scalar_a -> log_result, across the die              1.95 ns logic, 12.44 ns routing (seed 4)
clk_rx   u_mac.u_receive.flush -> reset -> state                            1.52 ns logic, 7.94 ns routing (seed 1)
```

For the next run the MAC's counter-read decode is registered (replies take four cycles), and each engine takes `rst_eng` from a register of its own beside it. Seeds 3 and 4 of the next run use the HeAP placer in place of the static one, because at this fill the static placer's spreading of whole units, not logic depth, sets most of these paths.

![Placement of run 9, seed 3](decode_run9_placement.png)

## Run 10 (commit 963006f with the BCCH engines wired in; seeds 1 and 2 static placer, seeds 3 and 4 HeAP)

This run adds the MAC's registered counter-read decode and a local copy of `rst_eng` per engine to run 9's netlist. Seeds 1 and 2 use the static placer as before. Seeds 3 and 4 use HeAP on the same netlist, to see whether a placer that keeps units together does better at 74% fill. TRELLIS_COMB is 62,397.

| Clock | Target (MHz) | Seed 1 (static) | Seed 2 (static) |
|---|---|---|---|
| clk_dsp | 102.4 | 108.80 | 100.84 fail |
| clk_eng | 76.8 | 78.81 | 69.46 fail |
| clk_mem | 122.88 | 111.50 fail | 118.09 fail |
| clk_sys | 125.0 | 95.05 fail | 124.89 fail |
| clk_adc | 51.2 | 166.58 | 209.91 |
| clk_rx | 125.0 | 111.91 fail | 164.80 |

Both static seeds pass the hold check. The MAC's counter path no longer appears, and clk_sys on seed 2 misses by 0.1%, but the worst paths are now reset nets and units split across the die:

```
clk_eng  bcch[4].engine_reset (12,87) -> (85,55)                  5.18 ns on one net (seed 2)
clk_eng  sync_engine[0] fr_stale (14,77) -> (87,68) -> (36,77)   2.23 ns logic, 10.46 ns routing (seed 1)
clk_sys  rst_sys (70,6) -> (20,13) -> MAC parser                  3.01 ns on rst_sys alone (seed 1)
clk_rx   rst_rx (63,7) -> (8,7) -> receive buffer write           2.70 ns on rst_rx alone (seed 1)
clk_mem  rg_mem_address (46,6) -> (47,29) -> (50,52)              1.52 ns logic, 6.95 ns routing (seed 2)
```

Yosys merged the eight per-engine reset copies back into one register, which then drove every engine from (12,87). The copies now carry `keep` (commit ff44f4b, not yet routed). The placement picture shows the static placer splitting the sync-burst engines and the scheduler into two patches each at this fill, so paths inside one unit cross the die. The HeAP seeds were still in HeAP's main analytical placement (one iteration line, no progress figures) after 45 minutes and were stopped, so this run gives no comparison of the placers.

![Placement of run 10, seed 1](decode_run10_placement.png)

## Run 11 (commit 1fbd276, seeds 1 to 4 side by side)

This run is the first with the per-engine reset copies kept apart (commit ff44f4b), so that each of the eight engines takes `rst_eng` from a register of its own. TRELLIS_COMB is 62,580 (74%), TRELLIS_FF 55,901 (66%), DP16KD 106 and MULT18X18D 54. Seed 3 meets every clock, with nextpnr exiting 0, and its configuration packs (`ecppack --compress`, 1.61 MB, not kept). It is the first seed of the whole Decode image to do so.

| Clock | Target (MHz) | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|---|
| clk_dsp | 102.4 | 99.97 fail | 107.94 | 108.31 | 79.06 fail |
| clk_eng | 76.8 | 85.98 | 57.75 fail | 79.35 | 90.09 |
| clk_mem | 122.88 | 106.15 fail | 133.46 | 127.67 | 119.55 fail |
| clk_sys | 125.0 | 92.72 fail | 128.17 | 131.79 | 128.72 |
| clk_adc | 51.2 | 197.63 | 150.63 | 223.81 | 155.93 |
| clk_rx | 125.0 | 135.17 | 111.69 fail | 161.68 | 150.83 |

Every seed passes the hold and crossing checks. The engine resets are gone from the worst paths. What fails now is mostly units spread over the die, plus the receive reset:

```
clk_eng  bcch[7] inner -> fq_valid (37,29) -> (79,80) -> (52,31)      2.99 ns logic, 14.32 ns routing (seed 2)
clk_dsp  channelizer sweep_next (28,48) -> drain_pending (78,11) -> tag_entry (56,54)   11.36 ns routing (seed 4)
clk_dsp  channelizer fir multiply_re operand (96,20) -> MULT18X18D (18,10)              4.69 ns on one net (seed 1)
clk_sys  u_mac.u_parser.state -> event_udp (11,15) -> (45,81)          5.05 ns on one net (seed 1)
clk_rx   rst_rx (66,6) -> (5,6) -> receive buffer address               2.96 ns on rst_rx alone (seed 2)
clk_mem  sram.controller committed (80,8) -> (80,47) -> scan age                         (seed 4)
```

In seed 3 the units each sit in one patch (picture), and in the failing seeds one BCCH engine, one sync-burst engine or the channelizer is drawn out over half the die. Two fixes follow for run 12. First, every unit outside the shell takes its domain reset from a kept copy beside it, with a register slice on its register bus and stream slices on the MAC's inputs, so the ports behave as before (commit ff75b8e), and the ring-write stream is registered on its way to the shell (commit 3bde077). Second, `pnr/floorplan.py` boxes the channelizer and each engine, which run 12 tries on two seeds beside four seeds without it.

![Placement of run 11, seed 3](decode_run11_placement.png)

## Run 12 (commit 3bde077 with `pnr/floorplan.py` as regions; seeds 1 to 4 without it, seeds 1 and 2 with it)

This run adds the local reset copies, the register slices, the MAC's input slices and the ring-write slice to run 11. TRELLIS_COMB is 62,748 (75%) and TRELLIS_FF 56,715. No seed meets every clock, every routed seed passes the hold and crossing checks, and the run is worse than run 11 on clk_sys and clk_rx.

| Clock | Target (MHz) | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|---|
| clk_dsp | 102.4 | 104.92 | 95.87 fail | 105.71 | 87.80 fail |
| clk_eng | 76.8 | 81.71 | 71.80 fail | 84.01 | 78.60 |
| clk_mem | 122.88 | 127.88 | 121.39 fail | 126.25 | 125.83 |
| clk_sys | 125.0 | 106.08 fail | 111.99 fail | 108.32 fail | 96.59 fail |
| clk_adc | 51.2 | 179.37 | 189.21 | 175.32 | 176.93 |
| clk_rx | 125.0 | 109.41 fail | 166.53 | 175.93 | 111.69 fail |

Two things went wrong. First, yosys merged the reset copies: the keep sat on the register but not on its process, so opt_merge folded 13 of the 17 copies into four, one per clock, and one register again drove the scheduler and all eight engines (R49). The copies now keep their process too, and `syn/check_reset_copies.py` fails any image netlist in which a copy has no flip-flop of its own; it fails on this run's netlist. Second, the MAC and the shell's sample reader were drawn over the die on every failing seed, for example on seed 1:

```
clk_sys  u_mac.u_registers_reset.copy (26,5) -> (7,25) -> u_mac.u_transmit.a_constant (84,64)   5.75 ns on one net
clk_sys  u_mac.u_response.closing (19,61) -> (12,7) -> match (36,88)                            5.59 ns on one net (seed 4)
clk_rx   u_mac.u_receive commit -> buffer_write (7,12) -> (109,12)                               4.95 ns on one net (seed 4)
clk_dsp  u_shell.sample_word_q (113,21) -> reader pieces_next (42,16) -> smp_q (100,6)           (seed 4)
```

The two seeds with regions never left the static placer's strict legalisation. After 40 minutes in "Strict legalising 76226 cells" they were stopped, and so were the two Interference seeds with the same regions. The placer gives each region's cells a place only at legalisation, after unconstrained cells have filled the boxes. Run 13 therefore binds only the hard blocks: each engine's, the channelizer's and the power unit's block RAMs and multipliers go to the sites nearest the middle of its box, and the logic stays free to gather around them. The static placer fixes hard blocks early and spreads logic along them, which is how single units were drawn out in runs 9 to 12.

## Run 13 (working tree on commit 3bde077 with every reset copy kept; seeds 1 to 4 with hard-block anchors, seeds 1 and 2 without)

Every one of the 17 reset copies now has its own flip-flop (`syn/check_reset_copies.py`), the BCCH engines weight their soft values and the C/I engine measures over the whole burst. TRELLIS_COMB is 63,126 (75%) and TRELLIS_FF 56,847. Seeds 1 to 4 ran with `pnr/floorplan.py` binding the block RAMs and multipliers of each engine, the channelizer and the power unit to the sites nearest the middle of a box of its own, and seeds 1 and 2 ran without it. No seed meets every clock. Every seed passes the hold and crossing checks.

| Clock | Target (MHz) | Anchored 1 | Anchored 2 | Anchored 3 | Anchored 4 | Free 1 | Free 2 |
|---|---|---|---|---|---|---|---|
| clk_dsp | 102.4 | 96.45 fail | 86.63 fail | 98.46 fail | 91.18 fail | 100.87 fail | 94.20 fail |
| clk_eng | 76.8 | 60.75 fail | 58.30 fail | 63.03 fail | 58.74 fail | 69.75 fail | 65.54 fail |
| clk_mem | 122.88 | 112.60 fail | 124.78 | 114.55 fail | 117.99 fail | 123.29 | 115.10 fail |
| clk_sys | 125.0 | 91.96 fail | 97.90 fail | 104.12 fail | 111.02 fail | 90.89 fail | 116.21 fail |
| clk_rx | 125.0 | 132.82 | 172.80 | 188.32 | 192.38 | 119.75 fail | 130.43 |

The anchors did what they were meant to: the picture shows each engine in one patch in its box. Timing got worse all the same, because at 75% fill the boxes overflow and the legaliser sends the cells that do not fit far away, so paths inside an engine now end in a lone cell across the die:

```
clk_eng  bcch[5].u_engine expiring (6,49) -> (102,74) -> (17,49) -> slot        5.82 and 5.37 ns on two nets (anchored 4)
clk_dsp  u_channelizer fft_ce (83,21) -> (7,13) -> twiddle_2 out_re (44,77)     4.26 and 5.30 ns (anchored 4)
clk_eng  u_scheduler match_done (31,53) -> (8,87) -> pos_update -> state        3.58 and 3.31 ns (free 1)
clk_sys  u_mac.u_parser at (8,20) -> event_ip (49,83)                           5.29 ns on one net (free 1)
```

The free seeds show the other half of the cause. A unit's block RAMs are legalised early and scattered, and its logic follows them: the MAC's event registers sit beside its counter RAM in the bottom RAM row (y 82), far from the rest of the MAC at the top, as on run 11 seed 1. Binding more units' RAMs (MAC, scheduler, shell) would meet the same overflow. Run 14 tries HeAP, which spreads cells by density rather than legalising them one by one, on two seeds beside two more anchored static seeds.

![Placement of run 13, anchored seed 4](decode_run13_placement.png)

## Run 14 (commit 64a6df7; hard-block anchors on every seed; seeds 1 and 2 HeAP with three threads, seeds 3 and 4 static)

The netlist is run 13's: TRELLIS_COMB 63,326 (75%). HeAP placed in 987 s and the static placer in 919 s; routing took about 1,930 s. Seed 1 had not finished routing when the run was stopped, and the logs and routed files of this run were not kept, so the table holds the figures read from the logs at the time and no picture. Every routed seed passed the hold and crossing checks.

| Clock | Target (MHz) | HeAP 2 | Static 3 | Static 4 |
|---|---|---|---|---|
| clk_dsp | 102.4 | 109.46 | 99.16 fail | 96.87 fail |
| clk_eng | 76.8 | 84.74 | 57.14 fail | 56.69 fail |
| clk_mem | 122.88 | 131.91 | met | 108.59 fail |
| clk_sys | 125.0 | 112.16 fail | 97.09 fail | 115.65 fail |
| clk_rx | 125.0 | 188.71 | met | met |

HeAP seed 2 is the nearest any seed has come since run 11 seed 3: only clk_sys fails, on the MAC transmitter's header constant register `lead_constant`, whose LSR net crossed the die. The anchored static seeds repeat run 13 (clk_eng near 57 MHz). Run 15 repeats the static placer on a netlist synthesized with `-nowidelut`, and run 16 places the same netlist with HeAP.

## Run 15 (commit 2bff47c synthesized with `-nowidelut`; static placer, no anchors, seeds 1 to 4)

Without wide-LUT muxes the netlist has 63,027 TRELLIS_COMB (75%) and 56,847 TRELLIS_FF, with 106 DP16KD and 54 MULT18X18D. The static placer took 860 to 1,050 s and the router 1,580 to 2,250 s. No seed meets every clock, and every seed passes the hold and crossing checks.

| Clock | Target (MHz) | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|---|
| clk_dsp | 102.4 | 87.41 fail | 114.03 | 86.44 fail | 102.61 |
| clk_eng | 76.8 | 78.64 | 75.54 fail | 77.23 | 78.67 |
| clk_mem | 122.88 | 96.41 fail | 118.92 fail | 108.41 fail | 96.16 fail |
| clk_sys | 125.0 | 110.39 fail | 113.07 fail | 87.68 fail | 123.11 fail |
| clk_adc | 51.2 | 158.00 | 196.89 | 152.51 | 171.35 |
| clk_rx | 125.0 | 136.48 | 162.44 | 148.15 | 159.24 |

clk_eng gains about 10 MHz on run 13's free seeds, so `-nowidelut` is kept. The worst paths repeat from seed to seed, and four of them are logic that can be cut:

```
clk_mem  sram.controller committed -> seen_age (CCU2) -> seen_older -> scan_age          10.40 ns, 39 steps (seed 4), seeds 1 and 3 alike
clk_eng  scheduler ctx_mem (4.85 ns clock to output) -> scan match -> enable of hold    13.24 ns (seed 2), seeds 1 and 4 alike
clk_sys  u_mac.register_address -> write decode (72,12) -> (37,12) -> register_port     8.12 ns (seed 4), seed 2 alike
clk_dsp  u_dsp.record_log zero (58,93) -> busy (58,50) -> shift enable (70,38)          (seed 1)
```

The rest are lone flip-flops with a synchronous reset of their own, which the legaliser puts far from their driver, for example on seed 3:

```
clk_dsp  u_channelizer twiddle_2 saturation LSR (5,32) -> out_im (69,83)    5.72 ns on one net
clk_sys  u_mac.u_parser event LSR (12,8) -> event_udp (66,85)               6.62 ns on one net
```

Run 17 therefore registers each port's age before the SRAM controller's compare, decodes the MAC's register writes a cycle ahead, lets the power unit's serial log shift without an enable, and loads the scheduler's hold from a registered copy of the found base. `-nowidelut` becomes the default.

![Placement of run 15, seed 4](decode_run15_placement.png)

## Run 16 (run 15's netlist; HeAP with two threads and hard-block anchors, seeds 1 to 4)

The same netlist placed by HeAP with `ANCHORS=1`. HeAP took 640 to 1,160 s and the placer's refinement after it another 970 to 1,200 s, and routing took 3,120 to 4,810 s, half as long again as run 15's, because HeAP leaves more wire (run 15's static placer ended near 550k of estimated wire length, HeAP's legal placements near 800k). No seed meets every clock, and every seed passes the hold and crossing checks.

| Clock | Target (MHz) | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|---|
| clk_dsp | 102.4 | 97.84 fail | 99.22 fail | 108.73 | 107.54 |
| clk_eng | 76.8 | 84.95 | 82.31 | 79.05 | 78.21 |
| clk_mem | 122.88 | 129.65 | 124.83 | 129.47 | 115.19 fail |
| clk_sys | 125.0 | 115.09 fail | 116.63 fail | 119.15 fail | 112.61 fail |
| clk_adc | 51.2 | 177.90 | 195.89 | 186.95 | 165.40 |
| clk_rx | 125.0 | 191.09 | 191.35 | 189.00 | 171.29 |

HeAP gives the better clk_mem, clk_dsp and clk_eng: seed 3 misses clk_sys alone, as run 14's HeAP seed 2 did. Its clk_sys path and those of seeds 2 and 4 are the MAC parser's event flags, whose own reset nets run to flip-flops placed near the counters:

```
clk_sys  u_mac.u_parser header -> event LSR (36,36) -> event_udp (76,27)          2.83 ns on the last net (seed 3)
clk_sys  u_mac.u_parser event LSR (39,38) -> event_ip (70,13)                     3.01 ns (seed 4)
clk_sys  u_shell.registers.flash.spi phase compare (48,27) -> rx enable (26,49)    2.67 ns (seed 1)
clk_dsp  u_channelizer branch -> sweep_next -> start_drain -> tag_entry (40,5)     4.31 ns on the last net (seed 1)
clk_dsp  u_dsp s7_value_q -> saturation LSR (6,57) -> s8_sample_q (82,16)          5.85 ns on one net (seed 2)
clk_mem  sram.controller seen_age -> seen_older -> scan_age                        (seed 4, registered for run 17)
```

For run 18 the parser's events pass one more register, the channelizer's tag entry loads without enable or reset and its sweep end is flagged a cycle early, the SPI master's receive enable comes from a flag, and the scheduler's withdrawal scan judges each context from registered match and base. The power unit's saturated sample is left as it is.

![Placement of run 16, seed 3](decode_run16_placement.png)

## Run 17 (commit d0040f7, static placer, seeds 1 to 4)

Run 15's fixes of the SRAM controller's scan, the MAC's write decode, the power unit's log and the scheduler's hold, with `-nowidelut` now the default: 63,031 TRELLIS_COMB (75%) and 56,915 TRELLIS_FF. The static placer took 960 to 1,480 s and the router 2,710 to 3,850 s on a loaded machine. No seed meets every clock, and all are worse than run 15. Every seed passes the hold and crossing checks.

| Clock | Target (MHz) | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|---|
| clk_dsp | 102.4 | 88.20 fail | 70.51 fail | 81.23 fail | 81.59 fail |
| clk_eng | 76.8 | 77.84 | 77.95 | 70.69 fail | 83.44 |
| clk_mem | 122.88 | 114.39 fail | 118.98 fail | 121.86 fail | 94.89 fail |
| clk_sys | 125.0 | 83.47 fail | 93.62 fail | 94.80 fail | 98.46 fail |
| clk_adc | 51.2 | 144.82 | 207.25 | 163.93 | 154.92 |
| clk_rx | 125.0 | 175.72 | 119.33 fail | 132.33 | 168.49 |

The paths that were cut are gone, and in their place the static placer has put lone flip-flops across the die, each on a net of 4 to 8 ns:

```
clk_dsp  twiddle_2 saturation LSR (11,86) -> out_re (106,9)                  8.36 ns (seed 2)
clk_eng  u_scheduler dispatch_block enable (39,59) -> dispatch_block (122,86)  5.58 ns (seed 3)
clk_eng  sync_engine[1] scalar_b LSR (28,84) -> scalar_b (117,84)              4.09 ns (seed 1)
clk_sys  u_report_slice out_valid (32,25) -> skid_valid (98,72)                5.63 ns (seed 1)
clk_sys  u_mac.u_parser event_udp LSR (7,11) -> event_udp (57,76)              5.79 ns (seed 3, registered after d0040f7)
```

Most of these flip-flops have a synchronous reset or enable that synthesis made from logic, so they share a control set with nothing near their driver, and the static placer's legaliser puts them wherever a slice is free. HeAP did not do this in runs 14 and 16. Run 18 therefore places with HeAP, and the twiddle's saturation no longer makes a reset net (commit 8ab7a7f, not yet routed).

![Placement of run 17, seed 3](decode_run17_placement.png)

## Run 18 (commit 86764d5, HeAP with two threads and hard-block anchors, seeds 1 to 4)

Run 17's netlist with the fixes of run 16's paths (the parser's events registered once more, the channelizer's tag entry and sweep end, the SPI master's receive enable, the scheduler's withdrawal scan judged a cycle after each read): 63,080 TRELLIS_COMB (75%) and 56,924 TRELLIS_FF. HeAP took 580 to 1,240 s, its refinement 960 to 1,310 s and the router 3,560 to 6,220 s. Every seed passes the hold and crossing checks.

| Clock | Target (MHz) | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|---|
| clk_dsp | 102.4 | 108.75 | 95.06 fail | 105.16 | 107.35 |
| clk_eng | 76.8 | 91.91 | 86.66 | 78.25 | 85.27 |
| clk_mem | 122.88 | 122.97 | 123.35 | 132.49 | 124.70 |
| clk_sys | 125.0 | 116.99 fail | 100.18 fail | 118.96 fail | 102.87 fail |
| clk_adc | 51.2 | 175.28 | 182.12 | 192.38 | 192.68 |
| clk_rx | 125.0 | 184.20 | 194.82 | 193.46 | 201.94 |

Seeds 1, 3 and 4 miss clk_sys alone. On seeds 2 to 4 the clk_sys path ends at the MAC parser's `event_udp` flip-flop, and on seed 1 at the register endpoint's `op_status`, a flip-flop of the same kind (2.87 ns from its reset logic at (57,62) to (57,16)). The register added behind it did not help, because the flag's own flip-flop, whose synchronous reset synthesis made from the judgement logic, is the one placed away from its logic:

```
clk_sys  u_mac.u_parser event LSR (35,48) -> event_udp (36,11)              2.31 ns on the last net (seed 2), 9.98 ns in all
clk_sys  u_mac.u_parser event LSR (30,49) -> event_udp (52,8)               3.60 ns (seed 4)
clk_dsp  u_dsp saturation LSR (7,60) -> s8_sample_q (82,7)                  6.11 ns on one net (seed 2), as in run 16 seed 2
clk_dsp  twiddle_3 saturation LSR (11,38) -> out_re (82,14)                  4.53 ns (seed 3, passing)
clk_eng  sync_engine[1] scalar_b LSR (43,89) -> scalar_b (101,54)            4.82 ns (seed 3, passing)
```

The paths cut since run 16 are gone, and clk_mem, clk_eng and clk_rx pass on every seed. What is left is one kind of cell: a flip-flop with a synchronous reset that synthesis built from logic rather than from a domain reset, which shares a control set with nothing near its driver. The parser's four events are now written as plain products of their flags, and the saturation limits of the twiddles and of the power unit's samples are built from the sign bit (commits after this run). The sync-burst engine's `scalar_b` and the endpoint's `op_status` are of the same kind and are not yet changed. None of these changes has been routed.

![Placement of run 18, seed 3](decode_run18_placement.png)

## Run 19 (commit 62267c9, HeAP with two threads and hard-block anchors, seeds 1 to 4)

Run 18's flow on the netlist with the parser's events as plain products of their flags and the saturation limits built from the sign bit, and the first run with each Gray pointer bit bounded on its own routed arc. TRELLIS_COMB is 63,044 (75%) and TRELLIS_FF 56,924. HeAP took 240 to 554 s, its refinement 506 to 640 s and the router 1,198 to 1,378 s on an otherwise idle machine. Every seed passes the hold check and the crossing check of commit 2cc6151 (`check_crossings.py` with `pnr/gray_pointers.csv`, run on each seed's report and the run's synthesized netlist).

| Clock | Target (MHz) | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|---|
| clk_dsp | 102.4 | 108.72 | 125.61 | 108.25 | 105.51 |
| clk_eng | 76.8 | 88.43 | 91.58 | 86.57 | 87.84 |
| clk_mem | 122.88 | 127.93 | 117.97 fail | 132.38 | 121.27 fail |
| clk_sys | 125.0 | 114.50 fail | 119.27 fail | 124.95 fail | 129.65 |
| clk_adc | 51.2 | 192.60 | 172.24 | 180.57 | 193.39 |
| clk_rx | 125.0 | 193.87 | 200.08 | 194.63 | 203.38 |

No seed meets every clock, but no seed is short by more than 8.4%, and the logic-derived resets of run 18 are gone from the worst paths. Seed 3 misses clk_sys by 0.04 MHz, on a read of the report FIFO's block RAM without its output register (4.85 ns clock-to-output, then 2.82 ns to the report slice). Seed 4 misses clk_mem alone, in the SRAM controller's gap judgement. The other clk_sys paths run through the MAC parser's header checks, whose middle LUTs sit near row 50 while the parser lies near rows 9 to 17:

```
clk_sys  u_mac.u_parser state (35,9) -> port_ours (36,9) -> past_judge (37,50) -> ip_payload CE (38,11)   8.73 ns, 7.23 of routing (seed 1)
clk_sys  u_mac.u_parser byte_in (32,9) -> ip_sum_good (37,49) -> bad_ip (38,49)                            7.71 ns, passing (seed 4)
clk_mem  u_shell.sram.controller committed (88,63) -> judge_gap (89,60) -> judge_last (89,64)               8.48 ns, 7 LUTs (seed 2)
```

Every pointer bit of the 14 Gray pointers of this image reaches its first synchronizer in at most a quarter of one period of the clock that advances it:

| Seed | Slowest pointer against its own clock | Worst bit (ns) | Bound (ns) |
|---|---|---|---|
| 1 | MAC receive slots, write pointer (clk_rx) | 1.97 | 8.00 |
| 2 | MAC receive slots, read pointer (clk_sys) | 2.05 | 8.00 |
| 3 | ring-word FIFO, write pointer (clk_dsp) | 2.36 | 9.77 |
| 4 | MAC receive slots, read pointer (clk_sys) | 1.92 | 8.00 |

The tightest clock pair is dsp to mem at 5.53 ns against 8.14 ns (seed 1), and mem to dsp at 6.05 ns (seed 4).

![Placement of run 19, seed 3](decode_run19_placement.png)

## Run 20 (commit 7d8374f, HeAP with two threads and hard-block anchors, seeds 1 to 4)

Run 19's worst paths were cut at their cause: the report FIFO now reads through the block RAM's output register (`cdc_fifo_block`), and the parser enables each header byte's loads from a flag registered with the byte's position instead of decoding position, header and state in shared LUTs. TRELLIS_COMB is 63,218 (75%) and TRELLIS_FF 56,949. HeAP took 237 to 451 s, its refinement 394 to 518 s and the router 1,104 to 1,812 s. Every seed passes the hold check and the crossing check (commit 7d8374f's lists), with every Gray pointer bit under 30% of one period of its own clock (worst 2.35 ns for the report FIFO's read pointer on seed 1, against 8.00 ns).

| Clock | Target (MHz) | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|---|
| clk_dsp | 102.4 | 109.21 | 96.91 fail | 109.99 | 102.20 fail |
| clk_eng | 76.8 | 88.57 | 88.23 | 88.89 | 79.64 |
| clk_mem | 122.88 | 117.27 fail | 131.20 | 131.84 | 127.39 |
| clk_sys | 125.0 | 118.50 fail | 115.63 fail | 113.15 fail | 125.75 |
| clk_adc | 51.2 | 178.28 | 186.43 | 181.42 | 187.76 |
| clk_rx | 125.0 | 203.71 | 196.19 | 194.51 | 176.80 |

The run is no better than run 19. The report FIFO is gone from the worst paths, but the parser's judgement still reaches `state` through two LUTs placed 20 to 30 rows from the parser, now from `bad_other` and `past_judge`. Seed 4 misses clk_dsp by 0.2%, on a flip-flop of the power unit's sample clamp whose synchronous reset synthesis still builds from the clamp's carry chain, placed 51 columns and 56 rows from it, and seed 3's clk_dsp path ends the same way in a channelizer twiddle:

```
clk_sys  u_mac.u_parser bad_other (30,36) -> past_judge (29,13) -> (29,40) -> state (27,11)      8.84 ns, 6.92 of routing (seed 3)
clk_dsp  u_dsp s8_sample_q clamp LSR (5,62) -> s8_sample_q (56,6)                                5.45 ns on one net (seed 4)
clk_dsp  u_channelizer twiddle_3 out_im LSR (17,40) -> out_im (39,5)                             3.29 ns on one net (seed 3, passing)
```

Writing the limits from the sign bit did not stop synthesis from building these resets. In this netlist 5,121 flip-flops take a synchronous reset from logic, in 736 control sets, of which 299 hold a single flip-flop, and each of those can share a slice with nothing.

![Placement of run 20, seed 4](decode_run20_placement.png)
