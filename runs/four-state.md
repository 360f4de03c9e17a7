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
