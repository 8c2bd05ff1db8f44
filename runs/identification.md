# Identification of 40 cells within 1 s, system model

The requirement is that with 40 cells every cell received at least 9 dB above the noise and interference in its channel is identified within 1 s. Through the system model it is not met. Over 20 seeds of each kind, 78.6% of such cells are identified in static scenarios and 89.5% under TU50 fading. Every cell without a neighbour within one channel is found, and so is the stronger cell of every co-channel pair, static and faded, apart from two faded cells that lost their tones to a full context table. The misses are cells with a carrier on an adjacent channel, and under fading also cells whose tone events find no free context.

```
make -C model BUILD=/work/main/build/stats
B=build/stats/bin/akebia_stats; R=build/stats/runs; P=build/stats/probes; mkdir -p $R $P
for k in static faded; do for s in $(seq 1 20); do $B make --kind $k --seed $s > $R/stats_${k}_$s.scn; done; done
cp tests/cases/stats_adjacent*.scn tests/cases/stats_single_*.scn $P/
for v in 3 120; do sed "s/tu50/tu$v/g" tests/cases/stats_single_tu50.scn > $P/stats_single_tu$v.scn; done
ls $R/stats_*.scn $P/*.scn | xargs -P 6 -I{} $B run {} -o {}.result
$B summary $R/*.result
$B notch; $B leakage
```

Each run is 1 s of signal (51.2 M samples) and takes about 50 s of one core. A first pass of the same 40 runs, made before the power unit's model last changed, gave the same totals. `tests/cases/stats_static_seed1.scn` and `stats_faded_seed1.scn` are the seed-1 scenarios as `make` writes them.

## Scenarios

| Setting | Value |
|---|---|
| Cells | 40, unsynchronized: frame number uniform over the hyperframe, TS0 start uniform over a frame, BSIC uniform |
| Channels | 3 co-channel pairs, 7 adjacent pairs, 20 cells on channels with no other cell within one channel |
| Frequency offset | uniform in +-300 Hz |
| Noise | -85 dBFS in 200 kHz, plus the 12-bit ADC rounding (-98.1 dBFS in 200 kHz), -84.8 dBFS in all |
| Target C/(N+I) | 30% of cells 9 to 12 dB, the rest 12 to 45 dB |
| Co-channel pairs | stronger cell 20 to 45 dB over noise, weaker cell 10 to 16 dB below it (never required, and its partner stays above 9 dB) |
| Adjacent pairs | 0 to 7 dB apart, the weaker cell at its target, capped at 0.5 dB under what the neighbour allows |
| Fading | static, or TU50 on every cell (41.7 Hz Doppler at 900 MHz) |
| Drift, interferers | none |

C/(N+I) is the cell's mean power over the noise and interference in its own 200 kHz channel. Interference is the whole power of a co-channel cell and the share of an adjacent or second-adjacent cell's GMSK spectrum that falls inside the channel, -16.96 dB and -62.37 dB. The tool measures those shares once, with a Welch estimate of random GMSK data (BT 0.3) at 4 samples per bit. A cell is required when its C/(N+I) is at least 9 dB, which leaves 37 required cells in every scenario (the 3 weaker co-channel cells are not).

A cell is identified by a type-1 record that carries its channel and BSIC and whose burst start lies within 3 bits (567 samples) of the truth for the record's frame number, 3 bits being the timing error that a tracking job still covers. The time to identification is the moment the record leaves the scheduler, counted from the first ADC sample. Any other type-1 record is a false identification.

## Results

| Kind | Runs | Required cells | Identified | Fraction | Median time (ms) | Worst time (ms) | Worst timing error (samples) | False identifications | Deadline misses | Stale fetches |
|---|---|---|---|---|---|---|---|---|---|---|
| static | 20 | 740 | 582 | 0.786 | 30.4 | 547.6 | 45.3 | 1 | 0 | 0 |
| faded | 20 | 740 | 662 | 0.895 | 42.4 | 993.4 | 256.3 | 0 | 0 | 0 |

| Required cell | Static | Faded |
|---|---|---|
| No neighbour within one channel | 400 of 400 | 398 of 400 |
| Stronger cell of a co-channel pair | 60 of 60 | 60 of 60 |
| Adjacent neighbour weaker | 86 of 140 | 125 of 140 |
| Adjacent neighbour stronger, on the channel below | 36 of 66 | 58 of 66 |
| Adjacent neighbour stronger, on the channel above | 0 of 74 | 21 of 74 |

| Missed cells by first failing stage | Static | Faded |
|---|---|---|
| No tone event within 15 bits of any of its FCCH | 76 | 3 |
| Tone events, but no acquisition job | 2 | 47 |
| Acquisition jobs, none decoded | 79 | 28 |
| A job succeeded with another BSIC | 1 | 0 |

| Per run | Static | Faded |
|---|---|---|
| False tone events | 27 | 640 |
| Tone events dropped for lack of a context | 86 | 645 |
| Share of the run with all 64 contexts in use | 0.502 | 0.936 |
| Mean tone end error (bits after the FCCH's end) | +6.69 | +5.86 |
| Cells acquired more than once (of 800 over 20 runs) | 244 | 370 |

No job missed its deadline and no fetch was stale in any run. None of the 60 weaker co-channel cells was identified.

## Causes

**Adjacent channels.** The channelizer passes +-195 kHz into each 400 ksps channel, and neither the tone detector nor the sync-burst engine filters that down to the 200 kHz channel. An adjacent GMSK carrier puts -17 dB of its power into the 200 kHz channel but -3.3 dB into the +-195 kHz band (`akebia_stats leakage`, same Welch estimate), so a neighbour of equal power, which leaves the cell at 17 dB C/I in its channel, reaches the detector and the engine at about 3 dB. A stronger neighbour on the channel above lands next to the FCCH at +67.7 kHz, on the side away from the detector's zero at -132.3 kHz, and no FCCH is detected at all (0 of 74 cells in static runs, 76 cells without a single tone event). On either side the engine's acquisitions end with status 4 (no burst) or 1 (parity). The power unit's own figure agrees: 4.7% detection with an adjacent cell as strong as the carrier.

`tests/cases/stats_adjacent.scn` isolates this with six static pairs whose weaker cell sits at exactly 10 dB C/(N+I) and two isolated cells at 10 dB (`akebia_stats run tests/cases/stats_adjacent.scn`):

| Neighbour | Cell | Tone events of 21 | Acquisitions decoded | Identified |
|---|---|---|---|---|
| none | channels 130 and 150 | 21, 21 | 10 of 10, 6 of 6 | yes, yes |
| as strong, above | channel 10 | 3 | 0 of 3 (no burst) | no |
| as strong, above | channel 29 | 0 | none | no |
| as strong, below | channels 11 and 30 | 21, 21 | 6 of 6, 7 of 7 | yes, yes |
| 3 dB stronger, above | channel 50 | 0 | none | no |
| 3 dB stronger, below | channel 70 | 20 | 7 of 10 | yes |
| 6 dB stronger, above | channel 90 | 0 | none | no |
| 6 dB stronger, below | channel 110 | 21 | 0 of 21 (20 no burst, 1 parity) | no |
| 3 dB weaker, above | channel 69 (14.0 dB) | 5 | 0 of 5 (no burst) | no |

`tests/cases/stats_adjacent_range.scn` holds a cell 25 dB over the noise against one neighbour, weaker by 12 to 0 dB, on either side. Tone events are out of 21 or 22, and each acquisition that was not decoded ended with status 4.

| Neighbour | Above: tone events | Above: acquisitions decoded | Below: tone events | Below: acquisitions decoded |
|---|---|---|---|---|
| 12 dB weaker | 21 | 5 of 5 | 21 | 1 of 1 |
| 9 dB weaker | 21 | 20 of 20 | 21 | 1 of 1 |
| 6 dB weaker | 22 | 22 of 22 | 22 | 1 of 1 |
| 3 dB weaker | 21 | 0 of 21 | 21 | 3 of 3 |
| as strong | 0 | none | 21 | 2 of 2 |

So the detector needs the channel above to be at least 3 dB weaker than the cell, and the engine needs it at least 6 dB weaker. Below, the engine still decodes a cell whose neighbour is 3 dB stronger (channel 131 of the same file) but not one whose neighbour is 6 dB stronger (channel 91, 21 acquisitions, all status 4). A cell at 9 dB in its own channel can have a neighbour up to 7.5 dB stronger on either side, so the requirement asks for about 13 dB more adjacent-channel tolerance above the cell and 4 to 5 dB more below it.

**False tones under fading.** A single isolated cell 30 dB over the noise (`tests/cases/stats_single_*.scn`) gives no false tone event in 1 s when static, and 7, 39 and 24 with TU3, TU50 and TU120. They come in series on consecutive timeslots of the cell's own carrier, at one position in the slot, with frequencies drifting between -8 and +1 kHz. With 40 faded cells that is 573 to 703 false events per second (640 on average). Each opens a context that cannot be taken over for 102 ms, so all 64 contexts are in use from 35 to 82 ms into every faded run and in 93.6% of the 0.25 ms samples of the run, and 645 events per run are dropped for lack of room. In `stats_faded_4` the isolated cell on channel 138 (26 dB) has 17 tone events near its FCCH and not one acquisition job. The same happens to 47 of the 78 faded misses.

A static two-ray channel shows the mechanism (`akebia_stats notch`). Random GMSK data with no FCCH, through a second ray of 0.9 amplitude in opposite phase 0.25, 0.5 or 1 bit behind the first, gives 9, 17 and 7 tone events in 74 ms, and none at amplitude 0.5 or without the opposite phase. A deep notch in the data spectrum leaves energy on one side of the carrier that passes the ratio and phase tests for more than 144 samples. TU fading puts such notches on a carrier for milliseconds at a time, which is why the events come in series.

**Tone end against the scheduler's prediction.** On the generator's signal `te_index` lies on average 6.7 bits (static) and 5.9 bits (faded) after the end of the FCCH, against the power unit's END_LAG of 22 samples, which its section measured on its own test cells. The generator keeps the modulator sending the +1 symbols of TS 45.004 clause 2.2 through the guard period, and those continue the tone for about 8 bits. The bias eats 6 of the 15 bits of acquisition range, and against a synchronized context, whose timing comes from the decoded SCH, it pushes many tone events outside the scheduler's 8-bit consistency window. Such an event opens a second context for a cell that is already synchronized, which acquires it again: 244 of 800 static and 370 of 800 faded cells were acquired more than once. Static runs fill the table too, from 316 to 665 ms into each run and for 50.2% of the samples, with only 27 false tones per run, so most of the extra contexts there are such duplicates and the repeated acquisitions of failing adjacent cells. Only 2 static misses come from it, but under fading the duplicates add to the flood.

**False identification.** In `stats_static_13` an acquisition on channel 69 (a cell at 9.7 dB with a 4.7 dB stronger neighbour below) passed its 10-bit parity with BSIC 20 instead of 42. The 40 runs made 4,371 failed decodes (1,229 static, 3,142 faded), and a 10-bit parity passes a garbled burst about once in 1,024, so a few such records are to be expected.

## Not run or not checked

The statistics come from the model chain, whose units are exact but whose hand-over times are simplified (the model section of the specification lists how). Nothing here was run on the RTL. The scenarios have no clock drift, no CW or GMSK interferers and no cells closer than 9 dB in their own channel other than the weaker co-channel cells. Fading is TU50 only, and the TU3 and TU120 counts of false tones come from one seed each. The 5 s system-information target is not measured, because the BCCH engines are not in the model chain.
