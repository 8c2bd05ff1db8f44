# MAC and packetizer out-of-context closure

The MAC and packetizer (`mac_packetizer`) was placed and routed alone with both of its clocks constrained to 167 MHz. `clk_rx` passes on every seed. `clk_sys` does not: the final netlist reaches 155.5 to 161.0 MHz over seeds 1 to 3, so the target of 167 MHz is missed by about 0.2 to 0.45 ns per cycle. The unit runs at 125 MHz in the image, which it meets with 24% to 29% to spare. The LUT count is also over its budget of 3,000.

```
make -C verif/unit/mac ooc SEED=1
```

which runs

```
yosys -q -l build/mac/ooc/yosys.log -p "read_verilog rtl/mac/*.v; synth_ecp5 -nowidelut -top mac_packetizer \
  -json build/mac/ooc/mac.json; tee -o build/mac/ooc/synth_stat.txt stat"
nextpnr-ecp5 --85k --package CABGA554 --speed 7 --out-of-context --placer static --seed 1 \
  --json build/mac/ooc/mac.json --pre-pack build/mac/ooc/clocks.py \
  --report build/mac/ooc/report.json -l build/mac/ooc/nextpnr.log
```

The pre-pack file holds `ctx.addClock("clk_sys", 167)` and `ctx.addClock("clk_rx", 167)`. The make target fails while a clock misses, as it does now. Seeds 2 and 3 ran the same nextpnr command on the same netlist.

| Resource | Used | Budget |
|---|---|---|
| LUT4, nextpnr count (logic + carry) | 3,140 (2,390 + 750) | 3,000 |
| LUT4 used as RAM (counters), with their write LUTs | 76 + 38 | |
| Combinational cells after packing | 3,476 | |
| FF | 2,611 | |
| DP16KD | 9 | 12 |
| MULT18X18D | 0 | 0 |

| Seed | `clk_sys` (MHz) | `clk_rx` (MHz) | Worst `clk_sys` path |
|---|---|---|---|
| 1 | 155.50 | 204.75 | `u_response.pending` to `rs_ready`, `rs_valid`, `rs_last` and the response length, 5 LUT levels, 4.78 ns of routing |
| 2 | 160.98 | 221.83 | capture buffer `DOB9` to `capture_held`, 5.05 ns from the block RAM and 1.17 ns of routing |
| 3 | 157.51 | 224.06 | capture buffer `DOB9` to `capture_held`, 5.05 ns and 1.30 ns |

The worst path of seed 2:

```
Info:   clk-to-q  5.05  5.05 Source u_capture.u_buffer.memory.0.0.DOB9
Info:      setup  0.00  6.21 Source u_transmit.capture_held_TRELLIS_FF_Q_29.M
Info: 5.05 ns logic, 1.17 ns routing
Info: Max frequency for clock  'clk_rx': 221.83 MHz (PASS at 167.00 MHz)
ERROR: Max frequency for clock 'clk_sys': 160.98 MHz (FAIL at 167.00 MHz)
```

The worst `clk_rx` path runs from the receive CRC through the end-of-frame decision to an event toggle, 4.46 to 4.88 ns.

## Runs that decided something

The first complete design reached 78.6 MHz on `clk_sys` and took 4,420 combinational cells and a multiplier. The multiplier came from indexing the slot lengths with `slot * 12`, and the slowest path started at a block RAM output that fed parser logic directly. The later runs dealt with three causes.

The block RAM outputs are slow. Yosys maps every buffer to DP16KD without its output register (`REGMODE_B = NOREG`), and nextpnr gives that mode 5.05 ns from clock to data. Every buffer output now goes straight into a fabric register, but that register still sees 5.05 ns plus at least 1.1 ns of routing, which alone holds `clk_sys` near 160 MHz. Only the DP16KD's own output register would remove this. This yosys does not infer it, and no primitive may be instantiated here.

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

The LUT4 column counts logic, carry and RAM LUTs as nextpnr does before packing. Runs 4, 7, 8, 10, 12, 13, 15, 16, 18, 19 and 21 each fixed one more deep path and are left out. Run 22 is the final netlist.

## Not met and not checked

`clk_sys` misses 167 MHz for the block RAM reason above, and once that floor is reached a few logic paths of five LUT levels (the response handshake on seed 1) come and go with the seed. The LUT count is 140 over budget counting logic and carry, or 254 with the RAM LUTs. The largest users are the transmit byte select (about 260 LUT4 over its two stages), the register read select (about 200), the report buffer's write select (about 170) and the parser's header checks (about 250). The crossing paths between `clk_rx` and `clk_sys` (gray pointers, slot lengths) are timed by nextpnr as ordinary paths and pass, but their bound of two `clk_sys` cycles was not set or checked as a constraint. Hold was not reported separately.
