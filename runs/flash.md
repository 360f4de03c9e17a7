# Register block with event counters and flash master

The register block gained eleven event counters and the SPI master for the configuration flash. It was linted, simulated in its unit testbench, run four-state under Icarus, and placed and routed out of context on the LFE5U-85F, CABGA381, speed grade 8. The flash image flow was run on two small designs of the same device and its structure check was run on the result and on three damaged copies.

## Out-of-context timing

```
yosys -p "read_slang --empty-blackboxes <yosys datdir>/ecp5/cells_bb.v rtl/common/kk_pkg.sv rtl/common/sync_bit.sv rtl/reg/*.sv --top register_block; synth_ecp5 -top register_block -json register_block.json"
nextpnr-ecp5 --out-of-context --85k --package CABGA381 --speed 8 --json register_block.json \
  --pre-pack clocks.py --seed N --report report_seedN.json
```

The pre-pack script constrains reg_clk at 67 MHz and core_clk at 120 MHz as before, and the three new event clocks with the same margin over their operating frequency: rx_sclk and tx_sclk at 200 MHz, sdram_clk at 133 MHz. Tools were Yosys 0.69 with its slang front end and nextpnr 0.11.1.

The first version kept a 32-bit adder and register for every counter and took 2,216 logic cells, above the 2,000 LUTs that the requirements allot to the register port, rule loader and counters. The counters were changed to a bank that adds one counter's difference to its total each reg cycle, with the totals in distributed RAM. The Gray-coded source counts were widened from 4 to 6 bits to cover the longer interval between visits (34 events of a 150 MHz source in 11 reg cycles). Every seed met every clock in both versions.

| Version | Logic cells | Flip-flops | DP16KD | RAM write cells | reg_clk fmax (MHz) | core_clk fmax (MHz) |
|---|---|---|---|---|---|---|
| Register port only, earlier run | 440 | 363 | 2 | 0 | 140.1 to 148.7 | 166.8 to 176.6 |
| Counters with own adders | 2,216 | 1,099 | 2 | 32 | 103.6 to 107.5 | 172.7 to 181.7 |
| Counter bank, final | 1,808 | 799 | 2 | 50 | 97.7 to 103.3 | 175.0 to 184.9 |

```
Info: Max frequency for clock 'sdram_clk': 362.19 MHz (PASS at 133.01 MHz)
Info: Max frequency for clock   'tx_sclk': 346.26 MHz (PASS at 200.00 MHz)
Info: Max frequency for clock   'rx_sclk': 354.86 MHz (PASS at 200.00 MHz)
Info: Max frequency for clock   'reg_clk': 103.30 MHz (PASS at 67.00 MHz)
Info: Max frequency for clock  'core_clk': 175.04 MHz (PASS at 120.00 MHz)
```

The reg_clk critical path now runs from the flash master's byte counter through the next-byte selection into the serial shift register (9.7 ns on seed 1). The core_clk path is unchanged, from the staging RAM output into `config_data`.

| Seed | reg_clk | core_clk | rx_sclk | tx_sclk | sdram_clk |
|---|---|---|---|---|---|
| 1 | 103.3 | 175.0 | 354.9 | 346.3 | 362.2 |
| 2 | 101.7 | 184.9 | 343.3 | 348.6 | 372.3 |
| 3 | 97.7 | 180.7 | 360.6 | 358.7 | 371.1 |
| 4 | 102.4 | 180.7 | 370.5 | 343.8 | 338.4 |

## Clock crossings

The new crossings are the Gray-coded event counts. Each source count changes one bit per event, so a sample taken by the first synchronizer flop is either the old or the new value, provided that the bits of one count arrive within one source period of each other. The longest routed path of each pair bounds that skew.

| Signal | Direction | Structure | Routed delay, worst seed | Bound |
|---|---|---|---|---|
| frame counts (2) | rx_sclk to reg | 6-bit Gray count, two-flop synchronizer | 1.14 ns | 6.67 ns, one source period |
| verdict count | tx_sclk to reg | as above | 1.13 ns | 6.67 ns |
| refresh count | sdram_clk to reg | as above | 1.11 ns | 10 ns |
| seven core counts | core to reg | as above | 1.16 ns (all core to reg paths) | 11.1 ns |
| existing commit and snapshot signals | reg and core | unchanged | 0.94 ns reg to core, 1.16 ns core to reg | as in the earlier record |

The path from the flash clock flip-flop to USRMCLK appears as a path to an asynchronous end. It was 6.19 to 6.64 ns on the four seeds and enters the serial read budget in the field image documentation.

## Unit testbench

The testbench of the register port was extended with event sources in four clocks (the rx and tx clocks drift against each other), a behavioural 128 Mbit SPI flash with timing checks, and board delays on the flash pins. Every earlier check was kept.

| Run | Result |
|---|---|
| generation starting at 1, flash round trip 22 ns | 38,362 passed, 0 failed |
| generation starting at `32'hFFFF_FFFE` | 38,362 passed, 0 failed |
| flash round trip 52 ns (SCK 30, output 7, input 15) | 38,362 passed, 0 failed |
| flash round trip 62 ns (SCK 40, output 7, input 15) | fails: ID and read data one bit late, as the 60 ns sampling bound predicts |
| four-state run under Icarus | no unknown output after reset |
| `verilator --lint-only -Wall` | clean |

The flash tests cover the ID and status reads, reads across a page end and of partial words, sector and block erase, page program and read-back, a program at the end of a page, refused programs and erases at six addresses in the golden image and the jump table block, allowed operations on the first byte past each protected range, malformed commands, host writes while busy, a reg reset during a block erase and during a page program, and a status poll that times out. At the end the golden region and the jump table block are unchanged and the flash model saw no protocol violation and no command while busy. The counter tests read all eleven counters after events on every cycle, after random events, during events (each read within its bounds and never going back) and after a reg reset.

Twelve faults were planted in copies of the RTL, the five of the earlier register testbench and seven in the new logic, and the testbench failed on each.

| Fault | File | First failure |
|---|---|---|
| staging writes accepted during a commit | register_block.sv | engine word 5 differs from the staged word |
| QSPI target leaves reset ready for a command | qspi_target.sv | SCRATCH written by the tail of a transaction that spans a reg reset |
| generation may step onto 0 | rule_commit.sv | generation is 0 |
| broadcast without waiting for `engines_idle` | rule_commit.sv | broadcast started before `engines_idle` |
| `commit_busy` from the request alone | register_block.sv | STATUS after a staging write in the first transaction after a reg reset |
| last golden block unprotected | flash_master.sv | program at `0x3FFFFC` accepted |
| jump table block unprotected | flash_master.sv | program at `0xFF0000` accepted |
| no page-end check on program | flash_master.sv | program across a page end accepted |
| no status poll after reset | flash_master.sv | master idle while the flash still erases after a reg reset |
| MISO sampled one cycle late | flash_master.sv | JEDEC ID read `F7A00C`, expected `EF4018` |
| 4-bit Gray counts | event_counters.sv | 18 frames counted of 450 with an event every cycle |
| FLASH_ADDRESS written while busy | flash_master.sv | FLASH_ADDRESS changed by a dropped write |

Two faults of the testbench itself were found on the first runs and fixed there: the flash pins were updated through delayed assignments to single bits in a loop, which Verilator did not schedule, so the flash saw no clock, and the erase in the flash model used block-local variables with static initialisers, so every erase cleared the first 64 KB. Icarus rejected `inside` and an enumerated conditional in the flash master, and both were rewritten.

## Field image

Two counters of different lengths were placed and routed for the LFE5U-85F in CABGA381 and used as golden and field images.

```
flow/field_image.sh build golden.config field.config demo
```

The installed `ecpmulti` stops with `std::out_of_range` when `--golden` is given without `--address`, and with `--address` it requires an alternate image after the golden one. The flow therefore takes the images from a run without `--golden` and the jump table from a second run with a throwaway alternate.

```
ok    field image: 1927977 bytes used, 169175 bytes spare
ok    field image: decodes to the configuration of field.bit
ok    field image: next boot address 0x200000
ok    golden image: decodes to the configuration of golden.bit
ok    golden image: next boot address 0x000000
ok    0x400000 to 0xfffeff erased
ok    jump table at 0xffff00: preamble, jump command, read opcode 03h
ok    jump table points at 0x200000
field_image: image structure checked
```

The same two designs given as `.bit` files gave a byte-identical flash image. Given as compressed `.bit` files (280 KB each, as the integration flow packs them), they were laid out uncompressed at the same size, because `ecpmulti` writes every image uncompressed, and the check passed.

The check was run on three damaged copies and failed on each.

| Damage | Failed items |
|---|---|
| field and golden slots swapped | both decode checks, both next boot addresses, update file |
| jump address changed to `0x300000` | jump table structure and target |
| one bit flipped at `0x100000` | field image does not unpack (`crc fail`), update file |

The check also fails when `ecpunpack` is missing from the path or an input file is absent.

## Release 1.1 field image

`make field-image` builds the flash image of release 1.1 with release 1.0 as
its golden image. The golden image is rebuilt by flow/golden_image.sh from the
release 1.0 commit 9c8455f with that tree's own synthesis and its
committed seed, and met every clock and hold with the Fmax of run 5, seed 1
(core_clk 98.42 MHz). The field image is seed 1 of the release 1.1 run of
`make pnr`. The first run of the real design found that its bitstream, with
the initial contents of 137 block RAMs, is 2,245,291 bytes uncompressed, more
than the 2 MiB slot, and that `ecpmulti` writes every image uncompressed. The
small designs above had hidden this. Both images are now packed compressed and
placed by flow/field_image.sh itself, with the jump table that `ecpmulti`
writes (matched byte for byte on a small design). The `.bit` remarks above
hold only for those small designs.

```
ok    field image: 1437320 bytes used, 659832 bytes spare
ok    field image: decodes to the configuration of field.bit
ok    field image: next boot address 0x200000
ok    golden image: 1393459 bytes used, 703693 bytes spare
ok    golden image: decodes to the configuration of golden.bit
ok    golden image: next boot address 0x000000
ok    jump table points at 0x200000
field_image: image structure checked
```

The jump table is now written by the same script that checks it, so the
check no longer tests it independently of the build. That compressed images
load from flash is taken from the configuration description and needs a card.

## Release 1.2 field image

The release run of 52e278f (runs/release-1.2.md) built the flash image of
release 1.2 over the release 1.0 golden image, rebuilt in the same run from
commit 9c8455f, whose seed 1 met every clock again (core_clk 98.42 MHz). The
structure check passed with every item as in release 1.1:

```
ok    field image: 1441746 bytes used, 655406 bytes spare
ok    golden image: 1393459 bytes used, 703693 bytes spare
field_image: image structure checked
```

The field image grew by 4,426 bytes over release 1.1 and leaves 31 % of its
slot free.

## Not checked

The fallback to the golden image, the boot time and the flash timing on the board cannot be shown without the card. The check shows the layout, the decoded contents and boot addresses of both images and the jump table, not that the configuration engine acts on them. The reconfiguration order through PROGRAMN is taken from the multi-boot description and is untested. The run is out of context, so the USRMCLK path, IO buffers and global clocks are not at their final placement, and the assumed figures of the serial read budget await the integrated run. No hold figure is reported by this nextpnr run.
