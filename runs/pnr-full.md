# Full-device place and route

The whole design is synthesized by flow/synth.sh and placed and routed by
`make pnr` with nextpnr-ecp5 0.11.1 (`--85k --package CABGA381 --speed 8
--placer static`, router1, no allow-fail option) on seeds 1 to 4, four seeds
side by side. Each run is checked by flow/timing_report.py (every clock
against its target, and hold) and flow/crossing_check.py (the routed delay of
every clock crossing), and its routed configuration is packed by ecppack. The
design has no floorplan. Five runs decided the present design, and the last,
on the RTL of commit ed2c6ab, meets the release rule: seed 1 (the committed
seed) and seeds 2 and 3 meet every clock and hold, and seed 4 misses core_clk
and tx_sclk by less than 2 MHz.

| Run | RTL | Result | What followed |
|---|---|---|---|
| 0 | ae4a913, engines with 4,224 rule-image flip-flops each | placed, core clock estimated at 48 to 52 MHz; router2 diverged, router1 had 57,935 of 275,327 arcs left after 89 minutes | the engine loop moved into LUT-RAM truth tables (runs/engine-v2.md) |
| 1 | c551ca0 | routed in 18 to 27 minutes; seed 3 met every clock, the others missed by up to 16.4 MHz | the receiver's idle decode, the store's write enable and the dispatcher's slot encoder were shortened (238a4ea) |
| 2 | 238a4ea | seed 3 met every clock; seed 2 missed tx_sclk alone, by 1.8 MHz | a register after the transmitter's control synchronizer, the dispatcher's payload write a cycle late, the engine's match fields taken from the tally register (c4018ae) |
| 3 | c4018ae | seeds 2 and 4 met every clock; seed 1 missed core_clk at 84.3 MHz; seed 3 placed with the core clock estimated at 53.7 MHz and was stopped with 103,000 arcs left after 37 minutes of routing | the four-state rewrite merged (aa4756d), the dispatcher's lookup fields formed without the grants (8f0b908), the restart counter's event changed (ed2c6ab) |
| 4 | ed2c6ab | seeds 1, 2 and 3 met every clock and hold; seed 4 missed core_clk (88.53 MHz) and tx_sclk (148.41 MHz) | none yet, see Open below |

## Timing

Fmax in MHz after routing, hold from nextpnr's routed analysis. Targets are
90 MHz (core_clk), 100 MHz (sdram_clock), 150 MHz (rx_sclk, tx_sclk), 50 MHz
(reg_clk) and 25 MHz (ref_clk).

| Run | Seed | core_clk | sdram_clock | rx_sclk | tx_sclk | reg_clk | ref_clk | Hold violations | Router (s) |
|---|---|---|---|---|---|---|---|---|---|
| 1 | 1 | 91.73 | **92.59** | **133.65** | 168.52 | 93.83 | 215.15 | 0 | 1,097 |
| 1 | 2 | **88.29** | **89.96** | 153.07 | 177.43 | 95.47 | 193.27 | 0 | 1,491 |
| 1 | 3 | 91.94 | 112.92 | 164.72 | 162.84 | 95.87 | 180.15 | 0 | 1,642 |
| 1 | 4 | **88.94** | 117.07 | 171.70 | 165.78 | 96.14 | 197.28 | 0 | 1,159 |
| 2 | 1 | **87.05** | 120.21 | 152.86 | 161.00 | 95.46 | 176.18 | 0 | 1,661 |
| 2 | 2 | 99.39 | 117.77 | 168.66 | **148.19** | 94.40 | 183.69 | 0 | 1,709 |
| 2 | 3 | 97.88 | 129.08 | 164.96 | 162.50 | 99.06 | 186.53 | 0 | 2,845 |
| 2 | 4 | **89.41** | 129.52 | 182.78 | **134.55** | 97.81 | 186.29 | 0 | 1,894 |
| 3 | 1 | **84.34** | 128.87 | 166.56 | 167.73 | 95.95 | 203.21 | 0 | 1,854 |
| 3 | 2 | 95.98 | 127.55 | 171.97 | 160.93 | 94.99 | 238.49 | 0 | 1,228 |
| 3 | 3 | stopped | | | | | | | |
| 3 | 4 | 98.94 | 126.41 | 167.84 | 163.05 | 94.38 | 217.49 | 0 | 2,792 |
| 4 | 1 | 95.44 | 126.71 | 181.00 | 161.08 | 88.04 | 191.53 | 0 | 1,485 |
| 4 | 2 | 92.28 | 125.47 | 150.58 | 177.94 | 92.93 | 188.08 | 0 | 1,751 |
| 4 | 3 | 98.24 | 120.88 | 160.03 | 176.49 | 91.06 | 202.06 | 0 | 1,182 |
| 4 | 4 | **88.53** | 127.99 | 176.34 | **148.41** | 95.93 | 175.53 | 0 | 1,430 |

Misses are in bold. Router times vary with the load of the machine, which ran
other place-and-route and Verilator jobs beside most of these runs.

```
committed seed met, 2 of 3 others met
```

The placer's estimates were far below the routed figures: run 2 estimated the
core clock at 61.5 to 70.6 MHz before routing. The router reached the
results above without a timing-driven rip-up option.

## Worst paths

Each miss of runs 1 to 3 was a single path class, and each was changed in the
RTL, not in the flow.

| Clock | Run, seed | Path | Change |
|---|---|---|---|
| rx_sclk | 1, 1 | word register, lane idle decode, alignment checks, `align_lost` enable (6 LUTs, 6.0 ns of routing) | idle patterns decoded into registers beside the word register |
| sdram_clock | 1, 2 | `step` compare on a carry chain, then the write-data enable of 512 staging flip-flops across 50 columns | enable registered a step ahead, with an assertion that it equals the old decode |
| core_clk | 1, 2 and 3 | free-slot groups, priority encode to a slot number, decode back to one-hot (12 LUTs) | lowest set bit isolated on the carry chain |
| core_clk | 2, 1 | tag pipeline ready, retry and insert grants, then the write enables of the payload LUT RAMs (9.8 ns of routing) | payload written a cycle after the insert |
| core_clk | 2, 4 | an engine's accept vector, tally, then its verdict register 60 columns away | match fields loaded from the tally register a cycle later |
| tx_sclk | 2, 2 and 4 | `up` from the control synchronizer, placed between core and transmitter, 2.8 to 3.2 ns to the launch logic | control bits registered once more in the tx domain (see Open) |
| core_clk | 3, 1 | tag pipeline ready, the grant chain, then the synchronous reset of the tag pipeline's input register, which held a zero default (9.9 ns of routing) | lookup fields formed without the grants, only the valid bit carries them |

On the committed seed of run 4 the worst core_clk path runs from the
dispatcher's error verdict through the reorder buffer's grant to the engines'
verdict_ready and back to the grant register's reset, with 8.4 ns of its
10.5 ns in routing:

```
clk-to-q  0.40  0.40 Source core.dispatcher.error_verdict_done_TRELLIS_FF_Q.Q
routing  1.68  2.89 Net core.dispatcher.error_valid_TRELLIS_FF_Q_DI_LUT4_Z_D[1] (66,74) -> (95,75)
routing  1.42  7.24 Net core.verdict_ready[6] (93,74) -> (98,62)
routing  2.77 10.19 Net core.engines[6].engine.verdict_ready_LUT4_D_Z (98,62) -> (58,77)
setup  0.29 10.48 Source core.reorder.granted_verdict_TRELLIS_FF_Q_395.LSR
2.12 ns logic, 8.36 ns routing
```

## Open

Seed 4 of run 4 misses on two paths that the changes above did not settle.

| Clock | Path | Cause |
|---|---|---|
| core_clk, 88.53 MHz | the tag pipeline's ready, the retry and insert grants, then the enables and resets of the window entries, from row 9 to row 88 (9.7 ns of routing) | the dispatcher is placed in two halves, at the top left and along the bottom of the die (runs/placement.png), so its grant logic spans the whole height |
| tx_sclk, 148.41 MHz | the transmitter's `up` bit, 3.4 ns of routing from column 41 to column 117 | the register added after the control synchronizer was not placed beside the transmitter; on seeds 1, 3 and 4 of run 4 it sits 53 to 76 columns away, and seeds 1 to 3 still meet tx_sclk at 161 to 178 MHz |

Region constraints that keep the dispatcher in one block and the transmit
control beside its pins are the next step. The floorplan tried so far, a
region per engine, was worse (see below).

## Clock crossings

flow/crossing_check.py compares the worst routed path between each pair of
clocks with the period of the receiving clock (clock and reset plan, Clock
crossings). Every pair met its bound on every run. The tightest pair is
core_clk to tx_sclk, at 4.65 to 5.71 ns against 6.67 ns on the four seeds of
run 4. Seed 1 of run 4:

| from | to | worst routed path (ns) | bound (ns) | result |
|---|---|---|---|---|
| ref_clk | core_clk | 5.73 | 11.11 | PASS |
| ref_clk | reg_clk | 5.19 | 20.00 | PASS |
| ref_clk | rx_sclk | 2.92 | 6.67 | PASS |
| ref_clk | sdram_clock | 5.81 | 10.00 | PASS |
| ref_clk | tx_sclk | 2.33 | 6.67 | PASS |
| core_clk | reg_clk | 1.17 | 20.00 | PASS |
| core_clk | rx_sclk | 3.15 | 6.67 | PASS |
| core_clk | sdram_clock | 6.24 | 10.00 | PASS |
| core_clk | tx_sclk | 5.36 | 6.67 | PASS |
| reg_clk | ref_clk | 1.06 | 40.00 | PASS |
| reg_clk | core_clk | 2.04 | 11.11 | PASS |
| reg_clk | sdram_clock | 1.90 | 10.00 | PASS |
| rx_sclk | ref_clk | 0.94 | 40.00 | PASS |
| rx_sclk | core_clk | 2.10 | 11.11 | PASS |
| rx_sclk | reg_clk | 0.94 | 20.00 | PASS |
| sdram_capture_clk | sdram_clock | 1.24 |  | phase-related, in the interface budget |
| sdram_clock | core_clk | 4.85 | 11.11 | PASS |
| sdram_clock | reg_clk | 0.97 | 20.00 | PASS |
| sdram_clock | sdram_capture_clk | 2.42 |  | phase-related, in the interface budget |
| tx_sclk | ref_clk | 0.94 | 40.00 | PASS |
| tx_sclk | core_clk | 1.99 | 11.11 | PASS |
| tx_sclk | reg_clk | 0.92 | 20.00 | PASS |

## Utilization

Run 4, seed 1, after packing:

| Resource | Used | Available | Use |
|---|---|---|---|
| TRELLIS_COMB | 40,876 | 83,640 | 48 % |
| TRELLIS_FF | 29,098 | 83,640 | 34 % |
| TRELLIS_RAMW | 2,233 | 10,455 | 21 % |
| DP16KD | 137 | 208 | 65 % |
| TRELLIS_IO | 88 | 365 | 24 % |
| EHXPLLL | 2 | 4 | 50 % |
| DCCA | 7 | 56 | 12 % |
| ECLKSYNCB, CLKDIVF, ECLKBRIDGECS | 2, 2, 1 | 10, 4, 2 | |

By unit, from the synthesized netlist of run 4 (flow/unit_size.py, cells
attributed by the names of the nets they drive). LUT sites count a LUT RAM as
four LUTs and a carry cell as two.

| Unit | LUT4 | LUT RAM | Carry | LUT sites | Estimate | Flip-flops | Block RAMs | Estimate |
|---|---|---|---|---|---|---|---|---|
| Scan engines | 13,495 | 2,048 | 461 | 22,609 | 30,400 | 17,140 | 32 | 32 |
| Dispatcher and flow scoreboard | 5,380 | 70 | 77 | 5,814 | 4,500 | 4,784 | 3 | 4 |
| Context cache | 1,397 | 0 | 4 | 1,405 | 1,500 | 1,647 | 64 | 66 |
| Ingress buffer and payload copier | 256 | 3 | 42 | 352 | 1,200 | 368 | 26 | 24 |
| Reorder buffer | 436 | 0 | 19 | 474 | 1,800 | 1,285 | 8 | 8 |
| Host link | 1,251 | 50 | 89 | 1,629 | 3,600 | 1,304 | 2 | 8 |
| SDRAM controller and context mover | 1,792 | 12 | 42 | 1,924 | 2,500 | 1,628 | 0 | 4 |
| Register port, rule loader, counters | 903 | 50 | 163 | 1,429 | 2,000 | 798 | 2 | 2 |
| Glue and clocking | 62 | 0 | 7 | 76 | 0 | 263 | 0 | 0 |
| Total | 24,972 | 2,233 | 904 | 35,712 | 47,500 | 29,217 | 137 | 148 |

The engines are below their estimate because the loop is held in LUT RAM
(runs/engine-v2.md). The dispatcher is above its estimate, as out of context
(runs/dispatcher-ooc.md). Nothing was padded or cut to meet the estimates.

## Placement

runs/placement.png shows the placement of run 4, seed 1, one colour a
unit: engines red, dispatcher light blue, cache yellow, reorder buffer purple,
payload copier cyan, context store green, ingress buffer pink, link dark blue,
register port grey.

## Floorplan attempt

A region per engine (four columns by two rows of 30 by 23 tiles in the middle
band, where block RAM rows 46 and 70 give each region its four block RAMs) was
tried with two seeds each. With the static placer, on the run 1 netlist,
neither seed had finished placing after 16 minutes. HeAP, on the run 2
netlist, placed it with the core clock estimated at 42 MHz and had 99,000 to
114,000 arcs left after 40 minutes of routing. All four were stopped, and the
design stays without regions.

## Not covered

nextpnr does not analyse the pin timing of the link or the SDRAM. Their
budgets are in the SDRAM interface timing chapter and the clock and reset plan,
with the assumed figures marked. The bitstream has not been loaded into a
device.
