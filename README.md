# akebia-gsm scanner images

Two FPGA images of a GSM drive-test scanner for the LFE5U-85F (speed grade 7, CABGA554): Decode, which reports every cell's identity, frame timing, power and system information, and Interference, which keeps identity and timing and adds C/I, per-timeslot power and IQ snapshots. Both are built from this tree with yosys and nextpnr-ecp5 over one interface shell, whose netlist is synthesized alone and read unchanged by each image.

A dual 12-bit ADC delivers 51.2 MHz of complex baseband. A 2x-oversampled polyphase channelizer at 102.4 MHz cuts it into 256 channels on the 200 kHz grid, a power unit measures every channel, requantizes it to 8-bit I and Q and writes it to a 20.48 ms ring in external SRAM, and a time-shared detector looks for FCCH tones on every channel. A scheduler with 64 cell contexts sends the SCH bursts that follow to four sync-burst engines, and the broadcast bursts to four BCCH engines (Decode) or four C/I engines (Interference), which fetch them from the ring. In Interference a slot-power profiler measures every channel per timeslot and a snapshot reader streams triggered IQ windows. The results leave as UDP report and capture packets over RGMII, and a host program (`host/`) talks to the scanner and updates its flash.

The design is described in `doc/specification.rst` with one section per unit under `doc/spec/`, the pins, packets, registers and contention outcomes in `doc/interface.rst`, and the review findings with their fixes and tests in `doc/design_review.rst`.

## Build and test

The test command, which CI runs through `.ci/run`, is:

```
make -j$(nproc) ci
```

It lints both top levels against the waiver list `verif/lint/waivers.csv` (any other message fails), runs the bit-exact model's unit tests, runs every unit testbench and the top-level Verilator scenarios of both images side by side (with the PPS latency of the two images compared record by record), synthesizes the shell and both images (failing if yosys merged any local reset copy), packs them for the device, checks every pin against the package database and the bank plan, shows the hold check failing on a design with a hold violation and the crossing check failing on a slow and on an unlisted Gray pointer of a routed two-clock FIFO, runs the host program's update tests and runs the planted-bug check. `build/` holds every output and is not committed.

Targets outside CI:

| Target | What it does |
|---|---|
| `make -k -j4 pnr IMAGES=decode` (or `interference`) | place and route of an image on seeds 1 to 4 side by side (Decode with HeAP on two threads a seed and hard-block anchors, Interference with the static placer and the shell locked where the Decode image's seed 2 placed it), with the timing, hold and crossing checks of each and the bitstream of the committed seed 2; nextpnr exits non-zero on a failing clock, so `-k` keeps the other seeds going |
| `make flash` | the flash image of a golden and a primary bitstream (`ecpmulti` and the jump page) with its checks against the flash map and boot rules |
| `make model` | the register protocol's Murphi models (needs the `rumur` package) |
| `make -C verif/tb full` | the 1 s and 5 s 40-cell runs of the whole Decode image in Verilator (about 20 minutes and 1.5 hours on one core) |
| `make -C verif/tb full-int` | the 1 s 40-cell run of the whole Interference image with snapshots at the link's cap (about 40 minutes on one loaded core) |
| `make -C verif/tb coverage` | line coverage of both images over the CI top-level cases (about 30 minutes on two jobs) |
| `make -C verif/tb netlist-smoke`, `fourstate` | the synthesized netlist against the RTL, and the Icarus four-state run |
| `make -C model` then `build/model/bin/akebia_stats` | the identification statistics of `runs/identification.md` |

## Status

Figures below come from the runs named with them, on the commits they give.

| Item | State | Figure and source |
|---|---|---|
| Decode image RTL (shell, channelizer, power unit and tone detector, scheduler, 4 sync-burst engines, 4 BCCH engines, MAC and packetizer, register endpoint) | built at full size | unit testbenches pass against the bit-exact model (`make unit`) |
| Interference image RTL (the same shared parts, 4 C/I engines, slot-power profiler and snapshot reader, record merger) | built at full size | unit testbenches pass against the models; top-level scenarios below |
| BCCH engine | built | `make unit-bcch`: no mismatch with the model over 208 interleaved blocks of 48 cells, failed and missing positions at every position, timeouts, supersedes, an epoch change, a full queue and a reset |
| C/I engine | built, all four accuracy targets met | `make unit-ci`: 241 of 241 against the model; with the interference measured over the whole burst the spread at 9 dB with an adjacent carrier is 0.83 and 0.88 dB (static, TU50) against 1.5 dB, and seed 2 also meets every target (`runs/ci_accuracy.md`, commit 1b480fc) |
| Slot-power profiler and snapshot reader | built | `make unit-prof`: 10 of 10 cases against the models (R3, R31, phase updates, admission, continuous capture, contention, stale words, resets, a buffer freed in the cycle of the next packet's request) |
| Host program and flash update | built | `make host-test` (in CI): whole update verified, updates cut by a lost link and by an endpoint reset leave the golden image and the jump page unchanged; top-level cases `update_complete`, `update_link_erase`, `update_link_program`, `update_reset` and `update_reset_header` run the host's own update code through each image's flash pins (a 4-page image in one block); `make flash` checks the flash image |
| Top-level scenarios, Decode image | 22 of 22 pass | `make tb` (`make -C verif/tb test`, 49 of 49 cases of both images with the PPS comparison), among them `bcch` (SI1 to SI4 of four cells through the whole image, every record equal to the model's), `reset_mem_bcch` (a clk_mem reset alone with four blocks open, R15), drifting clocks, a reset of every domain alone and the five flash update cases |
| Top-level scenarios, Interference image | 27 of 27 pass | `make -C verif/tb test`: `int_cells` (C/I and slot-power records of six cells equal to the models), `int_snapshot` (125 channels at the 25 Mwords/s cap while the engines fetch, every capture word equal to the model's ring, packets in sequence, no window cut, no deadline miss), `int_snapshot_refuse`, `int_snapshot_abort`, `int_level` and `int_profiler_reset` (refused and absolute triggers, aborts, the level trigger, unit 14's registers, host slot phases, `rst_dsp` and `rst_mem` during a snapshot), the 20 shared cases and `pps_compare` (PPS to timestamp latency equal in both images on all 8 timed records, 0 samples apart) |
| Full-length run of the whole Interference image, 1 s of 40 cells with snapshots at the cap | every record equal to the models', 3 listed truth failures | `runs/full_runs.md`, run 8 (commit db570b2) and again with the same figures on d0040f7 (run 10): 40 of 40 cells identified (last at 73.2 ms), no deadline miss, SRAM writes 51.200 M words/s, snapshot reads 24.935 M words/s in 77,352 packets (largest payload 1,464 bytes, none dropped or cut), fetches 0.120 M words/s, link 96.5% used, 167 C/I and 6,880 slot-power records equal to the models; the three failures are faded-cell type-1 records beyond the truth tolerance, which the model makes too |
| Full-length run of the whole Decode image, 1 s of 40 cells | every record equal to the model's, 3 listed failures | commit d395a0c (`runs/full_runs.md`, run 5) and again with the same figures on d0040f7 (run 9): 40 of 40 cells identified on the model's bursts, 166 type-3 records, no deadline miss, SRAM writes 51.200 M words/s; three faded-cell type-1 records lie beyond the testbench's 240-sample truth tolerance, and the model makes the same three |
| Full-length run of the whole Decode image, 5 s of 40 cells | every record equal to the model's, 14 listed failures | commit d395a0c (`runs/full_runs.md`, run 6, 1.8 hours of wall clock) and again on d0040f7 (run 11, 520 type-3 records with the TC-mask re-reads): 439 type-3 records, SI1 to SI4 of all 40 cells each read with the fire code holding (the last type's block at 1.86 s at worst), no deadline miss, 51.200 M words/s of SRAM writes, report times valid within 1.1 s of a pulse and invalid after it across a 1.5 s gap |
| Identification within 1 s, 40 cells at 9 dB or more, model | met | 740 of 740 static and 740 of 740 faded over 20 seeds each, worst 56 and 264 ms (`runs/identification.md`) |
| System information within 5 s, 40 cells at 9 dB or more, model | met static, 739 of 740 faded | 740 of 740 static and 739 of 740 faded (TU50) over 20 seeds each, median 1.25 and 1.31 s, worst 1.91 and 3.89 s, with soft values weighted by each burst's residual; no wrong message passed the fire code, no deadline miss (`runs/system_information.md`, commit 5618cb4) |
| ADC clock at the +-50 ppm tolerance, model | identification met; SI met static, 369 and 370 of 370 faded | 370 of 370 identified within 1 s at each end; SI 370 of 370 static; faded with the kept soft-value weighting 369 of 370 at +50 ppm and 370 of 370 at -50 ppm (commit 2bff47c, `runs/system_information.md`); combining, in the model only, gave 370 of 370 at each end |
| Whole Decode image placed and routed, every clock on the committed seed and on one other | not met | only run 11 seed 3 (commit 1fbd276, static placer) has met every clock (`runs/decode_pnr.md`). With the committed flow (HeAP with anchors) at 63,044 TRELLIS_COMB (75%), run 19 (commit 62267c9) misses clk_sys by 0.04 MHz on seed 3 (124.95 MHz), clk_mem alone on seed 4 (121.27 MHz), clk_sys on seed 1 (114.50 MHz) and clk_mem and clk_sys on the committed seed 2 (117.97 and 119.27 MHz); run 20 (commit 7d8374f, HEAD's netlist) is no better, with seed 4 missing clk_dsp alone by 0.2% |
| Decode main path without the BCCH engines, every clock | met on seeds 1, 2 and 3 of run 8 | commit fc45eaf; the committed seed 2 packs, seed 4 misses clk_mem (112.33 MHz) |
| Whole Interference image placed and routed | not met | `runs/interference_pnr.md`: with the shell unlocked, run 8 (commit 7d8374f, static placer) routed seeds 2 to 4 at 64,336 TRELLIS_COMB (76%), missing three to five clocks each (clk_mem 76.67 to 89.96 MHz); hold and crossings pass on every routed seed. With the shell locked as `make pnr` does, no seed has routed: run 9 failed in the router on one arc of a shell net (seeds 1, 2 and 4) or stayed in legalisation (seed 3) |
| Clock crossings bounded in the routed delays | met on every seed of Decode runs 19 and 20 and on the three routed seeds of Interference run 8 | `pnr/check_crossings.py`: every bit of each of the 20 Gray pointers of `pnr/gray_pointers.csv` within one period of the clock that advances it, on its own routed arc (worst 2.36 ns against 9.77 ns in Decode run 19, 2.35 ns against 8.00 ns in Decode run 20, 2.35 ns against 8.14 ns in Interference run 8), every other multi-bit synchronizer listed, and the worst path of each of 18 clock pairs within its cycles of `pnr/crossings.csv`; `make crossings-selftest` (in CI) shows the pointer rule failing where the pair rule passes. Runs before 19 were checked by clock pair only |
| Hold timing | met on every routed seed of Decode runs 6 to 20 and Interference runs 1 to 4 and 8 | nextpnr 0.11 analyses hold after routing and prints `N Hold/min time violations` only when N is above zero; `pnr/check_hold.py` reads each seed's post-route report, and `make hold-selftest` (in CI) shows it failing on a shift register clocked off the global network |
| Pins and I/O standards | met | 113 ports on 126 balls, `pnr/check_pins.py` |
| Top-level line coverage | measured | 92.3% of the Decode image's RTL lines, 91.9% of the Interference image's, 92.9% over both, all 45 CI checks passing under coverage (`runs/coverage.md`, commit dcc2ca0) |
| Register replay rule model-checked | done | five counterexamples, each a testbench case (`doc/spec/register_protocol.rst`) |
| Planted-bug check | 10 of 12 rows caught, 2 shown equivalent | `verif/mutation/table.csv`, rows in the shell, MAC, power unit, sync-burst, BCCH and C/I engines, profiler and scheduler (commit 8c51152, 308 s) |
| Four-state check, whole Decode image in Icarus | passes | `make -C verif/tb fourstate` on commit d395a0c (with the BCCH engines), 24,814 pin changes, no unknown pin in the 50 us after release |
| Netlist smoke test | passes | `make -C verif/tb netlist-smoke` on commit 3bde077 (the whole Decode image with its BCCH engines): the synthesized netlist and the RTL give equal summaries and records on the cells case (21.5 ms, 519 model records, 8 cells identified, 1,044,829 ring words checked, 22 minutes for the netlist) |

Out-of-context runs of each unit, a third above its clock (`runs/*_ooc.md`):

| Unit | LUTs (estimate) | Routed MHz (target) |
|---|---|---|
| Channelizer | 4,766 (5,500) | 142.5 (136.5) |
| Power unit and tone detector | 3,905 (4,000) | 148.8 (136.5) |
| Scheduler, with kinds 2 and 3 | 5,013 (3,000) | 109.1 and 105.4 (102.4) |
| Sync-burst engine | 4,211 (2,800) | 109.7 (102.4) |
| BCCH engine | 5,064 TRELLIS_COMB, 9 DP16KD, 2 MULT18X18D (5,000, 10, 8) | 111.9 and 107.4 (102.4) |
| C/I engine | 3,755 TRELLIS_COMB, 4 DP16KD, 4 MULT18X18D (4,300, 5, 6) | 113.9 and 110.5 (102.4) |
| MAC and packetizer | 3,302 LUT4 (3,000) | clk_sys 170.6 and 170.2, clk_rx 188.8 and 207.1 (167) |
| Register endpoint | 1,484 | 168.0 (167) |
| Shell, in a pinned harness | about 6,160 (3,900) | clk_mem 125.1 and 132.4 (163.9), clk_sys 164.4 and 166.3 (166.7) |

Verilator runs the whole Decode image at 47 ms of simulated time per minute on one thread with the edge-clocked harness, against 11 with `--timing` (`runs/verilator_speed.md`). The 1 s run of 40 cells took 25 minutes on a loaded machine (`runs/full_runs.md`).

## Known issues

- The whole Decode image does not meet every clock on two seeds, after runs 9 to 20 (`runs/decode_pnr.md`). The closest are run 19 seed 3, short of clk_sys by 0.04 MHz on the report FIFO's block RAM read (since read through its output register), and seed 4, short of clk_mem by 1.3% in the SRAM controller's range judgement (seven LUT levels); only run 11 seed 3 (static placer, commit 1fbd276) has met every clock. What limits it now is the MAC parser's judgement, whose LUTs the placer pulls 20 to 40 rows from the parser in both runs 19 and 20, the SRAM controller's span update, and flip-flops whose synchronous reset synthesis builds from logic (5,121 in 736 control sets in run 20's netlist, 299 of them alone), which the placer puts far from their drivers (R56). Writing saturation limits from the sign bit did not remove those resets (run 20). The static placer leaves many more such cells across the die (runs 15 and 17), so `make pnr` places the Decode image with HeAP, which takes 30 to 45 minutes per seed on an idle machine.
- Both images are over the mission's totals because several units are over their estimates: the sync-burst engines (4,211 against 2,800 each after three attempts, limited by the multiplier operand selection), the scheduler (5,013 against 3,000 after gaining kinds 2 and 3, no area work yet), the profiler and snapshot reader (about 6,430 against 3,300), the shell (about 6,160 against 3,900, not yet worked on), the MAC (3,302 against 3,000, no waste found in one pass), and the BCCH engine (5,064 against 5,000 with the soft-value weighting). The C/I engine's burst-wide measurement first took it to 4,946 LUTs; sharing the accumulator for the drift sums and the division brought it to 3,755, under its 4,300.
- The Interference top-level cases cannot time a register and a level trigger in the same cycle, a level fire beside a LEVEL write or a host phase write within 64 cycles of a window start, and no 5 s Interference run has been made. The 1 s Interference run found a fault in the snapshot reader's packet-buffer count (run 7 of `runs/full_runs.md`), fixed and run again clean (run 8).
- System information within 5 s is missed for 1 of 740 faded cells in the model (seed 8, cell 23 at 10.06 dB, which never got SI1) after three attempts: R38's re-read rule, soft values weighted by each burst's residual (kept, 730 to 739 of 740), and soft combining of a failed block with its repetition eight multiframes later, which reaches 740 of 740 in the model but only with a scheduler rule binding a cell's blocks to engine `context mod 4` and a second decode pass reading two stores, neither of which is built (one more DP16KD per engine, 110 of 112). With weighting alone the +-50 ppm faded runs give 369 of 370 at +50 ppm (again a cell lacking SI1) and 370 of 370 at -50 ppm. The CI case `bcch` decodes one block of each of four cells, not the whole system information of one cell, which takes about 0.9 s of simulated time.
- The full-length runs fail on faded-cell type-1 records 245 to 362 samples from the truth, beyond the testbench's 240-sample tolerance (4.4 standard deviations of the engine's timing error), because block mode decodes each faded cell about 20 times a second instead of once. The model makes the same records. These stay listed failures.
- A C/I job with a burst found now takes about 15,700 cycles (2,700 before the burst-wide measurement), under 1% of an engine's time at 170 jobs per second. Above 20 dB the C/I clamp still reads 0.6 to 1.9 dB low at 30 dB, and the 2-tap and 3-tap channel profiles have not been run.
- The BCCH engine takes 14,423 cycles per burst and 11,883 per decode against the section's budget of 13,040 and 9,844, well inside the deadline margin.
- Out of context, the shell's clk_mem (125.1 MHz) and clk_sys (164.4 MHz), the sync-burst engine and, on two of four seeds, the profiler and snapshot reader are short of a third above their clocks.
- A region constraint for the shell's SRAM subsystem (run 7) cost 8 to 20% on clk_mem and clk_dsp and was dropped; the shell is not confined to a region. `make pnr` locks the Interference image's shell cells, and the carry cells that nextpnr adds to the shell's chains, where the Decode image's committed seed placed them, but no Interference seed has routed with that lock (Interference run 9): the static placer's legalisation takes up to 45 minutes or more, it leaves a few flip-flops next to the shell unplaced (now placed by `pnr/place_leftovers.py`), and the router then finds no route for the same arc of a locked shell net (`u_shell.pos_mem_update_TRELLIS_FF_Q_DI[3]`) on all three seeds that reached it. The cause was not traced, so the shell is not yet placed identically in both images. HeAP stops with `dict::at()` as soon as the lock is applied. Without the lock the Interference image routes (run 8) and misses clk_mem, clk_dsp and clk_sys on every seed.
- The tone detector's frequency estimate is still pulled by about 2.5 kHz by a stronger neighbour on the channel above; the scheduler's retry at 0 Hz covers cells within about 1 kHz of the nominal frequency only (R36), and at the +-50 ppm ADC tolerance outer channels sit up to 1.28 kHz off (R40).
- The netlist smoke test has not run on the Interference image. Top-level line coverage is 92.9% over both images (`runs/coverage.md`); no case touches the profiler's or C/I engine's registers, MDIO, the loss of a synchronized cell, a retry below the fail limit or a missed block burst, and toggle, branch and expression coverage are not measured.
- The `--timing` build of the testbench (kept for the netlist smoke test) still runs the ADC clock 12.8 ppm slow, because the behavioural PLL model measures its input in whole picoseconds; the default edge-clocked build does not.
- The flash boot rules are cited by document title only, because their section numbers could not be confirmed from a public copy, and the fallback to the golden image happens in the device's configuration logic, which cannot be simulated. The shell has no reconfiguration command, so a new primary image loads at the next power-up or PROGRAMN.
- The host program packs register requests with its own copy of the testbench's encoding; report and capture decoding share the project's packet code.
- A `rst_sys` pulse of one or two cycles in mid-frame lets the MAC transmitter send the cut register response again after the release (found with the MAC testbench on reset lengths 1 to 6; 3 to 6 pass). The shell's reset controller never asserts `rst_sys` for fewer than 16 cycles, so the image cannot produce it, but the packet section states no minimum and the MAC unit does not guard against it.
- The scheduler sees the epoch only on its inputs, so 256 capture resets within the roughly 40 us before the first ring position of a new epoch would leave its contexts in place (case `epoch_alias` of `make -C verif/unit/sched full` fails on it and stays in as a listed miss; `epoch_wrap`, in CI, passes with every step seen). It takes 32 host round trips inside that window. A ring range moving backwards within one epoch, or a wider epoch count, would close it.
- Open review findings: R24 (the 256-step alias the scheduler cannot see), R40, R41, R43 to R46, R53, R55, R56 (see `doc/design_review.rst`).
- CI took 7 minutes 46 seconds on a clean clone with an empty HOME (`.ci/run`, commit dde3f17, the last commit that changed code, tests or the flow) while the machine also ran four place-and-route seeds; the two images' top-level cases and the planted-bug rows take most of it.
