# Accuracy of the C/I engine, model

The C/I engine model (`akebia::CiEngine`) now takes its residual over the whole burst. It decides the data bits with the BCCH engine's trellis, rebuilds bits 4 to 144 from the five taps and the decided bits, and takes off the part of the residual that a linear drift of the rebuilt signal explains, a share of the rebuilt power for the engine's own floor and a small correction below 8 dB for wrong decisions. On the same bursts as before (same generator, channelizer, power unit and requantizer models, same seed and settings) the spread of one burst at 9 dB with an adjacent carrier falls from 2.27 and 2.28 dB to 0.83 and 0.88 dB at the 10 dB step, and all four accuracy targets are now met. This is the third attempt at that target, after the first design and the residual floor with stricter detection (the sections below this one).

## Whole-burst residual (third attempt)

### Method

Detection, SNR, power and lag are unchanged and still come from the 22 training bits. For a found burst the engine interpolates a second set of grid samples, one per bit at the window's lag for bits 4 to 147, and runs the 16-state trellis of the BCCH engine on 9-bit copies of the taps and samples (backward from bit 60, forward from bit 87, each half traced back from its tail). The full-scale taps then rebuild bits 4 to 144 from the decided bits, which gives S and W over 141 bits instead of 22. The adjacent carrier's mean power over those bits is what the truth measures, so the 2 dB by which it differs between the training bits and the burst no longer enters.

Three corrections follow, each worked out on bursts before it was fixed in the model:

- Drift. The taps describe the channel at the centre of the training, and a job is up to 100 Hz off, so the residual grows toward the ends of the burst. A least-squares fit of one more regressor, the rebuilt signal times its distance from the centre (`t y`, with `t = 2 n - 147`), takes `D = |A|^2 / B` off W. On clean bursts it raises the median S / W over the burst from 21.05 to 22.88 dB on a static channel and from 20.21 to 22.34 dB under TU50, and narrows the static 5% to 95% range from 18.6 to 23.3 dB to 21.3 to 23.8 dB (the CSV of `ci_stats floor 400 3 1`, S / W against S / (W - D)).
- Floor. On random data the five linear taps leave more of GMSK unexplained than on the training bits they were fitted to. The median clean-burst S / (W - D) is 22.88 dB static and 22.34 dB under TU50 (table below), so 3/512 of S (22.3 dB below it) comes off, with the clamp at a quarter of W - D as before.
- Decisions. The trellis picks the sequence of least metric, so a wrong decision lowers W. Below about 8 dB the readings rose by 0.24 to 0.65 dB at true values of 2 to 4 dB, and the C/I now loses a sixteenth of its distance below 8 dB, (2048 - CI) >> 4 in 1/256 dB.

The carrier and noise per sample follow from taps that are means over 16 training bits: a rebuilt sample carries 5/16 of the noise power on top of the carrier, and a residual sample 21/16 of it, so the C/I is (21 S - 5 W') / (16 W'). A burst whose 21 S - 5 W' is not positive has no carrier left in the estimate and now also gets status 4. That happened to one burst in each accuracy run (true -7.7 and -11.6 dB, adjacent carrier under TU50), which before this rule read 103 dB.

The record format, the ports, the SNR field and the detection rule are unchanged. The engine takes about 10,050 more cycles for a found burst (12,729 on average in the unit testbench, against 2,679), which is still 0.7% of each engine's time at 170 jobs per second. The RTL follows the model bit for bit (`runs/ci_ooc.md`, run 7).

### Commands

```
make -C model BUILD=/work/main/build/ciacc/model all
build/ciacc/model/bin/ci_stats 300 3 1 after.csv         # the accuracy run, settings as before
build/ciacc/model/bin/ci_stats 300 3 2 after2.csv        # the same on seed 2, not used for any choice
build/ciacc/model/bin/ci_stats floor 400 3 1 floor.csv   # clean bursts
build/ciacc/model/bin/ci_stats alone 3000 3 1 alone.csv  # the two jobs without a cell, 3000 each
```

The accuracy run took 3 min 3 s on 3 threads while two image syntheses were running on the same machine. The "before" figures come from the model of commit 1fbd276, built the same way and run with the same arguments (`ci_stats 300 3 1` and `ci_stats 300 3 2`), and reproduce the previous version of this record exactly. The CSV of a run now also holds the burst's S, W and D (`burst_signal`, `burst_residual`, `drift`). The narrow bins and the readings without the decision correction were worked from those files.

### Clean bursts

`ci_stats floor 400 3 1`, S / W over the training bits and S / (W - D) over the burst, in dB:

| Channel | Carrier (dBFS) | Bursts | Training 5% | median | 95% | Burst 5% | median | 95% |
|---|---|---|---|---|---|---|---|---|
| static | -12 to -22 | 89 | 23.37 | 25.43 | 26.86 | 21.28 | 22.97 | 23.83 |
| static | -32 to -42 | 74 | 23.37 | 25.28 | 26.47 | 21.63 | 22.93 | 23.88 |
| static | -52 to -62 | 80 | 23.39 | 25.29 | 26.86 | 21.44 | 22.76 | 23.59 |
| static | all | 400 | 23.37 | 25.28 | 26.86 | 21.27 | 22.88 | 23.83 |
| TU50 | -12 to -22 | 80 | 22.35 | 24.61 | 26.24 | 19.56 | 22.46 | 23.79 |
| TU50 | -32 to -42 | 68 | 21.72 | 24.61 | 26.23 | 18.51 | 22.63 | 23.87 |
| TU50 | -52 to -62 | 85 | 19.99 | 24.10 | 26.47 | 18.15 | 21.72 | 23.72 |
| TU50 | all | 400 | 21.47 | 24.52 | 26.38 | 18.42 | 22.34 | 23.80 |

The TU50 tail below 20 dB is the channel changing within the burst in ways that a single linear drift does not follow. A clean burst now reads 29.9 dB (static) and 28.6 dB (TU50) on average, held there by the clamp.

### Bursts

Measured minus true, in dB, bursts found (status 0), `ci_stats 300 3 1` after the change:

| Interference | Channel | Step | Bursts | Found | Mean | Std | 5% | 95% |
|---|---|---|---|---|---|---|---|---|
| noise | static | -5 | 294 | 13.3% | 4.31 | 2.27 | 0.03 | 7.57 |
| noise | static | 0 | 292 | 63.7% | 1.08 | 1.61 | -1.70 | 3.88 |
| noise | static | 5 | 305 | 99.7% | 0.03 | 1.18 | -2.23 | 1.69 |
| noise | static | 10 | 294 | 100.0% | 0.06 | 0.85 | -1.47 | 1.25 |
| noise | static | 15 | 308 | 100.0% | 0.09 | 0.84 | -1.57 | 1.35 |
| noise | static | 20 | 342 | 100.0% | 0.28 | 1.22 | -1.85 | 2.12 |
| noise | static | 25 | 297 | 100.0% | 0.92 | 1.59 | -1.81 | 3.34 |
| noise | static | 30 | 240 | 100.0% | -0.64 | 1.40 | -3.20 | 1.17 |
| noise | TU50 | -5 | 471 | 10.4% | 4.11 | 1.68 | 1.39 | 6.79 |
| noise | TU50 | 0 | 470 | 60.6% | 1.19 | 1.46 | -1.33 | 3.37 |
| noise | TU50 | 5 | 496 | 98.2% | -0.05 | 1.23 | -2.28 | 1.60 |
| noise | TU50 | 10 | 477 | 100.0% | 0.00 | 0.87 | -1.71 | 1.20 |
| noise | TU50 | 15 | 504 | 100.0% | 0.08 | 0.89 | -1.56 | 1.39 |
| noise | TU50 | 20 | 519 | 100.0% | 0.16 | 1.19 | -1.89 | 1.92 |
| noise | TU50 | 25 | 513 | 100.0% | 0.36 | 1.90 | -3.00 | 2.99 |
| noise | TU50 | 30 | 400 | 100.0% | -1.28 | 1.73 | -4.68 | 1.22 |
| co-channel | static | -5 | 310 | 9.4% | 6.22 | 2.66 | 1.78 | 11.15 |
| co-channel | static | 0 | 307 | 56.0% | 1.70 | 1.95 | -1.17 | 5.03 |
| co-channel | static | 5 | 279 | 98.2% | 0.00 | 1.28 | -2.32 | 1.66 |
| co-channel | static | 10 | 289 | 100.0% | -0.01 | 1.04 | -2.03 | 1.31 |
| co-channel | static | 15 | 328 | 100.0% | 0.24 | 0.80 | -1.07 | 1.32 |
| co-channel | static | 20 | 320 | 100.0% | 0.35 | 1.23 | -1.64 | 1.96 |
| co-channel | static | 25 | 296 | 100.0% | 0.91 | 1.61 | -1.64 | 3.17 |
| co-channel | static | 30 | 271 | 100.0% | -1.10 | 1.51 | -3.73 | 1.04 |
| co-channel | TU50 | -5 | 416 | 12.5% | 5.87 | 2.50 | 2.21 | 9.60 |
| co-channel | TU50 | 0 | 480 | 56.2% | 1.60 | 1.76 | -1.25 | 4.69 |
| co-channel | TU50 | 5 | 479 | 99.4% | 0.07 | 1.24 | -2.09 | 1.87 |
| co-channel | TU50 | 10 | 489 | 100.0% | -0.00 | 1.04 | -1.86 | 1.35 |
| co-channel | TU50 | 15 | 484 | 100.0% | 0.01 | 1.06 | -1.83 | 1.43 |
| co-channel | TU50 | 20 | 457 | 100.0% | 0.12 | 1.35 | -2.19 | 1.96 |
| co-channel | TU50 | 25 | 470 | 100.0% | 0.06 | 2.15 | -3.55 | 3.14 |
| co-channel | TU50 | 30 | 416 | 100.0% | -1.63 | 1.94 | -5.13 | 1.06 |
| adjacent | static | -5 | 284 | 19.7% | 4.92 | 2.83 | 0.48 | 9.32 |
| adjacent | static | 0 | 295 | 61.7% | 0.49 | 1.54 | -1.90 | 3.25 |
| adjacent | static | 5 | 291 | 100.0% | -0.09 | 1.00 | -1.80 | 1.23 |
| adjacent | static | 10 | 317 | 100.0% | 0.04 | 0.83 | -1.52 | 1.14 |
| adjacent | static | 15 | 323 | 100.0% | 0.16 | 0.91 | -1.65 | 1.29 |
| adjacent | static | 20 | 282 | 100.0% | 0.47 | 1.03 | -1.29 | 2.11 |
| adjacent | static | 25 | 274 | 100.0% | 0.96 | 1.44 | -1.45 | 3.00 |
| adjacent | static | 30 | 265 | 100.0% | -1.05 | 1.43 | -3.42 | 1.21 |
| adjacent | TU50 | -5 | 419 | 16.2% | 4.50 | 3.71 | -1.80 | 9.48 |
| adjacent | TU50 | 0 | 494 | 58.1% | 0.68 | 1.76 | -2.30 | 3.72 |
| adjacent | TU50 | 5 | 447 | 98.4% | -0.03 | 0.98 | -1.77 | 1.35 |
| adjacent | TU50 | 10 | 483 | 100.0% | 0.08 | 0.88 | -1.59 | 1.22 |
| adjacent | TU50 | 15 | 477 | 100.0% | 0.07 | 1.01 | -1.67 | 1.33 |
| adjacent | TU50 | 20 | 465 | 100.0% | 0.12 | 1.16 | -2.05 | 1.75 |
| adjacent | TU50 | 25 | 490 | 100.0% | 0.20 | 2.01 | -3.61 | 2.97 |
| adjacent | TU50 | 30 | 417 | 100.0% | -1.86 | 2.28 | -5.91 | 1.06 |

The found fractions are unchanged, because detection is. Noise alone gave no burst in 298 of 300 jobs (99.3%) and 2985 of 3000 (99.5%), with false readings at or below 1.41 dB, and a co-channel carrier alone in 289 of 300 (96.3%) and 2916 of 3000 (97.2%). The high false reading of the co-channel carrier alone is now 13.20 dB, where it was 29.94 dB.

### Against the targets

Ranges over the six combinations of interference and channel, seed 1, with seed 2 in parentheses where it lies outside the seed-1 range:

| Target (Accuracy section of the specification) | Before | After | Met |
|---|---|---|---|
| Mean error within 0.5 dB, 3 to 15 dB, at the 5, 10 and 15 dB steps | -0.45 to +0.19 | -0.09 to +0.24 | yes |
| the same, true 2 to 4 dB | -0.07 to +0.81 | -0.06 to +0.38 (-0.17) | yes |
| Mean error within 1 dB, 15 to 20 dB | -0.45 to +0.34 | +0.01 to +0.47 (+0.48, -0.03) | yes |
| Standard deviation at 9 dB at most 1.5 dB, 10 dB step, noise and co-channel | 1.19 to 1.40 | 0.85 to 1.04 | yes |
| the same, adjacent carrier | 2.27 and 2.28 | 0.83 and 0.88 (0.79 and 0.94) | yes |
| the same, true 8 to 10 dB | 1.19 to 2.48 | 0.80 to 1.08 (1.09) | yes |
| Noise alone, status 4 in at least 99% of jobs | 99.3% (300), 99.5% (3000) | 99.3% (300), 99.5% (3000) | yes |

The spread at the 10 dB step is now close to what 141 bits of residual and 16 bits of taps allow for every kind of interference. Above 20 dB the readings are closer to the truth than before and spread less (1.0 to 1.4 dB at 20 dB, against 1.6 to 2.5), and at 25 dB they read up to +0.96 dB high on a static channel, where the engine's own floor varies around the share taken off. At 30 dB the clamp holds them 0.6 to 1.9 dB low, against 0.5 to 2.1 before. Below 5 dB the readings still come out high, because detection cuts off the low ones.

### Not run

The 2-tap and 3-tap profiles of the sync-burst engine's table, a gain step inside the fetch window, and a burst start error beyond +-1 bit. Only seeds 1 and 2 were run. The frequency error of a job is drawn within +-100 Hz as before, and the drift term was not tried with larger errors.

## Residual floor and stricter detection (second attempt)

This version of the model took a fixed share of the rebuilt power off the training residual before the ratio, and found a burst only when 2 S > 3 W instead of S > W. On the same 22,200 bursts as the first version (generator, bit-exact channelizer, power unit and requantizer, same seed), the mean error from 5 to 20 dB lay between -0.45 and +0.34 dB, where it was -1.96 to +0.09 dB, and noise alone gave no burst in 99.3% of jobs instead of 94.0%. The spread of one burst at 9 dB still missed 1.5 dB with an adjacent carrier, and then also over a narrow bin with a co-channel carrier under TU50. The detection rule of this version is kept, and its floor share is replaced by the one over the burst.

```
make -C model BUILD=/work/main/build/ci-accuracy/model all
build/ci-accuracy/model/bin/ci_stats 300 3 1 after.csv       # the accuracy run, settings as before
build/ci-accuracy/model/bin/ci_stats floor 400 4 1 floor.csv  # clean bursts
build/ci-accuracy/model/bin/ci_stats alone 3000 4 1 alone.csv # the two jobs without a cell, 3000 each
```

The accuracy run took 4 min 10 s on 3 threads (8 min 53 s of CPU). Each burst is drawn from its own index, so the figures do not depend on the thread count. The optional last argument writes every burst (truth, status, C/I, S, W, window, code) to a CSV file, from which the figures below for other bins and rules were worked. The same run on the model before the change (`ci_stats 300 4 1 base.csv`) gave every figure of the previous record exactly.

### Causes

**Residual floor.** On clean bursts (no noise and no interferer, carrier from -12 to -62 dBFS, random channel, code, timing and offset) the engine's own S / W is:

| Channel | Carrier (dBFS) | Bursts | Truth (dB) | S / W 5% | median | 95% |
|---|---|---|---|---|---|---|
| static | -12 to -22 | 89 | 71.8 | 23.37 | 25.43 | 26.86 |
| static | -32 to -42 | 74 | 52.9 | 23.37 | 25.28 | 26.47 |
| static | -52 to -62 | 80 | 29.0 | 23.39 | 25.29 | 26.86 |
| TU50 | -12 to -22 | 80 | 70.8 | 22.35 | 24.61 | 26.24 |
| TU50 | -32 to -42 | 68 | 50.6 | 21.72 | 24.61 | 26.23 |
| TU50 | -52 to -62 | 85 | 26.2 | 19.99 | 24.10 | 26.47 |

The median is 25.3 dB static and 24.5 dB under TU50 over all 400 bursts of each, and it does not follow the level, so neither the 8-bit ring words nor the ADC set it. It does follow the training code: the static medians are 25.7 to 25.8 dB for codes 0 to 3, 25.3 dB for code 7 and 24.3 to 24.6 dB for codes 4 to 6, which points at the part of GMSK that five linear taps cannot rebuild. Above -52 dBFS the uncorrected engine read 24.0 to 24.2 dB on a static channel and 23.1 to 23.5 dB under TU50. A second run (`ci_stats floor 1000 4 2`) agrees within 0.1 dB.

**Detection.** On noise alone S / W has a median of 0.57, and is above 1 in 5.9%, above 1.5 in 0.50%, above 1.75 in 0.20% and above 2 in none of 3000 jobs. Five taps from 16 training bits pick up about a third of the noise as signal, and the best of 17 windows adds to it. A co-channel carrier alone passes 2 in 1.0% of jobs.

**Adjacent carrier.** The run now also keeps the truth over the 26 training bits alone. At the 10 dB step, that truth differs from the truth over bits 3 to 144 by 2.40 dB (static) and 1.83 dB (TU50), one standard deviation, against 0.85 and 0.88 dB for noise and 0.04 and 0.67 dB for a co-channel carrier. Against the training-bit truth the uncorrected engine spreads by 1.51 and 1.35 dB with an adjacent carrier and 0.98 to 1.14 dB otherwise. The carrier above or below reaches our channel through the filter's edge, so what leaks in follows its own data from bit to bit, and no measurement over the training sequence alone can follow its mean over the burst.

### Fix

The engine now forms W' = max(W - (S >> 8) + (S >> 11), W >> 2), a share of 7/2048 of S (24.7 dB below it, close to the TU50 median), and uses W' in place of W in CI = ((L(17 S - 5 W') - L(22 W')) * 771) >> 8. The clamp keeps a burst whose own residual is below the share from reading very high, and limits the correction to 6 dB. The C/I is 32767 when W' is 0. The burst is found when 2 S > 3 W, the smallest factor that keeps the noise-alone rate above 99% with a margin of two. The SNR field keeps the uncorrected W, and the record format is unchanged. Status 4 now means below -0.3 dB instead of below -2.6 dB.

We worked other choices from the CSV of the run before the change, with the same float formula. A share per training code (8 values from the clean medians) moved the 15 and 20 dB means by 0.1 dB or less against one share and did not improve the worst step, so it was not kept. A clamp at W / 8 gave means of 0.0 to +1.4 dB at 25 dB and one at W / 2 gave -0.6 to -1.3 dB, against -0.3 to +0.9 dB with W / 4. Shares of 0.0029 and 0.0032 of S left co-channel TU50 at -0.53 and -0.49 dB at 15 dB.

### Bursts

The bursts are unchanged. Each is its own scenario, built through the generator's `Scenario` structure by `CiStimulus` (`model/src/ci_stimulus.cpp`). The wanted cell sends the BCCH normal burst on TS0 of frame 2 of its 51-multiframe, with a random BSIC (the BCC is the training sequence), channel, ±300 Hz offset and sub-sample timing. The interference is one of the following:

| Interference | Setting |
|---|---|
| noise | white noise over the whole band, carrier 10 dB under its ceiling at most |
| co-channel | a second BCCH carrier on the same channel, with another BCC and random frame timing and offset |
| adjacent | a second BCCH carrier one channel above or below, aimed 15 dB over the wanted C/I because that is roughly what leaks in |
| alone | noise, or a co-channel carrier, 40 dB over a cell that is then practically absent |
| clean | no noise and no interferer, carrier from -12 to -62 dBFS (`floor` only) |

The carrier is set at most 12 dB under full scale less the interferer's excess (45 dB for noise, which fills 51.2 MHz), and down to 20 dB under that, so that the ADC never clips. TU50 fades the wanted and the interfering cell independently. The job's start is off by up to ±1 bit and its frequency by up to ±100 Hz, as a tracking job would be.

The truth is measured for every burst. The generator makes the cell alone a second time at -20 dBFS (with the interfering cell kept at -300 dBFS, because SI2 lists every other cell's ARFCN), and both runs pass through their own channelizer. The cell's samples, scaled back, give C and the difference from the full run gives N+I, both as means over the channel samples of bits 3 to 144 (and of bits 61 to 86 for the training-bit truth). Bursts are binned by their true C/I to the nearest 5 dB step. A static step gets about 300 bursts, and the faded runs draw twice as many over a range 5 dB wider so that the edge steps still get 400. Mean, standard deviation and percentiles are over the bursts found (status 0). Measured minus true, in dB, after the change:

| Interference | Channel | Step | Bursts | Found | Mean | Std | 5% | 95% |
|---|---|---|---|---|---|---|---|---|
| noise | static | -5 | 294 | 13.3% | 5.06 | 1.45 | 3.00 | 7.54 |
| noise | static | 0 | 292 | 63.7% | 1.36 | 1.60 | -1.30 | 4.10 |
| noise | static | 5 | 305 | 99.7% | 0.06 | 1.47 | -2.38 | 2.62 |
| noise | static | 10 | 294 | 100.0% | -0.00 | 1.34 | -2.26 | 2.30 |
| noise | static | 15 | 308 | 100.0% | -0.13 | 1.28 | -2.14 | 1.88 |
| noise | static | 20 | 342 | 100.0% | 0.34 | 1.90 | -2.30 | 3.96 |
| noise | static | 25 | 297 | 100.0% | 0.89 | 2.29 | -2.93 | 4.32 |
| noise | static | 30 | 240 | 100.0% | -0.49 | 1.63 | -3.20 | 1.68 |
| noise | TU50 | -5 | 471 | 10.4% | 5.01 | 1.27 | 2.97 | 7.23 |
| noise | TU50 | 0 | 470 | 60.6% | 1.32 | 1.53 | -1.23 | 3.82 |
| noise | TU50 | 5 | 496 | 98.2% | -0.07 | 1.55 | -2.69 | 2.51 |
| noise | TU50 | 10 | 477 | 100.0% | -0.19 | 1.36 | -2.32 | 2.23 |
| noise | TU50 | 15 | 504 | 100.0% | -0.10 | 1.36 | -2.30 | 2.19 |
| noise | TU50 | 20 | 519 | 100.0% | -0.01 | 1.81 | -2.69 | 3.02 |
| noise | TU50 | 25 | 513 | 100.0% | 0.17 | 2.42 | -3.40 | 4.06 |
| noise | TU50 | 30 | 400 | 100.0% | -1.72 | 2.22 | -5.67 | 1.47 |
| co-channel | static | -5 | 310 | 9.4% | 5.36 | 1.88 | 3.01 | 8.63 |
| co-channel | static | 0 | 307 | 56.0% | 1.24 | 1.71 | -1.22 | 4.52 |
| co-channel | static | 5 | 279 | 98.2% | -0.18 | 1.39 | -2.29 | 2.23 |
| co-channel | static | 10 | 289 | 100.0% | -0.29 | 1.19 | -2.10 | 1.61 |
| co-channel | static | 15 | 328 | 100.0% | -0.17 | 1.12 | -1.73 | 1.86 |
| co-channel | static | 20 | 320 | 100.0% | 0.01 | 1.58 | -2.08 | 2.75 |
| co-channel | static | 25 | 296 | 100.0% | 0.72 | 2.19 | -2.79 | 4.38 |
| co-channel | static | 30 | 271 | 100.0% | -1.32 | 1.80 | -4.50 | 1.24 |
| co-channel | TU50 | -5 | 416 | 12.5% | 5.64 | 1.67 | 2.88 | 7.94 |
| co-channel | TU50 | 0 | 480 | 56.2% | 1.22 | 1.82 | -1.53 | 4.26 |
| co-channel | TU50 | 5 | 479 | 99.4% | -0.24 | 1.53 | -2.60 | 2.42 |
| co-channel | TU50 | 10 | 489 | 100.0% | -0.32 | 1.40 | -2.51 | 2.03 |
| co-channel | TU50 | 15 | 484 | 100.0% | -0.45 | 1.34 | -2.54 | 2.12 |
| co-channel | TU50 | 20 | 457 | 100.0% | -0.31 | 1.94 | -3.06 | 2.82 |
| co-channel | TU50 | 25 | 470 | 100.0% | -0.30 | 2.54 | -4.50 | 3.93 |
| co-channel | TU50 | 30 | 416 | 100.0% | -1.92 | 2.24 | -6.17 | 1.44 |
| adjacent | static | -5 | 284 | 19.7% | 5.52 | 1.73 | 3.21 | 8.35 |
| adjacent | static | 0 | 295 | 61.7% | 1.87 | 2.43 | -1.06 | 4.88 |
| adjacent | static | 5 | 291 | 100.0% | 0.19 | 2.33 | -2.66 | 3.75 |
| adjacent | static | 10 | 317 | 100.0% | 0.02 | 2.27 | -2.56 | 3.38 |
| adjacent | static | 15 | 323 | 100.0% | 0.17 | 2.11 | -2.71 | 3.73 |
| adjacent | static | 20 | 282 | 100.0% | 0.28 | 2.50 | -2.88 | 5.40 |
| adjacent | static | 25 | 274 | 100.0% | 0.59 | 2.39 | -2.88 | 4.69 |
| adjacent | static | 30 | 265 | 100.0% | -1.30 | 1.87 | -4.93 | 1.39 |
| adjacent | TU50 | -5 | 419 | 16.2% | 6.00 | 3.18 | 3.03 | 8.96 |
| adjacent | TU50 | 0 | 494 | 58.1% | 1.81 | 1.93 | -0.99 | 4.97 |
| adjacent | TU50 | 5 | 447 | 98.4% | 0.09 | 2.40 | -2.85 | 3.74 |
| adjacent | TU50 | 10 | 483 | 100.0% | 0.10 | 2.28 | -3.01 | 4.11 |
| adjacent | TU50 | 15 | 477 | 100.0% | 0.02 | 2.31 | -2.87 | 3.59 |
| adjacent | TU50 | 20 | 465 | 100.0% | 0.15 | 2.32 | -3.17 | 4.19 |
| adjacent | TU50 | 25 | 490 | 100.0% | -0.06 | 2.60 | -4.14 | 4.21 |
| adjacent | TU50 | 30 | 417 | 100.0% | -2.10 | 2.33 | -6.10 | 1.22 |

With the wanted cell absent, noise alone gave no burst in 298 of 300 jobs (99.3%), and in 2985 of 3000 (99.5%) in the longer run, with false readings at or below 1.21 dB. A co-channel carrier alone gave no burst in 289 of 300 (96.3%) and 2916 of 3000 (97.2%). One of its false readings is high, the same job as before (code 6, window 15, S / W of 323), now at 29.94 dB instead of 23.91 dB. Its cause has not been found. Neither the dummy burst nor the SCH's training sequence contains the 16 middle bits of code 6.

### Against the targets

The steps are the 5 dB bins above (true value within 2.5 dB). The narrow bins (2 to 4 dB and 8 to 10 dB) were worked from the CSV files of both runs.

| Target (Accuracy section of the specification) | Before | After | Met |
|---|---|---|---|
| Mean error within 0.5 dB, 3 to 15 dB, at the 5, 10 and 15 dB steps | -1.00 to +0.09 | -0.45 to +0.19 | yes |
| the same, true 2 to 4 dB | -0.33 to +0.66 | -0.07 to +0.22, adjacent static +0.81 | no, adjacent static only |
| Mean error within 1 dB, 15 to 20 dB | -1.96 to -0.53 | -0.45 to +0.34 | yes |
| Standard deviation at 9 dB at most 1.5 dB, 10 dB step, noise and co-channel | 1.14 to 1.34 | 1.19 to 1.40 | yes |
| the same, adjacent carrier | 1.94 and 2.09 | 2.27 and 2.28 | no |
| the same, true 8 to 10 dB | 1.15 to 1.28, co-channel TU50 1.56, adjacent 1.56 and 2.24 | 1.19 to 1.34, co-channel TU50 1.63, adjacent 1.61 and 2.48 | no, co-channel TU50 and adjacent |
| Noise alone, status 4 in at least 99% of jobs | 94.0% | 99.3% (300), 99.5% (3000) | yes |

The adjacent carrier is limited by its own change within the burst (above), and the correction widens its spread a little, because bursts in which little of it falls on the training bits read high and the floor correction lifts them further. The co-channel TU50 spread at 8 to 10 dB rests on 190 bursts and was already 1.56 dB before the change. At 2 to 4 dB the stricter detection cuts off more of the low readings, and with an adjacent carrier the mean was already +0.66 dB before it. These remain known misses.

### Not run

The 2-tap and 3-tap profiles of the sync-burst engine's table, a gain step inside the fetch window, and a burst start error beyond ±1 bit. Only seed 1 was run for the accuracy, seeds 1 and 2 for the clean bursts.
