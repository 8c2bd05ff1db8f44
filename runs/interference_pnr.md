# Place and route of the Interference image

The Interference image is synthesized as the Decode image is: the shell alone first, its netlist read unchanged by `interference_top`, and `make pnr IMAGES=interference` places and routes four seeds side by side with the static placer and no allow-fail option, followed by the hold and crossing checks. The shell's cells keep their `u_shell.` names in both images, so its placement can be compared cell by cell and frozen once Decode closes.

## Run 1 (commit 6aa593d, seeds 1 to 4 side by side)

TRELLIS_COMB is 59,154 (70%) against the mission's 51,100 LUTs, TRELLIS_FF 55,560, DP16KD 101 of 112 and MULT18X18D 54 of 86. Seeds 1 to 3 routed in about 40 minutes on a shared machine and seed 4 in about 65.

| Clock | Target (MHz) | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|---|
| clk_dsp | 102.4 | 98.10 fail | 100.96 fail | 95.16 fail | 92.64 fail |
| clk_eng | 76.8 | 77.11 | 92.27 | 86.49 | 87.22 |
| clk_mem | 122.88 | 108.57 fail | 96.93 fail | 92.71 fail | 88.78 fail |
| clk_sys | 125.0 | 97.15 fail | 82.65 fail | 86.39 fail | 92.51 fail |
| clk_adc | 51.2 | 197.28 | 208.29 | 183.92 | 202.92 |
| clk_rx | 125.0 | 148.10 | 156.72 | 171.12 | 177.62 |

No seed meets every clock. Every seed passes the hold check and the crossing check.

```
clk_sys  u_capture_fifo block RAM DOB -> capture_first/last -> MAC     5.89 ns logic (5.05 ns clock-to-output), 4.40 ns routing (seed 1)
clk_mem  u_shell.rst_mem -> pos_mem_update -> sq_valid                  4.41 ns on one net, (67,35) to (115,73) (seed 1)
clk_mem  rg_mem_address -> u_profiler.reader reply                      3.48 ns on one address bit (seed 2)
clk_dsp  u_profiler.profiler.emitter taken -> fit                       3.72 ns on one net, (37,44) to (26,91) (seed 2)
clk_dsp  u_channelizer.branch -> drain_pending -> tag_push (LSR)        1.29 ns logic, 8.90 ns routing (seed 1)
```

The capture FIFO's block RAM output went straight into the packetizer, which the report path avoided with a register slice since run 2 of the Decode image. The same slice now follows the capture FIFO (not yet routed). The other paths are of the kinds seen in the whole Decode image: the register bus and reset nets crossing the die, and units split by the static placer at 70% fill (the picture shows the sync-burst engines in three patches).

![Placement of run 1, seed 1](interference_run1_placement.png)

## Run 2 (commit 1fbd276, seeds 1 to 4 side by side)

This run adds the capture FIFO's output slice, the kept engine reset copies and the snapshot reader's later fixes to run 1's tree. TRELLIS_COMB is 59,408 (71%), TRELLIS_FF 55,675, DP16KD 101 and MULT18X18D 54.

| Clock | Target (MHz) | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|---|
| clk_dsp | 102.4 | 99.99 fail | 90.88 fail | 100.35 fail | 106.20 |
| clk_eng | 76.8 | 84.53 | 75.44 fail | 84.56 | 76.71 fail |
| clk_mem | 122.88 | 105.41 fail | 99.18 fail | 98.15 fail | 100.66 fail |
| clk_sys | 125.0 | 98.87 fail | 84.28 fail | 98.99 fail | 98.12 fail |
| clk_adc | 51.2 | 207.25 | 195.85 | 196.31 | 186.05 |
| clk_rx | 125.0 | 154.49 | 175.62 | 159.21 | 135.15 |

No seed meets every clock. Every seed passes the hold and crossing checks. clk_sys misses by the same 1.0 ns on seeds 1, 3 and 4, which marks a path of logic rather than placement:

```
clk_sys  u_report_fifo block RAM -> record_merge first flag -> a_ready -> FIFO read enable   6.42 ns logic, 3.70 ns routing (seed 1)
clk_eng  u_scheduler ctx_mem block RAM -> scan_used -> ctx_read -> ctx                      6.46 ns logic, 6.58 ns routing (seed 4)
clk_mem  rg_mem_address -> u_profiler.reader continuous -> any_trigger -> recheck            2.12 ns logic, 8.07 ns routing (seed 3)
clk_mem  u_shell.rst_mem -> pos_mem_update -> profiler reply -> bridge answer                3.49 ns on one net (seed 1)
clk_dsp  u_shell rw_ready (97,69) -> u_dsp ring_drops (37,42)                                4.39 ns on one net (seed 4)
clk_dsp  u_profiler code_chosen (57,61) -> (95,45) -> armed                                  3.00 and 2.54 ns on two nets (seed 3)
```

The merger's ready depends on the first flag of the word the report FIFO's block RAM offers it, so the RAM's clock-to-output and the merger's choice were in one cycle. Both FIFOs now feed the merger through stream slices, the ring-write stream is registered, and every unit takes a local reset copy and a register slice (commits ff75b8e and 3bde077), all for run 3. The scheduler's context RAM path is 0.3 ns short on seed 4 only.

![Placement of run 2, seed 4](interference_run2_placement.png)

## Run 3 (commit 3bde077, seeds 1 and 2)

Run 3 adds the reset copies, register slices and stream slices of the Decode image's run 12, including the FIFO slices before the record merger. TRELLIS_COMB is 59,476 (71%). Seeds 1 and 2 routed without regions and two seeds with the regions of `pnr/floorplan.py` were stopped in legalisation, as in Decode run 12. Both routed seeds pass the hold and crossing checks.

| Clock | Target (MHz) | Seed 1 | Seed 2 |
|---|---|---|---|
| clk_dsp | 102.4 | 102.44 | 94.71 fail |
| clk_eng | 76.8 | 82.52 | 83.40 |
| clk_mem | 122.88 | 95.93 fail | 96.98 fail |
| clk_sys | 125.0 | 104.16 fail | 97.94 fail |
| clk_adc | 51.2 | 176.15 | 179.12 |
| clk_rx | 125.0 | 184.67 | 197.82 |

The record merger's path is gone, and clk_eng and clk_rx pass on both seeds. The reset copies were merged by yosys in this netlist as well (R49), so clk_sys still fails on the MAC's single reset copy spread over the die (seed 2: `u_mac.capture_reset` (73,4) to (26,11), 3.02 ns). clk_mem now fails on unit 14's register slice, which sits between the profiler's register bridge and the snapshot reader 52 columns away (`u_profiler_registers.unit_write` (49,55) to (101,52), 3.18 ns).

## Run 4 (working tree on commit 3bde077 with the C/I engine's burst-wide measurement; seeds 1 and 2 routed)

With four C/I engines of 4,946 LUTs each the image grew to 68,927 TRELLIS_COMB (82%) and 60,312 TRELLIS_FF. At that fill the static placer's strict legalisation did not finish on four seeds with the hard-block anchors of Decode run 13, nor on seeds 3 and 4 without them, in 15 to 40 minutes, and those six were stopped. Seeds 1 and 2 without anchors routed, and both pass the hold and crossing checks.

| Clock | Target (MHz) | Seed 1 | Seed 2 |
|---|---|---|---|
| clk_dsp | 102.4 | 86.93 fail | 92.82 fail |
| clk_eng | 76.8 | 83.25 | 72.08 fail |
| clk_mem | 122.88 | 99.12 fail | 96.17 fail |
| clk_sys | 125.0 | 108.39 fail | 78.64 fail |
| clk_adc | 51.2 | 208.29 | 216.31 |
| clk_rx | 125.0 | 166.78 | 106.24 fail |

The paths are of the kinds seen in Decode, a lone register placed across the die from its logic and its loads:

```
clk_sys  u_mac.u_parser arp_fixed (13,15) -> event_ip (53,92)            6.38 ns on one net (seed 2)
clk_dsp  profiler_dsp_reset (87,39) -> u_profiler.profiler restart (18,72)  5.21 ns on one net (seed 2)
clk_mem  u_profiler_registers unit_address -> reader reply_word (46,64) -> (95,62) -> snapshot port   (seed 2)
```

The MAC's `event_ip` register sits 80 rows from both its driver in the parser and its load `event_held` at (4,27), so it was put wherever the legaliser found a slice for its own reset and enable, not pulled there by its nets. The C/I engine was then reduced to 3,755 LUTs (commit 64a6df7).

## Run 5 (commit 64a6df7, seeds 1 and 2 with HeAP, 3 and 4 static, all with hard-block anchors)

With the smaller C/I engines the image is 64,237 TRELLIS_COMB (76%) and 58,880 TRELLIS_FF. No seed routed. HeAP stopped with `Unable to find legal placement for cell 'u_profiler.profiler.count_log.shift[4]_TRELLIS_FF_Q' of type 'TRELLIS_FF' after 10001 attempts` on both seeds, and again with `--placer-heap-cell-placement-timeout` 1000 and 3, which left the limit at 10,000 attempts. The two static seeds stayed in strict legalisation for 30 minutes and were stopped. Decode run 15 and Interference run 6 try `synth_ecp5 -nowidelut`, which the out-of-context runs use and the image flow did not, so that the legaliser no longer has to keep wide-LUT pairs together.

## Runs 6 and 7 (commits d0040f7 and 8ab7a7f, `-nowidelut`)

Without wide-LUT muxes the image is 64,062 TRELLIS_COMB (76%) and 58,957 TRELLIS_FF. Run 6 placed it with the static placer around the shell of Decode run 17's seed 2, and was stopped in placement once Decode run 17 had shown the static placer leaving lone flip-flops across the die on every seed. Run 7 placed commit 8ab7a7f with HeAP and the hard-block anchors, with the shell not locked, as Decode run 18 does. All four seeds stopped in HeAP's third legalisation with `Unable to find legal placement for cell 'u_shell.endpoint.reply_status_TRELLIS_FF_Q' of type 'TRELLIS_FF' after 10001 attempts`, and three seeds run again with `--placer-heap-cell-placement-timeout 200000` stopped the same way, still at 10,001 attempts. No seed of this netlist was routed, so `make pnr` keeps the static placer for the Interference image. The Interference image is about 1,000 LUTs and 2,000 flip-flops fuller than Decode. Why HeAP's legaliser fails on it and not on Decode was not traced.

## Run 8 (commits 62267c9 and 7d8374f, static placer, seeds 1 to 4)

The first Interference runs with each Gray pointer bit bounded on its own routed arc. With the shell locked where Decode run 19's seed 2 placed it (12,000 cells), all four seeds crashed at the start of the static placer's refinement, just after strict legalisation:

```
Info: Running simulated annealing placer for refinement.
Info:   at iteration #1: temp = 0.000000, timing cost = 1879, wirelen = 879274
terminate called after throwing an instance of 'nextpnr_ecp5::assertion_failure'
  what():  Assertion failure: index < length (/.in/nextpnr/common/kernel/relptr.h:56)
```

HeAP with the same lock stopped at once with `dict::at()` after `Placed 12126 cells based on constraints`. Locking by `bindBel` instead of the `BEL` attribute crashed the same way, and so did a lock without the I/O cells and PLLs and one without the distributed RAM. The same netlist without the lock ran through, so the cause was in the lock. nextpnr's packer adds carry cells at the ends of carry chains and names them by a counter (`$nextpnr_CCU2C_1749$CCU2_COMB0`), so 348 such cells inside the shell's chains were left free while the rest of each chain was locked. Commit b6056ad writes each of them by its distance along the chain from the nearest shell cell and locks it too (run 9).

Without the lock, three seeds of commit 7d8374f routed (seed 1 stayed in strict legalisation for 45 minutes and was stopped). TRELLIS_COMB is 64,336 (76%) and TRELLIS_FF 58,991. They miss three to five clocks each, but every seed passes the hold check and the crossing check, with every Gray pointer bit under 29% of one period of its own clock:

| Clock | Target (MHz) | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|
| clk_dsp | 102.4 | 96.04 fail | 85.78 fail | 102.19 fail |
| clk_eng | 76.8 | 81.67 | 66.23 fail | 75.46 fail |
| clk_mem | 122.88 | 89.96 fail | 76.67 fail | 88.14 fail |
| clk_sys | 125.0 | 117.74 fail | 115.97 fail | 122.03 fail |
| clk_adc | 51.2 | 112.76 | 167.62 | 179.86 |
| clk_rx | 125.0 | 99.65 fail | 100.40 fail | 172.77 |
| Slowest pointer bit (ns, against its clock's period) | | 2.01 of 8.00 | 2.35 of 8.14 | 2.19 of 8.14 |

![Placement of run 8, seed 4, shell unlocked](interference_run8_placement.png)

## Run 9 (netlist of commit 7d8374f, scripts of commit dde3f17, static placer, seeds 1 to 4)

The shell and its 348 carry cells locked where Decode run 20's seed 2 placed them (12,348 cells). The static placer's refinement now runs, but the placement is not usable yet:

- Strict legalisation took 8 to 45 minutes; seed 3 was still in it after 45 minutes and was stopped.
- On every seed that left legalisation, the placer left ten flip-flops of the MAC's response input slice, which take their data from shell cells, without a location and without an error, and the router stopped on `Assertion failure: bel != BelId()` while routing `clk_eng`'s global network. `pnr/place_leftovers.py` (commit dde3f17, now a `--pre-route` step of `make pnr`) binds each such cell to the nearest free legal site, next to its driver.
- Seeds 1, 2 and 4 then failed in the router on the same arc of a shell net whose driver and sinks are all locked shell cells:

```
Warning: Failed to find a route for arc 12 of net u_shell.pos_mem_update_TRELLIS_FF_Q_DI[3].
ERROR: Routing design failed.
```

In Decode run 20 seed 2 that net routes, and its sinks sit at the same sites in both images. Because the same arc fails on three seeds whose other cells lie differently, the cause is more likely in how the locked cells are bound than in their neighbours, for example which input (the slice's direct LUT input or its bypass input) a locked flip-flop is given; it was not traced. No Interference seed has routed with the shell locked, so the shell is not yet placed identically in both images.
