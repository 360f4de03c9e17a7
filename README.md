# kilikiti-dpi

Production image of a flow-stateful packet-scan coprocessor for the Lattice
LFE5U-85F (speed grade 8, CABGA381). The host network processor sends packets
over an LVDS link, each tagged with a flow context number. Eight automaton
engines scan the payloads one byte a cycle, carrying the automaton state of
every flow across its packets, and one CRC-protected verdict record per packet
returns in arrival order. Flow contexts are cached on chip under SECDED ECC and
held in a 128 Mbit SDR SDRAM. A QSPI register port loads rule images and
exposes status, counters and the configuration flash. Release 1.1 adds an
optional offset and depth window to each rule, and release 1.2 checks the
windows of an image at its commit and closes the core clock with the margin
of release 1.0.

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
| runs/ | records of runs that decided something, among them the release runs (runs/release-1.2.md) |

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
| `make test` | lint, Python tests, pin check, top-level testbench CI set, build of the four-state testbench, engine testbench, synthesis, packing with `nextpnr-ecp5 --pack-only`, planted faults |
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

Release 1.2 is commit 52e278ff156a999442ea3c1fd937c4ee1d75364c. It wins
back the core clock margin of release 1.0 on the same pins, clocks and
floorplan, refuses malformed window images at the commit with the cause in
RULE_STATUS, and reads VERSION 1.2. Every figure below comes from the release
run of `make full` in a clean checkout with an empty build/ on 52e278f
(runs/release-1.2.md) unless its source says otherwise. Release 1.1 is commit
500b174b155ce00e508554aca3cb1ed58cc1982c, and its figures, from its own
release run (runs/release-1.1.md), are kept in a column of their own. Release
1.0 is commit 9c8455fb7f1fd8c5ba1f784ed44f72b21b5b3503. Later commits change
only run records and documents.

### Met

| Item | Release 1.2 | Release 1.1 | Source |
|---|---|---|---|
| Core clock margin | core_clk 103.66, 97.68, 104.76 and 103.14 MHz on seeds 1 to 4, every seed at or above 94.33 MHz (the worst seed of release 1.0) | 92.11, 98.11, 94.70, 93.48 MHz | `make pnr`, runs/pnr-full.md (run 11) |
| Full-device place and route | all four seeds meet every clock and hold: sdram_clock 124.58 to 128.06 MHz against 100, rx_sclk 162.34 to 177.68 and tx_sclk 159.59 to 170.01 against 150, reg_clk 91.03 to 99.69 against 50, 0 hold violations; every clock checked against the clock plan's table | all four seeds met; sdram_clock 116.85 to 130.23, rx_sclk 165.26 to 169.92, tx_sclk 166.83 to 170.79, reg_clk 83.89 to 95.68 | `make pnr`, runs/pnr-full.md |
| Worst paths | the twenty worst core_clk paths of every seed listed with levels, longest hop, fan-out and cause, grouped by unit and cause; no path of the dispatcher's victim choice or eligibility, the reorder buffer, the rule image chain, the engines' context load or the receive link among them | | flow/worst_paths.py, runs/pnr-full.md (Release 1.2) |
| Clock crossings | every pair within its bound on every seed; tightest core_clk to tx_sclk 3.28 to 3.65 ns against 6.67 ns | 3.97 to 4.35 ns | `make pnr` (flow/crossing_check.py) |
| Pins, clocks, floorplan | unchanged from release 1.0: `git diff 9c8455f -- constr/ flow/floorplan.py rtl/top/clock_gen.sv` is empty | same | runs/pnr-full.md (Release 1.2) |
| Dispatcher equivalence | the tag pipeline and the reorder buffer proven equal to release 1.1 at their ports by k-induction, the dispatcher equal for 28 cycles from reset, at cut-down sizes | | `make formal`, runs/dispatcher-ooc.md |
| Dispatcher alone | 130.53, 132.82 and 128.14 MHz at a 120 MHz target, seeds 1 to 3 | 115.97 to 118.57 MHz with the same tools | runs/dispatcher-ooc.md |
| Rule windows | offset and depth windows from rule file to verdict, in the compiler, the model and all eight engines; every release 1.0 rule file compiles to the same words 0 to 643 with no events | same | doc/specification.rst (Windows), `make pytest` |
| Event check at commit | an event count above 32, a position of 0 or above 131,070 and positions that do not ascend are refused: nothing is broadcast, and RULE_STATUS gives each cause; the model makes the same check | an event at position 0 was taken at flow byte 131,071 | doc/interface.rst (Rule staging), tests/python/test_commit_check.py, scenarios `windows_refuse_count` and `windows_refuse_position` |
| Window reference | the model against a direct definition of the window on Python's `re`, 2,000 random rule sets with random windows and packet splits, and hand cases | same | tests/python/test_window_reference.py |
| Window scenarios | 11 windowed top-level scenarios (the 8 of release 1.1, a refused count, a refused position and a table of 32 events) and `reg_reset_commit_end`, in which a `reg` reset is forced one `reg` cycle before, exactly at and one cycle after the fall of `commit_busy`, each with an access in the first cycle after the reset; all passing, with the engine testbench's window cases | 8 scenarios | `.ci/run`, `make engine` |
| Event table readback | not readable through the register port, because a read port would cost 20 LUT RAMs an engine beyond the growth limit; the scenarios check it through verdicts and stored contexts | not readable | doc/specification.rst (Windows) |
| Engine growth | 250.5 LUT sites and 188.6 flip-flops an engine over release 1.0, against a limit of a tenth (282.6 and 213.1); no block RAM more | 241.6 and 170.5 | flow/unit_size.py, runs/engine-ooc.md |
| Line rate, 64-byte frames, one in eight missing | 4.115 Gb/s of payload at the pins, worst latency 22.67 µs | 4.114 Gb/s, 23.24 µs | `make rates` (rate64) |
| Line rate, 512-byte frames, every one missing | 4.726 Gb/s, 7.85 µs | 4.726 Gb/s, 7.85 µs | `make rates` (rate512) |
| Windowed rules at line rate | 64-byte frames 4.245 and 4.243 Gb/s, 12.65 and 13.51 µs; 512-byte frames 4.726 Gb/s, 23.57 µs; traffic seeds 1 and 2; a commit in traffic switches from a rule set with windows on 13 of 16 rules to one with windows on 15, and every event of both images is taken; window state refilled from the SDRAM on events (640 frames) and between them (2,162) | 4.229 Gb/s, 15.91 µs; 4.726 Gb/s, 23.13 µs; seed 1, one image | `make rates` (rate64_windows, rate512_windows and their seed 2 cases), runs/rates.md |
| Nine heavy flows after a commit | 4.259 Gb/s, 11.64 µs | 4.258 Gb/s, 11.53 µs | `make rates` (rate_nine_flows) |
| Verdict latency at full load | worst 57.65 µs against 100 µs at the flow limit with a commit in traffic (4.747 Gb/s); a commit holds dispatch for 8.20 µs with idle engines | 58.77 µs | `make rates` (rate_flow_limit) |
| Field image | release 1.2 over the release 1.0 golden image rebuilt from its commit; structure check passes, 1,441,746 of 2,097,152 bytes of the slot used, compressed | 1,437,320 bytes | `make field-image`, runs/flash.md, doc/field_image.rst |
| Top-level testbench | CI set 70 passed, 0 failed (23 model self-checks and 47 scenarios); all 54 scenarios passed in the coverage run | 66 and 49 | `.ci/run`, `make coverage` |
| Engine testbench | 8 of 8 seeds, with window cases and the stored word 2 checked | 8 of 8 | `make engine` |
| Line coverage of rtl/ | 98.6 % (2,456 of 2,491 lines) against 90 % | 98.5 % | `make coverage` |
| Smoke test on the synthesized netlist | 24 of 24 verdicts with the plain image and 40 of 40 with a windowed one, 82 checks passed, 0 failed; the netlist model now compiles file by file, in 371 s where it took 5,101 s on the same machine | 24 and 40 of 40, about 90 minutes of compile | `make netlist-smoke`, runs/netlist-smoke.md |
| Four-state run | 18 of 18 verdicts equal to the model with a windowed image and flows across its boundaries, with 12 fills, 8 write-backs in least recently used order and SDRAM traffic; no unknown control output in 385,668 samples from each domain's reset release; the assertion check caught its planted failure | 9 of 9 verdicts, no windowed image, 368,748 samples | `make icarus`, runs/four-state.md |
| Murphi models | both pass (42.4 s and 111.6 s) | 52.0 s and 226.8 s | `make model`, runs/model.md |
| Rule compiler, model and flow checks | 477 tests | 402 | `make pytest` |
| Planted faults in CI | 6 of 6 caught (3 RTL, 1 engine, 1 window event unit, 1 constraint) | 6 of 6 | `make mutants`, tests/mutants.tsv |
| Floorplan | engine and dispatcher block RAMs fixed, transmit and receive regions beside their pins | same | flow/floorplan.py, doc/floorplan.rst |
| Link lane deskew | lanes within 4 bit times of the frame lane aligned to one word, with drift; a lane at 5 or 6 bits fails training and is reported in LINK_STATUS | same | testbench scenarios `deskew_*` |
| Pin budgets | receive margin 0.21 ns each side of the sampling point, transmit window for the host, lane skew for training, every assumed figure marked | same | doc/link_timing.rst, doc/sdram_timing.rst |
| Resets and first-cycle access | each domain reset alone in traffic, with an access at its port in exactly the first cycle of its clock after the reset; the core reset's last flop is built once per unit and released in one cycle | same | testbench scenarios `reset_*` and `resets`, doc/clock_reset_plan.rst |
| ECC | single-bit errors corrected and counted, double-bit errors poisoning the context, on a store, a write-back and a fill, injected through the register map | same | testbench scenarios `ecc_*`, `windows_ecc` |
| Register map | every register checked from the interface document alone, with VERSION 1.2, RULE_STATUS and the clear of the event count | VERSION 1.1 | testbench scenario `registers` |
| Pin plan | 88 ports in banks 0, 1, 2, 3, 6 and 8, every rule holds | same | `make pins`, doc/pin_bank_plan.rst |
| Size | 29,112 LUT4, 2,393 LUT RAMs, 31,915 flip-flops, 137 of 208 block RAMs; 40,774 LUT sites against the estimate of 47,500, 46,336 COMB sites after packing | 40,101 LUT sites, 45,617 COMB | `make synth`, flow/unit_size.py, runs/pnr-full.md |

### Open

These are the known issues. Work may land with them, and each has its reason.

| Issue | Best figure and what limits it |
|---|---|
| Engine alone against a third of margin | the engine out of context reaches 117.12 and 116.74 MHz on seeds 1 and 2 against 120 MHz (release 1.1: 112.89 and 115.61). Three attempts on the state loop, the critical path of every run, stayed within the placement's spread: a copy of the state register (116.63 and 119.27 MHz, not kept because it needs 32 flip-flops an engine of the 24 that the growth limit leaves), one write address for both table builders, and one buffer in each builder. The loop is six cells, and its routing must stay below 6.85 ns for 120 MHz (runs/engine-ooc.md). In the full synthesis the engines' own paths are 7 LUT levels or fewer, and core_clk meets 94.33 MHz on every seed. |
| Regions for the engines and the dispatcher | they are placed by their fixed block RAMs, not held in regions. nextpnr's static placer applies regions only when it legalises and did not finish with regions sized to the units; HeAP made no iteration in 35 minutes; regions drawn around the anchored placement split the cache arbiter, whose LUTs yosys names after engine ports, and core_clk fell to 69.5 to 84.6 MHz; with only flip-flops, LUT RAMs and carries in the regions one seed of two still missed at 85.1 MHz on the same arbiter (doc/floorplan.rst, runs/pnr-full.md, runs F1 to F8). The arbiter is not among the worst paths of release 1.1 or 1.2, so its request inputs were not registered. |
| Receive link out of context | 166.7 to 197.0 MHz against 200 MHz, after the deskew; the inferred block RAM's unregistered output is the limit (runs/link-ooc.md), and it was not run again after the receive changes of release 1.2. In the full design rx_sclk routes at 162.34 to 177.68 MHz. |
| Estimates of units | dispatcher 5,923 LUT sites against 4,500, after 114 more for the release 1.2 timing changes; context cache 2,103 against 1,500 and SDRAM controller 3,208 against 2,500, both grown by about 1,900 LUT4 for the error injection on three paths. The engines, at 24,615 against 30,400, and the reorder buffer, at 829 against 1,800 after 355 more for its registered grant, are below. |
| Pin timing | nextpnr does not analyse the link or SDRAM pins; the budgets are arithmetic. The data sheet figures were read as the high-speed I/O technical note quotes them for a 400 MHz edge clock and must be checked against the speed grade 8 column; every host and board figure is assumed; the delay nextpnr writes for the DELAYG lanes was not compared with the vendor tools'. |
| Deskew against the part | the window test assumes the slip direction and the modulo-4 wrap of the project's IDDRX2F simulation model, not checked on a device. The host model does not deskew the card's lanes, and the transmit lanes are never skewed in the testbench. |
| Window corner cases | malformed images are refused at the commit. A refusal keeps word 644, so an image in the 644-word layout staged after a refused one is refused again unless the host writes word 644 as 0 first (interface document, Rule staging). The event table is not readable through the register port. |
| Window reference check | random patterns avoid ambiguous loops and keep offsets within about 400 bytes; one hand case reaches the event at 131,070. Eviction, commits and ECC errors with windows are covered by the testbench scenarios, not by this check. |
| Window rate cases | traffic seeds 1 and 2 only, and rate512_windows has the same timing on both; no flow carries window state across the commit, because the frames near it start their flows. Against release 1.0, the worst latency of rate64 is the same, that of rate_nine_flows 0.84 µs longer and that of rate_flow_limit 0.40 µs shorter; the causes were not studied. |
| Counter checks | FILLS and EVICTIONS are exact where no set holds more than four contexts and bounds elsewhere; SDRAM_REFRESHES is a bound whose interval after a reinitialization is read from the RTL. |
| Four-state run | 18 frames of five flows in one cache set, one frame in flight at a time but for one pair, one windowed image with no event beyond flow byte 319, and no resets, ECC errors or commits in traffic under Icarus; the run takes about 25 minutes, set by the QSPI image load. host_link_model and qspi_host's word writes do not run under Icarus, so the run has its own host. |
| Rate cases | seed 1 only for the four cases without windows; in the nine-flow case each heavy flow runs 3.5 % above a tenth of line rate, so the latency limit does not strictly apply to it (it was met). |
| Engine testbench | one engine, fixed read latency, contiguous broadcasts; a rebuild that never runs shows only as a hang. |
| Injection details | the five-cycle arming rule, a cancel while a line is written and a reset while armed rest on the RTL alone; a write-back whose acknowledge is lost to a reset is not counted. |
| FIFO flush proof | the proof uses ideal synchronizers at depth 4, and the testbench cannot model bit skew. An entry pushed before a flush reaches the write side is lost without notice, as specified. |
| Golden fallback | the flash layout and its jump table are checked (runs/flash.md), now with compressed images that the flow places itself, so the jump table is written and checked by the same script; loading compressed images and the fallback itself need hardware. |
| Coverage of link_crc_step.sv | 0 of 8 lines. They are the body of a function that Verilator evaluates only while it elaborates the design, so no simulation can reach them (runs/coverage.md). They stay in the figure as misses. Six rtl/ files have no line points at all (package functions and continuous assignments) and are outside the figure. |
| Dispatcher equivalence | the tag pipeline and the reorder buffer are proven equal to release 1.1 by k-induction, the whole dispatcher only by a bounded run of 28 cycles, which covers the clear after reset and a full window but no eviction; neither PDR nor a k-induction with register invariants closed on it. All three are checked at cut-down sizes (8 sets, 4 window entries, 8 reorder slots) (runs/dispatcher-ooc.md). |
| Dispatcher paths left as they were | the insert grant reaches the reset and enable pins of every window entry (71 loads, 3 LUT levels), and the commit hold reaches the window entries' resets across the die; they are the worst core_clk paths of seeds 4 and 2 (9.70 and 10.24 ns of 11.11). Writing the grant flat changed neither figure, and the hold was not changed because every seed met the target (runs/pnr-full.md, runs/dispatcher-ooc.md). |
| Crossing check periods | flow/crossing_check.py still takes each clock's period from nextpnr's constraint; a wrong period would be caught by the clock check of flow/timing_report.py in the same step. |
| Releases by commit | releases are named by commit, and the repository carries no tags. `make field-image` rebuilds the golden image from commit 9c8455f and accepts a tag `release-1.0` only if it points at that commit. A shallow clone lacks that commit, so the target fails there, and so does the compiler's comparison with release 1.0 in `make pytest` and `make test`, each with a message that names the commit. |

CI (`.ci/run`) runs lint, the Python tests, the pin check, the testbench CI
set, the build of the four-state testbench, the engine testbench, synthesis,
packing for the device with `nextpnr-ecp5 --pack-only`, and the planted
faults. On 52e278f it passed in 982 s on a clean checkout with an empty HOME,
beside the release run. Place and route, the Murphi models, the equivalence
checks, the four-state run, coverage, the netlist smoke test, the rate runs
and the field image are outside CI.

Where a package named in the requirements was not served, nothing was needed:
every tool used is installed on the machine, and CI installs only pytest.
