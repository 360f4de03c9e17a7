# Release 1.1 run

Release 1.1 is commit 500b174. It adds offset and depth
windows to the rules and is closed on the pins, I/O standards, clocks, PLL
settings and floorplan of release 1.0. It was cloned into an empty folder and
built with an empty build/ by `TB_JOBS=4 make -j6 full`, which ran every part
of `make full` side by side: both Murphi models, place and route on seeds 1 to
4, coverage, the netlist smoke test, the six rate and latency cases, the
four-state run and the field image, whose golden image was rebuilt from the
release 1.0 commit in the same run. Nothing was taken from an earlier build.
The run took 106 minutes of wall time on the 15 cores of the build machine,
which also ran a CI run and a second netlist build beside it.

| Part | Result |
|---|---|
| `make model` | context protocol: no error, 2,351,220 states in 52.0 s; dispatcher pipeline: no error, 370,333 states in 226.8 s |
| `make pnr` | all four seeds meet every clock and hold: core_clk 92.11 to 98.11 MHz against 90, sdram_clock 116.85 to 130.23 against 100, rx_sclk 165.26 to 169.92 and tx_sclk 166.83 to 170.79 against 150, reg_clk 83.89 to 95.68 against 50, 0 hold violations; every clock equal to the clock plan's table; every crossing within its bound; four bitstreams packed. The results equal run 6 of runs/pnr-full.md, and seed 1's configuration is byte for byte the same |
| `make coverage` | every scenario passes (49 runs); 2,339 of 2,375 lines of rtl/, 98.5 % against 90 %; engine_events.sv fully counted |
| `make netlist-smoke` | plain image: 24 of 24 verdicts match the model, 32 checks passed; windowed image (netlist_windows, in which moving any event by a byte changes a verdict): 40 of 40 verdicts match, 48 checks passed; 0 failed; most of its time was the C++ compile of the netlist model |
| `make rates` | rate64 4.114 Gb/s, worst latency 23.24 µs; rate512 4.726 Gb/s, 7.85 µs; rate_nine_flows 4.258 Gb/s, 11.53 µs; rate_flow_limit 4.746 Gb/s, 58.77 µs; rate64_windows 4.229 Gb/s, 15.91 µs; rate512_windows 4.726 Gb/s, 23.13 µs; against 4 Gb/s and 100 µs. A commit holds dispatch for 8.20 µs with idle engines |
| `make icarus` | the planted assertion failure is caught; 9 of 9 verdicts equal the model, with 8 fills, 4 write-backs, 16 SDRAM reads and 8 writes; no unknown control output in 368,748 samples up to 624.8 µs; 1,548 s |
| `make field-image` | release 1.0 rebuilt from 9c8455f meets every clock on its seed 1; the flash image of release 1.1 over it passes the structure check, with the field image at 1,437,320 bytes and the golden image at 1,393,459 bytes of their 2,097,152-byte slots |

The run ended with exit status 0. Lines from its log:

```
committed seed met, 3 of 3 others met
line coverage of rtl/: 2339 of 2375 lines, 98.5% against 90%
context_protocol: no error, 2351220 states, 52.0 s
dispatch_pipeline: no error, 370333 states, 226.8 s
rate64_windows: payload rate 4.229 Gb/s against 4 Gb/s
rate512_windows: worst verdict latency 23.13 us (frame 2058) against 100 us
assertion check: the planted assertion failure is caught
kk_xcheck: 9 verdicts checked, 8 fills, 4 evictions, 16 SDRAM reads and 8 writes in traffic
field_image: image structure checked
kk_tb: 40 verdicts matched, 0 differed, 0 frames failed by restarts (0 not allowed), 0 host restarts
```

The four-state run and the Murphi models do not exercise windows. The
four-state run carries the nine frames of release 1.0 with an image without
events, and the models check the cache and dispatch protocols, which windows
do not change.

`make full` does not include `make test`. `.ci/run`, which runs it, passed on
commit 8e1b402, whose code is that of 500b174, in another clean clone with
an empty HOME in 876 s: lint, 406 Python tests, the pin check, the testbench
CI set (66 passed, 0 failed), the engine testbench (8 of 8 seeds), synthesis,
packing and 6 of 6 planted faults caught.

Not covered by the run: the pin timing of the link and the SDRAM, which
nextpnr does not analyse (their budgets are arithmetic with assumed figures),
the golden-image fallback and the loading of compressed images, which need a
device, and any hardware result.
