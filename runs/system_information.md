# System information of 40 cells within 5 s, system model

The requirement is that in the Decode image each cell received at least 9 dB above the noise and interference in its channel has its system information decoded within 5 s. The specification defines when that holds (Report records): every SI type that the cell sends on its normal BCCH, here types 1 to 4, received in a type-3 record with the fire code holding and with exactly the octets the cell sent in that block. Through the system model, with four BCCH engines, it was first met for 740 of 740 static cells and 730 of 740 faded cells over 20 seeds each. The ten faded misses each lacked SI1 or SI2 at 5 s. With the soft bits weighted by each burst's residual (the section of that name below) it is met for 740 of 740 static and 739 of 740 faded cells. No wrong message passed the fire code, no job missed its deadline and no fetch came back stale.

```
make -C model BUILD=/work/main/build/si-model/model
B=build/si-model/model/bin/akebia_stats; R=build/si-model/runs; mkdir -p $R/si $R/ppm $R/id $R/change
for k in static faded; do for s in $(seq 1 20); do $B make --kind $k --seed $s --ms 5000 > $R/si/stats_${k}_$s.scn; done; done
for p in 50 -50; do for k in static faded; do for s in $(seq 1 10); do
  $B make --kind $k --seed $s --ms 5000 --adc-ppm $p > $R/ppm/stats_${k}_${s}_ppm$p.scn
  $B make --kind $k --seed $s --adc-ppm $p > $R/id/stats_${k}_${s}_ppm$p.scn
done; done; done
ls $R/si/*.scn $R/ppm/*.scn | xargs -P 5 -I{} $B run {} -o {}.result
ls $R/id/*.scn | xargs -P 5 -I{} $B run {} --block-engines 0 -o {}.b0.result
cp tests/cases/stats_si_change_faded_seed1.scn $R/change/
$B make --kind static --seed 1 --ms 5000 --si-change-ms 2000 > $R/change/stats_si_change_static_seed1.scn
ls $R/change/*.scn | xargs -P 2 -I{} $B run {} -o {}.result
$B summary $R/si/*.result
$B summary $R/ppm/*ppm50.scn.result; $B summary $R/ppm/*ppm-50.scn.result
$B summary $R/change/*.result
```

`run` uses the Decode image with four BCCH engines, and every scenario has `si_content varied`, so each cell sends its own identity, LAI, cell allocation, neighbour list, RACH control, control channel description, cell options and selection parameters. The cells, powers, offsets and fading are those of the identification statistics (`make` draws them in the same order, and `tests/cases/stats_si_faded_seed1.scn` has the cells of `stats_faded_seed1.scn`). A 5 s run took 4 to 6 minutes of one core on a shared machine.

## Results

| Kind, ADC clock | Runs | Required cells | SI complete within 5 s | Median time (ms) | Worst time (ms) | Failures | Wrong messages passed | Deadline misses | Stale fetches | Blocks skipped | BCCH engine load, mean / worst |
|---|---|---|---|---|---|---|---|---|---|---|---|
| static, 0 ppm | 20 | 740 | 740 | 1249.1 | 1905.6 | 0 | 0 | 0 | 0 | 0 | 1.69% / 3.31% |
| faded, 0 ppm | 20 | 740 | 730 | 1373.9 | 4690.6 | 10 | 0 | 0 | 0 | 0 | 1.80% / 3.51% |
| static, +50 ppm | 10 | 370 | 370 | 1297.5 | 1904.1 | 0 | 0 | 0 | 0 | 0 | 1.69% / 3.25% |
| faded, +50 ppm | 10 | 370 | 366 | 1390.5 | 4010.9 | 4 | 0 | 0 | 0 | 0 | 1.79% / 3.49% |
| static, -50 ppm | 10 | 370 | 370 | 1297.3 | 1904.0 | 0 | 0 | 0 | 0 | 0 | 1.69% / 3.25% |
| faded, -50 ppm | 10 | 370 | 367 | 1377.4 | 3696.0 | 3 | 0 | 0 | 0 | 0 | 1.78% / 3.52% |

Times run from the first ADC sample. Deadline misses count the scheduler's (counter 8, every job kind) and block fetches that an engine made after the deadline, time in its queue included. Load is the share of the run that a BCCH engine spent on bursts and decodes. The BCCH engines' queues never held more than one job, and no slot was closed by its timeout.

| Over 20 runs, 0 ppm | Static | Faded |
|---|---|---|
| Block jobs (kind 2) | 33,461 | 35,562 |
| Type-3 records | 8,364 | 8,887 |
| Of those, fire code holds | 8,364 | 8,322 (93.6%) |
| Of those, octets differ from what was sent | 0 | 0 |
| Tracking jobs (kind 1) | 77,770 | 77,641 |
| SCH decode failures, acquisitions included | 24 | 5,132 |
| Type-1 records not matching any cell, whole run | 0 | 2 |

The identification figures of the same runs, counted within the first second, are unchanged against `runs/identification.md`: 740 of 740 static (median 29.2 ms, worst 56.2 ms) and 740 of 740 faded (median 34.9 ms against 34.8 ms, worst 263.9 ms), no false identification within the first second, no deadline miss.

A static cell's system information is complete once the scheduler has read TC 0 to 3, which takes up to eight multiframes after its first block. The first block follows the first SCH on T3 = 1 after acquisition. Hence the static worst of 1.9 s: about 30 ms to identification, up to 41 frames to T3 = 1 and 8 multiframes of 235.4 ms.

## Re-run with the TC mask (R38)

From commit 8c51152 a context reads every multiframe until all eight TC values have been read with the fire code holding, instead of until SI types 1 to 4 are seen (R38). The 40 runs at 0 ppm were made again with the same commands on that commit's model (`make -C model`, then `make` and `run` as above, six at a time).

| Kind, 0 ppm | SI complete within 5 s | Median / worst (ms) | Failures | Wrong messages passed | Deadline misses | Block records | BCCH engine load, mean / worst |
|---|---|---|---|---|---|---|---|
| static, before | 740 of 740 | 1249.1 / 1905.6 | 0 | 0 | 0 | 8,364 | 1.69% / 3.31% |
| static, after | 740 of 740 | 1249.1 / 1905.6 | 0 | 0 | 0 | 9,620 | 1.94% / 3.44% |
| faded, before | 730 of 740 | 1373.9 / 4690.6 | 10 | 0 | 0 | 8,887 | 1.80% / 3.51% |
| faded, after | 730 of 740 | 1373.9 / 4690.6 | 10 | 0 | 0 | 10,439 | 2.11% / 3.94% |

The scenarios send SI3 and SI4 on TC 4 and 5, so the completion times do not move. The rule costs 15 to 17% more blocks, all read before the rate drops. The ten faded misses are the same cells as before, each still lacking SI1 or SI2 at 5 s. Identification in the first second is unchanged (740 of 740 static and faded). The +-50 ppm runs were not made again.

## Faded misses

Every one of the ten faded misses at 0 ppm lacked SI1 (5 cells) or SI2 (5 cells), the two types that a cell sends only once in eight multiframes (TC 0 and TC 1). Their C/(N+I) lay between 9.5 and 11.9 dB. Over all faded cells 6.4% of the blocks failed the fire code, and more of those of cells this close to 9 dB. Within 5 s a cell gets two or three chances at each of these two types, so two failed reads of one of them make it miss, while SI3 and SI4 come three times as often. The scheduler reads every block while any type is missing, and there is no other place on the normal BCCH where SI1 or SI2 appears, so scheduling cannot close this. The repeated blocks carry identical coded bits while the content does not change, so combining the soft bits of a failed SI1 or SI2 block with its next repetition in the BCCH engine is the fix we would try next. It is not made here, and the target stays open in faded scenarios.

## ADC clock tolerance

The scheduler section now states that the scanner is built for an ADC clock within +-50 ppm, the total-stability grade of a packaged crystal oscillator over initial tolerance, -40 to +85 degC and ten years of ageing. At 50 ppm a cell moves 11.8 samples a frame against the sample index. The scheduler without block mode tracks every 204 frames, 12.7 bits at 50 ppm, outside the tracking job's +-4 bits. The 1 s runs of `runs/identification.md` (ADC clock tolerance) show it. Without block mode no tracking decode succeeded at either end, so every synchronized cell would be released after its eighth failure and acquired again. With block mode and tracking at every SCH:

| 1 s, 10 seeds each | Tracking decoded, without block mode | Tracking decoded, block mode |
|---|---|---|
| static, +50 ppm | 0 of 370 | 7,437 of 7,437 |
| static, -50 ppm | 0 of 370 | 7,437 of 7,437 |
| faded, +50 ppm | 0 of 312 | 7,149 of 7,359 |
| faded, -50 ppm | 0 of 308 | 7,143 of 7,349 |

In block mode the scheduler tracks every SCH (10 or 11 frames, at most 0.69 bits at 50 ppm), and the blocks of a multiframe are timed from its SCH on T3 = 1. With that, the 5 s static runs at either end decoded 39,244 and 39,247 SCH with 11 and 13 failures, against 78,508 with 24 failures over twice the runs at 0 ppm, and the SI figures above match those at 0 ppm. Identification within 1 s is unchanged at both ends (370 of 370 static and faded each, `runs/identification.md`). Tracking every SCH takes 5% of the four sync-burst engines for 40 cells, and no per-context rate has to be learned, so the rule carries no state that a faded outlier could corrupt.

## Content changes

Two 5 s runs (seed 1, static and faded) change every cell's content at 2 s. The scheduler reads one block in three multiframes once SI 1 to 4 are seen, walking all eight TC values in 24 multiframes (5.65 s), so with a change at 2 s and 3 s left not every cell sees every new type within the run.

| Seed 1, change at 2 s | Required cells | SI complete within 5 s | Median, worst time (ms) | Cells that saw all four new types by 5 s | Median, worst time from the change's first multiframe (ms) | Wrong messages passed |
|---|---|---|---|---|---|---|
| static | 37 | 37 | 1531.8, 1853.8 | 5 | 2613.2, 2848.6 | 0 |
| faded | 37 | 37 | 1593.0, 3403.0 | 6 | 2613.2, 2848.6 | 0 |

Every block read across the change carried the content sent in it. That only 5 and 6 cells had every new type within 3 s is the re-read rate, not a loss: a full walk through the TC values takes 5.65 s after the first complete read.

## Not run or not checked

The figures come from the model chain, whose units are exact but whose hand-over times are simplified (the model section of the specification). The BCCH engine's timing is its budget figure, not a cycle count. Nothing here ran on RTL. The scheduler's block mode is compared with the model by its unit testbench (`make -C verif/unit/sched`) only. The Interference image's C/I jobs ran in the model for 0.3 s of the 40-cell scenario only (50 type-4 records), without statistics. Fading is TU50 only. The scenarios have no drift of single cells, no interferers, and no cell sending SI types other than 1 to 4. The ADC tolerance was run at its two ends only, with 10 seeds of each kind. A tracking decode that passes the SCH's 10-bit parity with a wrong frame number happened twice in the faded runs after the first second (a type-1 record at the right timing with a wrong frame number). Such a decode gives the context a wrong frame number until the next SCH, so a block read in between would carry a wrong TC. We propose that in block mode a tracking decode whose frame number is not the predicted one count as a decode failure. It is not in the specification or the model yet.

## Soft bits weighted by each burst's residual

The fire code failed on 6.4% of the faded blocks, and the misses were cells whose SI1 or SI2 block failed at every chance. The cause is in the equalizer. Its scale brings every burst to about the same tap energy, so a burst in a fade gave soft values as large as a clean burst, and the decoder trusted the four bursts of a block alike. In TU50 the four bursts of a block, one frame apart, fade almost independently, so one bad burst was enough to break a block that the other three could carry.

The engine now shifts each burst's soft sums right by `floor(log2 W) - 6`, clamped to 0 to 15, where `W` is the residual over the training sequence that the SNR already uses (specification, BCCH equalizer and decoder, Equalizer and soft bits). That makes the soft value proportional to its log-likelihood ratio, with a factor that varies by no more than two between bursts. The model and the RTL changed together. On single blocks (`bcch_blocks`, 4,000 blocks each, the full table in the specification) the fire code now fails on 2.60% of TU50 blocks at 9 to 10 dB instead of 10.62%, and on 1.88% at 9 to 12 dB instead of 7.03%. Static blocks at 3 to 9 dB are unchanged.

```
make -C model BUILD=/work/main/build/sicomb/model
cp build/sicomb/model/bin/akebia_stats build/sicomb/bin/akebia_stats_weighted
B=build/sicomb/bin/akebia_stats_weighted; R=build/sicomb/runs; mkdir -p $R/si
for k in faded static; do for s in $(seq 1 20); do $B make --kind $k --seed $s --ms 5000 > $R/si/stats_${k}_$s.scn; done; done
ls $R/si/stats_faded_*.scn | xargs -P 2 -I{} $B run {} -o {}.result
ls $R/si/stats_static_*.scn | xargs -P 2 -I{} $B run {} -o {}.result
$B summary $R/si/stats_faded_*.result; $B summary $R/si/stats_static_*.result
```

The scenarios are those of the runs above (`tests/cases/stats_si_faded_seed1.scn` is again identical to seed 1). The before figures are the R38 re-run, whose model differs only in the soft bits. Its fire-code share was not recorded, so the first run's 93.6% stands for it.

| 20 runs, 0 ppm | SI complete within 5 s | Median / worst (ms) | Failures | Wrong messages passed | Deadline misses | Block records | Fire code holds | BCCH engine load, mean / worst |
|---|---|---|---|---|---|---|---|---|
| static, before | 740 of 740 | 1249.1 / 1905.6 | 0 | 0 | 0 | 9,620 | 9,620 | 1.94% / 3.44% |
| static, weighted | 740 of 740 | 1249.1 / 1905.6 | 0 | 0 | 0 | 9,620 | 9,620 | 1.94% / 3.44% |
| faded, before | 730 of 740 | 1373.9 / 4690.6 | 10 | 0 | 0 | 10,439 | about 93.6% | 2.11% / 3.94% |
| faded, weighted | 739 of 740 | 1309.0 / 3886.5 | 1 | 0 | 0 | 9,874 | 9,693 (98.2%) | 1.99% / 3.70% |

```
| faded | 20 | 740 | 739 | 1309.0 | 3886.5 | 1 | 0 | 0 | 0 | 0 | 0.0199 / 0.0370 |
| faded | 9874 | 9693 | 0 | 0 | 0 | 0.0 | 0.0 |
| static | 20 | 740 | 740 | 1249.1 | 1905.6 | 0 | 0 | 0 | 0 | 0 | 0.0194 / 0.0344 |
```

The faded runs read fewer blocks because cells finish sooner and fall back to the lower re-read rate earlier. The static runs are identical to the R38 re-run, record for record in the counts above. Identification in the first second did not move (740 of 740 static, median 29.2 ms, worst 56.2 ms, and 740 of 740 faded, median 34.9 ms, worst 263.9 ms), and the tracking counts are unchanged (77,641 faded tracking jobs with 5,132 SCH failures), as they should be, because the SCH path is untouched. No stale fetch, skipped block or slot timeout occurred.

The one remaining miss is seed 8, cell 23, at 10.06 dB. It read 18 blocks and had SI2, SI3 and SI4 but no SI1 at 5 s. The target is therefore still missed in faded scenarios, by one cell in 740 instead of ten.

The RTL (`rtl/engine/bcch_engine.v`) takes the shift from the logarithm of `W` once per burst and moves the accumulator's rounding constant and the soft value's bit window with it. `make -C verif/unit/bcch test BUILD=build/sicomb/unit JOBS=1` found no mismatch with the changed model in 1002 fetch requests and 248 records, and the engine without the change gave 33 mismatches against it. The Decode image's `bcch` case (`make -C verif/tb test BUILD=build/sicomb/tb CASES=tests/cases/tb_ci_bcch.txt JOBS=2`) passed with its type-3 records equal to the model chain's. Out of context the engine closes at 111.9 and 107.4 MHz on seeds 1 and 2 with 5,064 LUTs, 112 more than before (`runs/bcch_ooc.md`, run 4).

The weighting adds nothing to the engine's cycle counts (14,423 per burst and 11,883 per decode in the unit testbench), and the window and timing of every fetch are unchanged. The faded runs at each end of the ADC tolerance were made again with it on commit 2bff47c (18 minutes for 20 runs, three at a time):

```
make -C model BUILD=<dir>/model
B=<dir>/model/bin/akebia_stats; R=<dir>/runs
for p in 50 -50; do for s in $(seq 1 10); do $B make --kind faded --seed $s --ms 5000 --adc-ppm $p > $R/stats_faded_${s}_ppm$p.scn; done; done
ls $R/*.scn | xargs -P 3 -I{} $B run {} -o {}.result
$B summary $R/*ppm50.scn.result; $B summary $R/*ppm-50.scn.result
```

| 10 runs, faded | SI complete within 5 s | Median / worst (ms) | Failures | Wrong messages passed | Deadline misses | Block records | Fire code holds | BCCH engine load, mean / worst |
|---|---|---|---|---|---|---|---|---|
| +50 ppm, before | 366 of 370 | 1390.5 / 4010.9 | 4 | 0 | 0 | | | 1.79% / 3.49% |
| +50 ppm, weighted | 369 of 370 | 1340.8 / 3886.7 | 1 | 0 | 0 | 4,929 | 4,843 | 1.99% / 3.73% |
| -50 ppm, before | 367 of 370 | 1377.4 / 3696.0 | 3 | 0 | 0 | | | 1.78% / 3.52% |
| -50 ppm, weighted | 370 of 370 | 1352.9 / 3482.8 | 0 | 0 | 0 | 4,932 | 4,844 | 1.99% / 3.71% |

The one miss is seed 7, cell 28 at +50 ppm, which read 19 blocks and had SI2, SI3 and SI4 but no SI1 at 5 s, the same pattern as the miss at 0 ppm. Identification within 1 s was 370 of 370 at each end (worst 194.3 ms), with no false identification, stale fetch or skipped block.

## Soft combining of a failed block with its repetition (model study)

The third attempt adds the second chance that the weighting cannot give. A cell's block of a given TC repeats after eight multiframes with the same coded bits while its content does not change, so the soft bits of a failed SI1 or SI2 block, added to those of its repetition, carry about twice the energy. The model's engine keeps up to six failed blocks and combines a failed block with a kept one of the same context, epoch and first position that started 408 frames earlier, within 8,192 samples (specification, Soft combining, model only). It is off unless asked for and is not in the RTL.

On single blocks the mechanism works as expected. `bcch_blocks --kind faded --snr 9 10 --blocks 3000 --offsets 6,-1 --repeat` draws each TU50 block again eight multiframes later. With the weighting, 5 of 3,000 pairs failed twice and 4 of those passed combined. With the fixed shift, 48 pairs failed twice and 36 passed combined. No combined block passed with wrong octets.

The engine can only combine blocks that it decoded itself, and the scheduler binds each block to the engine with the fewest open blocks, so a repetition usually lands on another engine. For the statistics, the scheduler was therefore given a binding that prefers engine `context mod 4` while it has a free slot. That change is not in the tree. It was applied to a copy of `model/src/scheduler.{h,cpp}` as a new `preferred_open(context)`, returning `context % block_engines_` when `open_blocks` of it is below `kBlockSlots` and `fewest_open()` otherwise, called in place of `fewest_open()` at its three uses in `plan_block`'s skip test, `block_job` and `block_port`. It keeps the slot count of the engine section, because an engine then serves at most 16 contexts.

```
E=build/sicomb/exp_b    # patched copy of scheduler.h and scheduler.cpp in $E/src
SRC=$(ls model/src/*.cpp model/gsm/*.cpp model/gen/*.cpp | grep -v _main.cpp | grep -v model/src/scheduler.cpp)
g++ -std=c++17 -O2 -I$E/src -Imodel/src -Imodel/gsm -Imodel/gen $SRC $E/src/scheduler.cpp \
    model/stats/akebia_stats_main.cpp -o $E/akebia_stats_affinity
R=build/sicomb/runs/comb   # the faded scenarios of the section above
ls $R/stats_faded_*.scn | xargs -P 3 -I{} $E/akebia_stats_affinity run {} --combine 6 -o {}.result
$E/akebia_stats_affinity summary $R/stats_faded_*.result
```

| 20 faded runs, 0 ppm | SI complete within 5 s | Median / worst (ms) | Failures | Wrong messages passed | Deadline misses | Block records | Fire code holds | Combined blocks | BCCH engine load, mean / worst |
|---|---|---|---|---|---|---|---|---|---|
| weighted | 739 of 740 | 1309.0 / 3886.5 | 1 | 0 | 0 | 9,874 | 9,693 | | 1.99% / 3.70% |
| weighted, combining and engine per context | 740 of 740 | 1312.3 / 3886.5 | 0 | 0 | 0 | 9,865 | 9,688 | 3 | 1.99% / 2.29% |

```
| faded | 20 | 740 | 740 | 1312.3 | 3886.5 | 0 | 0 | 0 | 0 | 0 | 0.0199 / 0.0229 |
```

Three blocks passed only when combined, one of them in seed 8, where cell 23 now completes at 2.98 s. Identification is unchanged (740 of 740, median 34.9 ms, worst 263.9 ms). The per-context binding also evens out the engines' load (worst 2.29% against 3.70%), because the fewest-open rule breaks every tie toward engine 0. The static runs were not made with combining and the per-context binding. No static block failed, so combining has nothing to do there, but the binding's effect on static scheduling was not measured.

Because combining matches a repetition by its start in ADC samples, it meets the clock tolerance: at 50 ppm a cell's repetition moves 4,821 samples against 408 nominal frames, inside the 8,192 allowed. The faded scenarios of the ADC clock tolerance section (seeds 1 to 10 at each end, made as there into `build/sicomb/runs/ppm_comb`) were run the same way.

| 10 faded runs, weighted, combining and engine per context | SI complete within 5 s | Median / worst (ms) | Wrong messages passed | Deadline misses | Block records | Fire code holds | Combined blocks |
|---|---|---|---|---|---|---|---|
| +50 ppm | 370 of 370 (366 before) | 1343.4 / 3886.7 | 0 | 0 | 4,920 | 4,837 | 3 |
| -50 ppm | 370 of 370 (367 before) | 1352.9 / 3482.8 | 0 | 0 | 4,926 | 4,841 | 2 |

Identification within 1 s stayed at 370 of 370 at both ends. The weighting alone was not run at +-50 ppm.

Combining is not kept. Its RTL is not built, and it needs the scheduler's binding to change, which is outside the engine. Six entries per engine fit in one more DP16KD each (480 of 512 words of the soft-bit layout), so the Decode image would use 110 of its 112 and each engine 10 against its budget of 10. Keeping the SI1 and SI2 blocks of all 64 contexts instead would need 64 x 2 x 80 words of 36 bits, 20 DP16KD, which does not fit in the 6 that are free. The RTL, with a second decode pass whose deinterleaver adds the two stores, and the binding rule in the scheduler are the next step. With them the model meets the requirement in the faded scenarios.
