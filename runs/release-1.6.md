# Release 1.6 run

Release 1.6 is commit 5ba6f8a335ce9d2650033d7e0df0bd4ab1578c87. It counts
LINK_RESTARTS and advances GENERATION once when a core reset joins a restart
under way (runs/restart-join.md), reads LINK_STATUS and LINK_SKEW as 0 from
the register side while the rx reset is held, with the receiver's flip-flops
as in release 1.4, and meets 200 MHz on every clock of the link timed alone
(runs/link-ooc.md, Release 1.6 link timing). VERSION reads 1.6, on the pins,
I/O standards, clocks and PLL settings of release 1.0 (`git diff 9c8455f --
constr/ rtl/top/clock_gen.sv` is empty). It was cloned into an empty folder
and built with an empty build/ by `TB_JOBS=4 make -j6 full`, which ran every
part of `make full` side by side. Nothing was taken from an earlier build. The
run took 1,270 s (21 minutes 10 seconds) of wall time on the 15 cores of the
build machine and ended with exit status 0. `make field-image GOLDEN=current`
and `rtl/link/ooc.sh` on seeds 1 to 4 were run after it in the same folder.

| Part | Result |
|---|---|
| `make model` | context protocol: no error, 2,351,220 states in 35.0 s; dispatcher pipeline: no error, 370,333 states in 135.5 s |
| `make formal` | the tag pipeline and the reorder buffer proven equal to release 1.1 by k-induction, the dispatcher equal for 28 cycles, every cover reached (6 of 6 tasks PASS); the dispatcher did not change in this release |
| `make pnr` | all four seeds meet every clock and hold: core_clk 105.73, 105.59, 107.30 and 106.68 MHz against 90 and the floor of 94.33; sdram_clock 118.64 to 130.63 against 100; rx_sclk 161.55 to 175.53 and tx_sclk 201.37 to 226.04 against 150; reg_clk 87.09 to 96.85 against 50; 0 hold violations; every crossing within its bound, the fixed-phase SDRAM transfers at 1.37 to 1.83 ns of 3.77 and 1.40 to 2.53 ns of 5.53, core_clk to tx_sclk at 4.38 to 4.73 ns of 6.67; 141 block RAMs; four bitstreams packed. This is run 23 of runs/pnr-full.md |
| `make coverage` | every scenario passes (70 runs, the four `join_*` lines among them), each with the dispatch rule monitor's line; 2,553 of 2,586 lines of rtl/, 98.7 % against 90 % |
| `make netlist-smoke` | plain image: 24 of 24 verdicts match the model, 36 checks passed; windowed image: 40 of 40 verdicts, 52 checks passed; 0 failed; the netlist testbench built in 431 s with 4 jobs |
| `make rates` | twelve cases, every one at 4 Gb/s or more with its worst latency under 100 µs; seeds 1 and 2: rate64 4.115 and 4.117 Gb/s, 22.67 and 23.23 µs; rate512 4.726 Gb/s, 7.87 µs; rate_nine_flows 4.259 Gb/s, 11.56 and 11.59 µs; rate_flow_limit 4.747 and 4.754 Gb/s, 57.67 and 57.73 µs; rate64_windows 4.244 Gb/s, 12.67 and 13.53 µs; rate512_windows 4.726 Gb/s, 23.59 µs; a commit holds dispatch for 8.20 µs with idle engines |
| `make sdram-rates` | 57.8 cycles a miss with write-back (ACTIVE to ACTIVE 25 and 33), 36.7 cycles for one FILL or EVICT, 8 cycles from REFRESH to the next ACTIVE, 24.12 cycles a context for the clear (63.2 ms for 262,144); the wrong clear count fails as it must |
| `make icarus` | the planted assertion failure is caught; with the windowed image, 18 of 18 verdicts equal the model, with 12 fills, 8 write-backs, 24 SDRAM reads and 16 writes; no unknown control output in 385,668 samples up to 653.0 µs; 982 s |
| `make field-image` | release 1.0 rebuilt from 9c8455f as the golden image (1,393,459 bytes of its 2,097,152-byte slot); the flash image of release 1.6 over it passes the structure check, with the field image at 1,434,240 bytes |
| `make dispatcher-full` | 8 of 8 runs pass; no dispatch rule violation |
| `make field-image GOLDEN=current` | seed 1 of this run in both slots passes the same structure check: field image 1,434,240 bytes with next boot address 0x200000, golden image 1,434,239 bytes with next boot address 0 |
| `rtl/link/ooc.sh` 1 to 4 | rx_sclk 226.50, 214.32, 214.59 and 206.57 MHz; tx_sclk 229.20, 228.52, 237.30 and 214.36 MHz; core_clk 240.38, 214.92, 246.97 and 231.86 MHz; ref_clk 267.52, 263.78, 274.88 and 255.04 MHz; every clock above 200 MHz, equal to the figures of e4fea38, whose link RTL this commit keeps |

Lines from its log:

```
block_ram_check: 125 DP16KD of 18 bits or less, 16 PDPW16KD where allowed, 0 refused
context_protocol: no error, 2351220 states, 35.0 s
dispatch_pipeline: no error, 370333 states, 135.5 s
dispatcher: 8 of 8 runs passed
4 of 4 runs meet every clock and hold
core_clk worst 105.59 MHz (build/pnr-seed2/current) against the floor of 94.33 MHz, 0 of 4 runs below it
line coverage of rtl/: 2553 of 2586 lines, 98.7% against 90%
rate_flow_limit_seed2: worst verdict latency 57.73 us (frame 2540) against 100 us
misses with write-back back to back on four banks: 57.8 sdram cycles a miss (median of 62), 57.8 to 66.7, 2 refreshes
kk_xcheck: 385668 samples, up to 653031.667 ns
field_image: image structure checked
rc=0 seconds=1270
```

The payload rates equal release 1.5's. Six worst latencies are 0.01 µs
longer (rate512 on both seeds, rate_nine_flows on both seeds, rate_flow_limit
on seed 1 and rate64_windows on seed 2) and the others are the same, because
every transmit word now leaves one tx_sclk cycle (6.7 ns) later.

What failed on the way: with the new `link_trained` port alone (95b4238) the
link timed alone missed 200 MHz on rx_sclk on seeds 1 and 2, on tx_sclk on
seeds 1 and 3 and on core_clk on seed 2; the link timing changes that
followed are in runs/link-ooc.md. A first form of the unknown-code decode
used `inside`, which the four-state build under Icarus refused (f733498); it
is written with plain compares in e4fea38. Nothing failed in the release run.

CI (`.ci/run`) passed in 892 s on a clean clone of 5ba6f8a with an empty
HOME: 497 Python tests, 112 testbench checks with the four `join_*` lines,
the engine and dispatcher testbenches, synthesis, packing and 8 of 8 planted
faults caught.
