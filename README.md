# kilikiti-dpi

Production image of a flow-stateful packet-scan coprocessor for the Lattice
LFE5U-85F (speed grade 8, CABGA381). The host network processor sends packets
over an LVDS link, each tagged with a flow context number. Eight automaton
engines scan the payloads one byte a cycle, carrying the automaton state of
every flow across its packets, and one CRC-protected verdict record per packet
returns in arrival order. Flow contexts are cached on chip under SECDED ECC and
held in a 128 Mbit SDR SDRAM. A QSPI register port loads rule images and
exposes status, counters and the configuration flash. Release 1.1 adds an
optional offset and depth window to each rule, release 1.2 checks the
windows of an image at its commit and closes the core clock with the margin
of release 1.0, and release 1.3 checks the dispatch rules in every testbench
run, skews the card's transmit lanes in the testbench and reads the receive
descriptor queue through the block RAM's output register. Release 1.4 puts
every block RAM in a configuration whose bit order does not depend on the
tool that lowers it, and closes the link restart's drain against a job still
on its way to an engine. Release 1.5 mends status, counter and reset
behaviour at the register port and the SDRAM pins, and bounds the
fixed-phase SDRAM transfers in the crossing check. Release 1.6 counts a link
restart once when a core reset joins it, and meets 200 MHz on every clock of
the host link timed alone.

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
| doc/field_image.rst | flash layout, golden fallback, flash master, moving a card to release 1.6, flash image for new cards |
| doc/rule_language.rst | rule file syntax with windows, capacity and test scenarios |
| doc/design_review.rst | review findings with their fixes and covering tests |
| runs/ | records of runs that decided something, among them the release runs (runs/release-1.6.md) |

## Layout

| Path | Contents |
|---|---|
| rtl/ | SystemVerilog of the design (rtl/files.f lists it in order) |
| constr/ | pin and bank plan (LPF), its check against the device database and the bank table |
| sim/prims/ | simulation models of the ECP5 primitives used, among them the two block RAM forms (DP16KD, PDPW16KD) |
| tb/ | top-level testbench with the dispatch rule monitor, engine and dispatcher testbenches, FIFO testbench and proof, host link, SDRAM, QSPI and flash models, four-state run |
| sw/kkdpi/ | rule compiler, bit-exact model, test-vector writer |
| tests/ | Python tests, hand-written cases (tests/cases), planted faults |
| model/ | Murphi models of the context protocol and the dispatcher pipeline |
| flow/ | synthesis, floorplan, place and route, timing and crossing checks, planted-fault runner |

## Make targets

The test command is `make test`, which `.ci/run` calls.

| Target | What it does |
|---|---|
| `make test` | lint, Python tests, pin check, top-level testbench CI set with the block RAM unit check, build of the four-state testbench, engine testbench, dispatcher testbench, synthesis with the block RAM form check, packing with `nextpnr-ecp5 --pack-only`, planted faults |
| `make engine` | the engine testbench, eight seeds |
| `make dispatcher` | the dispatcher testbench, eight runs of 4,000 packets on two to eight crowded sets, with short dispatch stops, short commits and link restarts |
| `make dispatcher-full` | the dispatcher testbench, 20,000 packets on 2, 5, 12, 24 and 40 contexts, two rows on four and eight sets, and 150,000 packets in a row whose sequence numbers wrap |
| `make model` | both Murphi models (needs Debian's rumur) |
| `make formal` | the tag pipeline, the dispatcher and the reorder buffer checked cycle by cycle at their ports against release 1.1 with the sizes cut down: proofs for the tag pipeline and the reorder buffer, a bounded run for the dispatcher (tb/formal/dispatch_equiv.sh) |
| `make pnr` | place and route with the floorplan on seeds 1 to 4 without allow-fail, each reported with its hold, crossing check, placement picture and bitstream; passes only when every seed meets every clock and hold with core_clk at `CORE_FLOOR_MHZ` (94.33, the worst seed of release 1.0) or more |
| `make coverage` | every testbench scenario with line coverage |
| `make netlist-smoke` | the smoke test on the synthesized netlist, with a plain and a windowed rule image |
| `make rates` | the six full-length rate and latency cases on traffic seeds 1 and 2, two of them with windowed rules |
| `make sdram-rates` | the context store alone with its cache port and the SDRAM model on the release clocks, printing the SDRAM rate table's figures |
| `make icarus` | the four-state run in Icarus, with traffic, after a self-test of its assertion check |
| `make field-image` | the flash image of this release over the release 1.0 golden image, which it rebuilds from the release 1.0 commit, with the structure check; with `GOLDEN=current`, the flash image of a card not yet shipped, with this release in both slots |
| `make full` | model, formal, pnr, coverage, netlist-smoke, rates, sdram-rates, icarus, field-image and dispatcher-full, from committed files alone |

## Status

Release 1.6 is commit 5ba6f8a335ce9d2650033d7e0df0bd4ab1578c87. A core
reset, or any other event, that joins a link restart under way advances
LINK_RESTARTS and GENERATION once, as the interface document states, and the
test of it fails on release 1.5 (runs/restart-join.md). LINK_STATUS and
LINK_SKEW read 0 from the register side while the rx reset is held, and the
host link timed alone meets 200 MHz on every clock on seeds 1 to 4
(runs/link-ooc.md, Release 1.6 link timing). VERSION reads 1.6, on the pins,
I/O standards, clocks and PLL settings of release 1.0. Every figure below
comes from the release run of `make full` in a clean checkout with an empty
build/ on 5ba6f8a (runs/release-1.6.md) unless its source says otherwise.
Release 1.5 is commit c73c28bdd14087acb09a67ff3a802502b8ea408a, and its
figures, from its own release run (runs/release-1.5.md), are kept in a column
of their own. Release 1.4 is commit 95bb33eacde53c75c1e2e67be744a4ee861f63de,
release 1.3 is commit ae1606e15f8488bbf3ba964d457359b539f842ba, release 1.2
is commit 52e278ff156a999442ea3c1fd937c4ee1d75364c, release 1.1 is commit
500b174b155ce00e508554aca3cb1ed58cc1982c and release 1.0 is commit
9c8455fb7f1fd8c5ba1f784ed44f72b21b5b3503. Later commits change only run
records and documents.

This flow has no ECO or metal-change scripts or patches. Every result is
built again from the RTL and the constraints by the make targets, so there is
nothing to keep outside the build for a layout.

### Met

| Item | Release 1.6 | Release 1.5 | Source |
|---|---|---|---|
| Core clock margin | core_clk 105.73, 105.59, 107.30 and 106.68 MHz on seeds 1 to 4, every seed at or above the floor of 94.33 MHz (the worst seed of release 1.0) that `make pnr` checks | core_clk 103.84, 102.70, 104.25 and 103.00 MHz on seeds 1 to 4, every seed at or above the floor of 94.33 MHz (the worst seed of release 1.0) that `make pnr` checks | `make pnr`, runs/pnr-full.md (Release 1.6) |
| Full-device place and route | all four seeds meet every clock and hold, and the timing report checks it: sdram_clock 118.64 to 130.63 MHz against 100, rx_sclk 161.55 to 175.53 and tx_sclk 201.37 to 226.04 against 150, reg_clk 87.09 to 96.85 against 50, 0 hold violations; every clock checked against the clock plan's table | all four seeds meet every clock and hold, and the timing report checks it: sdram_clock 125.85 to 135.83 MHz against 100, rx_sclk 158.93 to 172.68 and tx_sclk 159.39 to 177.05 against 150, reg_clk 88.59 to 96.08 against 50, 0 hold violations; every clock checked against the clock plan's table | `make pnr`, runs/pnr-full.md |
| Worst paths | the twenty worst core_clk paths of every seed listed with levels, longest hop, fan-out and cause; the worst are an engine's state loop (seeds 1, 3 and 4) and the dispatcher's age queue into the insert slot (seed 2), in units that release 1.6 did not change | the twenty worst core_clk paths of every seed listed with levels, longest hop, fan-out and cause; the worst are the dispatcher's insert grant and store count into the window entries, its age queue into the insert slot and an engine's state loop, in units that release 1.5 did not change | flow/worst_paths.py, runs/pnr-full.md (Release 1.6) |
| Clock crossings | every pair within its bound on every seed; the fixed-phase SDRAM transfers at 1.37 to 1.83 ns against 3.77 ns out and 1.40 to 2.53 ns against 5.53 ns back; tightest core_clk to tx_sclk 4.38 to 4.73 ns against 6.67 ns, from the link control's `up` and `trained` levels | every pair within its bound on every seed, the fixed-phase SDRAM transfers now among them at 1.33 to 1.99 ns against 3.77 ns out and 1.23 to 1.65 ns against 5.53 ns back; tightest core_clk to tx_sclk 3.16 to 3.59 ns against 6.67 ns | `make pnr` (flow/crossing_check.py), runs/pnr-full.md (Release 1.6) |
| Pins, clocks, floorplan | unchanged from release 1.5: `git diff 9c8455f -- constr/ rtl/top/clock_gen.sv` is empty, and flow/floorplan.py did not change | unchanged from release 1.4: `git diff 9c8455f -- constr/ rtl/top/clock_gen.sv` is empty, and flow/floorplan.py did not change | runs/pnr-full.md (Release 1.6), doc/floorplan.rst |
| Dispatch rules at the top level | in the CI set 63 scenarios with 0 violations, and all 70 in the coverage run | as in release 1.4; in the CI set 59 scenarios with 0 violations | `.ci/run`, `make coverage`, `make rates`, doc/context_protocol.rst |
| Dispatcher testbench | as in release 1.5 | as in release 1.4; 8 of 8 short runs in CI and 8 of 8 long runs with the same counts | `make dispatcher`, `make dispatcher-full`, runs/dispatcher-unit.md |
| Block RAM forms | as in release 1.5 | as in release 1.4; synthesis finds 125 DP16KD of 18 bits or less and 16 PDPW16KD where allowed | `make synth` (flow/block_ram_check.py), doc/specification.rst (Block RAMs), runs/block-ram.md |
| Dispatcher faults that escaped | as in release 1.5 | as in release 1.4 | tb/dispatcher/faults.sh, runs/dispatcher-unit.md |
| Transmit lane skew | as in release 1.5 | as in release 1.4 | scenarios `tx_skew_*`, runs/link-deskew.md, doc/interface.rst (Host receiver deskew) |
| Receive link out of context | rx_sclk 226.50, 214.32, 214.59 and 206.57 MHz against 200 MHz on seeds 1 to 4 (5ba6f8a) | rx_sclk 208.42, 220.65, 196.85 and 193.12 MHz against 200 MHz on seeds 1 to 4 (c73c28b); seeds 3 and 4 missed | `rtl/link/ooc.sh`, runs/link-ooc.md (Release 1.6 link timing), runs/release-1.6.md |
| Transmit link out of context | tx_sclk 229.20, 228.52, 237.30 and 214.36 MHz against 200 MHz on seeds 1 to 4, with core_clk 214.92 to 246.97 and ref_clk 255.04 to 274.88 MHz in the same runs (5ba6f8a) | tx_sclk 215.15, 210.53, 218.77 and 198.69 MHz on seeds 1 to 4 (c73c28b); seed 4 missed | `rtl/link/ooc.sh`, runs/link-ooc.md (Release 1.6 link timing), runs/release-1.6.md |
| Dispatcher equivalence | as in release 1.5, run again in the release run | as in release 1.4, run again in the release run | `make formal`, runs/release-1.6.md |
| Dispatcher alone | as in release 1.5 | as in release 1.4; the dispatcher did not change | runs/dispatcher-ooc.md (Tag store on 18-bit ports) |
| Rule windows | as in release 1.5 | as in release 1.4 | doc/specification.rst (Windows), `make pytest` |
| Event check at commit | as in release 1.5 | as in release 1.4 | doc/interface.rst (Rule staging), tests/python/test_commit_check.py, scenarios `windows_refuse_count` and `windows_refuse_position` |
| Window reference | as in release 1.5 | as in release 1.4 | tests/python/test_window_reference.py |
| Event table readback | as in release 1.5 | as in release 1.4 | doc/specification.rst (Windows) |
| Engine growth | as in release 1.5; the engines did not change | as in release 1.4; the engines did not change | flow/unit_size.py, runs/engine-ooc.md (Packet buffer on PDPW16KD) |
| Line rate, 64-byte frames, one in eight missing | 4.115 and 4.117 Gb/s of payload at the pins on traffic seeds 1 and 2, worst latency 22.67 and 23.23 µs | 4.115 and 4.117 Gb/s of payload at the pins on traffic seeds 1 and 2, worst latency 22.67 and 23.23 µs | `make rates` (rate64, rate64_seed2) |
| Line rate, 512-byte frames, every one missing | 4.726 Gb/s, 7.87 µs on both seeds | 4.726 Gb/s, 7.86 µs on both seeds | `make rates` (rate512, rate512_seed2) |
| Windowed rules at line rate | 64-byte frames 4.244 Gb/s on both seeds, 12.67 and 13.53 µs; 512-byte frames 4.726 Gb/s, 23.59 µs; traffic seeds 1 and 2 | 64-byte frames 4.244 and 4.243 Gb/s, 12.67 and 13.52 µs; 512-byte frames 4.726 Gb/s, 23.58 µs; traffic seeds 1 and 2 | `make rates` (rate64_windows, rate512_windows and their seed 2 cases), runs/rates.md |
| Nine heavy flows after a commit | 4.259 Gb/s on both seeds, 11.56 and 11.59 µs | 4.259 Gb/s on both seeds, 11.55 and 11.58 µs | `make rates` (rate_nine_flows and its seed 2 case) |
| Verdict latency at full load | worst 57.67 and 57.73 µs against 100 µs at the flow limit with a commit in traffic (4.747 and 4.754 Gb/s, seeds 1 and 2); a commit holds dispatch for 8.20 µs with idle engines | worst 57.66 and 57.73 µs against 100 µs at the flow limit with a commit in traffic (4.747 and 4.754 Gb/s, seeds 1 and 2); a commit holds dispatch for 8.20 µs with idle engines | `make rates`, runs/release-1.6.md |
| Field image | release 1.6 over the release 1.0 golden image rebuilt from its commit; structure check passes, 1,434,240 of 2,097,152 bytes of the slot used, compressed; `make field-image GOLDEN=current` builds the flash image of a card not yet shipped with release 1.6 in both slots, with the same check | release 1.5 over the release 1.0 golden image rebuilt from its commit; structure check passes, 1,434,742 of 2,097,152 bytes of the slot used, compressed; `make field-image GOLDEN=current` builds the flash image of a card not yet shipped with release 1.5 in both slots, with the same check | `make field-image`, runs/release-1.6.md, doc/field_image.rst |
| SDRAM rates | as in release 1.5, measured again: 57.8 cycles a miss with write-back, 36.7 cycles for one EVICT or FILL, 24.12 cycles a context for the clear | 58 cycles a miss with write-back (1.72 M misses/s, 220 MB/s), 37 cycles for one EVICT or FILL on an idle store and a clear of 262,144 contexts in about 63 ms, measured on the controller as built | `make sdram-rates`, runs/sdram-rates.md, runs/release-1.6.md, doc/sdram_timing.rst (Rates) |
| Top-level testbench | CI set 112 passed, 0 failed (47 self-checks, 63 scenarios, four of them new for the joined restart, and the two planted dispatcher faults); all 70 scenarios passed in the coverage run | CI set 108 passed, 0 failed (47 self-checks, 59 scenarios, seven of them new for the faults of release 1.4, and the two planted dispatcher faults); all 66 scenarios passed in the coverage run; the refresh gap at the SDRAM pins and SDRAM_REFRESHES against the AUTO REFRESH commands on the pins are checked in every scenario | `.ci/run`, `make coverage`, runs/restart-join.md |
| Engine testbench | as in release 1.5 | as in release 1.4 | `make engine`, runs/engine-testbench.md |
| Line coverage of rtl/ | 98.7 % (2,553 of 2,586 lines) against 90 % | 98.7 % (2,529 of 2,563 lines) against 90 % | `make coverage` |
| Smoke test on the synthesized netlist | 24 of 24 verdicts with the plain image and 40 of 40 with a windowed one, 88 checks passed, 0 failed, with the DP16KD and PDPW16KD cells simulated by the models of sim/prims | 24 of 24 verdicts with the plain image and 40 of 40 with a windowed one, 88 checks passed, 0 failed, with the DP16KD and PDPW16KD cells simulated by the models of sim/prims | `make netlist-smoke`, runs/release-1.6.md |
| Four-state run | 18 of 18 verdicts equal to the model with a windowed image, 12 fills, 8 write-backs and SDRAM traffic; no unknown control output in 385,668 samples; the assertion check caught its planted failure | 18 of 18 verdicts equal to the model with a windowed image, 12 fills, 8 write-backs and SDRAM traffic; no unknown control output in 385,668 samples; the assertion check caught its planted failure | `make icarus`, runs/release-1.6.md |
| Murphi models | both pass (35.0 s and 135.5 s) | both pass (40.2 s and 112.8 s) | `make model`, runs/release-1.6.md |
| Rule compiler, model and flow checks | 497 tests | 497 tests, six of them for the fixed-phase bounds of the crossing check | `make pytest` |
| Planted faults in CI | as in release 1.5 | as in release 1.4 | `make mutants`, tests/mutants.tsv, runs/dispatcher-unit.md |
| Floorplan | as in release 1.5 | as in release 1.4 | flow/floorplan.py, doc/floorplan.rst |
| Link lane deskew | as in release 1.5 | as in release 1.4 | testbench scenarios `deskew_*` |
| Pin budgets | as in release 1.5 | as in release 1.4; the register port now has a read budget, 97 ns of the 100 ns SCK period at 10 MHz with the board, pad and host figures marked assumed | doc/link_timing.rst, doc/sdram_timing.rst, doc/interface.rst (Register port) |
| Resets and first-cycle access | as in release 1.5; a core reset, or any other event, that joins a link restart under way advances LINK_RESTARTS and GENERATION once, and LINK_STATUS and LINK_SKEW read 0 from the register side while the rx reset is held | as in release 1.4; a due refresh waits at most 27 cycles whatever a core reset does, LINK_STATUS and LINK_SKEW read 0 while the rx domain is held in reset, a core reset at the end of a commit advances GENERATION once for the commit and once for the restart, and the restart flush assertion exempts only the frame-error job of the first FLUSH cycle | testbench scenarios `reset_*`, `resets`, `link_restart`, `clock_loss_status`, `mover_refresh_core`, `commit_core_reset`, `restart_drain` and `join_*`, doc/specification.rst (Resets) |
| ECC | as in release 1.5 | as in release 1.4 | testbench scenarios `ecc_*`, `windows_ecc` |
| Register map | every register checked from the interface document alone, with VERSION 1.6; LINK_RESTARTS and GENERATION advance once for a restart and every event that joins it | every register checked from the interface document alone, with VERSION 1.5; FLASH_STATUS sets both error bits where an operation breaks both rules, and FILLS, EVICTIONS, SDRAM_REFRESHES and MOVER_RESTARTS count as the interface document states | testbench scenarios `registers`, `flash_protect`, `mover_restart_link`, `mover_double_reset` and `join_*` |
| Pin plan | as in release 1.5 | as in release 1.4 | `make pins`, doc/pin_bank_plan.rst |
| Size | 28,220 LUT4, 2,393 LUT RAMs, 30,608 flip-flops, 141 of 208 block RAMs (125 DP16KD with ports of 18 bits or less and 16 PDPW16KD); 39,882 LUT sites against the estimate of 47,500, 45,446 COMB sites after packing | 28,286 LUT4, 2,393 LUT RAMs, 30,555 flip-flops, 141 of 208 block RAMs (125 DP16KD with ports of 18 bits or less and 16 PDPW16KD); 39,948 LUT sites against the estimate of 47,500, 45,512 COMB sites after packing | `make synth`, flow/unit_size.py, runs/pnr-full.md |

### Open

These are the known issues. Work may land with them, and each has its reason.

| Issue | Best figure and what limits it |
|---|---|
| Engine alone against a third of margin | the engine out of context reaches 115.26 and 116.99 MHz on seeds 1 and 2 against 120 MHz with the block RAMs of release 1.4 (e15335e), and 117.12 and 116.74 MHz before them (release 1.1: 112.89 and 115.61). Three attempts on the state loop, the critical path of every run, stayed within the placement's spread: a copy of the state register (116.63 and 119.27 MHz, not kept because it needs 32 flip-flops an engine of the 24 that the growth limit leaves), one write address for both table builders, and one buffer in each builder. The loop is six cells, and its routing must stay below 6.85 ns for 120 MHz (runs/engine-ooc.md). In the full synthesis the engines' own paths are 7 LUT levels or fewer, and core_clk meets 94.33 MHz on every seed. |
| Regions for the engines and the dispatcher | they are placed by their fixed block RAMs, not held in regions. nextpnr's static placer applies regions only when it legalises and did not finish with regions sized to the units; HeAP made no iteration in 35 minutes; regions drawn around the anchored placement split the cache arbiter, whose LUTs yosys names after engine ports, and core_clk fell to 69.5 to 84.6 MHz; with only flip-flops, LUT RAMs and carries in the regions one seed of two still missed at 85.1 MHz on the same arbiter (doc/floorplan.rst, runs/pnr-full.md, runs F1 to F8). The arbiter is not among the worst paths of release 1.1 or 1.2, so its request inputs were not registered. |
| Estimates of units | in the synthesis of release 1.6 (`flow/unit_size.py`): dispatcher 5,912 LUT sites against 4,500, after 114 more for the release 1.2 timing changes, and 5 block RAMs against 4 for its tag store on 18-bit ports; context cache 2,114 against 1,500 and SDRAM controller 3,202 against 2,500, both grown by about 1,900 LUT4 for the error injection on three paths. The engines, at 23,679 against 30,400, and the reorder buffer, at 844 against 1,800, are below. 141 block RAMs in all against the estimate of 148. The dispatcher has not changed since release 1.4, whose synthesis gave it 5,862 (5,943 in release 1.5); the differences are yosys packing across the unit's boundary. |
| Pin timing | nextpnr does not analyse the link or SDRAM pins; the budgets are arithmetic. The data sheet figures were read as the high-speed I/O technical note quotes them for a 400 MHz edge clock and must be checked against the speed grade 8 column; every host and board figure is assumed; the delay nextpnr writes for the DELAYG lanes was not compared with the vendor tools'. |
| Deskew against the part | the window test assumes the slip direction and the modulo-4 wrap of the project's IDDRX2F simulation model, not checked on a device. The host model aligns the card's transmit lanes by searching the bits of each lane, not by the bit slips that the interface document also allows, and a lane that moves by whole bits while the link is up, or lies beyond 28 bit times, was not run. Sub-bit offsets only show that the deskew ignores them, because the models sample at one ideal point (runs/link-deskew.md). |
| Window corner cases | malformed images are refused at the commit. A refusal keeps word 644, so an image in the 644-word layout staged after a refused one is refused again unless the host writes word 644 as 0 first (interface document, Rule staging). The event table is not readable through the register port. |
| Window reference check | random patterns avoid ambiguous loops and keep offsets within about 400 bytes; one hand case reaches the event at 131,070. Eviction, commits and ECC errors with windows are covered by the testbench scenarios, not by this check. |
| Window rate cases | traffic seeds 1 and 2 only, and rate512_windows has the same timing on both; no flow carries window state across the commit, because the frames near it start their flows. Against release 1.0, the worst latency of rate64 is the same, that of rate_nine_flows 0.84 µs longer and that of rate_flow_limit 0.40 µs shorter; the causes were not studied. |
| Counter checks | FILLS and EVICTIONS are exact where no set holds more than four contexts and bounds elsewhere, and the lower bound is not checked after a reset that lands with misses queued, because fills waiting behind acknowledged write-backs are dropped there. SDRAM_REFRESHES is compared with the AUTO REFRESH commands seen on the pins. MOVER_RESTARTS advances when a reinitialisation completes in the `sdram` domain, a little before the core sees RESTARTED. |
| Four-state run | 18 frames of five flows in one cache set, one frame in flight at a time but for one pair, one windowed image with no event beyond flow byte 319, and no resets, ECC errors or commits in traffic under Icarus; the run takes about 25 minutes, set by the QSPI image load. host_link_model and qspi_host's word writes do not run under Icarus, so the run has its own host. |
| Rate cases | traffic seeds 1 and 2 only; the 512-byte cases give the same timing on both seeds, because every frame misses. In the nine-flow case each heavy flow runs 3.5 % above a tenth of line rate, so the latency limit does not strictly apply to it (it was met). |
| Engine testbench | one engine; the read beats of a load always return in consecutive cycles, as the cache gives them; the cache's worst wait of 21 cycles was derived from the arbiter's RTL, not simulated with eight engines; the gapped broadcasts go beyond what the commit produces, and a core reset in a broadcast is not exercised (runs/engine-testbench.md). |
| Injection details | the five-cycle arming rule, a cancel while a line is written and a reset while armed rest on the RTL alone; a write-back whose acknowledge is lost to a reset is not counted. |
| FIFO flush proof | the proof uses ideal synchronizers at depth 4, and the testbench cannot model bit skew. An entry pushed before a flush reaches the write side is lost without notice, as specified. |
| Golden fallback | the flash layout and its jump table are checked (runs/flash.md), with compressed images that the flow places itself, so the jump table is written and checked by the same script; loading compressed images and the fallback itself need hardware. |
| Coverage of link_crc_step.sv | 0 of 8 lines. They are the body of a function that Verilator evaluates only while it elaborates the design, so no simulation can reach them (runs/coverage.md). They stay in the figure as misses. Six rtl/ files have no line points at all (package functions and continuous assignments) and are outside the figure. |
| Dispatcher equivalence | the tag pipeline and the reorder buffer are proven equal to release 1.1 by k-induction, the whole dispatcher only by a bounded run of 28 cycles, which covers the clear after reset and a full window but no eviction; neither PDR nor a k-induction with register invariants closed on it. All three are checked at cut-down sizes (8 sets, 4 window entries, 8 reorder slots) (runs/dispatcher-ooc.md). |
| Dispatcher paths left as they were | the insert grant reaches the reset and enable pins of every window entry (71 loads, 3 LUT levels) and stays among the worst core_clk paths (9.44 ns of 11.11 on seed 1 of the release 1.6 run). Writing the grant flat changed no figure. The commit hold, which fell below the target on one seed before release 1.3, reaches the dispatcher through one LUT (runs/pnr-full.md, runs/dispatcher-ooc.md). |
| Crossing check periods | flow/crossing_check.py still takes each clock's period from nextpnr's constraint; a wrong period would be caught by the clock check of flow/timing_report.py in the same step. |
| Dispatch rule monitor outside RTL runs | the monitor probes RTL signal names, which the synthesized netlist does not keep, so it is left out of the netlist smoke test (`NETLIST`); the four-state run under Icarus has a top of its own (tb/kk_xcheck.sv) without it. Both runs still compare every verdict with the model. |
| Dispatcher testbench gaps | short dispatch stops, short commits and store dones out of order across engines come from the dispatcher's interface, not from the core; the least loaded engine with no free half at a take whose binding has ended is not reached, and the record argues that the engines make it unreachable, so TB-2 is caught only through a full tracked list, in 4 of the 8 short runs; at most 8 of the 512 sets are used; sequence numbers wrap in one row of `make dispatcher-full` and in none of `make dispatcher`; the tag reference takes the replay room from the dispatcher itself; planted-fault rows 9 and 10 are shown equivalent at the sizes of the formal run (8 sets, a window of 4), row 10 under the queue's own no-overflow assertion as an assumption (runs/dispatcher-unit.md). |
| Packet buffers on PDPW16KD | every DP16KD has ports of 18 bits or less, but the engines' packet buffers are 16 instantiated PDPW16KD, because an engine may take no block RAM beyond release 1.0's four and 18-bit ports would need four for the buffer alone. Their bit order rests on nextpnr's lowering of PDPW16KD, which reads bits 17:0 from DOB, and was not compared with the vendor's tools or a device. Synthesis refuses a PDPW16KD anywhere else (doc/specification.rst, Block RAMs). |
| Golden image of release 1.0 | the release 1.0 image, rebuilt from its commit as the golden image of `make field-image`, keeps 37 inferred 36-bit RAMs, on whose bit order yosys and nextpnr disagree, so a card whose golden image is release 1.0 falls back to an image with that dependency. `make field-image GOLDEN=current` builds a flash image with release 1.6 in both slots for cards not yet shipped (doc/field_image.rst). |
| Block RAM models | the 18-bit DP16KD pin roles, the output register and the PDPW16KD ports are modelled in sim/prims from the installed yosys library and nextpnr's behaviour, not from the vendor's documentation or a device. Both models return the old word where a port reads the word written in the same cycle, which is undefined on the device; the engine asserts that no packet word is read as it is written, and the tag pipeline's use of such a read is excluded by a simulation assertion and a proof at cut-down size. The formal runs use a model of their own, tb/formal/dp16kd_model.sv, for the 18-bit form only. |
| Link restart drain | the restart sequencer waits eight cycles after dispatch stops before it trusts `engines_idle`, so that a job taken in the last enabled cycle has reached its engine, and an assertion checks that no job reaches an engine or the copier once the flush has begun. It exempts the free-only job of a frame with a bad CRC that the copier can take in the first FLUSH cycle, because the drain does not hold the dispatcher's frame-error path and the unit flush is registered; the flush drops that job (specification, Resets). The assertion was seen to fire only with the drain removed in a copy (75c8a37), and the exempt job was hit at one of 42 restart offsets (`restart_drain`). No planted fault shows the assertion still firing on another copier job in that cycle; that rests on reading the exemption's terms. |
| Fault tests' reach | the fault tests reach their windows as follows: the commit sweep hits the end of a commit from three of five clock phases, and its steps 11.1 ns from the end put a `reg_clk` and a `core_clk` edge on one instant, where the simulator's event order decides; the restart drain fault was seen at one offset of 42 and only through the design's assertion; `mover_double_reset` sends no traffic after its sweep; the offsets of `mover_restart_link` and `mover_double_reset` run from the start of one RESET write to the start of the next, because a RESET write takes 1.65 µs on the QSPI model. The commit sweep and the core reset before a refresh are timed from design signals by hierarchical reference, and the commit sweep's check that every engine scanned a frame relies on the present dispatch choice. The refresh gap check pauses only from the testbench's own RESET writes or a PRECHARGE ALL on the pins, and no scenario loses PLL A lock (runs/reset-and-counter-faults.md). The joined restart sweeps stop short of the card's decision to send SYNC by the time an event takes to reach the link control (100 ns for a core reset, 300 ns for an rx or tx reset, 900 ns for a clock stop), figures measured on the RTL, because the documents bound no delay from a RESET write; a tx reset that reached the card 14 ns before that decision gave +2 and +2, which the rule allows once the card has trained. A link fault in TRAINING before the receiver has trained is not reached, because the receiver trains about 5 µs before the card has sent its 1,024 TRAIN words; the flags cover it by reading. The sweeps send no frames, and their phase log probes design signals (runs/restart-join.md). |
| Status held through resets | LINK_STATUS and LINK_SKEW read 0 while `rx_reset`, brought into the `reg` domain through two flip-flops and one more register, is asserted, because the receiver's flip-flops keep their values while `rx_sclk` is stopped. A read in the two or three `reg` cycles before the reset has crossed still returns the old values. Once a commit has its outcome, `done` stays high through a core reset until the `reg` side takes it, so a status level, though no transfer, is driven while the core is in reset (clock and reset plan, Commit handshake). |
| Link crossing FIFO out of context | the link timed alone keeps its thinnest margin on the shared crossing FIFO's full compare, through the write accept into 35 LUT RAM write enables and the pointer enables: the worst core_clk path of every seed, 181.75 to 257.60 MHz across the release 1.6 link trials with no change to its logic, and the worst rx_sclk path on seeds 1, 3 and 4, where seed 4's 206.57 MHz is the lowest figure of the release. A registered full flag equal to the compare would have to read the first synchronizer stage of the other clock's pointer, so the shared FIFO was left as it is (runs/link-ooc.md). |
| Transmit latency | every transmit word leaves one tx_sclk cycle (6.7 ns) later than in release 1.5, which the CRC slot's timing needs. Six worst latencies of the rate cases grew by 0.01 µs (runs/release-1.6.md). |
| Netlist block RAM model | the netlist smoke test relies on Verilator keeping the first of two modules of one name, so sim/prims/DP16KD.sv is read ahead of the installed black box; tb/run.sh checks Verilator's warning that names the dropped file and fails without it. |
| Releases by commit | releases are named by commit, and the repository carries no tags. `make field-image` rebuilds the golden image from commit 9c8455f and accepts a tag `release-1.0` only if it points at that commit. A shallow clone lacks that commit, so the target fails there, and so does the compiler's comparison with release 1.0 in `make pytest` and `make test`, each with a message that names the commit. |

CI (`.ci/run`) runs lint, the Python tests, the pin check, the testbench CI
set, the build of the four-state testbench, the engine and dispatcher
testbenches, synthesis with its block RAM check, packing for the device with
`nextpnr-ecp5 --pack-only`, and the planted faults. It passed in 892 s on a
clean checkout of the release commit 5ba6f8a, with an empty HOME and the
machine otherwise idle (112 testbench checks, 497 Python tests, 8 of 8
planted faults caught). Place and route, the Murphi models, the
equivalence checks, the four-state run, coverage, the netlist smoke test, the
rate runs, the SDRAM rate bench, the long dispatcher runs and the field image
are outside CI.

Where a package named in the requirements was not served, nothing was needed:
every tool used is installed on the machine, and CI installs only pytest.
