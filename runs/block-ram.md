# Block RAM width and release checks

yosys infers 35 memories of release 1.3 as DP16KD cells with DATA_WIDTH_A and
DATA_WIDTH_B of 36: the engines' packet buffers and byte-class RAMs and the
dispatcher's tag and pin RAMs. It reads bits 17:0 of that form from DOA, and
nextpnr's lowering of PDPW16KD reads them from DOB, so one tool exchanges the
halves of the read word on a device. Release 1.4 moves every memory to ports
of 18 bits or less on `rtl/common/block_ram_sdp.sv`. This record covers the
checks that hold the flow to that, the release timing rule and the flash
image for new cards. Tools were Yosys 0.69 with its slang front end,
nextpnr 0.11.1 and Verilator 5.046.

## Synthesis refuses the 36-bit form

`flow/block_ram_check.py` reads `build/synth/current/kk_top.json` at the end
of `flow/synth.sh`. It lists every DP16KD with a data width of 36 on either
port and every PDPW16KD, and fails if there is one. A width that does not
parse, a missing file and a file that is no yosys netlist fail as well.

The RTL of release 1.3 was synthesized with the new `flow/synth.sh` and the
check copied into an extracted tree of ae1606e, in this branch's own build
folder:

```
git archive ae1606e | tar -x -C build/scratch/ae1606e
cp flow/synth.sh flow/block_ram_check.py build/scratch/ae1606e/flow/
cd build/scratch/ae1606e && make synth
```

The synthesis took 1 min 44 s and the target failed with the cells named:

```
kk_top: core.dispatcher.tags.pin_ram.0.0: DP16KD DATA_WIDTH_A 36 DATA_WIDTH_B 36
kk_top: core.dispatcher.tags.tag_ram.0.0: DP16KD DATA_WIDTH_A 36 DATA_WIDTH_B 36
kk_top: core.dispatcher.tags.tag_ram.0.1: DP16KD DATA_WIDTH_A 36 DATA_WIDTH_B 36
kk_top: core.engines[0].engine.automaton.class_high.0.0: DP16KD DATA_WIDTH_A 36 DATA_WIDTH_B 36
kk_top: core.engines[0].engine.automaton.class_low.0.0: DP16KD DATA_WIDTH_A 36 DATA_WIDTH_B 36
kk_top: core.engines[0].engine.packet.0.0: DP16KD DATA_WIDTH_A 36 DATA_WIDTH_B 36
kk_top: core.engines[0].engine.packet.0.1: DP16KD DATA_WIDTH_A 36 DATA_WIDTH_B 36
...
kk_top: core.engines[7].engine.packet.0.1: DP16KD DATA_WIDTH_A 36 DATA_WIDTH_B 36
block_ram_check: 104 DP16KD of 18 bits or less, 35 of the 36-bit form
block_ram_check: 35 block RAMs in the 36-bit form, listed above; use ports of 18 bits or less (rtl/common/block_ram_sdp.sv)
cached: synth failed with status 1
make: *** [Makefile:41: synth] Error 1
```

The four cells elided above are the same four of each of engines 1 to 6.
Every engine holds four (`automaton.class_high.0.0`,
`automaton.class_low.0.0`, `packet.0.0`, `packet.0.1`), 32 in all, and the
dispatcher three. The release 1.0 commit (9c8455f), synthesized the same way
with its own `flow/synth.sh` and checked afterwards, has 37. The two more are
`link.receiver.descriptor_queue.memory.0.0` and `.0.1`, which later releases
moved to 18-bit ports.

| Netlist | DP16KD | 18 bits or less | 36-bit form | Check |
|---|---|---|---|---|
| release 1.0, 9c8455f | 137 | 100 | 37 | fails |
| release 1.3, ae1606e | 139 | 104 | 35 | fails |

Five pytest cases over hand-made netlists (`tests/python/test_block_ram_check.py`)
cover the narrow pass, a 36-bit cell on either port, integer parameters, a
PDPW16KD and unreadable input.

`make synth` on this branch (9b8ab6d and the flow changes above) fails in
the same way on the same 35 cells in 1 min 58 s, because its engines and
dispatcher still infer the 36-bit form. Every target that needs synthesis,
`make test` included, fails until their move to `block_ram_sdp` lands.

## PDPW16KD at the packet buffers

The engines' packet buffers could not keep to 18-bit ports, because four
DP16KD an engine break the specification's rule that an engine takes no
block RAM beyond release 1.0's four. They are two instantiated PDPW16KD an
engine (commit e15335e), the one place where the 36-bit form is used, and its
bit order depends on nextpnr's lowering alone. `flow/block_ram_check.py`
therefore takes `--allow-pdpw16kd` with a pattern for the cell names, and
`flow/synth.sh` allows only `\.engine\.packet\.banks\[[01]\]\.memory$`. A
PDPW16KD elsewhere is refused like a 36-bit DP16KD, and a pytest case covers
both. `make synth` on e15335e:

```
block_ram_check: 125 DP16KD of 18 bits or less, 16 PDPW16KD where allowed, 0 refused
```

## Block RAM model

`sim/prims/DP16KD.sv` no longer models the 36-bit pseudo dual port. A data
width of 36 on either port stops elaboration like any other unmodelled
setting. A one-cell testbench with DATA_WIDTH_A and DATA_WIDTH_B of 36 stops
at time 0 with the new model and runs with the model of 9b8ab6d:

```
[0] %Fatal: DP16KD.sv:122: Assertion failed in wide_check.memory.unmodelled: DP16KD wide_check.memory.unmodelled: a setting outside the modelled set
```

The netlist smoke test was run on the release 1.3 netlist with the new
model, in the extracted tree of ae1606e above with `sim/prims/DP16KD.sv`
copied in, by `TB_JOBS=6 tb/run.sh netlist` (9 min 2 s, the testbench built
in 368 s). Its netlist holds 35 cells with `DATA_WIDTH_A(32'd36)`. Both
scenarios stop at time 0 on the first of them:

```
[0] %Fatal: DP16KD.sv:122: Assertion failed in kk_tb.dut.core.dispatcher.tags.pin_ram.0.0.unmodelled: DP16KD kk_tb.dut.core.dispatcher.tags.pin_ram.0.0.unmodelled: a setting outside the modelled set
FAIL netlist_smoke (0 s, exit 1, 1 assertion errors)
FAIL netlist_windows (0 s, exit 1, 1 assertion errors)
0 passed, 2 failed
```

With the model of release 1.3 the same test passed in the release run
(the release 1.3 run record). The top-level CI set, which reaches the model through
`rtl/link/link_fifo.sv` at 18 bits, is in the last section.

## Unit testbench of the 18-bit wrapper

`tb/unit/block_ram_sdp_check.sv` drives three wrappers on the DP16KD model
against a plain array: 16 bits by 1,024 words (one bank), 64 bits by 512 (four
banks) and 88 bits by 64 (five banks). Every word is written once, then
writes and reads at random rates run in segments, each followed by 1 to 24
cycles with read enable low, half of whose writes go to the word last read.
The output must hold its word while read enable is low. A read of the word
written in the same cycle is moved to the next address, because its result
is undefined. It is run in the CI set of `tb/run.sh` beside
`async_fifo_check`, seed 1, 100,000 cycles per width:

```
block_ram_sdp_check: width 88, 64 words: 48414 writes, 50691 reads, 49490 cycles held, 4074 of them over a write to the held word
block_ram_sdp_check: width 64, 512 words: 48945 writes, 49736 reads, 50319 cycles held, 3999 of them over a write to the held word
block_ram_sdp_check: width 16, 1024 words: 51179 writes, 49866 reads, 50265 cycles held, 3879 of them over a write to the held word
block_ram_sdp_check : passed
```

Two broken copies of the wrapper were run by hand and both fail. The CI set
builds the first of them again on every run and fails unless the testbench
fails on it.

| Copy of `block_ram_sdp.sv` | Result |
|---|---|
| banks 0 and 1 swapped on the write side (`written[18*(bank < 2 ? 1 - bank : bank) +: 18]`) | FAILED, 301,857 errors, first at 680 ns on width 88 |
| CEB tied high, so the output follows the read address while read enable is low | FAILED, 150,815 errors |

## Release timing rule

`make pnr` now passes only when every seed meets every clock and hold and
core_clk reaches `CORE_FLOOR_MHZ` (94.33 MHz, the worst seed of release 1.0)
on every seed. `flow/timing_report.py --mode release --core-floor` applies
it, and a release run without the floor is an error. Before, the committed
seed and one other had to meet every clock and hold, and core_clk was not
compared with 94.33 MHz.

The seed reports in `/var/cache/kilikiti-build/pnr-seed{1,2,3,4}/current`
were read in place. Their cache keys, recomputed with `flow/cached.py`'s
method, belong to the netlist of 34592a1 and 002607f (the same RTL) routed
with the flow files of ae1606e, not to the release 1.3 netlist. ae1606e
changed the transmit word's sync turn, so these are not the runs of the
release record, whose core_clk figures were 101.79, 99.49, 105.57 and 104.99
MHz. On these reports seed 3 is the worst at 102.24 MHz, so a floor of 99.5
passes them and the failing case used 102.5.

| Reports | Floor (MHz) | core_clk, seeds 1 to 4 (MHz) | Result |
|---|---|---|---|
| 002607f netlist | 99.5 | 104.26, 104.31, 102.24, 106.68 | passes, 0 of 4 below |
| 002607f netlist | 102.5 | 104.26, 104.31, 102.24, 106.68 | fails, seed 3 below |
| 002607f netlist | 94.33 | 104.26, 104.31, 102.24, 106.68 | passes |
| 611d85b netlist (earlier cache entries) | 94.33 | 98.11, 91.86, 103.99, 102.40 | fails, seed 2 below |

```
python3 flow/timing_report.py --mode release --core-floor 102.5 /var/cache/kilikiti-build/pnr-seed{1,2,3,4}/current
4 of 4 runs meet every clock and hold
core_clk worst 102.24 MHz (/var/cache/kilikiti-build/pnr-seed3/current) against the floor of 102.5 MHz, 1 of 4 runs below it
timing_report: the release rule is not met
```

The last row is the set of cache entries from 21:39 (pnr-seed1/fd1f9423,
pnr-seed2/271d05ab, pnr-seed3/a1d233e2, pnr-seed4/24ccd1d8), whose keys
match the netlist of 7081a4a and 611d85b. Every seed met 90 MHz there, and
the rule of 9b8ab6d passed it ("committed seed met, 3 of 3 others met"). The
new rule fails it on seed 2 at 91.86 MHz. The pytest cases of the release
rule in `tests/python/test_flow_checks.py` were rewritten for the new rule:
a missed clock or hold violation on any seed and a core_clk of 94.00 MHz
under the floor each fail.

## Flash image for new cards

`make field-image GOLDEN=current` packs the committed seed's text
configuration twice, as field image with next boot address `0x200000` and as
golden image with next boot address 0, into `build/field-image-current/`.
The golden copy must not be the `field.bit` of an earlier image, because that
names its own slot.

It was run as the target's command on a copy of the seed 1 configuration
from `/var/cache/kilikiti-build/pnr-seed1/current` (the 002607f netlist
above, not the release 1.3 commit), because this branch's own `make pnr` stops
at synthesis:

```
flow/field_image.sh build build/scratch/field-current/kk_top.config build/scratch/field-current/kk_top.config build/scratch/field-current/out
```

Every item of the structure check passed in 34 s:

```
ok    field image: 1451404 bytes used, 645748 bytes spare
ok    field image: next boot address 0x200000
ok    golden image: 1451403 bytes used, 645749 bytes spare
ok    golden image: next boot address 0x000000
ok    jump table points at 0x200000
field_image: image structure checked
```

With the `field.bit` of that output given as the golden image, the check
fails on one item:

```
FAIL  golden image: next boot address 0x200000
field_image: 1 checks failed
```

The `kk_top.bit` that `flow/pnr.sh` writes already carries the 38.8 MHz
configuration clock from the constraint file's SYSCONFIG line and no boot
address, and it also passed as the golden input.

## Branch checks

| Command | Result |
|---|---|
| `flow/lint.sh` | clean |
| `make pytest` | 484 passed in 70 s |
| `TB_JOBS=6 tb/run.sh ci` | 101 passed, 0 failed in 10 min 24 s: the 47 self-checks with `block_ram_sdp_check` and its swapped copy, 52 scenarios and the two planted dispatcher faults. The link's FIFOs ran on the new model at 18 bits |

## Not run or not checked

- `make pnr`, `make field-image`, `make pack` and `make test` on this
  branch, because its synthesis refuses the engines' and the dispatcher's
  36-bit RAMs until they move to `block_ram_sdp`.
- `make golden-image`, which is unchanged and builds release 1.0 with that
  commit's own `flow/synth.sh`, so the new check does not stop it. Its place
  and route was not repeated. The release rule and the new-card
  image were run on cached reports and configurations of another commit, as
  described above. `make -n field-image GOLDEN=current` shows the command.
- The release 1.3 runs named by its release record, which are not in the
  cache.
- The bit order of any 36-bit block RAM on a device, and the fallback to
  either golden image, which need a card.
- The `synth` target of the Makefile did not list `flow/block_ram_check.py`
  among its inputs, so a change to the check alone reused an earlier
  synthesis result. It is listed from commit 7f78b30 on.
