# Full-device place and route

The whole design is synthesized by flow/synth.sh and placed and routed by
`make pnr` with nextpnr-ecp5 0.11.1 (`--85k --package CABGA381 --speed 8
--placer static`, router1, no allow-fail option) on seeds 1 to 4, four seeds
side by side, with the floorplan of flow/floorplan.py run before placement.
Each run is checked by flow/timing_report.py (every clock against its target,
and hold) and flow/crossing_check.py (the routed delay of every clock
crossing), and its routed configuration is packed by ecppack. Six runs decided
the present design. The last, run 5, is part of the release run of commit
9c8455f from a clean checkout (runs/release-1.0.md), and all four seeds meet
every clock and hold.

| Run | RTL | Result | What followed |
|---|---|---|---|
| 0 | ae4a913, engines with 4,224 rule-image flip-flops each | placed, core clock estimated at 48 to 52 MHz; router2 diverged, router1 had 57,935 of 275,327 arcs left after 89 minutes | the engine loop moved into LUT-RAM truth tables (runs/engine-v2.md) |
| 1 | c551ca0 | routed in 18 to 27 minutes; seed 3 met every clock, the others missed by up to 16.4 MHz | the receiver's idle decode, the store's write enable and the dispatcher's slot encoder were shortened (238a4ea) |
| 2 | 238a4ea | seed 3 met every clock; seed 2 missed tx_sclk alone, by 1.8 MHz | a register after the transmitter's control synchronizer, the dispatcher's payload write a cycle late, the engine's match fields taken from the tally register (c4018ae) |
| 3 | c4018ae | seeds 2 and 4 met every clock; seed 1 missed core_clk at 84.3 MHz; seed 3 placed with the core clock estimated at 53.7 MHz and was stopped with 103,000 arcs left after 37 minutes of routing | the four-state rewrite merged (aa4756d), the dispatcher's lookup fields formed without the grants (8f0b908), the restart counter's event changed (ed2c6ab) |
| 4 | ed2c6ab | seeds 1, 2 and 3 met every clock and hold; seed 4 missed core_clk (88.53 MHz) and tx_sclk (148.41 MHz) | the floorplan runs F1 to F6b below, the cache arbiter's mask taken from the grant register (7d296a7), block RAM anchors and link regions (2a0ac06) |
| 5 | 9c8455f, with the deskew, ECC injection, crossing handshake and DELAYG lanes | all four seeds meet every clock and hold | none needed |
| 6 | af082e0, release 1.1 with the window event unit, on the floorplan, pins and clocks of release 1.0 | all four seeds meet every clock and hold | none needed; see Release 1.1 below |
| 7 | d933b61, engine context load and rule image registers | every seed meets every clock and hold; core_clk 91.53 MHz on seed 1, from the core reset's last flop across the die | the reset's last flop built once per unit (5eba810) |
| 8 | 5eba810 | core_clk 94.71 to 102.38 MHz; rx_sclk missed on seeds 2 and 3 (146.99, 147.47 MHz) in the descriptor take | the crossing's full flag registered (c451cea) |
| 9 | 519e181, the dispatcher and reorder buffer changes without runs 7 and 8's fixes (runs/dispatcher-ooc.md) | core_clk 98.06 to 103.36 MHz; rx_sclk missed on seed 4 (145.56 MHz) at the spare block enables | the block start flag registered (1b0efb8) |
| 10 | 1b0efb8 | all four seeds meet every clock and hold, core_clk 94.97 to 105.22 MHz | none needed; the release run then stopped in the four-state run, and the new dispatcher indexing was rewritten for Icarus (66d36e8) |
| 11 | 52e278f, release 1.2, in the release run | all four seeds meet every clock and hold, core_clk 97.68 to 104.76 MHz | none needed; see Release 1.2 below |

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
| 5 | 1 | 98.42 | 118.81 | 161.60 | 172.35 | 96.31 | 149.03 | 0 | 1,020 |
| 5 | 2 | 94.33 | 124.66 | 159.11 | 189.18 | 95.76 | 147.84 | 0 | 877 |
| 5 | 3 | 100.54 | 121.26 | 162.52 | 165.81 | 92.31 | 168.80 | 0 | 962 |
| 5 | 4 | 102.74 | 118.58 | 163.51 | 166.75 | 95.39 | 186.64 | 0 | 906 |
| 6 | 1 | 92.11 | 116.85 | 165.26 | 168.69 | 83.89 | 174.92 | 0 | 1,423 |
| 6 | 2 | 98.11 | 120.98 | 165.78 | 166.83 | 89.57 | 182.38 | 0 | 1,472 |
| 6 | 3 | 94.70 | 127.37 | 167.90 | 170.79 | 84.77 | 181.69 | 0 | 1,468 |
| 6 | 4 | 93.48 | 130.23 | 169.92 | 168.46 | 95.68 | 180.83 | 0 | 1,318 |
| 7 | 1 | 91.53 | 121.54 | 164.53 | 171.41 | 93.80 | 182.88 | 0 | 1,705 |
| 7 | 2 | 96.78 | 123.90 | 171.94 | 170.07 | 92.28 | 169.09 | 0 | 1,637 |
| 7 | 3 | 99.70 | 114.32 | 170.85 | 170.68 | 95.17 | 179.15 | 0 | 1,973 |
| 7 | 4 | 101.12 | 120.28 | 158.81 | 159.72 | 89.30 | 187.65 | 0 | 1,643 |
| 8 | 1 | 101.15 | 126.86 | 153.82 | 176.24 | 87.91 | 177.97 | 0 | 1,599 |
| 8 | 2 | 94.71 | 133.30 | **146.99** | 170.04 | 90.44 | 182.72 | 0 | 1,263 |
| 8 | 3 | 96.77 | 126.94 | **147.47** | 175.10 | 88.12 | 170.79 | 0 | 1,280 |
| 8 | 4 | 102.38 | 118.57 | 169.89 | 160.23 | 92.02 | 169.06 | 0 | 1,380 |
| 10 | 1 | 105.22 | 131.56 | 159.49 | 164.31 | 88.87 | 161.03 | 0 | 1,120 |
| 10 | 2 | 94.97 | 124.29 | 169.64 | 170.39 | 90.52 | 200.92 | 0 | 992 |
| 10 | 3 | 100.99 | 126.42 | 174.58 | 166.42 | 96.68 | 161.58 | 0 | 1,196 |
| 10 | 4 | 95.52 | 125.08 | 168.69 | 163.03 | 95.50 | 181.23 | 0 | 1,099 |
| 11 | 1 | 103.66 | 127.31 | 177.68 | 169.89 | 99.69 | 172.12 | 0 | 1,320 |
| 11 | 2 | 97.68 | 124.58 | 169.72 | 159.59 | 95.95 | 163.40 | 0 | 1,337 |
| 11 | 3 | 104.76 | 125.36 | 174.58 | 168.80 | 91.03 | 167.34 | 0 | 1,392 |
| 11 | 4 | 103.14 | 128.06 | 162.34 | 170.01 | 95.87 | 166.09 | 0 | 1,404 |

Run 9 was routed on its own branch, and its figures are in the dispatcher's
out-of-context record. Misses are in bold. Router times vary with the load of the machine, which ran
other place-and-route and Verilator jobs beside most of these runs.

Run 5, as flow/timing_report.py printed it in the release run:

```
committed seed met, 3 of 3 others met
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

On the committed seed of run 5 the worst core_clk path stays inside the
dispatcher, from a tracked entry's continuation bit through the eligibility
logic to the next eligible register, with 8.0 ns of its 10.2 ns in routing:

```
clk-to-q  0.40  0.40 Source core.dispatcher.tracked_continues_TRELLIS_FF_Q_28.Q
routing  1.27  1.67 Net core.dispatcher.tracked_continues[6] (52,73) -> (49,69)
routing  2.29  7.64 Net core.dispatcher.eligible_TRELLIS_FF_Q_14_DI_LUT4_Z_D_LUT4_Z_D_LUT4_Z_D_LUT4_Z_D[1] (50,69) -> (67,85)
routing  1.07  9.86 Net core.dispatcher.eligible_TRELLIS_FF_Q_14_DI_LUT4_Z_D[0] (67,85) -> (71,86)
setup  0.00 10.16 Source core.dispatcher.eligible_TRELLIS_FF_Q_14.DI
2.19 ns logic, 7.97 ns routing
```

## Seed 4 of run 4

Seed 4 of run 4 missed on two paths that the RTL changes above did not
settle.

| Clock | Path | Cause | Run 5 |
|---|---|---|---|
| core_clk, 88.53 MHz | the tag pipeline's ready, the retry and insert grants, then the enables and resets of the window entries, from row 9 to row 88 (9.7 ns of routing) | the dispatcher was placed in two halves, at the top left and along the bottom of the die, so its grant logic spanned the whole height | with its tag RAMs fixed in row 46 the dispatcher is one block in the centre columns; core_clk 94.33 to 102.74 MHz |
| tx_sclk, 148.41 MHz | the transmitter's `up` bit, 3.4 ns of routing from column 41 to column 117 | the register after the control synchronizer was placed 53 to 76 columns from the transmitter | held in the transmit region; tx_sclk 165.81 to 189.18 MHz |

## Clock crossings

flow/crossing_check.py compares the worst routed path between each pair of
clocks with its bound (clock and reset plan, Clock crossings): the shorter of
the two periods for a pair that carries a Gray-coded pointer or count, the
receiving period for a pair that carries only levels. Every pair met its bound
on every seed of run 5, in a check of the four routed reports together. The
tightest pairs are ref_clk to tx_sclk, 3.12 to 3.33 ns against 6.67 ns, and
core_clk to tx_sclk, 2.95 to 3.10 ns against 6.67 ns; in run 4, before the
transmit region, core_clk to tx_sclk was 4.65 to 5.71 ns. Seed 1 of run 5:

| from | to | kind | worst routed path (ns) | bound (ns) | result |
|---|---|---|---|---|---|
| ref_clk | core_clk | level | 4.49 | 11.11 | PASS |
| ref_clk | reg_clk | level | 4.09 | 20.00 | PASS |
| ref_clk | rx_sclk | level | 2.80 | 6.67 | PASS |
| ref_clk | sdram_clock | level | 4.57 | 10.00 | PASS |
| ref_clk | tx_sclk | level | 3.30 | 6.67 | PASS |
| core_clk | reg_clk | Gray | 1.33 | 11.11 | PASS |
| core_clk | rx_sclk | Gray | 1.89 | 6.67 | PASS |
| core_clk | sdram_clock | Gray | 3.24 | 10.00 | PASS |
| core_clk | tx_sclk | Gray | 3.10 | 6.67 | PASS |
| reg_clk | ref_clk | level | 2.97 | 40.00 | PASS |
| reg_clk | core_clk | level | 1.66 | 11.11 | PASS |
| reg_clk | sdram_clock | level | 1.67 | 10.00 | PASS |
| rx_sclk | ref_clk | level | 1.20 | 40.00 | PASS |
| rx_sclk | core_clk | Gray | 1.21 | 6.67 | PASS |
| rx_sclk | reg_clk | Gray | 1.55 | 6.67 | PASS |
| sdram_capture_clk | sdram_clock | fixed phase | 1.67 | | in the interface budget |
| sdram_clock | core_clk | Gray | 1.24 | 10.00 | PASS |
| sdram_clock | reg_clk | Gray | 1.13 | 10.00 | PASS |
| sdram_clock | sdram_capture_clk | fixed phase | 1.63 | | in the interface budget |
| tx_sclk | ref_clk | level | 0.93 | 40.00 | PASS |
| tx_sclk | core_clk | Gray | 1.47 | 6.67 | PASS |
| tx_sclk | reg_clk | Gray | 1.38 | 6.67 | PASS |

## Utilization

Run 5, seed 1, after packing:

| Resource | Used | Available | Use |
|---|---|---|---|
| TRELLIS_COMB | 43,175 | 83,640 | 52 % |
| TRELLIS_FF | 30,051 | 83,640 | 36 % |
| TRELLIS_RAMW | 2,233 | 10,455 | 21 % |
| DP16KD | 137 | 208 | 66 % |
| TRELLIS_IO | 88 | 365 | 24 % |
| EHXPLLL | 2 | 4 | 50 % |
| DCCA | 7 | 56 | 12 % |
| ECLKSYNCB, CLKDIVF, ECLKBRIDGECS | 2, 2, 1 | 10, 4, 2 | |

By unit, from the synthesized netlist of run 5 (flow/unit_size.py, cells
attributed by the names of the nets they drive). LUT sites count a LUT RAM as
four LUTs and a carry cell as two.

| Unit | LUT4 | LUT RAM | Carry | LUT sites | Estimate | Flip-flops | Block RAMs | Estimate |
|---|---|---|---|---|---|---|---|---|
| Scan engines | 13,489 | 2,048 | 465 | 22,611 | 30,400 | 17,051 | 32 | 32 |
| Dispatcher and flow scoreboard | 5,381 | 70 | 77 | 5,815 | 4,500 | 4,784 | 3 | 4 |
| Context cache | 2,039 | 0 | 0 | 2,039 | 1,500 | 1,941 | 64 | 66 |
| Ingress buffer and payload copier | 258 | 3 | 42 | 354 | 1,200 | 375 | 26 | 24 |
| Reorder buffer | 440 | 0 | 19 | 478 | 1,800 | 1,285 | 8 | 8 |
| Host link | 1,562 | 50 | 89 | 1,940 | 3,600 | 1,591 | 2 | 8 |
| SDRAM controller and context mover | 3,068 | 12 | 42 | 3,200 | 2,500 | 1,851 | 0 | 4 |
| Register port, rule loader, counters | 966 | 50 | 163 | 1,492 | 2,000 | 936 | 2 | 2 |
| Glue and clocking | 68 | 0 | 7 | 82 | 0 | 356 | 0 | 0 |
| Total | 27,271 | 2,233 | 904 | 38,011 | 47,500 | 30,170 | 137 | 148 |

The engines are below their estimate because the loop is held in LUT RAM
(runs/engine-v2.md). The dispatcher is above its estimate, as out of context
(runs/dispatcher-ooc.md). The context cache and the SDRAM controller grew by
about 630 and 1,280 LUT4 over run 4 with the error injection of the register
map, which flips any one or two chosen bits of a 576-bit line on three paths,
and are now above their estimates. Nothing was padded or cut to meet the
estimates.

## Placement

The placement pictures colour one unit a colour, with the link regions outlined: each engine in its own shade,
reds for engines 0 to 3 on the left flank and browns and oranges for engines
4 to 7 on the right, dispatcher light blue, cache yellow, reorder buffer
purple, payload copier cyan, context store green, ingress buffer pink, link
dark blue, register port grey.

## Floorplan attempt

A region per engine (four columns by two rows of 30 by 23 tiles in the middle
band, where block RAM rows 46 and 70 give each region its four block RAMs) was
tried with two seeds each. With the static placer, on the run 1 netlist,
neither seed had finished placing after 16 minutes. HeAP, on the run 2
netlist, placed it with the core clock estimated at 42 MHz and had 99,000 to
114,000 arcs left after 40 minutes of routing. All four were stopped.

## Floorplan runs

The floorplan of doc/floorplan.rst came out of the runs below, each with
flow/pnr.sh and a version of flow/floorplan.py. The static placer spreads
cells without regard to regions and only applies them when it legalises,
which explains the runs that did not finish.

| Run | RTL | Floorplan | Placer | Result |
|---|---|---|---|---|
| F1 | ed2c6ab | engine RAMs fixed; bands of 41 columns by 16 to 22 rows for the engines, columns 43 to 83 by rows 35 to 69 for the dispatcher, link regions | static | 4 seeds still legalising after 18 minutes; stopped |
| F2 | ed2c6ab | as F1 | HeAP | 3 seeds stopped with a LUT RAM of the descriptor FIFO unplaceable: the packer had put the dispatcher's flip-flops that it drives into its slice, and no tile lies in both regions |
| F3 | 33a58c9 | as F1, such flip-flop pairs left out of the regions | HeAP | no placer iteration on 4 seeds after 33 minutes; a run allowing a million attempts a cell made none in 20 minutes either; stopped |
| F4a | 33a58c9 | RAMs of the engines and the dispatcher fixed; dispatcher region as F1; link regions | static | 2 seeds still legalising after 20 minutes; stopped |
| F4b | 33a58c9 | RAMs fixed; link regions only | static | seeds 4 and 1 meet every clock and hold: core_clk 91.42 and 95.08 MHz, tx_sclk 197.55 and 187.02 MHz |
| F6a | 07f598a | RAMs fixed; dispatcher in columns 43 to 83, rows 35 to 93; link regions | static | 2 seeds still legalising after 8 minutes; stopped |
| F6b | 07f598a | as F6a, with an engine band of 61 columns by 30 to 35 rows, overlapping its neighbours, around each engine's RAM row | static | routed; core_clk 73.12 and 69.52 MHz, rx_sclk 158.08 and 148.39 MHz |
| F7 | 7d296a7 | as F6b | static | routed, with 30 to 33 minutes of routing; core_clk 79.05 and 84.63 MHz, the arbiter's pick to `grant_engine` at 11.8 ns with 9.4 ns of routing between rows 33 and 59 |
| F8 | 7d296a7 | as F6b, with only flip-flops, LUT RAMs, carry chains and block RAMs held in regions and every plain LUT free | static | seed 4 meets every clock (core_clk 90.64 MHz), seed 1 misses core_clk at 85.10 MHz, again on the arbiter, its LUTs drawn between rows 31 and 53 by the engines' port registers in their bands |

F4b shows where the fixed block RAMs alone put each unit: 82 to 96 % of each
engine's cells fall in the F6b bands and 91 % of the dispatcher's in the
F6a block, against 22 to 66 % for the F1 regions. The F6b regions were drawn
from that and placed in normal time, but both seeds missed core_clk on one
path:

```
clk-to-q  0.40  0.40 Source core.engines[0].engine.cache_ack_TRELLIS_FF_Q.Q
routing  2.16  2.55 Net core.cache_ack[0] (52,33) -> (62,51)
routing  1.81  6.51 Net core.cache.pick_LUT4_Z_2_D[0] (64,54) -> (52,33)
routing  1.96  8.66 Net core.cache.pick[0] (52,33) -> (63,53)
routing  1.15 10.85 Net core.engines[4].engine.cache_ack_LUT4_C_Z[0] (66,53) -> (66,33)
routing  1.85 12.88 Net core.cache.pick[4] (66,33) -> (65,54)
setup  0.00 14.38 Source core.cache.priority_mask_TRELLIS_FF_Q_5.DI
2.84 ns logic, 11.54 ns routing
```

The path is the cache's port A arbiter, from its acknowledge register through
the pick to the carry chain of the next priority mask. yosys names several of
its LUTs after the engines' port nets (``core.engines[k].engine.cache_ack``),
so the name prefix held them in the regions of engines 2, 4 and 6, on both
flanks, and the arbiter was split across the die. Two changes followed: the
priority mask is now taken from the grant register in the cycle after a
grant, when no pick is made (7d296a7), which takes the carry chain off the
path, and the engines and the dispatcher lost their regions, keeping only
their fixed block RAMs (2a0ac06). F7 ran the F6b regions on the RTL with the new mask and still missed
core_clk on the arbiter, now from the acknowledge through the pick to the
grant's engine number, its LUTs pulled apart by the engine bands. F8, run
after the release, left every plain LUT out of the regions so that no LUT is
held by its name, and the arbiter was still pulled apart by the engines'
registers in their bands. Run 5 has no engine or dispatcher regions. On rx_sclk, F6b seed 1 missed by 1.6 MHz on
the descriptor queue's read enable after the deskew work, with the receive
region 63 % full; the region was widened from 17 to 25 columns.

## Release 1.1

Run 6 places and routes the design with the window event unit in every engine
(RTL of af082e0, run from 1d6edfa) on the pins, I/O standards, clock
frequencies, PLL settings and floorplan of release 1.0. Nothing of these
changed:

```
$ git diff --stat 9c8455f -- constr/ flow/floorplan.py rtl/top/clock_gen.sv
$
```

flow/timing_report.py now checks every clock by name and target against the
clock table of the clock and reset plan, so the figures below are also a
check that no clock moved. All four seeds meet every clock and hold:

```
committed seed met, 3 of 3 others met
```

| Item | Release 1.0 (run 5) | Release 1.1 (run 6) |
|---|---|---|
| core_clk, MHz (90) | 94.33 to 102.74 | 92.11 to 98.11 |
| sdram_clock, MHz (100) | 118.58 to 124.66 | 116.85 to 130.23 |
| rx_sclk, MHz (150) | 159.11 to 163.51 | 165.26 to 169.92 |
| tx_sclk, MHz (150) | 165.81 to 189.18 | 166.83 to 170.79 |
| reg_clk, MHz (50) | 92.31 to 96.31 | 83.89 to 95.68 |
| Hold violations | 0 | 0 |
| Tightest crossing, core_clk to tx_sclk | 2.95 to 3.10 ns of 6.67 | 3.97 to 4.35 ns of 6.67 |
| TRELLIS_COMB after packing | 43,175 | 45,617 |
| TRELLIS_FF | 30,051 | 31,543 |
| DP16KD | 137 | 137 |
| Router time, s | 877 to 1,020 | 1,318 to 1,472 |

Every crossing met its bound on every seed. The router times are not
comparable, because run 6 shared the machine with a CI run and two testbench
runs.

The core clock's margin fell from 4.8 % to 2.3 % on the worst seed. The worst
core_clk paths are not in the event unit on three seeds of four: seed 1 ends
in the dispatcher's victim compare (``core.dispatcher.tags.d_victim``, 2.38 ns
logic and 8.48 ns routing) and seed 4 in its forwarding logic, as in release
1.0. Seed 3's worst path ends in an event unit, at the valid flag of engine
5's next event (``engines[5].engine.events.event_valid``, 2.19 ns logic and
8.36 ns routing, 94.70 MHz). The cache's port A arbiter, which limited the
engine regions of runs F7 and F8, is not among the worst paths, so it was
left as it is.

By unit, from the synthesized netlist (flow/unit_size.py):

| Unit | LUT sites, 1.0 | LUT sites, 1.1 | Flip-flops, 1.0 | Flip-flops, 1.1 | Block RAMs |
|---|---|---|---|---|---|
| Scan engines | 22,611 | 24,544 | 17,051 | 18,415 | 32 |
| Dispatcher and flow scoreboard | 5,815 | 5,809 | 4,784 | 4,784 | 3 |
| Context cache | 2,039 | 2,122 | 1,941 | 2,007 | 64 |
| Ingress buffer and payload copier | 354 | 356 | 375 | 376 | 26 |
| Reorder buffer | 478 | 474 | 1,285 | 1,285 | 8 |
| Host link | 1,940 | 1,941 | 1,591 | 1,591 | 2 |
| SDRAM controller and context mover | 3,200 | 3,188 | 1,851 | 1,851 | 0 |
| Register port, rule loader, counters | 1,492 | 1,586 | 936 | 970 | 2 |
| Glue and clocking | 82 | 81 | 356 | 383 | 0 |
| Total | 38,011 | 40,101 | 30,170 | 31,662 | 137 |

Each engine grew by 241.6 LUT sites and 170.5 flip-flops, within the tenth
of release 1.0 (282.6 and 213.1); the arithmetic is in runs/engine-ooc.md.
The context cache's 83 LUT sites and 66 flip-flops more were not traced. They
are cells that yosys names after cache nets, and the cache's RTL did not
change. The register port grew with the clear of the staged event count.

## Release 1.2

Release 1.2 wins back the core clock margin of release 1.0 on the same pins,
I/O standards, clocks, PLL settings and floorplan:

```
$ git diff --stat 9c8455f -- constr/ rtl/top/clock_gen.sv flow/floorplan.py
$
```

The target is core_clk at 94.33 MHz or more, the worst seed of release 1.0,
on every seed, with every other clock and hold met as well. It was first
reached in run 10 (1b0efb8) on all four seeds. The release run of `make full`
from a clean checkout of 52e278f (runs/release-1.2.md) is run 11. Its RTL
differs from run 10's only in three index expressions of the dispatcher that
were rewritten for Icarus, but synthesis mapped the design differently, so the
figures moved. All four seeds meet every clock and hold again:

```
committed seed met, 3 of 3 others met
```

| Clock (target) | Release 1.1 (run 6) | Release 1.2 (run 11) |
|---|---|---|
| core_clk (90 MHz) | 92.11, 98.11, 94.70, 93.48 | 103.66, 97.68, 104.76, 103.14 |
| sdram_clock (100 MHz) | 116.85, 120.98, 127.37, 130.23 | 127.31, 124.58, 125.36, 128.06 |
| rx_sclk (150 MHz) | 165.26, 165.78, 167.90, 169.92 | 177.68, 169.72, 174.58, 162.34 |
| tx_sclk (150 MHz) | 168.69, 166.83, 170.79, 168.46 | 169.89, 159.59, 168.80, 170.01 |
| reg_clk (50 MHz) | 83.89, 89.57, 84.77, 95.68 | 99.69, 95.95, 91.03, 95.87 |
| hold violations | 0 | 0 |
| tightest crossing, core_clk to tx_sclk | 3.97 to 4.35 ns of 6.67 | 3.28 to 3.65 ns of 6.67 |
| TRELLIS_COMB after packing | 45,617 | 46,336 |
| TRELLIS_FF | 31,543 | 31,796 |

Figures are for seeds 1, 2, 3 and 4 in that order.

### Worst paths

flow/worst_paths.py now lists the twenty worst core_clk endpoints of every
seed from nextpnr's SDF, with the LUT levels, the longest hop, the fan-out
and a cause, and groups them by unit and cause (`worst_paths.txt` beside
each seed's report). Its worst delay for every clock equals nextpnr's on
every endpoint. Of the 80 worst paths of release 1.1 (run 6), 45 began at one
address bit of the rule image chain (the engines' copy merged with the next
chain stage), and the rest ended in the dispatcher's victim choice and
eligibility, in the reorder buffer's grant-driven resets and in engine 5's
context load. The engine work is in runs/engine-ooc.md, the dispatcher and
reorder buffer work in runs/dispatcher-ooc.md, and each change has its row in
the design review (CL-17 to CL-24).

Each run then showed the next cause:

- Run 7 (the engine changes) freed the rule image chain and the engines'
  context load from the lists. Seed 1 fell to 91.53 MHz on a path from the
  core reset's last synchronizer flop, which synthesis had merged with every
  copy of the reset, through its OR with the flush (390 loads) into the
  reorder buffer, with a 3.43 ns hop across the die.
- Run 8 built the last flop once for each unit. core_clk rose to 94.71 MHz
  or more on every seed, but rx_sclk missed on seeds 2 and 3. Both paths ran
  from the descriptor crossing's synchronized read pointer through its Gray
  compare, the take and the queue's prefetch enables into the queue's block
  RAM enable, six LUTs. The receive RTL had not changed since release 1.1,
  and in run 7 the same logic had passed at 158.81 MHz or more.
- Run 9, the dispatcher and reorder buffer changes routed alone, reached
  98.06 MHz or more on core_clk, and rx_sclk missed on seed 4 on the block
  compare of `payload_index` into the spare block enables.
- Run 10 has all of these fixes. Every clock and hold is met on every seed,
  with core_clk at 94.97 and 95.52 MHz on seeds 2 and 4, 0.7 % and 1.3 %
  above the target. On both the worst path was the commit hold (below).
- Run 11, the release run, meets every clock and hold on every seed with
  core_clk 3.5 % or more above the target.

The worst core_clk path of each seed in run 11:

| Seed | Delay (ns) | Path | Levels | Cause |
|---|---|---|---|---|
| 1 | 9.647 | engine 0's state vector into its match tally, a 3.29 ns hop from (36,17) to (79,40) | 6 | carry chain, fan-out across the die |
| 2 | 10.237 | `commit_settle` through the dispatch hold and the dispatcher's pick into the reset of a window entry's `valid` | 6 | routing |
| 3 | 9.546 | the same as seed 2 | 6 | fan-out across the die |
| 4 | 9.696 | the tag pipeline's `clearing` through the insert grant (71 loads) into the reset of `waiting` | 5 | routing |

```
| 1 | 9.647 | 1.464 | core.engines[0].engine.automaton.state_vector_TRELLIS_FF_Q_7 | core.engines[0].engine.tally_TRELLIS_FF_Q.DI | 6 | 2.335 | 7.312 | 3.291 core.engines[0].engine.state_vector[24] | 67 | (36,17) to (79,40) | ...
| 1 | 10.237 | 0.874 | core.commit_settle_TRELLIS_FF_Q_1 | core.dispatcher.valid_TRELLIS_FF_Q_12.LSR | 6 | 1.762 | 8.475 | 2.450 core.dispatcher.pick_LUT4_Z_C[2] | 4 | (42,41) to (25,64) | ...
| 1 | 9.696 | 1.415 | core.dispatcher.tags.clearing_TRELLIS_FF_Q | core.dispatcher.waiting_TRELLIS_FF_Q_28.LSR | 5 | 1.582 | 8.114 | 2.159 core.dispatcher.grant_insert | 71 | (28,57) to (5,68) | ...
```

Grouped by unit, the twenty worst paths of run 11 end in the dispatcher and
its age matrix (1, 13, 9 and 12 paths on seeds 1 to 4) and in the engines
(19, 7, 11 and 8), mostly engine 0's tally and the state loops through the
LUT RAM tables. Grouped by cause, they are routing and fan-out across the die
(6, 13, 8 and 12), carry chains (11, 6, 2 and 4) and LUT RAM reads (3, 1, 9
and 4). One path has logic levels as its cause. No path of the tag
pipeline's victim choice, the eligibility, the reorder buffer, the rule image
chain, the engines' context load or the receive link is among them.

Two dispatcher paths that were not changed remain near the top. The commit
hold (`commit_hold`, formed from the settle counter's compare and
`commit_stop`) reaches the window entries across the die, and the insert
grant reaches the reset and enable pins of every window entry. Engine 0's
tally was placed 43 columns from its state register on seed 1. All three were
left as they are, because every seed meets the target.

### Placement

runs/placement.png showed seed 1 of run 11 until release 1.3, whose run 15 replaced it.

## Release 1.3

Release 1.3 keeps the pins, I/O standards, clocks, PLL settings and floorplan of
release 1.0, and `git diff --stat 9c8455f -- constr/ rtl/top/clock_gen.sv
flow/floorplan.py` is again empty. Its RTL changes are the receive link's
descriptor queue on four 18-bit block RAMs with their output registers, the CRC
terms of both link directions computed a word ahead, and VERSION 1.3
(runs/link-ooc.md). The target is unchanged: every clock and hold met on every
seed, with core_clk at 94.33 MHz or more.

| Clock (target) | Run 12 (611d85b) | Run 13 (7081a4a) | Run 14 (34592a1) |
|---|---|---|---|
| core_clk (90 MHz) | 98.87, 100.38, 99.09, 102.11 | 98.11, **91.86**, 103.99, 102.40 | 104.26, 104.31, 102.24, 106.68 |
| sdram_clock (100 MHz) | 125.94, 131.61, 123.69, 129.67 | 127.11, 136.56, 125.57, 120.06 | 122.40, 119.86, 126.41, 126.02 |
| rx_sclk (150 MHz) | 157.85, 163.67, 170.13, 164.23 | 169.29, 182.15, 172.32, 171.23 | 169.06, 162.05, 157.26, 168.38 |
| tx_sclk (150 MHz) | **149.05**, 163.88, 166.28, 159.18 | 170.42, 179.73, 180.93, 173.40 | 166.75, 171.44, 176.68, 170.53 |
| reg_clk (50 MHz) | 91.63, 96.35, 90.36, 93.03 | 100.02, 95.97, 94.73, 91.98 | 91.33, 100.10, 91.01, 93.54 |
| hold violations | 0 | 0 | 0 |
| TRELLIS_COMB, TRELLIS_FF | 46,255, 31,806 | 46,358, 31,875 | 46,431, 31,877 |
| DP16KD | 139 of 208 | 139 | 139 |

Figures are for seeds 1 to 4 in that order, in MHz. Bold figures miss their
target.

Run 12 missed tx_sclk on seed 1 by 0.04 ns. The path ran from `first_credit`
through the record start and the priority chain of the transmit word into
`launch_word`, seven LUTs with 5.05 ns of routing. The word is now chosen a cycle
ahead in two registered parts, and the Gray decode of the credit counts, which
had also mapped to seven levels, takes two cycles (commit 7081a4a, runs/link-ooc.md).

Run 13 met tx_sclk on every seed with 13 % or more in hand, but core_clk fell to
91.86 MHz on seed 2 on the commit hold, which release 1.2 had left as it was:

```
| 1 | 10.886 | 0.225 | core.commit_settle_TRELLIS_FF_Q | core.dispatcher.valid_TRELLIS_FF_Q_5.LSR | 6 | 1.762 | 9.124 | 2.990 core.dispatcher.eligible_TRELLIS_FF_Q_10_DI_LUT4_Z_D_LUT4_Z_2_D[0] | 35 | (47,36) to (15,68) | FF | core | core.dispatcher | fan-out across the die |
```

The dispatch enable was formed from the settle counter's compare, `commit_stop`
and the restart state's decode. Its restart and settle terms are now registered
from their next values, so the enable is one LUT of three flip-flops (commit
34592a1). An assertion in simulation compares it with the direct form every
cycle, and it fired in the `commit` and `windows_commit` scenarios with the
settle compare planted one count short. The testbench CI set passed 99 of 99
on 34592a1.

Run 14 meets every clock and hold on every seed, with core_clk 8.4 % or more
above the target of 94.33 MHz. Its worst core_clk paths are the engines' state
loops through the LUT RAM tables (seeds 1 and 4, 9.59 and 9.37 ns), the tag
pipeline's `clearing` through the insert grant into the window entries (seed 2,
9.59 ns) and the rule staging RAM's output into the commit check's event count
(seed 3, 9.78 ns, a 4.62 ns hop from (109,22) to (55,23)). The commit hold is no
longer among the twenty worst paths of any seed.

Run 15 is the release run of `make full` from a clean checkout of ae1606e
(runs/release-1.3.md). Its RTL differs from run 14's only in one branch of the
transmit word written for Icarus, which synthesis mapped to 75 fewer COMB sites,
so the placement moved. All four seeds meet every clock and hold:

```
committed seed met, 3 of 3 others met
```

| Clock (target) | Release 1.2 (run 11) | Release 1.3 (run 15) |
|---|---|---|
| core_clk (90 MHz) | 103.66, 97.68, 104.76, 103.14 | 101.79, 99.49, 105.57, 104.99 |
| sdram_clock (100 MHz) | 127.31, 124.58, 125.36, 128.06 | 126.86, 130.29, 116.50, 128.19 |
| rx_sclk (150 MHz) | 177.68, 169.72, 174.58, 162.34 | 178.32, 156.84, 176.12, 182.68 |
| tx_sclk (150 MHz) | 169.89, 159.59, 168.80, 170.01 | 169.06, 174.61, 179.60, 183.35 |
| reg_clk (50 MHz) | 99.69, 95.95, 91.03, 95.87 | 95.12, 85.44, 99.76, 90.51 |
| hold violations | 0 | 0 |
| tightest crossing, core_clk to tx_sclk | 3.28 to 3.65 ns of 6.67 | 3.16 to 3.95 ns of 6.67 |
| TRELLIS_COMB after packing | 46,336 | 46,356 |
| TRELLIS_FF | 31,796 | 31,877 |
| DP16KD | 137 of 208 | 139 of 208 |

core_clk is 5.5 % or more above the target of 94.33 MHz. The worst core_clk paths
of the four seeds are the tag pipeline's `clearing` through the insert grant
(seeds 1 and 4, 9.82 and 9.53 ns), the rule staging RAM's output into the commit
check's event count (seed 2, 10.05 ns, with a 4.62 ns hop across the die) and
engine 4's state loop through its LUT RAM tables (seed 3, 9.47 ns). The staging
RAM's path is read once at a commit and its check has 1.06 ns of slack. It was
not changed.

### Placement

runs/placement.png showed the placement of seed 1 of run 15 until release 1.4.

## Release 1.4

Release 1.4 moves every block RAM off the inferred 36-bit form (the
specification, Block RAMs). The pins, I/O standards, clocks and PLL settings
are those of release 1.0, and `git diff 9c8455f -- constr/ rtl/top/clock_gen.sv`
is empty. The floorplan keeps release 1.0's anchors for the engines and fixes
the dispatcher's tag store, now five RAMs, on columns 58 to 69 of row 46
(doc/floorplan.rst). The target is unchanged, and `make pnr` now checks it
itself: every clock and hold met on every seed, with core_clk at 94.33 MHz or
more.

| Clock (target) | Run 16 (trial) | Run 17 (c9d7b09) | Run 18 (e15335e) |
|---|---|---|---|
| core_clk (90 MHz) | 103.78, 108.27, 100.59, 99.51 | 106.88, 105.39, 100.82, 108.73 | 104.79, 102.08, 105.08, 103.52 |
| sdram_clock (100 MHz) | 109.16, 131.67, 119.77, 113.47 | 120.60, 119.66, 119.63, 109.42 | 128.85, 122.47, 122.00, 130.19 |
| rx_sclk (150 MHz) | 163.77, 174.83, 170.33, 171.29 | 162.60, 165.18, 159.08, 160.23 | 178.22, 159.29, 170.04, 165.65 |
| tx_sclk (150 MHz) | 169.69, 169.81, 187.90, 166.56 | 191.94, 179.79, 178.95, 188.04 | 183.52, 188.75, 182.52, 178.79 |
| reg_clk (50 MHz) | 90.77, 97.78, 95.07, 94.35 | 99.09, 94.93, 85.74, 94.73 | 92.28, 91.51, 94.24, 93.92 |
| hold violations | 0 | 0 | 0 |
| TRELLIS_COMB, TRELLIS_FF | 46,007, 31,082 | 45,480, 30,434 | 45,499, 30,434 |
| block RAMs | 158 | 157 | 141 |

Run 16 was a trial on a scratch branch, made while the block RAM changes were
written, to learn whether the floorplan could take more RAMs: the packet
buffers on four 18-bit banks and the tag store on six, with the byte-class
RAMs still inferred, and six anchors an engine (columns 17 to 28 on the left
flank and 96 to 107 on the right) and six for the dispatcher. Run 17 placed
the first complete form, with six 18-bit RAMs an engine and the five-bank tag
store. Both met every clock on every seed. Six RAMs an engine break the
specification's rule that an engine takes no block RAM beyond release 1.0's
four, so the packet buffers moved to two instantiated PDPW16KD an engine and
the engine anchors went back to release 1.0's. Run 18 is that design, the
RTL of release 1.4:

```
4 of 4 runs meet every clock and hold
core_clk worst 102.08 MHz (build/pnr-seed2/current) against the floor of 94.33 MHz, 0 of 4 runs below it
```

No path through the tag store's or the packet buffers' RAMs is among the
twenty worst core_clk paths of any seed. The worst are the tag pipeline's
`clearing` through the insert grant into the window entries (seed 1,
9.54 ns), the rule staging RAM's output into the commit check's event count
(seed 2, 9.80 ns, with a 3.82 ns hop from (109,22) to (33,23)) and the
engines' state loops through their LUT RAM tables (seeds 3 and 4, 9.52 and
9.66 ns).

The timing report's release check was run on the four reports of run 18 with
a floor above the worst seed, and failed as it must:

```
$ python3 flow/timing_report.py --mode release --core-floor 102.5 build/pnr-seed{1,2,3,4}/current
core_clk worst 102.08 MHz (build/pnr-seed2/current) against the floor of 102.5 MHz, 1 of 4 runs below it
timing_report: the release rule is not met
```

Run 19 is the release run of `make full` from a clean checkout of 95bb33e
(runs/release-1.4.md). Its netlist is that of run 18 (the synthesis key
bf07811edea518b4 is the same), and every figure of the four seeds repeated.

| Clock (target) | Release 1.3 (run 15) | Release 1.4 (run 19) |
|---|---|---|
| core_clk (90 MHz) | 101.79, 99.49, 105.57, 104.99 | 104.79, 102.08, 105.08, 103.52 |
| sdram_clock (100 MHz) | 126.86, 130.29, 116.50, 128.19 | 128.85, 122.47, 122.00, 130.19 |
| rx_sclk (150 MHz) | 178.32, 156.84, 176.12, 182.68 | 178.22, 159.29, 170.04, 165.65 |
| tx_sclk (150 MHz) | 169.06, 174.61, 179.60, 183.35 | 183.52, 188.75, 182.52, 178.79 |
| reg_clk (50 MHz) | 95.12, 85.44, 99.76, 90.51 | 92.28, 91.51, 94.24, 93.92 |
| hold violations | 0 | 0 |
| tightest crossing, core_clk to tx_sclk | 3.16 to 3.95 ns of 6.67 | 3.59 to 3.97 ns of 6.67 |
| TRELLIS_COMB after packing | 46,356 | 45,499 |
| TRELLIS_FF | 31,877 | 30,434 |
| block RAMs | 139 of 208 | 141 of 208 (16 of them PDPW16KD) |

core_clk is 8.2 % or more above the floor of 94.33 MHz. The design lost 857
COMB sites and 1,443 flip-flops, mostly the old-word logic that yosys had
built around the inferred RAMs of the engines and the tag pipeline.

### Placement

runs/placement.png showed the placement of seed 1 of run 19 until release
1.5.

## Release 1.5

Release 1.5 mends status, counter and reset faults in the link receiver, the
context store, the commit sequence and the flash master
(runs/reset-and-counter-faults.md), with no change to pins, clocks, PLL
settings or the floorplan; `git diff 9c8455f -- constr/ rtl/top/clock_gen.sv`
is empty. The crossing check now also holds the two fixed-phase SDRAM
transfers to their budgets of 3.77 and 5.53 ns. Run 20 was `make pnr` on
f284405, to learn early whether the mends close; run 21 is the release run of
`make full` from a clean checkout of c73c28b (runs/release-1.5.md), whose RTL
differs from f284405 only in how the commit sequence's reset state is written.

| Clock (target) | Release 1.4 (run 19) | Run 20 (f284405) | Release 1.5 (run 21) |
|---|---|---|---|
| core_clk (90 MHz) | 104.79, 102.08, 105.08, 103.52 | 100.08, 102.98, 103.68, 103.77 | 103.84, 102.70, 104.25, 103.00 |
| sdram_clock (100 MHz) | 128.85, 122.47, 122.00, 130.19 | 125.63, 124.60, 129.60, 125.11 | 135.83, 125.85, 126.63, 128.25 |
| rx_sclk (150 MHz) | 178.22, 159.29, 170.04, 165.65 | 158.55, 159.03, 166.81, 181.52 | 164.66, 158.93, 163.67, 172.68 |
| tx_sclk (150 MHz) | 183.52, 188.75, 182.52, 178.79 | 185.87, 193.65, 178.38, 178.06 | 177.05, 175.75, 159.39, 163.77 |
| reg_clk (50 MHz) | 92.28, 91.51, 94.24, 93.92 | 95.79, 91.77, 92.86, 96.18 | 88.59, 94.14, 93.91, 96.08 |
| hold violations | 0 | 0 | 0 |
| core_clk to tx_sclk crossing | 3.59 to 3.97 ns of 6.67 | 3.36 to 3.82 ns of 6.67 | 3.16 to 3.59 ns of 6.67 |
| sdram_clock to sdram_capture_clk | not bounded | 1.83, 1.75, 1.97, 1.97 ns of 3.77 | 1.99, 1.33, 1.68, 1.76 ns of 3.77 |
| sdram_capture_clk to sdram_clock | not bounded | 1.23, 2.02, 2.01, 2.32 ns of 5.53 | 1.65, 1.23, 1.23, 1.23 ns of 5.53 |
| TRELLIS_COMB, TRELLIS_FF | 45,499, 30,434 | 45,528, 30,436 | 45,512, 30,436 |
| block RAMs | 141 | 141 | 141 |

```
4 of 4 runs meet every clock and hold
core_clk worst 102.70 MHz (build/pnr-seed2/current) against the floor of 94.33 MHz, 0 of 4 runs below it
| sdram_clock | sdram_capture_clk | fixed phase | 1.99 | 3.77 | PASS | store.dq_out_q_TRELLIS_FF_Q_28 to sdram_dq_TRELLIS_IO_B_28$IOL |
| sdram_capture_clk | sdram_clock | fixed phase | 1.65 | 5.53 | PASS | sdram_dq_TRELLIS_IO_B_20$IOL to store.dq_in_q_TRELLIS_FF_Q_19 |
```

Both runs meet every clock and hold on every seed, with core_clk 6.1 % or
more above the floor in run 20 and 8.9 % or more in run 21. The worst
core_clk paths of run 21 are the dispatcher's insert grant and store count
into the window entries (seeds 1 and 2, 9.63 and 9.74 ns), the age queue
into the insert slot (seed 3, 9.59 ns) and an engine's state loop (seed 4,
9.71 ns), all of them in units that release 1.5 did not change. The
fixed-phase SDRAM transfers were last recorded for a full-device run in
release 1.1 (one seed); they are now checked and recorded on every seed.
The tightest of tx_sclk's four seeds fell from 178.79 to
159.39 MHz; no path of the transmitter changed, so this is the spread of the
placement.

### Placement

runs/placement.png showed the placement of seed 1 of run 21 until release
1.6.

## Release 1.6

Release 1.6 counts a restart once when a core reset joins it
(runs/restart-join.md), reads LINK_STATUS and LINK_SKEW as 0 from the register
side while the rx reset is held, and shortens the link's receive queue fetch,
receive framing, transmit record start, verdict head and CRC slot so that the
link alone meets 200 MHz on every clock (runs/link-ooc.md, Release 1.6 link
timing). Pins, clocks, PLL settings and the floorplan did not change; `git
diff 9c8455f -- constr/ rtl/top/clock_gen.sv` is empty. Run 22 was `make pnr`
on 95b4238, the count mend and the status read without the link timing work,
to learn early whether they close; run 23 is the release run of `make full`
from a clean checkout of 5ba6f8a (runs/release-1.6.md).

| Clock (target) | Release 1.5 (run 21) | Run 22 (95b4238) | Release 1.6 (run 23) |
|---|---|---|---|
| core_clk (90 MHz) | 103.84, 102.70, 104.25, 103.00 | 106.96, 99.87, 103.86, 103.57 | 105.73, 105.59, 107.30, 106.68 |
| sdram_clock (100 MHz) | 135.83, 125.85, 126.63, 128.25 | 127.18, 125.11, 110.22, 128.55 | 130.63, 130.06, 118.64, 128.04 |
| rx_sclk (150 MHz) | 164.66, 158.93, 163.67, 172.68 | 160.05, 167.22, 170.10, 176.74 | 166.14, 175.53, 161.55, 164.28 |
| tx_sclk (150 MHz) | 177.05, 175.75, 159.39, 163.77 | 175.78, 164.96, 172.77, 169.78 | 203.62, 201.45, 201.37, 226.04 |
| reg_clk (50 MHz) | 88.59, 94.14, 93.91, 96.08 | 93.01, 94.47, 89.22, 96.60 | 96.12, 87.09, 96.85, 94.14 |
| hold violations | 0 | 0 | 0 |
| core_clk to tx_sclk crossing | 3.16 to 3.59 ns of 6.67 | 4.14 to 4.67 ns of 6.67 | 4.38 to 4.73 ns of 6.67 |
| sdram_clock to sdram_capture_clk | 1.99, 1.33, 1.68, 1.76 ns of 3.77 | 1.83, 1.99, 1.34, 1.97 ns of 3.77 | 1.83, 1.76, 1.53, 1.37 ns of 3.77 |
| sdram_capture_clk to sdram_clock | 1.65, 1.23, 1.23, 1.23 ns of 5.53 | 2.26, 2.01, 2.53, 1.66 ns of 5.53 | 1.67, 1.40, 2.53, 2.45 ns of 5.53 |
| TRELLIS_COMB, TRELLIS_FF | 45,512, 30,436 | 45,492, 30,441 | 45,446, 30,489 |
| block RAMs | 141 | 141 | 141 |

```
4 of 4 runs meet every clock and hold
core_clk worst 105.59 MHz (build/pnr-seed2/current) against the floor of 94.33 MHz, 0 of 4 runs below it
| core_clk | tx_sclk | Gray | 4.73 | 6.67 | PASS | link.control.up_TRELLIS_FF_Q to link.tx_control_sync.stage1_TRELLIS_FF_Q_1 |
| sdram_capture_clk | sdram_clock | fixed phase | 2.53 | 5.53 | PASS | sdram_dq_TRELLIS_IO_B_21$IOL to store.dq_in_q_TRELLIS_FF_Q_20 |
```

Both runs meet every clock and hold on every seed, with core_clk 5.9 % or
more above the floor in run 22 and 11.9 % or more in run 23. The worst
core_clk paths of run 23 are an engine's state loop (seeds 1, 3 and 4, 9.32
to 9.46 ns, one of them into the tally's reset) and the dispatcher's age
queue into the insert slot (seed 2, 9.47 ns), in units that release 1.6 did
not change. tx_sclk gained 24 MHz or more on every seed with the link's
transmit changes. The slowest crossing from core_clk to tx_sclk now leaves
the link control's `up` and `trained` flip-flops, which also feed the
restart flags in the core, at 4.38 to 4.73 ns of its 6.67 ns bound, against
3.16 to 3.59 ns in release 1.5; both are quasi-static levels.

### Placement

runs/placement.png shows the placement of seed 1 of run 23.

## Not covered

nextpnr does not analyse the pin timing of the link or the SDRAM. Their
budgets are in the SDRAM interface timing and host link pin timing chapters,
with the assumed figures marked. The input delay that nextpnr writes for the
receive lanes' DELAYG in ``ECLK_CENTERED`` mode was not compared with the
vendor tools' setting. The bitstream has not been loaded into a device.
