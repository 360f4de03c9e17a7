# Four-state run under Icarus

The four-state run (`make icarus`) compiles the whole design with Icarus Verilog 13.0 (`-g2012`) against the primitive models in sim/prims and the SDRAM, link and flash models of the testbench. The design starts from power-up with every flip-flop unknown, except those with a power-up value in the RTL, and the host link sends its idle training pattern. After 60 µs every reset domain must have ended its reset. For the next 40 µs each control output is sampled on every rising edge of ref_clk, and a single unknown or floating bit fails the run.

| Output | Checked |
|---|---|
| `tx_clk`, `tx_frame`, `tx_data` | value |
| `sdram_clk`, `sdram_cke`, `sdram_cs_n`, `sdram_ras_n`, `sdram_cas_n`, `sdram_we_n`, `sdram_ba`, `sdram_a`, `sdram_dqm` | value |
| `sdram_dq` | output enables |
| `flash_cs_n` | value |
| `flash_io` | output enables |
| configuration clock (USRMCLK) | clock and its enable |
| `qspi_io` | output enable |

## Constructs Icarus rejects

The run first failed in elaboration. Icarus 13 rejects the constructs below, and each was rewritten in a form that Icarus, Verilator and the slang front end of Yosys all read.

| Construct | Where | Rewrite |
|---|---|---|
| named assignment pattern for a packed struct | engine (`token[0]`, `finish_verdict`) | one assignment per member |
| member select of an element of an unpacked struct array | engine (`token`, `slot_job`) | packed arrays, which are registers in both forms |
| member select of an element of an unpacked struct array | dispatch_replay (`entries`) | a whole-entry copy (`oldest`), so the list stays in LUT RAM |
| genvar compared in a port connection | kk_core | the genvar cast to 3 bits |
| variable index into a struct member | dispatch_tags | per-way copies of the set fields (`forward_ways`, `value_pins` and the like), written back whole |
| variable index in the second dimension of a packed array | dispatcher, dispatch_age | the row is copied, changed and written back whole |
| conditional operator between two enumeration constants | dispatcher (`op.kind`) | if and else |

Icarus 13 also writes the wrong bits for an assignment to one element of a packed-array member with a constant index. In a small test, `s.ways[2] = ...` cleared `s.order` as well. The rewrite in dispatch_tags therefore builds the ways in a local array and assigns the member whole.

The testbench had two faults. It read `dut.tx_reset`, which kk_top does not have because the transmit reset is generated inside the host link, so it now reads `dut.link.tx_reset`. It also left out the flash data enables and the configuration clock, which are now checked.

## Behaviour kept

Each changed unit was checked against the previous RTL with the Yosys passes `equiv_make`, `equiv_simple` and `equiv_induct`. dispatch_age and dispatch_replay were proved at full size. dispatch_tags was proved with 4 sets instead of 512, because the depth of the tag RAM does not reach the changed logic. The dispatcher was proved with its three sub-units replaced by small registered stand-ins, since those units were proved on their own. The engine was proved with a registered stand-in for the automaton and a packet buffer of 4 words. In that proof both versions carried the packed declarations of `token` and `slot_job`, and the declaration change alone was checked by a 12-cycle bounded miter from equal initial state. The cast in kk_core changes no value, because the genvar runs from 0 to 7.

No flip-flop was given a reset. The run found no unknown control output, so no missing reset was shown.

## Results

```
kk_xcheck: 1000 samples of every listed output
1 passed, 0 failed
```

The figures below were taken on the RTL of commit 5b584ea, before and after the rewrite. On the later RTL with the rewrite merged, `make icarus` passed again in 224 s.

| Check | Before | After |
|---|---|---|
| `make icarus` | rejected by iverilog, engine.sv first | 1 passed, 0 failed, 198 s |
| `flow/lint.sh` | clean | clean |
| `tb/run.sh ci` | 46 passed, 0 failed | 46 passed, 0 failed |
| `make synth`, LUT4 | 25,289 | 25,294 |
| `make synth`, TRELLIS_FF | 29,237 | 29,237 |
| `make synth`, DP16KD and TRELLIS_DPR16X4 | 137 and 2,233 | 137 and 2,233 |

Out of context, the dispatcher maps to 9 fewer LUT4 (5,469 to 5,460) and one engine to 12 more (1,721 to 1,733). Declaring `token` packed alone gives 15 more in one engine, so the differences come from ABC's mapping of equivalent logic.

The check fails when a reset is missing. With the reset of the SDRAM bank register (`ba_q` in context_store) removed, the run reported the bank pins and failed:

```
kk_xcheck: sdram_ba is 000000000000000000000000000000xx at 60020 ns
kk_xcheck: 1000 samples of every listed output
0 passed, 1 failed
```

## Not covered

The check window ends before the SDRAM controller leaves its 200 µs power-up wait, so the SDRAM pins are checked only while they hold NOP with CKE high. A single run with a 300 µs window, which took 11 minutes, also covered the SDRAM initialisation and the clearing of the contexts (166 edges on `sdram_ras_n`, 128 changes of the data enables) and found no unknown output. The committed check keeps the 40 µs window. No frame is sent during the run, so the dispatcher and the engines run no job, and outputs are sampled only on the rising edges of ref_clk.

## Run with traffic

The run now carries traffic from power-up. Once the `reg` domain has left reset, the testbench reads ID and writes the 644-word rule image to RULE_STAGING in one QSPI burst at the 10 MHz limit of SCK, which takes 516 µs. The SDRAM power-up wait of 200 µs and the clear of 512 contexts (`CLEAR_CONTEXTS`) run meanwhile. It then waits for `store_ready` and `link_up`, commits the image, and checks that GENERATION advanced by exactly one. The nine frames of the `xcheck_evict` scenario of `kkdpi.vectors` follow, each sent once the previous verdict has arrived, so that no line of the set is pinned at a miss and the least recently used flow is the one written back.

The five flows of the scenario (contexts `00d0d`, `00f0c`, `0030a`, `0010b`, `00b0e`) map to one cache set of four ways. The fifth flow forces the first write-back, and the sixth and seventh frames finish tokens (`split_token` and `repeated_pair`) that began before their contexts were written back, so their verdicts depend on the SDRAM round trip. A bad CRC and a flow start close the sequence. Contexts above the 512 cleared ones read as zero from the SDRAM model, which is what a cleared context holds.

The checks are:

| Check | Rule |
|---|---|
| verdicts | each six-word verdict record equals the model's, CRC and sequence number included |
| write-backs | the contexts of the first two frames are written back, and the SDRAM sees two WRITE commands per eviction and two READ commands per fill |
| counters | FRAMES_RECEIVED, FRAMES_BAD_CRC, VERDICTS_SENT, LOOKUPS, FILLS and EVICTIONS match the frames sent and the mover requests seen at kk_top |
| reset release | every domain has left reset at 60 µs |
| unknown values | every group below is known at every edge of `tx_eclk` (300 MHz, both edges) from the first release of the reset of its domain |
| models | no SDRAM timing violation, no link error at the host, no unknown register nibble, no flash protocol error |

| Domain | Group |
|---|---|
| `tx` | `tx_clk`, `tx_frame`, `tx_data` |
| `sdram` | `sdram_clk`, `sdram_cke`, commands, `sdram_ba`, `sdram_a`, `sdram_dqm`, `sdram_dq` enables and driven bits, `port_b_enable`, `port_b_write` |
| `reg` | `flash_cs_n`, `flash_io` enables and driven bits, USRMCLK clock and enable, `qspi_io` enable and driven bits |
| `rx` | ingress write enables, `free_valid`, `free_take` |
| `core` | descriptor, release, mover request and response handshakes, ingress read, release and rebuild, link restart and bring-up, rule commit controls, `job_valid` and `job_ready`, copy job, error verdict, store and copy completions, cache port A requests and acknowledges, engine verdict handshakes, lookup, fill and eviction events |
| `rx`, `tx` and `core` | frame, bad CRC and verdict events |

### Testbench models under Icarus

Three of the testbench models do not work under Icarus 13 as they are.

| Model | Fault under Icarus | Handling |
|---|---|---|
| host_link_model | rejects the associative array of frame end times and a bit select of a queue element | a small host in kk_xcheck.sv trains the link, keeps the credits, sends the frames and checks each record's CRC and sequence number |
| qspi_host `write_words` | a queue passed to the automatic task arrives empty, so `write_register` sends only the command and address, and the 644-word queue crashes vvp | the testbench clocks its writes out with the model's nibble tasks |
| sdram_model `drive_slot` | the next call of the automatic task reuses the frame that the forked child of the previous call still reads | under Icarus four static drivers take the read slots in turn, and the Verilator path is unchanged |

The last fault was found by the verdict check. Each read slot drove the data of the slot after it, so every fill came back one word late, and the two frames that depend on a written-back context lost their state:

```
kk_xcheck: 53581.667 ns: FAIL: verdict 5 is 10020005 00000d0d 0000ffff 0000000b 0000000b d7d5f936, the model gives 10000005 87000d0d 00800005 0001000b 00000019 c2d53b35
kk_xcheck: 53581.667 ns: FAIL: verdict 6 is 10020006 00000f0c 0000ffff 00000005 00000005 e03f2cfc, the model gives 10000006 89000f0c 02000004 00010005 00000014 c015f6ad
```

The written-back context of `00d0d` held `00000000 00080202 00000061 0000000e 00000003` in its first five columns, and the fill wrote `00000061_00080202` as its first word. After the change the same run gave every verdict as the model does. The sdram_model self-check (`tb/run.sh selftest`, 20 passed) and the `set_conflict` and `dr05_move` scenarios in Verilator still pass.

The empty `write_words` queue first showed as wrong verdicts too. No commit happened, the engines scanned with unknown byte classes, and GENERATION had advanced only through the link bring-up, so the commit check now reads GENERATION just before and after the CONTROL write.

### Construct check

`tb/icarus_constructs.py` runs before the compile in `tb/run_icarus.sh` and fails the run if rtl/ writes an element or a range of elements of a packed struct member that is a packed array of a named type (`s.ways[2] = ...` or `s.ways[1:0] <= ...` with `way_entry_t [WAYS-1:0] ways`). A small Icarus test showed that such a write clears every bit of the struct above the element, whether blocking or nonblocking and through a nested struct or not. Writes to a field of the element (`s.ways[2].state`), to a whole member and to elements of members declared with `logic` dimensions only were simulated correctly, and reads were correct. The script finds the members from the struct declarations in every file and the writes by their targets. Only `ways` of `set_t` qualifies in rtl/, and no write to one of its elements is found. tests/cases/icarus_member_write.sv holds six planted writes and five lines that must be left alone, and `tests/python/test_icarus_constructs.py` checks both sets and a planted line in a copy of dispatch_tags. With that line put into rtl/core/dispatch_tags.sv the run stopped before the compile:

```
/work/wt/fourstate/rtl/core/dispatch_tags.sv:148: write to an element of packed-array member: decided.ways[0]
icarus_constructs: 40 files, members checked: ways, 1 writes found
FAIL kk_xcheck: rtl/ has a construct that Icarus mis-simulates
```

A write through a member of another name that aliases such a member, or through a macro, is not found.

### Unknown event counters

The run fails, because FRAMES_RECEIVED and FRAMES_BAD_CRC read as unknown:

```
kk_xcheck: qspi_io while driven is 000000000000000000000000000000000000000000000000000000000000xxxx at 562941.667 ns
kk_xcheck: 563981.667 ns: FAIL: register 0100 reads xxxxxxxx
kk_xcheck: 565831.667 ns: FAIL: register 0101 reads xxxxxxxx
```

In event_counters the Gray count of each source passes through a sync_bit whose reset is tied low and whose stages have no power-up value. The `reg` side visits counter 0 on the first `reg_clk` edge and counter 1 on the second, before the unknown stages have been overwritten, and adds an unknown difference to their totals, which then stay unknown. The other nine counters are visited later and read correctly. The same happens in a stand-alone Icarus run of event_counters with no event at all. On the device the flip-flops are configured to 0, so the counters are expected to count from 0 there. The RTL was not changed. Giving the sync_bit stages in event_counters a power-up value, or letting the `reg` side skip its first round, would remove the unknown values.

### Results

The figures are from the run of commit a8f0d00 on a shared machine. An earlier run of the same design took 1,170 s.

```
kk_xcheck: 546931.667 ns: image committed, generation 3
kk_xcheck: 560131.667 ns: 9 frames sent, 9 verdicts
kk_xcheck: 9 verdicts checked, 8 fills, 4 evictions, 16 SDRAM reads and 8 writes in traffic
kk_xcheck: 337788 samples, up to 573231.667 ns
0 passed, 1 failed
real	17m38.876s
```

| Figure | Run without traffic | Run with traffic |
|---|---|---|
| simulated time | 100 µs | 573 µs |
| wall time | 158 s | 1,059 s |
| samples | 1,000 on `ref_clk` | 337,788 on `tx_eclk` |
| verdicts checked | none | 9 of 9 equal to the model |
| fills and write-backs | none | 8 and 4 |
| SDRAM commands | NOP with CKE high | initialisation, clear of 512 contexts, 16 READ and 8 WRITE in traffic |
| unknown groups | none | `qspi_io` driven bits, from the two counters |
| result | 1 passed | 1 failed |

Two faults planted together in copies of the RTL (the reset of `ba_q` in context_store and of `config_write` in rule_commit) were reported at the first sample after their domains left reset:

```
kk_xcheck: sdram_ba is 00000000000000000000000000000000000000000000000000000000000000xx at 10251.667 ns
kk_xcheck: config_write, commit_stop, engines_idle, generation_advance is 000000000000000000000000000000000000000000000000000000000000x010 at 10255.000 ns
```

That run, like the debugging runs, wrote the image into the staging RAM hierarchically and shortened the SDRAM power-up wait, so it took 65 µs. The committed check uses neither.

### Not covered

The run takes 18 to 20 minutes, almost all of it the image load at the SCK limit. It sends no reset, link restart, ECC error or flash operation during traffic, and the frames are short and use one cache set. One frame is in flight at a time, so the reorder buffer never holds two verdicts and no miss waits for a pinned line. The link runs without drift or stalls. Until the counters are fixed, the run fails for them and any other unknown value or wrong verdict is seen only by reading its log.

### After the fixes

The counters' synchronizers now start at the sources' configuration value
(a82f749), and the run's own host sends the training marker that the deskew
needs (f11a4c5); before that change the card never trained under Icarus.
run_icarus.sh also fails now on any assertion message in the log, since
Icarus prints one and runs on; that check was tried on a log with such a line
by hand and not in a run. In the release run of commit 9c8455f the run
passed: 9 of 9 verdicts equal to the model, 8 fills, 4 write-backs, 16 SDRAM
reads and 8 writes in traffic, and no unknown control output in 337,548
samples up to 572.8 µs, in 1,487 s.

## Windowed image

The run now loads the image of `windows_edges.rules` in place of the image without events. It holds ten rules, nine of them windowed, and 14 events from flow byte 64 to 319. The image is written once, over QSPI at 10 MHz as before, and the nine frames of `xcheck_evict` are replaced by traffic written for this image, so the run is not longer than it was. The 709-word load takes 567 µs of the 653 µs simulated, and SCK is already at the register port's limit.

`tb/xcheck_vectors.py` writes 18 frames of five flows (`a` to `e`) that share one cache set of four ways. Each flow carries a rule example one byte inside and one byte outside most window boundaries, and its packets are cut so that events land where the table shows. Each frame waits for the verdict of the frame before it, except one pair of frames of flow `d`, which are sent back to back.

| Case | Frames | What decides the verdict |
|---|---|---|
| event on a packet's first byte, context written back in between | `a` bytes 0 to 127, then 128 to 199 after four other flows | `A` at byte 128 is reported only if the event at 128, taken with byte 127, comes back from the SDRAM |
| event on a packet's first byte, frame queued behind its own flow | `d` bytes 100 to 159 and 160 to 279, sent together | `C` at byte 160, with the second job dispatched with `skip_load` |
| event on a packet's first byte, line resident | `c` bytes 131 to 300, then 301 to 319 | `5` at byte 301 reported, at 300 not |
| events inside a packet | most frames, among them the five consecutive events 300 to 304 in `d` bytes 280 to 309 | examples either side of each boundary |
| event on a packet's last byte | `b` bytes 150 to 225 | `B` at byte 224 reported, at 225 not |
| token split across a write-back | `e` bytes 0 to 39, then 40 to 139 | rule 9, which has no window |
| bad CRC and flow start in a window | `e` at byte 140 | the bad frame leaves the context, and the restart clears the window state so that `GET /x` at byte 64 matches again |

The writer fails unless events fall on a first, a middle and a last byte, on a first byte after a write-back and on a first byte behind the flow's previous frame. It then moves each event of the image by one byte either way, runs the model again, and fails unless some verdict changes. With the example at byte 127 of flow `a` removed it stopped with `error: moving these events changes no verdict: 128-1`, and with the pair of `d` frames made to wait it stopped with `error: no event falls on a packet's first byte behind the flow's previous frame`.

`tests/python/test_xcheck_vectors.py` runs the writer in CI with both faults planted, so a change to `windows_edges.rules` that the traffic no longer fits fails there and not only in `make icarus`.

The testbench gained three checks. The write-backs seen at kk_top must be of the contexts, and in the order, that least recently used replacement gives for the frames, and the fills must match in number. At least one job of the traffic must be dispatched with `skip_load`.

### Results

The run of commit 6842c21 passed. The machine carried a load average of about 30 on its 15 cores meanwhile.

```
windows_edges.rules: 14 events, 18 frames, 426 frame words, contexts 0092b 0032e 00b2a 0072c 0052d, 12 fills, 8 write-backs
kk_xcheck: 598931.667 ns: image committed, generation 3
kk_xcheck: 639931.667 ns: 18 frames sent, 18 verdicts
kk_xcheck: 18 verdicts checked, 12 fills, 8 evictions, 24 SDRAM reads and 16 writes in traffic
kk_xcheck: 1 jobs dispatched with skip_load
kk_xcheck: 385668 samples, up to 653031.667 ns
kk_xcheck: 1368 s
1 passed, 0 failed
real	22m52.005s
```

| Figure | Release 1.1 run (500b174) | Windowed run (6842c21) |
|---|---|---|
| image | `basic.rules`, no events | `windows_edges.rules`, 14 events |
| frames and verdicts equal to the model | 9 of 9 | 18 of 18 |
| fills and write-backs in traffic | 8 and 4 | 12 and 8, order checked |
| SDRAM READ and WRITE in traffic | 16 and 8 | 24 and 16 |
| jobs with `skip_load` | not counted | 1 |
| samples with no unknown control output | 368,748 | 385,668 |
| simulated time | 624.8 µs | 653.0 µs |
| wall time of the simulation | 1,548 s | 1,368 s |

Both wall times were taken on the shared machine beside other runs, so their difference says little.

The verdict check was run once on a bad input. The expected verdicts were written from the image with the event at 128 moved to 129, which changes the verdict of frame 5 alone, and the same compiled testbench was run on them:

```
kk_xcheck: 641931.667 ns: FAIL: verdict 5 is 10000005 8000092b 00070000 00030048 000000c8 584e6cd2, the model gives 10000005 8200092b 00060020 00020048 000000c8 3ae61f66
0 passed, 1 failed
```

### Not covered

Apart from the one pair, a single frame is in flight, and the traffic uses one cache set, so no miss waits for a pinned line. The run sends no reset, link restart, ECC error or commit in traffic, and loads a single image. No event lies beyond byte 319. The staged image is not read back, and RULE_STATUS is not read. The token `repeated_pair` of the nine-frame traffic is no longer in the run.

### Release 1.2

The release run of 52e278f, whose RTL checks the event section at the commit
and has the dispatcher, reorder buffer, reset and receive link changes of
release 1.2, repeated the run with the same vectors and passed with the same
figures: 18 of 18 verdicts equal to the model, 12 fills and 8 write-backs,
24 SDRAM reads and 16 writes, one job with `skip_load`, and no unknown
control output in 385,668 samples up to 653.0 µs, in 1,655 s beside the rest
of `make full`.
