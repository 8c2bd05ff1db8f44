# Top-level line coverage of both images

We built both images with Verilator's line coverage and ran every CI top-level case on them, 44 runs in all (22 Decode cases on the Decode image, and 2 Interference cases plus 20 shared cases on the Interference image). Each run writes its own `.dat`, and `verilator_coverage --write-info` merges them per image and for both. The RTL lines covered are 92.3% in the Decode image, 91.9% in the Interference image and 92.9% over both.

```
make -C verif/tb BUILD=/var/cache/akebia-cov/build JOBS=2 coverage
```

The run was made on commit dcc2ca0, from a `git archive` export of it with the new `coverage` target, `verif/tb/coverage_summary.py` and the coverage write in `verif/tb/tb_main.cpp` copied in, because the working tree held uncommitted RTL edits at the time. All 45 checks passed (44 runs and `pps_compare`), and every run wrote its `.dat`. The whole target took 1,774 s on two jobs: 3 min 50 s for the model library and both images, then 25 min for the runs. The machine had a load average of 10 to 14 on 15 cores from other work.

## Results

Lines covered out of coverable lines, as printed by the target:

| Unit | Decode | Interference | Both |
|---|---|---|---|
| rtl/shell | 1,104 / 1,179 (93.6%) | 1,113 / 1,179 (94.4%) | 1,113 / 1,179 (94.4%) |
| rtl/chan | 287 / 293 (98.0%) | 287 / 293 (98.0%) | 287 / 293 (98.0%) |
| rtl/dsp | 604 / 641 (94.2%) | 607 / 641 (94.7%) | 607 / 641 (94.7%) |
| rtl/sched | 760 / 988 (76.9%) | 727 / 988 (73.6%) | 789 / 988 (79.9%) |
| rtl/engine | 2,961 / 3,066 (96.6%) | 2,834 / 2,924 (96.9%) | 3,939 / 4,093 (96.2%) |
| rtl/mac | 860 / 971 (88.6%) | 911 / 971 (93.8%) | 911 / 971 (93.8%) |
| rtl/prof | not in image | 951 / 1,100 (86.5%) | 951 / 1,100 (86.5%) |
| rtl/common | 165 / 165 (100.0%) | 181 / 183 (98.9%) | 181 / 183 (98.9%) |
| rtl/top | no coverable lines | no coverable lines | no coverable lines |
| Total | 6,741 / 7,303 (92.3%) | 7,611 / 8,279 (91.9%) | 8,778 / 9,448 (92.9%) |

A line counts as covered in the Both column if any run of either image executed it. The engine row differs between images because Decode holds the BCCH engines and Interference the C/I engines, and both hold the sync-burst engines.

The ten largest groups of uncovered lines over both images, each a run of coverable lines with no covered line between them:

| File | Lines | Uncovered | What is not reached |
|---|---|---|---|
| rtl/prof/slot_profiler.v | 916 to 974 | 51 | The profiler's register handler. No case reads or writes a profiler register. |
| rtl/sched/scheduler.v | 1187 to 1237 | 40 | A tone event on a channel that already has a context (timing distance, window test, refresh). The cases end within 42 ms, before a known cell's next FCCH 10 frames (46 ms) later. |
| rtl/shell/mdio_master.v | 41 to 61 | 18 | The MDIO frame itself. No case starts an MDIO access. |
| rtl/sched/scheduler.v | 1480 to 1499 | 17 | Release of a synchronized context and the scan for another context on its channel. No case loses a synchronized cell. |
| rtl/sched/scheduler.v | 1912 to 1927 | 16 | Reads of the scheduler's own registers 0x000 to 0x00d. The cases read only its counters. |
| rtl/sched/scheduler.v | 1447 to 1465 | 15 | A failed attempt below the fail limit, which retries instead of releasing. |
| rtl/sched/scheduler.v | 1609 to 1624 | 15 | A block burst past its deadline, and a block skipped because every slot is full. No case misses a block burst. |
| rtl/engine/ci_engine.v | 1743 to 1756 | 14 | The C/I engine's register port (counter clear and reads). No case accesses it. |
| rtl/engine/bcch_engine.v | 1742 to 1752 | 11 | Owed counts for superseded, missing and expired blocks, which are error paths. |
| rtl/dsp/dsp_unit.v | 1101 to 1110 | 10 | Register reads above 0x001 (drop and event counters, tone settings). No case reads them. |

## Effect of coverage on the runs

Every case passed on the coverage build, as in CI. The target raises every case's wall limit to 1,800 s (`COVERAGE_WALL_S`), because the update cases allow 110 s. That turned out not to be needed, since the slowest update run took 79 s. We ran `tb_ci_pps` on three builds of the Decode image, the toggle build from the working tree just before dcc2ca0 and the other two from dcc2ca0. Each log matches the coverage run's log in every line except the speed figures (26,688,825 steps in each).

| Decode build | `tb_ci_pps` wall time | Build on one job |
|---|---|---|
| no coverage | 37.3 s | 214 s |
| `--coverage-line` | 61.3 s | not timed alone |
| `--coverage-line --coverage-toggle` | 323.5 s | 700 s |

Both build times include the model library. Toggle coverage made the run 5.3 times slower than line coverage alone and the build 3.3 times slower than the plain build, so the target measures lines only (`COVERAGE_FLAGS`).

## Checks of the target

Two runs on a subset (`CASES=tests/cases/tb_ci_pps.txt INT_CASES=tests/cases/tb_ci_int_cells.txt SHARED_NAMES=pps`) confirmed that the target fails when it should. With `CASE_ARGS=no_such_key=1`, every case failed at load, and the target printed `0 passed, 4 failed`, then `FAIL no coverage from tb_ci_pps on image` for each run, and exited with status 2. With the Decode image replaced by a build without coverage, every case passed, but the target printed `FAIL no coverage from tb_ci_pps on image` and exited with status 2. The summary script stops with `cannot read 'DA:24,x22'` and status 1 on a copy of the merged file in which one count was corrupted.

## What the figures leave out

- The unit testbenches under `verif/unit` are not included, and neither are the full-length runs, the `--timing` build or the netlist.
- Verilator counts lines inside procedural blocks only. Continuous assignments and instance wiring have no coverable lines, which is why the two top files show none.
- Only line coverage was measured. Toggle, branch and expression coverage were not.
- The behavioural cell models under `verif/sim` and `verif/tb/sim` are merged but left out of the table.
- A covered line was executed at least once. The figures do not show that the testbench checked what the line did.
