# Release 1.4 run

Release 1.4 is commit 95bb33eacde53c75c1e2e67be744a4ee861f63de. Every DP16KD
of its netlist has ports of 18 bits or less, the engines' packet buffers are
instantiated PDPW16KD, synthesis refuses a 36-bit DP16KD or a PDPW16KD
elsewhere, the link restart's drain waits for a job already on its way to an
engine, and VERSION reads 1.4, on the pins, I/O standards, clocks and PLL
settings of release 1.0 (`git diff 9c8455f -- constr/ rtl/top/clock_gen.sv` is
empty). It was cloned into an empty folder and built with an empty build/ by
`TB_JOBS=4 make -j6 full`, which ran every part of `make full` side by side:
both Murphi models, the dispatcher equivalence checks, place and route on
seeds 1 to 4 with the release rule checked by the timing report, coverage,
the netlist smoke test, the twelve rate and latency cases, the four-state
run, the field image over the release 1.0 golden image rebuilt from its
commit in the same run, and the eight long dispatcher runs. Nothing was taken
from an earlier build. The run took 1,710 s (28 minutes 30 seconds) of wall
time on the 15 cores of the build machine and ended with exit status 0.
`make field-image GOLDEN=current` was run after it in the same folder.

| Part | Result |
|---|---|
| `make model` | context protocol: no error, 2,351,220 states in 38.6 s; dispatcher pipeline: no error, 370,333 states in 131.2 s |
| `make formal` | the tag pipeline, now on its 18-bit block RAM, and the reorder buffer proven equal to release 1.1 (af082e0) by k-induction, the dispatcher equal for 28 cycles, every cover reached; sizes cut down as runs/dispatcher-ooc.md gives |
| `make pnr` | all four seeds meet every clock and hold, and the timing report checks it: core_clk 104.79, 102.08, 105.08 and 103.52 MHz against 90 and the floor of 94.33; sdram_clock 122.00 to 130.19 against 100; rx_sclk 159.29 to 178.22 and tx_sclk 178.79 to 188.75 against 150; reg_clk 91.51 to 94.24 against 50; 0 hold violations; every crossing within its bound, the tightest core_clk to tx_sclk at 3.59 to 3.97 ns of 6.67; 141 block RAMs; four bitstreams packed. This is run 19 of runs/pnr-full.md |
| `make coverage` | every scenario passes (59 runs), each with the dispatch rule monitor's line; 2,516 of 2,551 lines of rtl/, 98.6 % against 90 % |
| `make netlist-smoke` | plain image: 24 of 24 verdicts match the model, 33 checks passed; windowed image: 40 of 40 verdicts, 49 checks passed; 0 failed; the netlist testbench built in 377 s with 4 jobs, with the DP16KD and PDPW16KD cells simulated by the models of sim/prims |
| `make rates` | twelve cases, every one at 4 Gb/s or more with its worst latency under 100 µs and no dispatch rule violation; seeds 1 and 2: rate64 4.114 and 4.117 Gb/s, 22.67 and 23.23 µs; rate512 4.726 Gb/s, 7.86 µs; rate_nine_flows 4.259 and 4.258 Gb/s, 11.65 and 11.93 µs; rate_flow_limit 4.747 and 4.754 Gb/s, 57.66 and 57.73 µs; rate64_windows 4.244 and 4.243 Gb/s, 12.67 and 13.52 µs; rate512_windows 4.726 Gb/s, 23.58 µs. A commit holds dispatch for 8.20 µs with idle engines |
| `make icarus` | the planted assertion failure is caught; with the windowed image, 18 of 18 verdicts equal the model, with 12 fills, 8 write-backs, 24 SDRAM reads and 16 writes and one job dispatched with skip_load; no unknown control output in 385,668 samples up to 653.0 µs; 1,244 s |
| `make field-image` | release 1.0 rebuilt from 9c8455f meets every clock on its seed 1 (core_clk 98.42 MHz); the flash image of release 1.4 over it passes the structure check, with the field image at 1,434,997 bytes and the golden image at 1,393,459 bytes of their 2,097,152-byte slots |
| `make dispatcher-full` | 8 of 8 runs pass: 20,000 packets on 2, 5, 12, 24 and 40 contexts in two sets (0, 0, 1,955, 4,088 and 5,607 evictions), on 12 contexts in four sets and 40 in eight, and 150,000 packets on 24 contexts in three sets, whose sequence numbers wrap; no dispatch rule violation |
| `make field-image GOLDEN=current` | the flash image for a card not yet shipped, with seed 1 of this run in both slots, passes the same structure check: field image 1,434,997 bytes with next boot address 0x200000, golden image 1,434,996 bytes with next boot address 0 |

Lines from its log:

```
block_ram_check: 125 DP16KD of 18 bits or less, 16 PDPW16KD where allowed, 0 refused
context_protocol: no error, 2351220 states, 38.6 s
dispatch_pipeline: no error, 370333 states, 131.2 s
dispatcher: 8 of 8 runs passed
4 of 4 runs meet every clock and hold
core_clk worst 102.08 MHz (build/pnr-seed2/current) against the floor of 94.33 MHz, 0 of 4 runs below it
line coverage of rtl/: 2516 of 2551 lines, 98.6% against 90%
rate_flow_limit_seed2: worst verdict latency 57.73 us (frame 2540) against 100 us
kk_tb: 40 verdicts matched, 0 differed, 0 frames failed by restarts (0 not allowed), 0 host restarts
kk_xcheck: 385668 samples, up to 653031.667 ns
field_image: image structure checked
exit 0 after 1710 s
```

The placement and routing of run 19 equal those of run 18, made on e15335e,
whose RTL is the same; every figure of the four seeds repeated.

An earlier release run, of a000feb, was stopped after 10 minutes, because the
netlist smoke test failed to build: the synthesized netlist writes all 64
INITVAL parameters of the installed PDPW16KD declaration on each packet
buffer cell, and the new PDPW16KD model did not declare them
(`%Error-PINNOTFOUND ... Parameter not found: 'INITVAL_00'`). The model now
takes them and stops on any that is not zero, as the DP16KD model does
(95bb33e).

`make full` does not include `make test`. `.ci/run`, which runs it, passed on
b31697c, whose design and checks are those of the release but for the PDPW16KD
model's INITVAL parameters, in a clean clone with an empty HOME in 811 s,
beside the place and route of run 18: lint, 485 Python tests, the pin check,
the testbench CI set (101 passed, 0 failed), the four-state testbench build,
the engine testbench (8 of 8 seeds and its two planted stalls), the
dispatcher testbench (8 of 8 runs), synthesis, packing and 8 of 8 active
planted faults caught, with rows 9 and 10 listed as equivalent. It passed
again in 818 s on 30b0306, which adds only records and documents to the
release, with the machine otherwise idle.

Not covered by the run: the pin timing of the link and the SDRAM, which
nextpnr does not analyse; the golden-image fallback and the loading of
compressed images, which need a device; the bit order of the packet buffers'
PDPW16KD on a device, which rests on nextpnr's lowering; and any hardware
result. The engine and the dispatcher were timed alone before the run, on
e15335e and on the tag store of f2d96ed, and their figures are in
runs/engine-ooc.md and runs/dispatcher-ooc.md.
