# Identification of 40 cells within 1 s, system model

The requirement is that with 40 cells every cell received at least 9 dB above the noise and interference in its channel is identified within 1 s. Through the system model it is met under TU50 fading and missed by 9 cells of 740 in static scenarios. Over 20 seeds of each kind, 98.8% of the required cells are identified in static scenarios and 100% under fading. The first run of these statistics found 78.6% and 89.5%, and three causes behind the difference, which were fixed in the channelizer, the power unit and the scheduler. Every cell still missed has a neighbour 5 to 7 dB stronger on the channel above, and its acquisitions fail because the tone's frequency estimate is pulled by that neighbour (below).

```
make -C model BUILD=/work/main/build/stats
B=build/stats/bin/akebia_stats; R=build/stats/runs; P=build/stats/probes; mkdir -p $R $P
for k in static faded; do for s in $(seq 1 20); do $B make --kind $k --seed $s > $R/stats_${k}_$s.scn; done; done
cp tests/cases/stats_adjacent*.scn tests/cases/stats_single_*.scn tests/cases/stats_noise.scn $P/
for v in 3 120; do sed "s/tu50/tu$v/g" tests/cases/stats_single_tu50.scn > $P/stats_single_tu$v.scn; done
ls $R/stats_*.scn $P/*.scn | xargs -P 6 -I{} $B run {} -o {}.result
$B summary $R/*.result
$B notch; $B leakage
```

Each run is 1 s of signal (51.2 M samples) and takes about a minute of one core. `tests/cases/stats_static_seed1.scn` and `stats_faded_seed1.scn` are the seed-1 scenarios as `make` writes them, and `stats_noise.scn` is noise alone. `run` takes `--magnitude`, `--phase` and `--min-run` to try other detector thresholds.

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

"Before" is the first run, with the Kaiser prototype, ``TONE_MAGNITUDE`` 160, ``END_LAG`` 22 and three attempts per unsynchronized context. "After" has all three fixes below. Both use the same 40 scenarios.

| Kind | Required cells | Identified, before | Identified, after | Median time (ms), before / after | Worst time (ms), before / after | Worst timing error (samples), before / after | False identifications | Deadline misses | Stale fetches |
|---|---|---|---|---|---|---|---|---|---|
| static | 740 | 582 (0.786) | 731 (0.988) | 30.4 / 30.4 | 547.6 / 524.4 | 45.3 / 31.4 | 1 / 0 | 0 / 0 | 0 / 0 |
| faded | 740 | 662 (0.895) | 740 (1.000) | 42.4 / 36.7 | 993.4 / 373.9 | 256.3 / 283.9 | 0 / 0 | 0 / 0 | 0 / 0 |

| Required cell | Static, before | Static, after | Faded, before | Faded, after |
|---|---|---|---|---|
| No neighbour within one channel | 400 of 400 | 400 of 400 | 398 of 400 | 400 of 400 |
| Stronger cell of a co-channel pair | 60 of 60 | 60 of 60 | 60 of 60 | 60 of 60 |
| Adjacent neighbour weaker | 86 of 140 | 140 of 140 | 125 of 140 | 140 of 140 |
| Adjacent neighbour stronger, on the channel below | 36 of 66 | 66 of 66 | 58 of 66 | 66 of 66 |
| Adjacent neighbour stronger, on the channel above | 0 of 74 | 65 of 74 | 21 of 74 | 74 of 74 |

| Per run | Static, before | Static, after | Faded, before | Faded, after |
|---|---|---|---|---|
| False tone events | 27 | 0 | 640 | 26 |
| Tone events dropped for lack of a context | 86 | 0 | 645 | 30 |
| Share of the run with all 64 contexts in use | 0.502 | 0.000 | 0.936 | 0.399 |
| Mean tone end error (bits after the FCCH's end) | +6.69 | -0.36 | +5.86 | +0.17 |
| Cells acquired more than once (of 800 over 20 runs) | 244 | 2 | 370 | 375 |

The probes gave, after the fixes: `stats_adjacent.scn` 14 of 14 cells identified, each at its first acquisition (8 of 14 before), `stats_adjacent_range.scn` 16 of 16 required cells (10 before), `stats_noise.scn` no tone event in 1 s, and one isolated cell at 30 dB 0, 1, 1 and 1 false tone events static, TU3, TU50 and TU120 (0, 7, 39 and 24 before).

## Causes and fixes

**Adjacent channels.** The channelizer passed +-195 kHz into each 400 ksps channel, and neither the tone detector nor the sync-burst engine filters that down to the 200 kHz channel. An adjacent GMSK carrier puts -17 dB of its power into the 200 kHz channel but -4.4 dB into the channel samples through the Kaiser prototype, so a cell at 9 dB whose neighbour was 8 dB stronger saw that neighbour 4 dB over itself. A stronger neighbour on the channel above gave no FCCH event at all (0 of 74 such static cells identified, 76 static misses without a tone event). The prototype is now a weighted least-squares design, flat to 0.29 dB over +-90 kHz, free from 90 to 140 kHz and 77 dB down beyond 300 kHz, and the channelizer section adds our own target that an adjacent carrier puts no more than -14 dB into the channel samples. It reaches -14.3 dB (`gen_chan_tables.py --check`, `akebia_stats leakage`). The least-squares designs we tried that keep the passband within 0.5 dB got no further than -15.4 dB, because what lies within about 110 kHz of the cell's centre must pass, and the neighbour's lower edge reaches that far. Only the tables changed, and `make -C verif/unit/chan test` passed on them (233 frames, RTL against the model, no difference).

**False tones.** The sharper prototype made the noise in the channel samples coloured, which moved the detector's noise product 30° off the tone's direction, and the lower edge of a carrier on the channel above turned it back (power unit section, "Thresholds"). With the new tables and the old threshold of 0.625, seed 1 gave 3,520 false events static and 4,391 faded, most on the empty channel below a cell. Under fading a cell's own carrier also gives false tones in series. ``TONE_MAGNITUDE`` is now 232 (0.906), chosen over 160 to 240 on the seed-1 scenarios for the fewest false events and the most FCCH found under fading. On top of that the scheduler releases an unsynchronized context at its first failed acquisition instead of its third, so a false tone holds a context for about one frame instead of up to 492 ms. Static runs no longer fill the context table, and faded runs fill it for 40% of the time instead of 94%.

**Tone end.** `te_index` fell on average 6.7 bits (static) and 5.9 bits (faded) after the end of the FCCH, because the BCCH carrier keeps sending 1 bits through the guard period and those continue the tone. With the new threshold the run ends earlier and the bias was 3.0 bits static and 3.5 faded (4 static and 20 faded runs, `--magnitude 232`, `END_LAG` 22). We moved the power unit's ``END_LAG`` from 22 to 27 samples (3.4 bits), which leaves -0.36 and +0.17 bits. Static cells are now acquired once (2 of 800 twice, against 244).

The RTL and the model were changed alike in each unit. `make -C verif/unit/dsp test` (3 seeds, RTL against the model) passed, and so did `make -C verif/unit/sched` with the new release rule. The model's own tests for the channelizer, the power unit and the scheduler were brought to the new figures of their sections and pass. Some lines from those runs:

```
passband flatness over +-90 kHz: 0.2920 dB (limit 0.5 dB)
worst alias beyond 300 kHz: -77.2 dB (limit -60 dB)
adjacent GMSK carrier in the channel samples: -14.32 dB (limit -14 dB)
233 frames matched, 0 samples differ, 0 errors
dsp_unit testbench passed
churn seed 3: 8.00 s, 213525900 cycles, 959 jobs, 278 records, opened 430, released 376, no room 0, misses 0, errors 0
scheduler cases failed: 0
```

With the Kaiser prototype the same check reports -4.38 dB for the adjacent carrier and fails.

## What remains

**Frequency pull from a stronger neighbour above.** All 9 static misses are cells at 9.5 to 11.1 dB with a neighbour 5.4 to 7.0 dB stronger on the channel above. Every FCCH of theirs gives an event, but all 21 or 22 acquisitions fail, with status 1 or 4. The tone's frequency estimate is pulled by the neighbour's spectrum, for example +2,336 to +2,834 Hz for the cell on channel 194 of `stats_static_1`, whose offset is -194 Hz, and the engine derotates the burst by that. With the acquisition job's frequency replaced by 0 Hz in a scratch copy of the system model (not kept), all 259 required cells of the 7 static scenarios with a miss were identified, the 9 missed ones included. The cells' true offsets lie within +-300 Hz, so 0 Hz is close to the truth, and this shows only that the frequency handed to the engine is what fails. The fix belongs in the detector's frequency estimate, in the engine's acquisition (for example a second attempt at 0 Hz) or in how the scheduler passes the tone's frequency on. None of these was made here. No faded cell was missed this way, perhaps because under fading the pull varies from tone to tone, which was not checked.

**Duplicate contexts under fading.** A faded cell's tone ends scatter by more than the scheduler's 8-bit consistency window (568 of 800 faded cells had a tone more than 8 bits off), so a synchronized cell's later tone can open a second context, which is then acquired again. 375 of 800 faded cells were acquired more than once, and the table is full for 40% of a faded run, with 30 tone events a run dropped for lack of room. No required cell was lost to it in 1 s, but longer runs were not checked.

## Not run or not checked

The statistics come from the model chain, whose units are exact but whose hand-over times are simplified (the model section of the specification lists how). Nothing here was run on the RTL beyond the unit testbenches. The scenarios have no clock drift, no CW or GMSK interferers and no cells closer than 9 dB in their own channel other than the weaker co-channel cells. Fading is TU50 only, and the TU3 and TU120 counts of false tones come from one seed each. The 5 s system-information target is not measured, because the BCCH engines are not in the model chain. The threshold sweep used seed 1 only, and 240 was also tried on faded seeds 2 and 3.
