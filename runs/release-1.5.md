# Release 1.5 run

Release 1.5 is commit c73c28bdd14087acb09a67ff3a802502b8ea408a. It mends the
seven status, counter and reset faults of release 1.4 and bounds the
fixed-phase SDRAM transfers in the crossing check
(runs/reset-and-counter-faults.md), and VERSION reads 1.5, on the pins, I/O
standards, clocks and PLL settings of release 1.0 (`git diff 9c8455f --
constr/ rtl/top/clock_gen.sv` is empty). It was cloned into an empty folder
and built with an empty build/ by `TB_JOBS=4 make -j6 full`, which ran every
part of `make full` side by side: both Murphi models, the dispatcher
equivalence checks, place and route on seeds 1 to 4 with the release rule and
the crossing check, coverage, the netlist smoke test, the twelve rate and
latency cases, the SDRAM rate bench, the four-state run, the field image over
the release 1.0 golden image rebuilt from its commit, and the eight long
dispatcher runs. Nothing was taken from an earlier build. The run took 1,526 s
(25 minutes 26 seconds) of wall time on the 15 cores of the build machine and
ended with exit status 0. `make field-image GOLDEN=current` was run after it
in the same folder.

| Part | Result |
|---|---|
| `make model` | context protocol: no error, 2,351,220 states in 40.2 s; dispatcher pipeline: no error, 370,333 states in 112.8 s |
| `make formal` | the tag pipeline and the reorder buffer proven equal to release 1.1 (af082e0) by k-induction, the dispatcher equal for 28 cycles, every cover reached; the dispatcher did not change in this release |
| `make pnr` | all four seeds meet every clock and hold: core_clk 103.84, 102.70, 104.25 and 103.00 MHz against 90 and the floor of 94.33; sdram_clock 125.85 to 135.83 against 100; rx_sclk 158.93 to 172.68 and tx_sclk 159.39 to 177.05 against 150; reg_clk 88.59 to 96.08 against 50; 0 hold violations; every crossing within its bound, the fixed-phase SDRAM transfers at 1.33 to 1.99 ns of 3.77 and 1.23 to 1.65 ns of 5.53, core_clk to tx_sclk at 3.16 to 3.59 ns of 6.67; 141 block RAMs; four bitstreams packed. This is run 21 of runs/pnr-full.md |
| `make coverage` | every scenario passes (66 runs, the seven new ones among them), each with the dispatch rule monitor's line; 2,529 of 2,563 lines of rtl/, 98.7 % against 90 % |
| `make netlist-smoke` | plain image: 24 of 24 verdicts match the model, 36 checks passed; windowed image: 40 of 40 verdicts, 52 checks passed; 0 failed; the netlist testbench built in 466 s with 4 jobs |
| `make rates` | twelve cases, every one at 4 Gb/s or more with its worst latency under 100 µs; seeds 1 and 2: rate64 4.115 and 4.117 Gb/s, 22.67 and 23.23 µs; rate512 4.726 Gb/s, 7.86 µs; rate_nine_flows 4.259 Gb/s, 11.55 and 11.58 µs; rate_flow_limit 4.747 and 4.754 Gb/s, 57.66 and 57.73 µs; rate64_windows 4.244 and 4.243 Gb/s, 12.67 and 13.52 µs; rate512_windows 4.726 Gb/s, 23.58 µs |
| `make sdram-rates` | 58 cycles a miss with write-back (ACTIVE to ACTIVE 25 and 33), 36.7 cycles for one FILL or EVICT, 8 cycles from REFRESH to the next ACTIVE, 24.12 cycles a context for the clear (63.2 ms for 262,144); the wrong ACTIVE count fails as it must |
| `make icarus` | the planted assertion failure is caught; with the windowed image, 18 of 18 verdicts equal the model, with 12 fills, 8 write-backs, 24 SDRAM reads and 16 writes; no unknown control output in 385,668 samples up to 653.0 µs; 1,138 s |
| `make field-image` | release 1.0 rebuilt from 9c8455f meets every clock on its seed 1 (core_clk 98.42 MHz); the flash image of release 1.5 over it passes the structure check, with the field image at 1,434,742 bytes and the golden image at 1,393,459 bytes of their 2,097,152-byte slots |
| `make dispatcher-full` | 8 of 8 runs pass, with the same counts as release 1.4; no dispatch rule violation |
| `make field-image GOLDEN=current` | seed 1 of this run in both slots passes the same structure check: field image 1,434,742 bytes with next boot address 0x200000, golden image 1,434,741 bytes with next boot address 0 |

Lines from its log:

```
block_ram_check: 125 DP16KD of 18 bits or less, 16 PDPW16KD where allowed, 0 refused
context_protocol: no error, 2351220 states, 40.2 s
dispatch_pipeline: no error, 370333 states, 112.8 s
dispatcher: 8 of 8 runs passed
4 of 4 runs meet every clock and hold
core_clk worst 102.70 MHz (build/pnr-seed2/current) against the floor of 94.33 MHz, 0 of 4 runs below it
line coverage of rtl/: 2529 of 2563 lines, 98.7% against 90%
rate_flow_limit_seed2: worst verdict latency 57.73 us (frame 2540) against 100 us
misses with write-back back to back on four banks: 57.8 sdram cycles a miss (median of 62), 57.8 to 66.7, 2 refreshes
kk_xcheck: 385668 samples, up to 653031.667 ns
field_image: image structure checked
exit 0 after 1526 s
```

The rates equal release 1.4's but for rate_nine_flows, whose worst latency is
0.10 and 0.35 µs shorter on seeds 1 and 2; the cause was not studied.

What failed on the way:

- `make icarus-build` stopped on f284405 with "This assignment requires an
  explicit cast": the mended commit sequence set its reset state with a
  conditional of two enum values, which Icarus refuses. The same state is now
  set by an if (c73c28b). The CI set, which builds only with Verilator, had
  passed on f284405.
- A first release run of c73c28b was stopped after about five minutes,
  because a command meant to end a four-state run in the working checkout
  also ended the release run's own. The run above was started again from a
  new clone into an empty folder.

CI (`.ci/run`) passed in 987 s on a clean clone of 0c47872, which holds the
release and its records, with an empty HOME: 497 Python tests, 108 testbench
checks with the seven new scenarios, the engine and dispatcher testbenches,
synthesis, packing and 8 of 8 planted faults caught.
