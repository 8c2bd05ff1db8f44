# Full-length runs of the Decode image

The full runs put the 40 cells of `tests/cases/gen_forty.scn` through the whole image in Verilator for 1 s and 5 s, with the edge-clocked build and every check of the top-level testbench. `make -C verif/tb full` runs both and writes a summary of each with `verif/tb/full_summary.py`. The runs below were started by hand on the same binary, one core each, so that the 1 s run could start before the 5 s case and the summary script were final.

## Runs

| Run | Command | Image and checker | Result |
|---|---|---|---|
| 1 | `build/tb-infra/full/Vtop_1s tests/cases/tb_full_forty_1s.txt records=...` | first edge-clocked harness, whose checker rescanned early reports | stopped at 365 ms after 1,832 s, when the checker's rescans had brought it to 6 ms per minute |
| 2 | the same, with the checker fixed | scheduler RTL in block mode, model scheduler without it | 1 s in 1,622 s, FAILED with 837 failures |
| 3 | the same, with the final harness | model scheduler with `BLOCK_ENGINES` 4 as the image instantiates it | 1 s in 1,080 s (55.5 ms per minute), FAILED with 3 failures |
| 4 | `build/tb-infra/full/Vtop_5s tests/cases/tb_full_forty_5s.txt records=...` | as run 3 | 5 s in 5,230 s (57.4 ms per minute), FAILED with 14 failures |

Run 2 failed because the image's scheduler, which was being changed at the time, runs block mode by default (`BLOCK_ENGINES` 4 in `rtl/sched/scheduler.v`, not overridden in `decode_top`), while the checker built its model scheduler with no block engines. In block mode a synchronized cell is tracked at every SCH, so the image reported each cell about 21 times a second (839 type-1 records for 40 cells, channel 42 at 7.6, 53.8, 99.9 and 146.1 ms) and the model about once. The checker now builds the model scheduler with the image's `BLOCK_ENGINES` (case setting `block_engines`, 4 by default), and a 120 ms run of the same case then matched every record.

## Run 3, 1 s

From the summary (`$BUILD/full/tb_full_forty_1s.summary.md`):

```
Result: FAILED with 3 failures. Simulated 1000.000 ms in 1080 s of wall clock (55.54 ms per minute).
FAIL 222300.261 us truth: cell 12 timing off by 287.379038 samples
FAIL 266930.981 us truth: cell 2 timing off by 347.800962 samples
FAIL 600980.261 us truth: cell 12 timing off by 253.047308 samples
ring words checked 51144110 (0 wrong), records checked: cell 839, power 24751, system information 0, status 0, ...
host: scheduler counters 0 to 12: 833 48 0 50 802 842 9 0 656 8 0 0 0
```

| Figure | Image | Model chain |
|---|---|---|
| Cells identified (of 40, every one at least 9 dB clear) | 40, the last with its burst at 73.2 ms | 40, the same bursts |
| Deadline misses (scheduler counter 8) | 656 | 656 |
| SRAM writes from the first write at 1.093 ms | 51,144,110 words, 51.200 M words/s | |
| SRAM reads | 99,710 words, 0.100 M words/s | |
| Transmit link use (964 frames, 692,062 bytes with preamble and FCS, 12-byte gaps) | 0.563% | |
| Type-3 records | none, no BCCH engines in the image | |

Every cell's first identification falls on the same burst in the image and in the model, from 8.6 ms (channel 42) to 73.2 ms (channel 222). Every ring word and every record equalled the model's. The three failures are type-1 records of the two faded cells on channels 99 and 19 whose burst start lies 253 to 348 samples from the truth, beyond the testbench's 240 samples (4.4 times the SCH engine's 55.9 samples rms on the two-tap channel). The model makes the same three records. Block mode decodes each faded cell about 20 times a second instead of once, so the tail of the engine's timing error is seen far more often than the tolerance was set for. This stays a listed miss of the run.

The 656 deadline misses are block jobs. The scheduler makes BCCH block jobs in block mode, but ports 4 to 7 are tied not ready in `decode_top` until the BCCH engines are wired, so every block job expires. The model scheduler, with the same ports never ready, counts the same 656. No SCH job missed its deadline: the image made 852 SCH jobs (50 acquisitions, 802 tracking jobs) and its four engines returned 851 results (842 decoded, 9 not found, read as `engine results by status 0 to 4: [0] 611 0 0 0 4 [1] 202 0 0 0 1 [2] 28 0 0 0 4 [3] 1 0 0 0 0` at 999 ms), with one job still at an engine. The image meets the deadline target only once the BCCH engines are wired or the scheduler is instantiated with `BLOCK_ENGINES` 0 until then.

## Run 4, 5 s

The 5 s case places pulses at 2.0, 1002.0, 2502.0, 3502.0 and 4502.0 ms, so records with bursts from 2102.0 ms to the pulse at 2502.0 ms must go out untimed.

```
Result: FAILED with 14 failures. Simulated 5000.000 ms in 5230 s of wall clock (57.36 ms per minute).
ring words checked 255944110 (0 wrong), records checked: cell 4233, power 124759, system information 0, status 0, ...
host: scheduler counters 0 to 12: 4202 86 0 108 4199 4240 67 0 3374 46 0 0 0
host: engine results by status 0 to 4: [0] 3097 4 0 0 26 [1] 1008 0 0 0 22 [2] 132 0 0 0 15 [3] 3 0 0 0 0
```

| Figure | Image | Model chain |
|---|---|---|
| Cells identified (of 40) | 40, first identifications as in run 3 | 40 |
| Deadline misses (scheduler counter 8) | 3,374 | 3,375 |
| SRAM writes from the first write at 1.093 ms | 255,944,110 words, 51.200 M words/s | |
| SRAM reads | 501,764 words, 0.100 M words/s | |
| Transmit link use (4,818 frames, 3,484,218 bytes) | 0.567% | |
| Records with bursts within 1.1 s after the pulse at 1002.0 ms | 28,431, all timed | |
| Records with bursts from 2102.0 ms to the pulse at 2502.0 ms | 10,344, none timed | |
| Type-3 records | none, no BCCH engines in the image | |

Every ring word and record equalled the model's, and the report time rule held through the pulse gap. The 14 failures are again faded-cell records beyond the 240-sample truth tolerance, 245 to 362 samples off, on the six faded cells of channels 19, 59, 99, 139, 147 and 179. The deadline misses are again the block jobs of the unconnected ports 4 to 7: the 4,307 SCH jobs (108 acquisitions, 4,199 tracking jobs) brought 4,307 engine results. The model's counters are taken at the end of the run and the image's 0.5 ms earlier, which accounts for the model's one miss and two tracking jobs more.

## Run 5, 1 s, with the BCCH engines (commit d395a0c)

Runs 5 and 6 are the same two cases on the image with its four BCCH engines wired in, built from an archive of commit d395a0c and started side by side, one core each, on a machine also running place and route (`go.sh` in the run folder runs `make -C verif/tb` for the image and then both cases, each followed by `full_summary.py`).

```
Result: FAILED with 3 failures. Simulated 1000.000 ms in 1524 s of wall clock (39.38 ms per minute).
FAIL 221980.549 us truth: cell 12 timing off by 287.379038 samples
ring words checked 51144110 (0 wrong), records checked: cell 840, power 24765, system information 166, status 0, model records 25979, ...
```

| Figure | Image | Model chain |
|---|---|---|
| Cells identified (of 40, every one at least 9 dB clear) | 40, the last with its burst at 73.2 ms | 40, the same bursts |
| Deadline misses (scheduler counter 8) | 0 | 0 |
| Type-3 records | 166, every one equal to the model's | 166 |
| Cells with SI1, SI2, SI3 and SI4 all read within the first second | 21 of the 40 (all 40 have type-3 records) | |
| SRAM writes from the first write at 1.093 ms | 51,144,110 words, 51.200 M words/s | |
| SRAM reads | 176,972 words, 0.177 M words/s | |
| Transmit link use (965 frames, 702,464 bytes) | 0.571% | |

With the engines in place no job of any kind misses its deadline. The three failures are the same three faded-cell type-1 records as in run 3, beyond the 240-sample truth tolerance, and the model makes them too. A cell's system information takes up to eight multiframes (1.88 s) after its first block, so a 1 s run shows only the cells whose blocks started early; the 5 s run (run 6) gives the complete figures.

## Run 6, 5 s, with the BCCH engines (commit d395a0c)

```
Result: FAILED with 14 failures. Simulated 5000.000 ms in 6572 s of wall clock (45.65 ms per minute).
ring words checked 255944110 (0 wrong), records checked: cell 4233, power 124751, system information 439, status 0, model records 129647, ...
host: scheduler counters 0 to 12: 4202 86 0 108 4199 4240 67 0 0 46 0 0 0
```

| Figure | Image | Model chain |
|---|---|---|
| Cells identified (of 40) | 40, first identifications as in run 5 | 40 |
| Deadline misses (scheduler counter 8) | 0 | 0 |
| Type-3 records | 439, every one equal to the model's | 439 |
| Cells with SI1, SI2, SI3 and SI4 each in a record whose fire code holds | 40 of 40; the last of the four types' blocks starts at 0.98 s (median) and 1.86 s (worst) | |
| SRAM writes from the first write at 1.093 ms | 255,944,110 words, 51.200 M words/s | |
| SRAM reads | 705,471 words, 0.141 M words/s | |
| Transmit link use (4,819 frames, 3,510,436 bytes) | 0.571% | |
| Records with bursts within 1.1 s after the pulse at 1002.0 ms | 28,542, all timed | |
| Records with bursts from 2102.0 ms to the pulse at 2502.0 ms | 10,360, none timed | |

The times are burst times of the first type-3 record of each type, taken from the run's log; they are not the specification's time to full system information (which counts from the first ADC sample to the record leaving the scheduler and compares the octets with what the cell sent), but every record equals the model's, whose statistics make that comparison (`runs/system_information.md`). The 14 failures are faded-cell type-1 records beyond the 240-sample truth tolerance, the same kind as in runs 3 to 5, and the model makes them too.

## Not run

`make -C verif/tb full` as one target was run end to end only on a CI case (`FULL_CASES=tb_ci_pps`), to try its plumbing, not on the two full cases, which were started by hand on the same binary. The summary's type-3 table gives the first burst of each type per cell, not a time to full system information by the specification's definition, which the model's statistics give (`runs/system_information.md`).

## Run 7, 1 s, the Interference image with snapshots at the cap (working tree on top of commit ff75b8e)

`make -C verif/tb BUILD=/work/main/build/inttb JOBS=3 full-int`, which built the Interference image and ran `build/inttb/image_int/Vtop tests/cases/tb_full_int_forty_1s.txt records=build/inttb/full/tb_full_int_forty_1s.records` on one core, on a machine at a load average of 15 to 26. The tree was commit ff75b8e with uncommitted changes to the C/I and BCCH engines and their models, which others were making, and to the testbench. The case is the 40 cells of `gen_forty.scn` with a continuous snapshot of channels 0 to 124 (400 time words a window) triggered at 12 ms, and the host reads the reader's `STATUS` every 2 ms to trigger again if the chain ends.

```
Result: FAILED with 399 failures. Simulated 1000.000 ms in 2284 s of wall clock (26.27 ms per minute).
FAIL 209009.165 us snapshot: packet 28 of the window came where packet 30 was due (count 15416): channels 0 to 124, T0 40998, ...
ring words checked 51144080 (0 wrong), records checked: cell 839, power 24754, system information 0, C/I 167, slot power 6880, ...
capture packets 77354, ring words 24635200, 24.935 Mwords/s from 12.029 to 999.993 ms, largest payload 1464 bytes, whole windows 492, short windows 0, stale packets 0
snapshot: reader counters 0x010 to 0x017: 1 0 0 0 0 77199 0 491, MAC capture packets sent 77196, dropped 0, units dropped 0, deadline misses 0
```

| Figure | Image | Model chain |
|---|---|---|
| Cells identified (of 40, every one at least 9 dB clear) | 40, the last with its burst at 73.2 ms | 40, the same bursts |
| Deadline misses (scheduler counter 8) | 0 | 0 |
| SRAM writes from the first write at 1.093 ms | 51,144,080 words, 51.200 M words/s | |
| Snapshot reads (capture ring words, 12.0 to 1000 ms) | 24,635,200 words, 24.935 M words/s | |
| Engine fetch reads (SRAM reads less capture words, from the first write) | 0.119 M words/s | |
| Transmit link use (80,067 frames, 119,673,888 bytes, 12-byte gaps) | 96.508% | |
| Snapshot chain | one trigger, 491 chained windows, none abandoned, no stale word, largest payload 1,464 bytes | |
| Type-4 (C/I) records | 167, every one equal to the model's | 167 |
| Type-5 (slot power) records | 6,880, every one equal to the profiler model's on `sp_*` and in the reports | |
| Slot phase updates | 840, each one the model's scheduler made, none within 100 samples of a window start | |

The chain of 125 channels held the reader's cap for the whole second while the sync-burst and C/I engines fetched, and no job missed its deadline. Three of the failures are the faded-cell type-1 records of runs 3 and 5 (cells 12 and 2, 253 to 348 samples from the truth), which the model makes too. The other 396 come from six capture packets, at 209.0, 209.1, 227.5, 333.6, 587.5 and 721.5 ms, each inserted after the packet it should follow: it carries the header of the packet before last and ring words that match no packet of its window, and the packet due then follows it, so every window still arrives whole. The same fault shows in the CI case `tb_ci_int_snapshot` a little after its counter reads of unit 14, where the extra packet's words start as the ring does at channel 88, time word 3570, 192 words after the packet that was due. That case passes when the host does not read unit 14, and it passes with its reads on the top level of commit 1fbd276, before `register_slice` was placed at unit 14, so the fault follows a register read of unit 14 during a running snapshot. The cause was found afterwards in the reader's packet-buffer count, which missed a buffer freed in the cycle that a later request of the next packet was accepted, and the register slice only moved the back-pressure that lines the two up. The reader is now fixed and the unit case `freed` makes that coincidence; this run has not been repeated since.

The summary's snapshot section was missing from the first summary of this run, because the script reused a variable name. It was written again from the same log and record file with the fixed script. The 5 s run was not made for this image, and neither was a run with the level trigger, which the case does not arm.

## Run 8 (commit db570b2, the whole Interference image, 1 s of 40 cells with snapshots at the cap)

Run 7 again on a clean clone after the snapshot reader's packet-buffer count was fixed, with the C/I engines of 3,755 LUTs:

```
make -C verif/tb full-int BUILD=<clone>/build/tb
```

It simulated 1 s in 1,940 s of wall clock (30.9 ms per minute, with the machine also running place-and-route) and ends with the same three faded-cell truth failures as runs 3, 5 and 7 (cells 12 and 2, 253 to 348 samples from the truth, which the model makes too). The six extra capture packets of run 7 are gone.

| Figure | Run 7 (ff75b8e) | Run 8 (db570b2) |
|---|---|---|
| Cells identified within 1 s, last first burst | 40 of 40, 73.2 ms | 40 of 40, 73.178 ms, each on the model's burst |
| Deadline misses, image and model | 0 and 0 | 0 and 0 |
| SRAM writes | 51.200 M words/s | 51.200 M words/s |
| Capture ring words | 24.935 M words/s | 24.935 M words/s, 77,352 packets, largest payload 1,464 bytes |
| Engine fetch reads | 0.119 M words/s | 0.120 M words/s |
| Transmit link use | 96.5% | 96.505% |
| Windows whole, cut short, packets with a stale word | 491, 0, 0 | 492, 0, 0 |
| MAC capture packets sent, dropped, units dropped | | 77,194, 0, 0 |
| C/I and slot-power records equal to the models | 167 and 6,880 | 167 and 6,880 |
| Failures | 399 (3 truth, 396 from six extra packets) | 3 (truth) |

## Run 9 (commit d0040f7, the whole Decode image, 1 s of 40 cells)

Run 5 again after the packetizer's epoch rule, the MAC's write decode, the SRAM controller's registered age, the power unit's log and the first scheduler change for timing (`make -C verif/tb full FULL_CASES=tb_full_forty_1s` on an archive of the commit, one core of a machine running place and route). It simulated 1 s in 2,286 s of wall clock (26.2 ms per minute) and gives run 5's figures: the same three faded-cell truth failures (cells 12 and 2, 253 to 348 samples), 40 of 40 cells identified on the model's bursts (the last at 73.178 ms), 166 type-3 records equal to the model's, no deadline miss in the image or the model, 51,144,109 ring words at 51.200 M words/s with none wrong, 0.177 M words/s of reads and 0.571% of the link. The changes made after d0040f7 (the scheduler's withdrawal scan, the parser's event register, the channelizer's tag entry and the SPI master's receive enable) have run through the CI cases only.


## Run 10 (commit d0040f7, the whole Interference image, 1 s of 40 cells with snapshots at the cap)

Run 8 again on the same archive as run 9 (`make -C verif/tb full-int`). It simulated 1 s in 2,756 s of wall clock (21.8 ms per minute, beside run 9 and the 5 s run) and repeats run 8's figures: the same three faded-cell truth failures, 40 of 40 cells identified on the model's bursts, no deadline miss, 51,144,075 ring words at 51.200 M words/s with none wrong, 77,352 capture packets (largest payload 1,464 bytes, none dropped), 24.935 M words/s of capture words, 0.120 M words/s of fetches, 96.505% of the link, 492 windows whole and none cut, and 167 C/I and 6,880 slot-power records equal to the models.

## Run 11 (commit d0040f7, the whole Decode image, 5 s of 40 cells)

Run 6 again on the archive of runs 9 and 10 (`make -C verif/tb full FULL_CASES=tb_full_forty_5s`). It simulated 5 s in 10,791 s of wall clock (27.8 ms per minute, beside place and route). It ends with the same 14 faded-cell truth failures as run 6, which the model makes too, and no other failure.

| Figure | Run 6 (d395a0c) | Run 11 (d0040f7) |
|---|---|---|
| Cells identified, deadline misses in image and model | 40, 0 and 0 | 40, 0 and 0 |
| Type-3 records, each equal to the model's | 439 | 520 (the TC-mask re-reads of R38 came after run 6) |
| Cells with SI1 to SI4 each in a record whose fire code holds; last type's block, median and worst | 40 of 40; 0.98 s and 1.86 s | 40 of 40; 0.97 s and 1.86 s |
| SRAM writes | 255,944,110 words, 51.200 M words/s | 255,944,109 words, 51.200 M words/s, none wrong |
| SRAM reads | 0.141 M words/s | 0.149 M words/s |
| Transmit link use | 0.571% | 0.572% |
| Records within 1.1 s after the pulse at 1002.0 ms, all timed | 28,542 | 28,617 |
| Records from 1.1 s after it to the pulse at 2502.0 ms, none timed | 10,360 | 10,351 |
