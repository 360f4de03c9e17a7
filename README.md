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
| `make pnr` | place and route with the floorplan on seeds 1 to 4 without allow-fail, each reported with its hold, crossing check, placement picture and bitstream; passes when seed 1 (the committed seed) and at least one other meet every clock and hold |
| `make coverage` | every testbench scenario with line coverage |
| `make netlist-smoke` | the smoke test on the synthesized netlist, with a plain and a windowed rule image |
| `make rates` | the six full-length rate and latency cases, two of them with windowed rules |
| `make icarus` | the four-state run in Icarus, with traffic, after a self-test of its assertion check |
| `make field-image` | the flash image of this release over the release 1.0 golden image, which it rebuilds from the release 1.0 commit, with the structure check |
| `make full` | model, pnr, coverage, netlist-smoke, rates, icarus and field-image, from committed files alone |

## Status

Release 1.0 is commit 9c8455f. Every figure below comes from its RTL, from
the release run of `make full` in a clean checkout with an empty build/
(runs/release-1.0.md) unless its source says otherwise. The out-of-context
figures of single units come from the earlier RTL named in their records.
Later commits change only run records and documents.

### Met

| Item | Figure | Source |
|---|---|---|
| Full-device place and route | all four seeds meet every clock and hold: core_clk 94.33 to 102.74 MHz against 90, sdram_clock 118.58 to 124.66 against 100, rx_sclk 159.11 to 163.51 and tx_sclk 165.81 to 189.18 against 150, reg_clk 92.31 to 96.31 against 50, 0 hold violations; four bitstreams packed | `make pnr`, runs/pnr-full.md (run 5) |
| Floorplan | engine and dispatcher block RAMs fixed, transmit and receive regions beside their pins; every engine keeps room to grow by a tenth | flow/floorplan.py, doc/floorplan.rst |
| Clock crossings | every pair of clocks within its bound on every seed, Gray-coded pairs against the shorter period; tightest ref_clk to tx_sclk 3.33 ns and core_clk to tx_sclk 3.10 ns against 6.67 ns | `make pnr` (flow/crossing_check.py) |
| Link lane deskew | lanes within 4 bit times of the frame lane aligned to one word, with drift; a lane at 5 or 6 bits fails training and is reported in LINK_STATUS | testbench scenarios `deskew_drift`, `deskew_bound`, `deskew_outside`, `deskew_outside_early` |
| Pin budgets | receive margin 0.21 ns each side of the sampling point, transmit window for the host, lane skew for training, every assumed figure marked | doc/link_timing.rst, doc/sdram_timing.rst |
| Line rate, 64-byte frames, one in eight missing | 4.114 Gb/s of payload at the pins, every verdict checked | `make rates` (rate64, 20,000 frames) |
| Line rate, 512-byte frames, every one missing | 4.726 Gb/s | `make rates` (rate512, 4,000 frames) |
| Nine heavy flows after a commit | 4.260 Gb/s, worst latency 10.80 µs | `make rates` (rate_nine_flows) |
| Verdict latency at full load | worst 58.05 µs against 100 µs, flows at a tenth of line rate, sizes 1 to 2,048 bytes, a commit in the traffic (4.747 Gb/s); 22.67 µs and 7.85 µs in rate64 and rate512 | `make rates` (rate_flow_limit) |
| Top-level testbench | CI set 58 passed, 0 failed (23 model self-checks and 35 scenarios); all 41 scenarios passed in the release coverage run | `.ci/run` on 9c8455f, `make coverage` |
| Engine testbench | 8 of 8 seeds, each 1,500 jobs against the model with stalls, loads, stores and every table entry checked | `make engine` |
| Resets and first-cycle access | each domain reset alone in traffic, with an access at its port in exactly the first cycle of its clock after the reset, checked in that cycle | testbench scenarios `reset_*` and `resets` |
| ECC | single-bit errors corrected and counted, double-bit errors poisoning the context, on an engine store, a write-back and a fill, injected through the register map | testbench scenarios `ecc_store`, `ecc_writeback`, `ecc_fill` |
| Register map | every register checked from the interface document alone | testbench scenario `registers` |
| Line coverage of rtl/ | 98.4 % (2,272 of 2,308 lines) against 90 % | `make coverage` |
| Smoke test on the synthesized netlist | 24 of 24 verdicts match, 31 checks passed, 0 failed | `make netlist-smoke` |
| Four-state run | 9 of 9 verdicts equal to the model with fills, write-backs and SDRAM traffic; no unknown control output in 337,548 samples from each domain's reset release | `make icarus`, runs/four-state.md |
| Rule compiler, model and flow checks | 244 tests, the model against Python's `re` with random packet splits | `make pytest` |
| Murphi models | both pass in under 5 minutes (48.2 s and 155.6 s); 15 planted faults caught | `make model`, runs/model.md |
| Planted faults in CI | 5 of 5 caught (3 RTL, 1 engine, 1 constraint) | `make mutants`, tests/mutants.tsv |
| Pin plan | 88 ports in banks 0, 1, 2, 3, 6 and 8, every rule holds; bank table checked against the LPF | `make pins`, doc/pin_bank_plan.rst |
| Size | 27,271 LUT4, 2,233 LUT RAMs, 30,170 flip-flops, 137 of 208 block RAMs; 38,011 LUT sites against the estimate of 47,500, 43,175 COMB sites after packing | `make synth`, flow/unit_size.py, runs/pnr-full.md |

### Open

These are the known issues. Work may land with them, and each has its reason.

| Issue | Best figure and what limits it |
|---|---|
| Regions for the engines and the dispatcher | they are placed by their fixed block RAMs, not held in regions. nextpnr's static placer applies regions only when it legalises and did not finish with regions sized to the units; HeAP made no iteration in 35 minutes; regions drawn around the anchored placement split the cache arbiter, whose LUTs yosys names after engine ports, and core_clk fell to 69.5 to 84.6 MHz, against 94.3 to 102.7 MHz with the anchors alone; with only flip-flops, LUT RAMs and carries in the regions one seed of two still missed at 85.1 MHz on the same arbiter (doc/floorplan.rst, runs/pnr-full.md, runs F1 to F8). |
| Receive link out of context | 166.7 to 197.0 MHz against 200 MHz, after the deskew; the inferred block RAM's unregistered output is the limit (runs/link-ooc.md). In the full design rx_sclk routes at 159.11 to 163.51 MHz. |
| Estimates of units | dispatcher 5,815 LUT sites against 4,500; context cache 2,039 against 1,500 and SDRAM controller 3,200 against 2,500, both grown by about 1,900 LUT4 for the error injection on three paths. The engines, at 22,611 against 30,400, are below. |
| Pin timing | nextpnr does not analyse the link or SDRAM pins; the budgets are arithmetic. The data sheet figures were read as the high-speed I/O technical note quotes them for a 400 MHz edge clock and must be checked against the speed grade 8 column; every host and board figure is assumed; the delay nextpnr writes for the DELAYG lanes was not compared with the vendor tools'. |
| Deskew against the part | the window test assumes the slip direction and the modulo-4 wrap of the project's IDDRX2F simulation model, not checked on a device. The host model does not deskew the card's lanes, and the transmit lanes are never skewed in the testbench. |
| Counter checks | FILLS and EVICTIONS are exact where no set holds more than four contexts and bounds elsewhere; SDRAM_REFRESHES is a bound whose interval after a reinitialization is read from the RTL. |
| Four-state run | nine short frames in one cache set, one in flight at a time, no resets or ECC errors under Icarus; the run takes about 25 minutes, set by the QSPI image load. host_link_model and qspi_host's word writes do not run under Icarus, so the run has its own host. |
| Rate cases | seed 1 only; in the nine-flow case each heavy flow runs 3.5 % above a tenth of line rate, so the latency limit does not strictly apply to it (it was met). |
| Engine testbench | one engine, fixed read latency, contiguous broadcasts; a rebuild that never runs shows only as a hang. |
| Injection details | the five-cycle arming rule, a cancel while a line is written and a reset while armed rest on the RTL alone; a write-back whose acknowledge is lost to a reset is not counted. |
| FIFO flush proof | the proof uses ideal synchronizers at depth 4, and the testbench cannot model bit skew. An entry pushed before a flush reaches the write side is lost without notice, as specified. |
| Golden fallback | the flash layout and its jump table are checked (runs/flash.md); the fallback itself needs hardware. |
| Coverage of link_crc_step.sv | 0 of 8 lines counted although every frame's CRC passes through it; the cause was not looked into. |

CI (`.ci/run`) runs lint, the Python tests, the pin check, the testbench CI
set, the engine testbench, synthesis, packing for the device with
`nextpnr-ecp5 --pack-only`, and the planted faults. On commit 9c8455f it
passed in 618 s on a clean checkout with an empty HOME. Place and route,
`make icarus`, coverage, the netlist smoke test and the rate runs are outside
CI.

Where a package named in the requirements was not served, nothing was needed:
every tool used is installed on the machine, and CI installs only pytest.
