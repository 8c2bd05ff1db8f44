# MAC and packetizer out-of-context closure

The MAC and packetizer (`mac_packetizer`) was placed and routed alone with both of its clocks constrained to 167 MHz, a third above the 125 MHz it runs at in the image. The final netlist meets both clocks on seeds 1 to 4: `clk_sys` reaches 170.2 to 176.7 MHz and `clk_rx` 188.8 to 212.7 MHz. It uses 3,302 LUT4 counting logic and carry, which is over the estimate of 3,000 (see the last section).

```
make -C verif/unit/mac ooc SEED=1
```

which runs

```
yosys -q -l build/mac/ooc/yosys.log -p "read_verilog -DSYNTHESIS rtl/mac/*.v rtl/common/ram_sdp_outreg.v; \
  synth_ecp5 -nowidelut -top mac_packetizer -json build/mac/ooc/mac.json; tee -o build/mac/ooc/synth_stat.txt stat"
nextpnr-ecp5 --85k --package CABGA554 --speed 7 --out-of-context --placer static --seed 1 \
  --json build/mac/ooc/mac.json --pre-pack build/mac/ooc/clocks.py \
  --report build/mac/ooc/report.json -l build/mac/ooc/nextpnr.log
```

The pre-pack file holds `ctx.addClock("clk_sys", 167)` and `ctx.addClock("clk_rx", 167)`. The make target fails while a clock misses. Seeds 1 and 2 ran through the make target, and seeds 3 and 4 ran the same nextpnr command on the same netlist.

| Resource | Before (run 22) | After (run 30) | Budget |
|---|---|---|---|
| LUT4, nextpnr count (logic + carry) | 3,140 (2,390 + 750) | 3,302 (2,530 + 772) | 3,000 |
| LUT4 used as RAM, with their write LUTs | 76 + 38 | 156 + 78 | |
| FF | 2,611 | 2,684 | |
| DP16KD | 9 | 9 | 12 |
| MULT18X18D | 0 | 0 | 0 |

| Seed | `clk_sys` before (MHz) | `clk_sys` after (MHz) | `clk_rx` after (MHz) | Worst `clk_sys` path after |
|---|---|---|---|---|
| 1 | 155.50 | 170.62 | 188.79 | report timer flag to the report write address, 5 LUT levels, 4.01 ns of routing |
| 2 | 160.98 | 170.21 | 207.08 | capture lane select, 5 LUT levels |
| 3 | 157.51 | 176.74 | 212.72 | transmit IPv4 header sum, carry chain |
| 4 | | 174.70 | 196.12 | transmit IPv4 header sum, carry chain |

Seed 2 gave 172.44 MHz and 193.42 MHz when it ran beside seed 1 from the run script, on the same netlist, so nextpnr does not repeat exactly here and the last digit of these figures means little. The worst path of seed 1:

```
Info:   clk-to-q  0.46  0.46 Source u_report.expired_TRELLIS_FF_Q.Q
Info:      setup  0.36  5.86 Source u_report.write_address_TRELLIS_FF_Q_2.LSR
Info: 1.86 ns logic, 4.01 ns routing
Info: Max frequency for clock  'clk_rx': 188.79 MHz (PASS at 167.00 MHz)
Info: Max frequency for clock 'clk_sys': 170.62 MHz (PASS at 167.00 MHz)
```

## Second pass: output registers and short paths

The floor of the first pass was the block RAM read. Yosys maps the buffers to DP16KD without the output register, and nextpnr gives that mode 5.05 ns from clock to data, so a buffer read into a fabric register could not pass 6 ns. The four buffers (frame slots, response, report and capture) now use `ram_sdp_outreg`, the common simple dual-port RAM that instantiates DP16KD with `REGMODE` set to `OUTREG`. The read takes two cycles, and the output register takes the place of the fabric register that followed each buffer, so the transmitter's read pipeline keeps its length and 112 holding flops are gone. The output register's clock to data is 0.84 ns:

```
Info:   clk-to-q  0.84  0.84 Source u_frames.block[2].ram.DOB1
Info:    routing  2.31  3.14 Net rx_read_data[5] (44,46) -> (63,56)
```

That line is from run 23, where the frame buffer's output fed the parser's 48-bit MAC compare directly, 2.31 ns away. The parser therefore keeps a fabric register on its byte and its read pipeline grew by one cycle (run 24). The counter RAM stays in LUT RAM.

The response handshake path of seed 1 ran from `pending` through `rs_ready` and `rs_valid` into the buffer's write logic. `rs_ready` is now a register (`accepting`) cleared by the last byte and set again by the send or the drop, so the endpoint's valid meets one LUT level.

With the block RAM gone from the top of the list, logic paths of five and six LUT levels came up one at a time on one seed or the other, as the table shows. Each was cut by registering a decision that did not need to be made in the cycle it was used: the transmit header decode runs a cycle ahead from its own counter, the arbiter's choice is registered once more before IDLE acts on it (a dropped packet now waits four cycles instead of three, so that the release reaches the choice), and the parser keeps the slot compare, the host IP match, the UDP length check and the delivery window as flags. The capture buffer keeps its unit length compares as flags beside its count.

The requester fix of the same pass (Ethernet, report and capture packets, section register responses) first used a four-entry table searched by four parallel 32-bit compares. Synthesis spent 156 LUT4 on those compares alone, so run 29 replaced them by a 16-entry table in LUT RAM read one entry per cycle with a single compare. That took 161 logic LUT4 back and added 8 LUT RAM cells.

| Run | Cause found in the run before | Fix | `clk_sys` seed 1, 2 (MHz) | Logic LUT4 |
|---|---|---|---|---|
| 22 | (first pass, rerun) | none | 155.50 | 2,390 |
| 23 | DP16KD without output register, 5.05 ns, and the response handshake | buffers on `ram_sdp_outreg`, registered `rs_ready`, four-entry requester table | 160.38, 167.25 | 2,660 |
| 24 | frame buffer output straight into the MAC compare, 2.31 ns of routing and 5 levels | parser byte registered, its read pipeline one cycle longer | 159.87, 163.03 | 2,646 |
| 25 | transmit header decode from `count` into `a_constant`, 6 levels | decode a cycle ahead from its own counter | 167.81, 158.30 | 2,670 |
| 26 | arbiter requests into `state`, 6 levels, and the UDP length check, 5 levels | arbiter choice registered, length check a byte earlier | 170.97, 156.05 | 2,656 |
| 27 | parser delivery window from `position`, 6 levels | `at_judge` and `past_judge` flags | 160.77, 167.11 | 2,637 |
| 28 | host IP compare into `learn`, and the slot compare into the parser start, 5 levels each | both compares registered, the slot compare held off in DONE | 175.50, 171.38 | 2,676 |
| 29 | 156 LUT4 in the requester compares | 16-entry LUT RAM table with one compare | 173.85, 164.23 | 2,515 |
| 30 | capture unit length compares through a carry chain into `full`, 6 levels | compares kept as flags beside the count | 170.62, 170.21 | 2,530 |

Runs 23 to 29 ran seeds 1 and 2 side by side from a script with the same commands as the make target.

## First pass

The first complete design reached 78.6 MHz on `clk_sys` and took 4,420 combinational cells and a multiplier. The multiplier came from indexing the slot lengths with `slot * 12`, and the slowest path started at a block RAM output that fed parser logic directly.

Registers loaded under wide conditions were expensive. The learned host MAC and the requester's MAC and IP were loaded inside the parser's decision logic, and ABC copied the condition into every bit, about 1,000 LUT4 in all. They are now loaded one cycle after a registered decision pulse. Marking the buffers `no_rw_check`, since none is read in the cycle it is written, removed another 90 LUT4 and 130 FFs of collision logic.

Logic depth was the rest. Routing here costs close to 1 ns a net, so any path of more than four LUT levels fails. The transmit field select was split over two stages, the transmit arbiter and the report packetizer work from registered flags, the parser registers its wide compares a byte before it uses them and judges a frame at byte 42, and the IPv4 header sum is tested for all ones without folding it.

| Run | Change | `clk_sys` (MHz) | LUT4 |
|---|---|---|---|
| 1 | first complete design | 78.6 | 4,420 cells |
| 2 | decision pulses for the wide loads, `-nowidelut` | 81.6 | 3,680 cells |
| 3 | buffer outputs registered | 102.9 | |
| 5 | transmit down-counters, registered end of frame | 125.3 | |
| 6 | field select in two stages | 130.1 | |
| 9 | parser length check registered | 140.9 | |
| 11 | frame judged at byte 42 | 149.6 | |
| 14 | `no_rw_check` on the buffers | 157.0 | 3,254 |
| 17 | IPv4 sum tested without folding | 159.6 | 3,261 |
| 20 | report write address from a counter | 161.6 | 3,247 |
| 22 | time rule over three cycles, registered end of payload | 155.5, 161.0, 157.5 (seeds 1 to 3) | 3,254 |

The LUT4 column of this table counts logic, carry and RAM LUTs as nextpnr does before packing. Runs 4, 7, 8, 10, 12, 13, 15, 16, 18, 19 and 21 each fixed one more deep path and are left out.

## Not met and not checked

The LUT count is 302 over the estimate counting logic and carry, and 162 above run 22. By module (`synth_ecp5 -noflatten` on the same sources) the transmitter grew by 85 LUT4, mostly for the three-way destination select between the ARP requester, the response's requester and the host, the response unit by 39 for the table search, and the parser by 27 for its timing flags. The table's LUT RAM adds 80 RAM LUTs and 40 write LUTs on top. No further waste was found: the largest users are still the transmit byte select, the register read select, the report buffer's write select and the parser's header checks, each of which serves a field of the packet formats. `synth_ecp5` maps a 32-bit equality to about 37 LUT4 where 21 would do, which weighs on every compare here, but the out-of-context flow keeps the image's synthesis settings.

The margin on `clk_sys` is 2% to 6%, and the worst paths are still five LUT levels, so a change to the report, capture or transmit control can bring one back. The crossing paths between `clk_rx` and `clk_sys` (gray pointers, slot lengths) are timed by nextpnr as ordinary paths and pass, but their bound of two `clk_sys` cycles was not set or checked as a constraint. Hold was not reported separately. The image was not synthesized with this netlist, and `ram_sdp_outreg` was checked only through these runs and its behavioural model in the unit testbench.
