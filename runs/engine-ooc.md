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
