# Release 1.2 run

Release 1.2 is commit 52e278ff156a999442ea3c1fd937c4ee1d75364c. It wins back the core
clock margin of release 1.0 on the same pins, I/O standards, clocks, PLL
settings and floorplan, refuses malformed window images at the commit with
the cause in RULE_STATUS, and reads VERSION 1.2. It was cloned into an empty
folder and built with an empty build/ by `TB_JOBS=4 make -j6 full`, which ran
every part of `make full` side by side: both Murphi models, the dispatcher
equivalence checks, place and route on seeds 1 to 4, coverage, the netlist
smoke test, the eight rate and latency cases, the four-state run and the
field image, whose golden image was rebuilt from the release 1.0 commit in the
same run. Nothing was taken from an earlier build. The run took 39 minutes 52
seconds of wall time on the 15 cores of the build machine, which also ran a
CI run beside it for its first 16 minutes.

| Part | Result |
|---|---|
| `make model` | context protocol: no error, 2,351,220 states in 42.4 s; dispatcher pipeline: no error, 370,333 states in 111.6 s |
| `make formal` | the tag pipeline and the reorder buffer proven equal to release 1.1 (af082e0) by k-induction, the dispatcher equal for 28 cycles, every cover reached; sizes cut down as runs/dispatcher-ooc.md gives |
| `make pnr` | all four seeds meet every clock and hold: core_clk 103.66, 97.68, 104.76 and 103.14 MHz against 90 and the target of 94.33; sdram_clock 124.58 to 128.06 against 100; rx_sclk 162.34 to 177.68 and tx_sclk 159.59 to 170.01 against 150; reg_clk 91.03 to 99.69 against 50; 0 hold violations; every clock equal to the clock plan's table; every crossing within its bound, the tightest core_clk to tx_sclk at 3.28 to 3.65 ns of 6.67; four bitstreams packed. This is run 11 of runs/pnr-full.md |
| `make coverage` | every scenario passes (54 runs); 2,456 of 2,491 lines of rtl/, 98.6 % against 90 % |
| `make netlist-smoke` | plain image: 24 of 24 verdicts match the model, 33 checks passed; windowed image: 40 of 40 verdicts, 49 checks passed; 0 failed; the netlist testbench built in 565 s with 4 jobs |
| `make rates` | rate64 4.115 Gb/s, worst latency 22.67 µs; rate512 4.726 Gb/s, 7.85 µs; rate_nine_flows 4.259 Gb/s, 11.64 µs; rate_flow_limit 4.747 Gb/s, 57.65 µs; rate64_windows 4.245 and 4.243 Gb/s (seeds 1 and 2), 12.65 and 13.51 µs; rate512_windows 4.726 Gb/s on both seeds, 23.57 µs; against 4 Gb/s and 100 µs. A commit holds dispatch for 8.20 µs with idle engines |
| `make icarus` | the planted assertion failure is caught; with the windowed image, 18 of 18 verdicts equal the model, with 12 fills, 8 write-backs in least recently used order, 24 SDRAM reads and 16 writes and one job dispatched with skip_load; no unknown control output in 385,668 samples up to 653.0 µs; 1,655 s |
| `make field-image` | release 1.0 rebuilt from 9c8455f meets every clock on its seed 1 (core_clk 98.42 MHz); the flash image of release 1.2 over it passes the structure check, with the field image at 1,441,746 bytes and the golden image at 1,393,459 bytes of their 2,097,152-byte slots |

The run ended with exit status 0. Lines from its log:

```
context_protocol: no error, 2351220 states, 42.4 s
dispatch_pipeline: no error, 370333 states, 111.6 s
SBY 16:32:27 [dispatch_equiv_reorder_prove] DONE (PASS, rc=0)
committed seed met, 3 of 3 others met
line coverage of rtl/: 2456 of 2491 lines, 98.6% against 90%
rate64_windows: frames on a window event carried 159, refilled 640, cached 2189; between events carried 902, refilled 2162, cached 15787
rate64_windows_seed2: worst verdict latency 13.51 us (frame 97) against 100 us
kk_tb: 40 verdicts matched, 0 differed, 0 frames failed by restarts (0 not allowed), 0 host restarts
kk_xcheck: 385668 samples, up to 653031.667 ns
field_image: image structure checked
```

Two earlier release runs stopped. The first, of 5be7fb9, stopped in `make
icarus`, because Icarus did not elaborate three index expressions of the new
dispatcher code; they were rewritten in 66d36e8, and `make test` now builds
the four-state testbench, so such a construct fails in CI. The second, of
66d36e8, stopped in `make formal`, because the equivalence script required
kk_pkg to equal that of release 1.1 and the package had gained the count of
core reset copies; 52e278f lets the package gain lines but not change them.

`make full` does not include `make test`. `.ci/run`, which runs it, passed on
52e278f in another clean clone with an empty HOME in 982 s: lint, 477 Python
tests, the pin check, the testbench CI set (70 passed, 0 failed), the
four-state testbench build, the engine testbench (8 of 8 seeds), synthesis,
packing and 6 of 6 planted faults caught.

Not covered by the run: the pin timing of the link and the SDRAM, which
nextpnr does not analyse (their budgets are arithmetic with assumed figures),
the golden-image fallback and the loading of compressed images, which need a
device, and any hardware result. The engine alone was not timed in this run;
its figures are in runs/engine-ooc.md.
