# Engine out-of-context timing

The engine was timed alone with nextpnr-ecp5 in out-of-context mode on the LFE5U-85F, speed grade 8, CABGA381, at a 120 MHz target. That target leaves the 90 MHz core clock about a third of margin for the full die, where eight engines share the fabric with the cache and dispatcher. The target is not met. The best automaton figure is 109.5 MHz, the whole engine reached 95.5 MHz on the one seed that finished routing, and the cause is routing across the automaton rather than logic depth.

## Flow

Synthesis used Yosys 0.69 with its built-in slang front end, and place and route used nextpnr-ecp5 0.11.1, one seed a run.

```
yosys -p "read_slang rtl/common/kk_pkg.sv rtl/engine/engine_automaton.sv rtl/engine/engine.sv; \
          synth_ecp5 -top engine -nowidelut -json build/engine/engine.json"
nextpnr-ecp5 --85k --package CABGA381 --speed 8 --out-of-context --freq 120 \
  --json build/engine/engine.json --report build/engine/report.json --seed N
```

The runs marked `abc` replace the ABC9 step of `synth_ecp5` with `abc -lut 4`, by running `synth_ecp5 -run :map_luts`, then `abc -lut 4`, then `synth_ecp5 -run map_cells:`. LUT levels were counted on the synthesized netlist, register to register, with each LUT4 as one level and each PFUMX or L6MUX21 as a wide-LUT stage.

## Results

The automaton runs time `engine_automaton` alone (rule image flip-flops, class RAM and the state loop). The engine runs time the whole unit with its packet buffer.

| Run | Structure | Mapping | Loop levels | LUT4 | FF | Fmax by seed (MHz) |
|---|---|---|---|---|---|---|
| automaton 1 | plain step equations, load by a mux after the step | abc9, wide LUTs | 8 + 2 mux | 5,041 | 4,461 | 91.0, 79.5, 77.0 |
| automaton 1 | as above | abc9, `-nowidelut` | 9 | 4,616 | 4,461 | 98.5, 100.0, 98.3 |
| automaton 1 | as above | `abc -lut 4:7` | 6 + 13 mux | 7,445 | 4,461 | 80.2 |
| automaton 2 | state vector copied beside each quarter of the positions | abc9, wide LUTs | 8 + 3 mux | 5,148 | 4,589 | 84.0, 88.1, 86.4 |
| automaton 2 | as above | abc9, `-nowidelut` | 9 | 4,642 | 4,589 | 92.6, 89.9, 94.0 |
| automaton 3 | load folded into the sticky term, no mux after the step | abc9, `-nowidelut` | 8 | 4,640 | 4,461 | 103.1, 104.9, 102.9 |
| automaton 3 | as above | abc9, wide LUTs | 8 + 3 mux | 4,195 | 4,461 | 92.6 |
| automaton 3 | as above | `abc -lut 4` | 7 | 4,704 | 4,461 | 108.8, 106.3, 109.5 |
| engine | automaton 3 | abc9, `-nowidelut` | 8 | 5,138 | 5,388 | not finished, not finished, not finished, 95.5 |
| engine | automaton 3 | `abc -lut 4` | 7 | 5,344 | 5,388 | not finished, not finished |

Placer settings were also tried on automaton runs without gain: the simulated-annealing placer gave 99.5 MHz (automaton 1) and 94.8 MHz (automaton 2), and a heap timing weight of 40 with criticality exponent 6 gave 95.8 MHz (automaton 2).

The engine runs route slowly. Seed 4 needed 1,527 s in router1, and seeds 1 to 3 and both `abc` runs were still routing after about 25 minutes, so their figures are missing. The engine's critical path at seed 4 is the same state loop as in the automaton runs (1.84 ns logic, 8.63 ns routing).

Every engine run uses 4 DP16KD (two for the packet buffer, two for the byte-class RAM) and 42 CCU2C in its counters and offset adder.

## Critical path

The loop runs from the state vector through the token-start enables (32 terms, three levels), the position step and the 64-term trigger OR back into the state vector. In the best automaton 3 run (seed 2, abc9) the path has seven LUTs and 1.65 ns of logic against 7.88 ns of routing:

```
Info:   clk-to-q  0.40  0.40 Source state_vector_TRELLIS_FF_Q_28.Q
Info:    routing  1.84  2.23 Net state_vector[28] (23,11) -> (2,19)
Info:    routing  1.96  5.98 Net pred[33]_LUT4_D_Z_LUT4_D_Z_LUT4_D_Z[2] (3,20) -> (20,5)
Info:    routing  1.51  9.23 Net state_vector_TRELLIS_FF_Q_13_DI_LUT4_Z_D[1] (20,5) -> (21,25)
Info: 1.65 ns logic, 7.88 ns routing
```

Three hops of 1.5 to 2 ns cross the automaton, which covers about 25 by 25 tiles. The first carries a state bit to the enable trees of all 64 positions, the second carries a position bit to the trigger trees of all 32 states, and the third joins the partial ORs of one state. Each remaining level costs 0.6 to 0.8 ns with its local route. The 4,224 rule image flip-flops, each feeding one AND-OR LUT of the loop, set the size of the region.

## Changes between runs

Wide LUTs lost 7 to 20 MHz in every structure. The PFUMX and L6MUX21 stages save levels, but they tie four LUTs to one slice pair and spread the trees further.

Copying the state vector beside each quarter of the positions (automaton 2) was meant to turn the state fan-out into local routes. ABC merged the logic of the copies, so every copy was still driven from one place, and the added flip-flops made the region larger. It lost 5 to 8 MHz and was dropped.

The start state was first loaded through a 2:1 mux in front of the state and position registers, one level after the trigger OR. Because the class hit is forced to zero on a start token, the step terms vanish during a load, so the start state can enter through the sticky term (`load ? start : sticky & S`) and the position OR, off the critical path. This gave automaton 3, one level shorter and about 5 MHz faster.

Mapping with `abc -lut 4` instead of ABC9 gave seven levels and the best single figure.

## Not met and not tried

The 120 MHz target is not met by any run. The design review's figure of three to four LUT levels for the loop does not hold for a LUT4 fabric, where the 32-term enable and the 64-term trigger OR need at least seven levels in total.

Not tried: a carry-chain (CCU2C) wide OR for the trigger trees, placement regions or a floorplan for the automaton, and retiming of the tally and finish stages. The change most likely to reach the target is to hold the enable and trigger bitmaps as LUT RAM truth tables (TRELLIS_DPR16X4) read with four state or position bits as the address, rebuilt from a stored copy of the image after each commit. That removes the 4,096 bitmap flip-flops from the loop and gives six levels, at the cost of about 500 cycles of table rebuild after a commit.

## Configuration flip-flops

The `pred`, `trig`, `first`, `sticky` and `init` flip-flops and the class RAM have no reset. After the rule loader has written all 644 words they hold the image exactly, and no reset of the core domain changes them. Before the first image they hold whatever the device configuration left in them, which the bitstream sets to zero, and the rule generation check restarts every flow once an image is committed.

## Release 1.1: window events

Release 1.1 adds the window event unit to the engine (`engine_events`): a 32-entry event table in LUT RAM, a 32-bit flow offset counter and the next event a stage ahead of the loop, the gated start states on the early term and the closed-rule mask in the tally. The engine was timed alone before and after, on the same tools and settings, two seeds each.

```
yosys -p "read_slang --empty-blackboxes $(yosys-config --datdir)/ecp5/cells_bb.v sim/prims/TRELLIS_DPR16X4.sv \
            rtl/common/kk_pkg.sv rtl/engine/*.sv --top engine; \
          synth_ecp5 -nowidelut -top engine -run begin:map_luts; abc -lut 4; \
          synth_ecp5 -nowidelut -top engine -run map_cells:; write_json engine.json"
nextpnr-ecp5 --85k --package CABGA381 --speed 8 --out-of-context --freq 90 --placer static \
  --threads 1 --seed N --json engine.json --report report.json
```

| Engine | LUT4 | LUT RAM | Carry | FF | Fmax seed 1 (MHz) | Fmax seed 2 (MHz) |
|---|---|---|---|---|---|---|
| release 1.0 | 1,703 | 256 | 57 | 2,266 | 117.79 | 117.08 |
| release 1.1 | 1,781 | 276 | 66 | 2,440 | 112.89 | 115.61 |

Both designs meet 90 MHz on both seeds with 25 to 31 % of margin. The critical path is still the state loop in all four runs, with the same seven cells and 1.48 ns of logic. The event unit adds about 6 % of cells, the engine spreads a little further, and the loop's routing grows from 7.01 to 7.38 ns (seed 1):

```
Info:   clk-to-q  0.40  0.40 Source automaton.state_vector_TRELLIS_FF_Q_3.Q
Info:    routing  1.85  2.24 Net state_vector[29] (53,55) -> (62,43)
Info:    routing  1.59  5.96 Net automaton.stepped[49] (68,45) -> (68,59)
Info:    routing  1.35  8.56 Net automaton.trigger_quarter[11] (66,57) -> (53,55)
Info: 1.48 ns logic, 7.38 ns routing
Info: Max frequency for clock 'clk': 112.89 MHz (PASS at 90.00 MHz)
```

The release 1.0 engine reached 120.8 to 126.2 MHz in the runs above with a 120 MHz target. At the 90 MHz target used here the same netlist gives 117 to 118 MHz, so the two rows of this table are the comparison to use.

### Size

The growth limit is a tenth of release 1.0 per engine as `flow/unit_size.py` counts the full synthesis: 2,826 LUT sites, 2,131 flip-flops and 4 block RAMs an engine, so at most 282 LUT sites and 213 flip-flops more.

| Full synthesis, scan engines | LUT sites | Flip-flops | Block RAMs | Per engine, sites | Per engine, flip-flops |
|---|---|---|---|---|---|
| release 1.0 | 22,611 | 17,051 | 32 | 2,826.4 | 2,131.4 |
| first event unit | 25,336 | 18,226 | 32 | 3,167.0 (+340.6) | 2,278.3 (+146.9) |
| release 1.1 | 24,544 | 18,415 | 32 | 3,068.0 (+241.6) | 2,301.9 (+170.5) |

The first event unit was 59 sites an engine over the limit. Three changes brought it under without removing function:

- The store registers that only beat 0 of a context store reads (position and state vectors, next event and closed mask) are cleared once beat 0 is taken. Beat 1 must be zero, and the AND with the beat flag on 118 bits went away. Only the flow offset and the generation, which are shared, are still gated.
- The unit counts the offset of the next byte in all 32 bits, and positions are stored less one, so the packet's end is read off the counter when the last token is at the loop. The stage-4 base mux and 32-bit adder went away.
- The closed masks are stored under the index that follows their event, so the tally reads the mask with the index after the take and needs no index pipeline. Range decodes, the six-bit compare and the index increment are written as logic, because yosys maps any adder or compare to a carry chain, and short ones cost more sites than LUTs.

The event table itself takes 20 LUT RAM cells (80 sites) an engine: 32 entries of 22 bits (position, gated state, set flag) and 32 masks of 16 bits, each in two banks of 16.

The release 1.1 engine (RTL of af082e0) was also placed and routed at the
120 MHz target of the release 1.0 runs, with the same commands otherwise. It
gave 112.89 MHz on seed 1 and 115.61 MHz on seed 2, the figures of the 90 MHz
target, against 120.8 to 126.2 MHz for release 1.0 at that target. The engine
alone is therefore 25 to 28 % faster than its 90 MHz clock, short of the third
that a unit is given to leave for the full device. The loop's logic is
unchanged and its routing grew, so the cause is the larger spread of the
engine, not a path of the event unit. In the full device the core clock met
90 MHz on all four seeds (runs/pnr-full.md, run 6).

### Not run

The timing of the eight engines together, and of the full device with the floorplan, was not run for release 1.1. Only the loop was seen on the critical path, so the event unit's own paths were not reported separately.

## Context load and control paths after release 1.1

In the release 1.1 place and route, seed 3 met core_clk at only 94.70 MHz. Its
critical path ran in engine 5 from a token flip-flop through the start
register's generation check and the event table's read index into
`event_valid`, ten LUTs in all:

```
Info:   clk-to-q  0.40  0.40 Source core.engines[5].engine.token_TRELLIS_FF_Q_29.Q
Info:    routing  1.93  3.85 Net core.engines[5].engine.start_gen_match_LUT4_D_C_LUT4_D_Z[0] (65,49) -> (86,48)
Info:    routing  0.99  7.20 Net core.engines[5].engine.events.entry_read[1] (91,45) -> (93,43)
Info:      setup  0.00  10.56 Source core.engines[5].engine.events.event_valid_TRELLIS_FF_Q.DI
Info: 2.19 ns logic, 8.36 ns routing
```

The engine decided at stage 3 whether a start token loads a context and
whether it loads the initial state, from the token, the slot flags and the
start register's flags. The table's read index was a mux on that decision, and
`event_valid` compared the index with the event count. The engine synthesized
alone maps this path in 7 levels. In the full synthesis ABC maps each cone
only as fast as the slowest path of the core demands (12 levels, outside the
engines), and it folds cones that are not critical into longer chains. The
tally's priority encoder became a chain of 11 LUTs in the same way.

### Changes

The cycle behaviour of the engine is unchanged.

- Whether a start token loads, and whether it loads the initial state, are registered at stage 2 and carried to stages 3 and 4. The slot and the start register do not change while such a token is in stages 2 to 4, and the simulation check of the start register now covers stage 2 as well.
- `event_valid` selects one of two checks made from registers, that of the loaded index and that of the index after a take.
- The start of a scan, the match tally and the window take are split by kept nets into cones of a few LUTs. A zero job length is flagged in the slot when the job is accepted.
- `release_slot` is decoded from the token and finish state registers, not through `advance`.

LUT levels were counted on the full synthesis from flip-flop to flip-flop,
with a LUT4, a LUT RAM read and a carry cell each as one level. The table gives
the deepest path into each group of engine registers over all eight engines.

| Endpoint | Release 1.1 | Now |
|---|---|---|
| `event_valid` | 10 | 7 |
| `next_event_plus` | 8 | 6 |
| `event_position`, `event_state`, `event_sets` | 7 | 5 |
| `gated_set` | 8 | 7 |
| `tally` | 11 | 7 |
| `token[0]`, `feeding` | 10 | 7 |
| `feed_offset`, `feed_last_offset`, `feed_half` | 9 | 5 |
| `slot_started` | 8 | 7 |
| `oldest` | 8 | 6 |
| table builders (`read_word`, `collect`) | 6 | 6 |
| `finish_state` | 8 | 8 |

Two deeper paths end at engine flip-flops, and their logic lies outside the
engine. The enable of `finish_state` comes from the dispatcher's
`verdict_ready`, which takes 7 of the 8 levels. The `cache_ack` flip-flop,
at 9 to 11 levels depending on the run, is named after the engine's input,
but its logic is the context cache's request arbiter
(`core.cache.priority_mask` through `pick`).

### Rule image registers

Of the twenty worst core_clk paths of each release 1.1 seed, 45 of the 80
began at one address bit of the rule image chain, `config_address_stage[5][9]`
with 16 loads, and ended at enables of engine 4's table builders after 4 to 6
LUT levels. The worst, on seed 1, took 10.136 ns, 5.080 ns of it in the hop
from (33,71) to (100,26).

Each engine registers the image it takes from the chain, and the next chain
stage registers the same signals, so synthesis merged the two. The merged
register of stage 5 drove the decode of engine 4 and the class RAM write
address of engine 3, and it was placed beside engine 3 at the other side of
the die. The engine's write flag and address now load with an enable, which
keeps them apart from the chain. Each now drives only its own engine, and the
chain hop ends at a register. The data word is still merged with the chain,
because its paths end at registers and RAM inputs after at most a carry chain,
and a copy would take 32 flip-flops an engine, more than the growth limit
leaves.

| Full synthesis, scan engines | LUT sites | Flip-flops | Block RAMs | Per engine, sites | Per engine, flip-flops |
|---|---|---|---|---|---|
| release 1.0 | 22,611 | 17,051 | 32 | 2,826.4 | 2,131.4 |
| release 1.1 | 24,544 | 18,415 | 32 | 3,068.0 (+241.6) | 2,301.9 (+170.5) |
| now | 24,603 | 18,545 | 32 | 3,075.4 (+249.0) | 2,318.1 (+186.8) |
| release 1.2, release run of 52e278f | 24,615 | 18,560 | 32 | 3,076.9 (+250.5) | 2,320.0 (+188.6) |

## Engine alone against 120 MHz

The engine was timed alone with the commands of the release 1.1 section, at
`--freq 90` and `--freq 120`, seeds 1 and 2. The static placer gave the same
placement and the same figure at both targets in every run, so one column per
seed is shown. The target is 120 MHz on both seeds.

| Run | LUT4 | LUT RAM | FF | Seed 1 (MHz) | Seed 2 (MHz) |
|---|---|---|---|---|---|
| release 1.1 | 1,781 | 276 | 2,440 | 112.89 | 115.61 |
| load decision at stage 2 | 1,805 | 276 | 2,446 | 114.27 | 117.29 |
| and tally and take split | 1,824 | 276 | 2,446 | 115.81 | 118.43 |
| and scan start split | 1,817 | 276 | 2,446 | 118.32 | 117.26 |
| and `release_slot` decoded | 1,824 | 276 | 2,446 | 114.57 | 114.40 |
| committed, rule image registers with an enable | 1,818 | 276 | 2,446 | 117.12 | 116.74 |
| attempt 1, state register copy | 1,803 | 276 | 2,478 | 116.63 | 119.27 |
| attempt 2, one write address for both builders | 1,823 | 276 | 2,446 | 117.87 | 117.55 |
| attempt 3, one buffer in each builder | 1,817 | 276 | 2,062 | 118.57 | 113.51 |

The critical path of every run is still the state loop, with six cells and
1.48 ns of logic, and its routing varies from 6.9 to 7.3 ns. None of the
changes above touches the loop, yet its figure moves between 114.4 and
118.4 MHz as the rest of the engine changes, so a difference of a few MHz is
within the spread of the placement. At 120 MHz the loop's routing must stay
below 6.85 ns.

Attempt 1 was made on the netlist of the third row, attempts 2 and 3 on that
of the fourth. The attempts were timed only and not simulated, because none
was kept.

### Attempt 1, a copy of the state register

The first hop of the loop, from a state flip-flop to the enable tables, took
1.85 to 2.14 ns, because each state bit reaches the tables of all 16 position
blocks. A copy of the state register drove the upper eight blocks. Yosys merged
a copy written in RTL with the original, so it was built from 32 TRELLIS_FF
cells that share the set and enable nets of the original. The first hop fell
to 1.48 ns, but the hop from a position to the trigger tables grew to 1.80 ns,
and the figures rose by 0.8 MHz on both seeds, within the spread. It was not
kept, because it needs a simulation model of the flip-flop cell and 32
flip-flops an engine, of the 26 that the growth limit now leaves.

```
Info:    routing  1.48  1.88 Net state_vector[31] (57,39) -> (67,42)
Info:    routing  1.80  5.74 Net automaton.stepped[41] (65,43) -> (60,32)
Info: 1.48 ns logic, 7.10 ns routing
```

### Attempt 2, one write address for both builders

In the placement of seed 1 the 128 enable tables lay in one band (y 48 to 56)
and the 128 trigger tables in another (y 36 to 45), with the state flip-flops
beside the trigger band, so every turn of the loop crossed between the bands
twice. The builders' write addresses, four nets of 128 tables each, were the
only nets that joined all tables of one kind and none of the other. Both
builders were given one free-running write address, which a block's 16 writes
cover once wherever they start. The bands stayed where they were (y 47 to 55
and 36 to 43), and the figures moved by less than 0.5 MHz.

### Attempt 3, one buffer in each builder

The builders, about 880 cells, lay across the trigger band. Each builder
collects a block in one register and writes the tables from a second, so
that the next block is read during the writes. With the second register
removed, an engine has 384 flip-flops fewer, and a build would take about 370
cycles instead of 266 by a count of the builder's states, which was not
simulated. The figures were 118.57 and 113.51 MHz, a gain on seed 1 and a loss
on seed 2, so the smaller builders did not tighten the loop.

### Not met

The engine alone does not reach 120 MHz. The best figures are those of
attempt 1 (116.63 and 119.27 MHz), and the committed engine gives 117.12 and
116.74 MHz. The loop is six cells on the LUT4 fabric, and its routing crosses a
region of about 20 by 20 tiles that the 256 truth tables and their ORs need,
so the three attempts aimed at the placement, and none of them moved the loop
by more than the spread.

## Block RAMs on 18-bit ports

Yosys inferred the packet buffer (512 x 64) and the two byte-class RAMs
(512 x 32 each) as DP16KD with both ports 36 bits wide. Yosys reads bits 17:0
of that form from DOA, while nextpnr's lowering of PDPW16KD reads them from
DOB, so one of the two tools swaps the halves of the read word on the device.
Every engine RAM now has ports of 18 bits. The packet buffer is a
`block_ram_sdp` of four banks, written through port A and read through port B
with `advance` as the read enable. Each byte-class RAM is one DP16KD
(`engine_class_ram`) that holds bits 15:0 of a word on port A at word
{0, row} and bits 31:16 on port B at word {1, row}. A write takes both ports
for its cycle, so a table builder now reads only in cycles in which its RAM
is not written, and the specification (Rule image) gives the longer build.

The engine was timed alone at 9b8ab6d and at b89d41f with the commands of the
release 1.1 section and `--freq 120`, seeds 1 and 2 side by side. For b89d41f,
`read_slang` also reads `sim/prims/DP16KD.sv` and `rtl/common/block_ram_sdp.sv`,
because the engine now instantiates the cell and the installed black-box file
does not declare it. The placements of the two seeds were repeated with
`--detailed-timing-report --sdf --write` for `flow/worst_paths.py --clock clk
--paths 400`, and gave the same figures.

| Engine | LUT4 | LUT RAM | Carry | FF | DP16KD | Seed 1 (MHz) | Seed 2 (MHz) |
|---|---|---|---|---|---|---|---|
| 9b8ab6d, inferred RAMs at 36 bits | 1,818 | 276 | 66 | 2,446 | 4 | 117.12 | 116.74 |
| b89d41f, 18-bit ports | 1,723 | 276 | 66 | 2,198 | 6 | 117.43 | 120.38 |

In the netlist of b89d41f all six DP16KD have DATA_WIDTH_A and DATA_WIDTH_B of
18 and REGMODE NOREG. The four of 9b8ab6d are all at 36.

The engine lost 95 LUT4 and 248 flip-flops. The RTL of the inferred RAMs
returns the old word when a read meets a write to the same address, and yosys
built that out of registers of the write data and address, a match flag and a
mux on every read bit (the flip-flops named after `pbuf_write_data` and the
RAM outputs in the old netlist). The new RAMs carry no such logic. The packet
buffer is never read at the word being written, because the copier fills a
half that no scan reads, and a class RAM port never reads and writes in one
cycle.

The critical path of all four runs is the state loop, with six cells and
1.48 ns of logic. Its routing is 7.04 ns on seed 1 and 6.83 ns on seed 2 of
b89d41f, so seed 2 meets 120 MHz:

```
Info:   clk-to-q  0.40  0.40 Source automaton.state_vector_TRELLIS_FF_Q_6.Q
Info:    routing  1.43  1.83 Net state_vector[25] (50,47) -> (49,57)
Info:    routing  1.35  4.39 Net automaton.enable_high[17] (48,59) -> (46,48)
Info:    routing  1.11  8.01 Net automaton.trigger_quarter[69] (44,44) -> (53,48)
Info: 1.48 ns logic, 6.83 ns routing
Info: Max frequency for clock 'clk': 120.38 MHz (PASS at 120.00 MHz)
```

The change does not touch the loop, and a few MHz is within the spread of the
placement (section Engine alone against 120 MHz), so the gain on seed 2 is not
to be counted on.

Neither the packet-buffer read nor the class-RAM address became the worst
path. The worst path through each RAM, from the 400 worst endpoints:

| Path | 9b8ab6d seed 1 | 9b8ab6d seed 2 | b89d41f seed 1 | b89d41f seed 2 |
|---|---|---|---|---|
| packet buffer to `packet_byte` | 7.71 ns, 4 LUTs | 7.63 ns, 4 LUTs | 6.82 ns, 3 LUTs | 7.15 ns, 3 LUTs |
| class RAM to `hit` or a builder | 6.64 ns, 1 LUT | 6.72 ns, 1 LUT | 5.86 ns, none | 5.96 ns, none |
| into a class RAM's address or enable | under 5.15 ns | under 5.07 ns | 4.92 ns, 3 LUTs | 5.87 ns, 4 LUTs |

Both reads start at the 4.26 ns clock-to-output of a DP16KD without its
output register, and both lost the mux of the old-word logic. The class RAM's
address now passes the mux between the write row and the read row. Its worst
path, from `config_write_q` through the decode of the low RAM's write into
ADA8, has 2.46 ns of slack at 120 MHz, so no register stage was added.

### Size

`flow/synth.sh` was run on 9b8ab6d and b89d41f, and `flow/unit_size.py`
counted the engines of each netlist.

| Full synthesis, scan engines | LUT sites | Flip-flops | Block RAMs | Per engine, sites | Per engine, flip-flops |
|---|---|---|---|---|---|
| release 1.0 | 22,611 | 17,051 | 32 | 2,826.4 | 2,131.4 |
| 9b8ab6d | 24,636 | 18,560 | 32 | 3,079.5 (+253.1) | 2,320.0 (+188.6) |
| b89d41f | 23,738 | 17,376 | 48 | 2,967.3 (+140.9) | 2,172.0 (+40.6) |

The engines have 13,832 LUT4 against 14,730, so an engine is 112 LUT4 and
148 flip-flops smaller than at 9b8ab6d and has two block RAMs more. The growth over release 1.0 stays inside the tenth of the
specification (282 sites and 213 flip-flops). The ingress unit also lost 72
flip-flops, which were the old-word registers of the engines' packet buffers
named after the copier's write nets. The engines' 48 block RAMs exceed the
estimate of 32 in the unit table, and the design as a whole now counts 155
block RAMs against 148.

### Packet buffer on PDPW16KD

Four block RAMs for the packet buffer break the specification's rule that an
engine takes no block RAM beyond release 1.0's four (Engine size), so the
buffer was moved to two instantiated PDPW16KD (`engine_packet_ram`, commit
e15335e). The byte-class RAMs keep their 18-bit form. The engine was timed
alone again with the commands above and `sim/prims/DP16KD.sv` read for the
class RAMs (the installed black-box file declares PDPW16KD itself), seeds 1
and 2 side by side at `--freq 120`.

| Engine | LUT4 | LUT RAM | Carry | FF | DP16KD | PDPW16KD | Seed 1 (MHz) | Seed 2 (MHz) |
|---|---|---|---|---|---|---|---|---|
| 9b8ab6d, inferred RAMs at 36 bits | 1,818 | 276 | 66 | 2,446 | 4 | 0 | 117.12 | 116.74 |
| b89d41f, 18-bit ports | 1,723 | 276 | 66 | 2,198 | 6 | 0 | 117.43 | 120.38 |
| e15335e, packet buffer on PDPW16KD | 1,708 | 276 | 66 | 2,198 | 2 | 2 | 115.26 | 116.99 |

The critical path of both seeds is again the state loop (1.48 ns of logic,
7.20 and 7.07 ns of routing). The PDPW16KD form carries no old-word logic
either, so the engine keeps the savings of b89d41f. In the full synthesis of
e15335e (`flow/unit_size.py`, which now counts PDPW16KD as block RAMs) the
engines take 23,731 LUT sites, 17,376 flip-flops and 32 block RAMs, 2,966.4
sites (+140.0 over release 1.0) and 2,172.0 flip-flops (+40.6) an engine,
with four block RAMs each as in release 1.0.

The whole device with six RAMs an engine was placed and routed once before
the change (run 17 of runs/pnr-full.md) and met every clock on every seed. The
design as built is closed in the release run of runs/release-1.4.md.
