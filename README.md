# kilikiti-dpi

Production image of a flow-stateful packet-scan coprocessor for the Lattice
LFE5U-85F (speed grade 8, CABGA381). The host network processor sends packets
over an LVDS link, each tagged with a flow context number. Eight automaton
engines scan the payloads one byte a cycle, carrying the automaton state of
every flow across its packets, and one CRC-protected verdict record per packet
returns in arrival order. Flow contexts are cached on chip under SECDED ECC and
held in a 128 Mbit SDR SDRAM. A QSPI register port loads rule images and
exposes status, counters and the configuration flash. Release 1.1 adds an
optional offset and depth window to each rule.

## Documents

| Document | Contents |
|---|---|
| doc/specification.rst | data path, clocks, link frames and records, automaton, rule windows, rule image, context, dispatch rules, cache, resets, budgets |
| doc/interface.rst | ports and pins, host link and lane deskew, register port and map, error injection, outcomes where requests meet |
| doc/context_protocol.rst | cache and mover protocol, dispatcher pipeline, what the Murphi models check |
| doc/clock_reset_plan.rst | clocks, resets, every clock crossing and its delay bound |
| doc/pin_bank_plan.rst | every bank with its VCCIO, standards, ports and free pins |
| doc/floorplan.rst | block RAM anchors and regions, room for the engines to grow |
| doc/link_timing.rst | host link pin budgets, receive, transmit and lane skew |
| doc/sdram_timing.rst | SDRAM interface timing budget |
| doc/field_image.rst | flash layout, golden fallback, flash master, moving a card from release 1.0 to 1.1 |
| doc/rule_language.rst | rule file syntax with windows, capacity and test scenarios |
| doc/design_review.rst | review findings with their fixes and covering tests |
| runs/ | records of runs that decided something |

## Layout

| Path | Contents |
|---|---|
| rtl/ | SystemVerilog of the design (rtl/files.f lists it in order) |
| constr/ | pin and bank plan (LPF), its check against the device database and the bank table |
| sim/prims/ | simulation models of the ECP5 primitives used |
| tb/ | top-level testbench, engine testbench, FIFO testbench and proof, host link, SDRAM, QSPI and flash models, four-state run |
| sw/kkdpi/ | rule compiler, bit-exact model, test-vector writer |
| tests/ | Python tests, hand-written cases (tests/cases), planted faults |
| model/ | Murphi models of the context protocol and the dispatcher pipeline |
| flow/ | synthesis, floorplan, place and route, timing and crossing checks, planted-fault runner |

## Make targets

The test command is `make test`, which `.ci/run` calls.

| Target | What it does |
|---|---|
| `make test` | lint, Python tests, pin check, top-level testbench CI set, engine testbench, synthesis, packing with `nextpnr-ecp5 --pack-only`, planted faults |
| `make engine` | the engine testbench, eight seeds |
| `make model` | both Murphi models (needs Debian's rumur) |
| `make formal` | the tag pipeline, the dispatcher and the reorder buffer checked cycle by cycle at their ports against release 1.1 with the sizes cut down: proofs for the tag pipeline and the reorder buffer, a bounded run for the dispatcher (tb/formal/dispatch_equiv.sh) |
| `make pnr` | place and route with the floorplan on seeds 1 to 4 without allow-fail, each reported with its hold, crossing check, placement picture and bitstream; passes when seed 1 (the committed seed) and at least one other meet every clock and hold |
| `make coverage` | every testbench scenario with line coverage |
| `make netlist-smoke` | the smoke test on the synthesized netlist, with a plain and a windowed rule image |
| `make rates` | the eight full-length rate and latency cases, four of them with windowed rules (two cases on seeds 1 and 2) |
| `make icarus` | the four-state run in Icarus, with traffic, after a self-test of its assertion check |
| `make field-image` | the flash image of this release over the release 1.0 golden image, which it rebuilds from the release 1.0 commit, with the structure check |
| `make full` | model, formal, pnr, coverage, netlist-smoke, rates, icarus and field-image, from committed files alone |

## Status

Release 1.1, with rule windows, is commit
500b174b155ce00e508554aca3cb1ed58cc1982c. Its RTL last changed in af082e0.
Every figure below comes from the release run of `make full` in a clean
checkout with an empty build/ on 500b174 (runs/release-1.1.md) unless its
source says otherwise. Release 1.0 is commit
9c8455fb7f1fd8c5ba1f784ed44f72b21b5b3503, and its figures are kept for
comparison in a column of their own. Later commits change the RTL for release 1.2, and figures
that come from them name their run.

### Met

| Item | Release 1.1 | Release 1.0 | Source |
|---|---|---|---|
| Rule windows | offset and depth windows from rule file to verdict, in the compiler, the model and all eight engines; every release 1.0 rule file compiles to the same words 0 to 643 with no events | | doc/specification.rst (Windows), `make pytest` |
| Window reference | the model against a direct definition of the window on Python's `re`, 2,000 random rule sets with random windows and packet splits, and hand cases | | tests/python/test_window_reference.py |
| Window scenarios | 8 top-level scenarios (boundaries on first, last and middle bytes, carried-over contexts, consecutive events, a 644-word image after a windowed one, eviction between boundaries, commit, errors in a window, double-bit error in word 2) and the engine testbench's window cases, all passing | | `.ci/run`, `make engine` |
| Engine growth | 241.6 LUT sites and 170.5 flip-flops an engine, against a limit of a tenth (282.6 and 213.1); no block RAM more | | flow/unit_size.py, runs/engine-ooc.md |
| Pins, clocks, floorplan | unchanged from release 1.0: `git diff 9c8455f -- constr/ flow/floorplan.py rtl/top/clock_gen.sv` is empty | | runs/pnr-full.md (Release 1.1) |
| Full-device place and route | all four seeds meet every clock and hold: core_clk 92.11 to 98.11 MHz against 90, sdram_clock 116.85 to 130.23 against 100, rx_sclk 165.26 to 169.92 and tx_sclk 166.83 to 170.79 against 150, reg_clk 83.89 to 95.68 against 50, 0 hold violations; every clock checked against the clock plan's table | core_clk 94.33 to 102.74, all seeds met | `make pnr`, runs/pnr-full.md (run 6) |
| Clock crossings | every pair within its bound on every seed; tightest core_clk to tx_sclk 3.97 to 4.35 ns against 6.67 ns | 2.95 to 3.10 ns | `make pnr` (flow/crossing_check.py) |
| Line rate, 64-byte frames, one in eight missing | 4.114 Gb/s of payload at the pins, worst latency 23.24 µs | 4.114 Gb/s, 22.67 µs | `make rates` (rate64) |
| Line rate, 512-byte frames, every one missing | 4.726 Gb/s, 7.85 µs | 4.726 Gb/s, 7.85 µs | `make rates` (rate512) |
| Windowed rules at line rate | 64-byte frames 4.245 and 4.243 Gb/s, 12.57 and 13.45 µs; 512-byte frames 4.726 Gb/s, 23.57 µs; seeds 1 and 2, with a commit in traffic from a rule set with windows on 13 of 16 rules to one with windows on 15; every event of both images taken, as often as the verdicts give; window state refilled from SDRAM between events in both cases (runs after the release) | | `make rates` (rate64_windows, rate512_windows and their seed 2 cases), runs/rates.md |
| Nine heavy flows after a commit | 4.258 Gb/s, 11.53 µs | 4.260 Gb/s, 10.80 µs | `make rates` (rate_nine_flows) |
| Verdict latency at full load | worst 58.77 µs against 100 µs at the flow limit with a commit in traffic (4.746 Gb/s); a commit holds dispatch for 8.20 µs with idle engines | 58.05 µs | `make rates` (rate_flow_limit) |
| Field image | release 1.1 over the release 1.0 golden image rebuilt from its commit; structure check passes, 1,437,320 of 2,097,152 bytes of the slot used, compressed | | `make field-image`, runs/flash.md |
| Top-level testbench | CI set 66 passed, 0 failed (23 model self-checks and 43 scenarios); all 49 scenarios passed in the coverage run | 58 and 41 | `.ci/run`, `make coverage` |
| Engine testbench | 8 of 8 seeds, with window cases and the stored word 2 checked | 8 of 8 | `make engine` |
| Line coverage of rtl/ | 98.5 % (2,339 of 2,375 lines) against 90 %, the event unit included | 98.4 % | `make coverage` |
| Smoke test on the synthesized netlist | 24 of 24 verdicts with the plain image and 40 of 40 with a windowed one, 80 checks passed, 0 failed | 24 of 24 verdicts | `make netlist-smoke` |
| Four-state run | 9 of 9 verdicts equal to the model with fills, write-backs and SDRAM traffic; no unknown control output in 368,748 samples from each domain's reset release; the assertion check caught its planted failure | 337,548 samples | `make icarus`, runs/four-state.md |
| Murphi models | both pass (52.0 s and 226.8 s) | 48.2 s and 155.6 s | `make model`, runs/model.md |
| Rule compiler, model and flow checks | 402 tests | 244 | `make pytest` |
| Planted faults in CI | 6 of 6 caught (3 RTL, 1 engine, 1 window event unit, 1 constraint) | 5 of 5 | `make mutants`, tests/mutants.tsv |
| Floorplan | engine and dispatcher block RAMs fixed, transmit and receive regions beside their pins | same | flow/floorplan.py, doc/floorplan.rst |
| Link lane deskew | lanes within 4 bit times of the frame lane aligned to one word, with drift; a lane at 5 or 6 bits fails training and is reported in LINK_STATUS | same | testbench scenarios `deskew_*` |
| Pin budgets | receive margin 0.21 ns each side of the sampling point, transmit window for the host, lane skew for training, every assumed figure marked | same | doc/link_timing.rst, doc/sdram_timing.rst |
| Resets and first-cycle access | each domain reset alone in traffic, with an access at its port in exactly the first cycle of its clock after the reset | same | testbench scenarios `reset_*` and `resets` |
| ECC | single-bit errors corrected and counted, double-bit errors poisoning the context, on a store, a write-back and a fill, injected through the register map | same | testbench scenarios `ecc_*`, `windows_ecc` |
| Register map | every register checked from the interface document alone, with the longer staging range, VERSION 1.1 and the clear of the event count | same | testbench scenario `registers` |
| Pin plan | 88 ports in banks 0, 1, 2, 3, 6 and 8, every rule holds | same | `make pins`, doc/pin_bank_plan.rst |
| Size | 28,575 LUT4, 2,393 LUT RAMs, 31,662 flip-flops, 137 of 208 block RAMs; 40,101 LUT sites against the estimate of 47,500, 45,617 COMB sites after packing | 38,011 LUT sites, 43,175 COMB | `make synth`, flow/unit_size.py, runs/pnr-full.md |

### Open

These are the known issues. Work may land with them, and each has its reason.

| Issue | Best figure and what limits it |
|---|---|
| Engine alone against a third of margin | the release 1.1 engine out of context reaches 112.89 and 115.61 MHz, 25 to 28 % above its 90 MHz clock, short of the third that a unit leaves for the full device (release 1.0: 120.8 to 126.2 MHz). The critical path is the unchanged state loop, whose routing grew from 7.01 to 7.38 ns with the larger engine; no path of the event unit is near it. One measurement at two targets was made and no fix was tried. The full device meets 90 MHz on every seed, with 2.3 % margin on the worst (runs/engine-ooc.md). |
| Regions for the engines and the dispatcher | they are placed by their fixed block RAMs, not held in regions. nextpnr's static placer applies regions only when it legalises and did not finish with regions sized to the units; HeAP made no iteration in 35 minutes; regions drawn around the anchored placement split the cache arbiter, whose LUTs yosys names after engine ports, and core_clk fell to 69.5 to 84.6 MHz; with only flip-flops, LUT RAMs and carries in the regions one seed of two still missed at 85.1 MHz on the same arbiter (doc/floorplan.rst, runs/pnr-full.md, runs F1 to F8). The arbiter is not among the worst paths of release 1.1, so its request inputs were not registered. |
| Receive link out of context | 166.7 to 197.0 MHz against 200 MHz, after the deskew; the inferred block RAM's unregistered output is the limit (runs/link-ooc.md). In the full design rx_sclk routes at 165.26 to 169.92 MHz. |
| Estimates of units | dispatcher 5,809 LUT sites against 4,500; context cache 2,122 against 1,500 and SDRAM controller 3,188 against 2,500, both grown by about 1,900 LUT4 for the error injection on three paths. The context cache's 83 LUT sites more than in release 1.0 were not traced; its RTL did not change. The engines, at 24,544 against 30,400, are below. |
| Pin timing | nextpnr does not analyse the link or SDRAM pins; the budgets are arithmetic. The data sheet figures were read as the high-speed I/O technical note quotes them for a 400 MHz edge clock and must be checked against the speed grade 8 column; every host and board figure is assumed; the delay nextpnr writes for the DELAYG lanes was not compared with the vendor tools'. |
| Deskew against the part | the window test assumes the slip direction and the modulo-4 wrap of the project's IDDRX2F simulation model, not checked on a device. The host model does not deskew the card's lanes, and the transmit lanes are never skewed in the testbench. |
| Window corner cases | a malformed image with an event at position 0, which the compiler never writes, is taken at flow byte 131,071 by the engines and at 2^32 - 1 by the model; an event count above 32 is not tested; a ``reg`` reset exactly as ``commit_busy`` falls is not tested (one early in the commit is); the event table is checked through verdicts and stored contexts, not read back. |
| Window reference check | random patterns avoid ambiguous loops and keep offsets within about 400 bytes; one hand case reaches the event at 131,070. Eviction, commits and ECC errors with windows are covered by the testbench scenarios, not by this check. |
| Window rate cases | seeds 1 and 2 only, and rate512_windows has the same timing on both; no flow carries window state across the commit, because the frames near it start their flows; in rate64_windows window state is refilled only from flow bytes 64 to 448. The latencies of rate64, rate_nine_flows and rate_flow_limit rose by 0.57 to 0.73 µs over release 1.0, 0.72 µs of it the longer broadcast where a commit is in the traffic; the rest was not studied. |
| Counter checks | FILLS and EVICTIONS are exact where no set holds more than four contexts and bounds elsewhere; SDRAM_REFRESHES is a bound whose interval after a reinitialization is read from the RTL. |
| Four-state run | nine short frames in one cache set, one in flight at a time, no resets or ECC errors and no windowed image under Icarus; the run takes about 25 minutes, set by the QSPI image load. host_link_model and qspi_host's word writes do not run under Icarus, so the run has its own host. |
| Rate cases | seed 1 only for the four cases without windows; in the nine-flow case each heavy flow runs 3.5 % above a tenth of line rate, so the latency limit does not strictly apply to it (it was met). |
| Engine testbench | one engine, fixed read latency, contiguous broadcasts; a rebuild that never runs shows only as a hang. |
| Injection details | the five-cycle arming rule, a cancel while a line is written and a reset while armed rest on the RTL alone; a write-back whose acknowledge is lost to a reset is not counted. |
| FIFO flush proof | the proof uses ideal synchronizers at depth 4, and the testbench cannot model bit skew. An entry pushed before a flush reaches the write side is lost without notice, as specified. |
| Golden fallback | the flash layout and its jump table are checked (runs/flash.md), now with compressed images that the flow places itself, so the jump table is written and checked by the same script; loading compressed images and the fallback itself need hardware. |
| Coverage of link_crc_step.sv | 0 of 8 lines. They are the body of a function that Verilator evaluates only while it elaborates the design, so no simulation can reach them (runs/coverage.md). They stay in the figure as misses. Six rtl/ files have no line points at all (package functions and continuous assignments) and are outside the figure. |
| Dispatcher equivalence | the tag pipeline and the reorder buffer are proven equal to release 1.1 by k-induction, the whole dispatcher only by a bounded run of 28 cycles, which covers the clear after reset and a full window but no eviction; neither PDR nor a k-induction with register invariants closed on it. All three are checked at cut-down sizes (8 sets, 4 window entries, 8 reorder slots) (runs/dispatcher-ooc.md). |
| rx_sclk on seed 4 after the dispatcher change | with the RTL of 519e181, seed 4 routes rx_sclk at 145.56 MHz against 150 (receiver `payload_index` into the enable of `spare[0]`, 5.22 ns of routing); seeds 1 to 3 meet every clock, and core_clk is 98.06 to 103.36 MHz on all four. The receiver did not change, and the path was not traced (runs/dispatcher-ooc.md). |
| Insert grant | the dispatcher's insert grant still reaches the reset and enable pins of every window entry (70 loads, 3 LUT levels in the full synthesis); writing it flat changed neither figure. Into the wait flags it is the worst core_clk path of seed 1, 9.77 ns of 11.11 (runs/dispatcher-ooc.md). |
| Crossing check periods | flow/crossing_check.py still takes each clock's period from nextpnr's constraint; a wrong period would be caught by the clock check of flow/timing_report.py in the same step. |
| Releases by commit | releases are named by commit, and the repository carries no tags. `make field-image` rebuilds the golden image from commit 9c8455f and accepts a tag `release-1.0` only if it points at that commit. A shallow clone lacks that commit, so the target fails there, and so does the compiler's comparison with release 1.0 in `make pytest` and `make test`, each with a message that names the commit. |

CI (`.ci/run`) runs lint, the Python tests, the pin check, the testbench CI
set, the engine testbench, synthesis, packing for the device with
`nextpnr-ecp5 --pack-only`, and the planted faults. On commit 8e1b402, whose code is that of release 1.1, it passed in 876 s on a clean checkout with an empty HOME. Place and route,
`make icarus`, coverage, the netlist smoke test, the rate runs and the field
image are outside CI.

Where a package named in the requirements was not served, nothing was needed:
every tool used is installed on the machine, and CI installs only pytest.
