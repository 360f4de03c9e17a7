# Host link timing, out of context and on its pins

The host link was placed and routed alone with `rtl/link/ooc.sh <seed>` (Yosys 0.69 with
read_slang and synth_ecp5, nextpnr-ecp5 0.11.1, LFE5U-85F, CABGA381, speed 8), at 200 MHz
on every clock. The link logic runs at 150 MHz, so 200 MHz keeps a third in hand for the
routing of the full design. Out of context nextpnr cannot place IDDRX2F, ODDRX2F,
ECLKSYNCB, CLKDIVF or ECLKBRIDGECS, because they need pads. The script deletes them after
flattening and turns their fabric-side nets into ports. BLOCK_CAP and SLOT_CAP were 256
for these runs, which changes no logic depth.

## Result

| Seed | rx_sclk | tx_sclk | core_clk | ref_clk |
|---|---|---|---|---|
| 1 | 170.4 MHz | 196.2 MHz | 245.5 MHz | 302.8 MHz |
| 2 | 174.2 MHz | 196.4 MHz | 224.4 MHz | 277.0 MHz |
| 3 | 182.2 MHz | 208.1 MHz | 253.6 MHz | 286.3 MHz |
| 4 | 172.6 MHz | 219.2 MHz | 253.9 MHz | 310.3 MHz |

The link takes 1,943 LUTs (TRELLIS_COMB), 1,297 flip-flops, 50 LUT RAMs and 2 block RAMs.
The core and reference clocks meet 200 MHz on all four seeds and tx_sclk on two. The
receive clock misses it on all four, and every nextpnr run therefore ends with an error.
The early Yosys CHECK warnings about undriven transmit pins and gearing nets come from the
deleted cells. The last CHECK before the netlist is written finds no problems.

## Cause and fixes

The first run reached 132 MHz on tx_sclk and 135 MHz on rx_sclk. Both paths ran through
the CRC, which `kk_pkg::crc32_word` writes byte by byte and which mapped to about ten LUT
levels. `link_crc_step` derives the 64-input XOR mask of every CRC bit from
`crc32_word` at elaboration, and the same logic now maps to three levels. The frame code
is decoded in the register after the gearing, the header length check and the peer
restart count are registered, and every payload word acts on its own checks, so the
violation logic no longer feeds the ingress write enables. On the transmit side the
credit compares are registered, the next verdict waits in a register instead of being read
from the crossing FIFO in the same cycle, and the Gray decode is one reduction per bit
instead of a chain.

```
ERROR: Max frequency for clock  'rx_sclk': 170.42 MHz (FAIL at 200.00 MHz)
Info:   clk-to-q  4.26  4.26 Source receiver.descriptor_queue.memory.0.0.DOB14
Info:    routing  1.61  5.87 Net receiver.descriptor_queue.fetched[32] (17,22) -> (16,9)
Info:                          Sink receiver.descriptor_queue.read_data_TRELLIS_FF_Q_31.M
```

What remains on rx_sclk is a single wire on three seeds, and a pointer compare at 182 MHz
on the fourth. The descriptor queue is an inferred DP16KD without its output register,
whose clock-to-out is 4.26 ns, and the next flip-flop sits 1.5 to 1.6 ns of routing away.
No logic is left to remove. Yosys maps inferred memories to DP16KD only with REGMODE
NOREG, so the fix would be an instantiated DP16KD with REGMODE OUTREG, which the team's
convention of inferred block RAMs does not allow today. The worst tx_sclk paths, 196 MHz
on seeds 1 and 2, run through the transmit CRC and the credit decision into the launch
register.

| Change, seed 1 | rx_sclk | tx_sclk |
|---|---|---|
| first run | 135.0 MHz | 131.9 MHz |
| CRC as one XOR per bit | 148.4 MHz | 180.8 MHz |
| credit compares registered, FIFO full by compare | 159.5 MHz | 203.5 MHz |
| peer restart count registered | 151.6 MHz | 197.1 MHz |
| header length check registered, spare pop on its own checks | 148.0 MHz | 195.0 MHz |
| code decoded ahead, writes off the violation path, verdict head register | 162.3 MHz | 188.1 MHz |
| registered output on the descriptor queue | 173.4 MHz | 182.2 MHz |
| Gray decode as a tree, credit record no longer waits on the FIFO flag | 172.2 MHz | 203.3 MHz |
| SYNC step of the training, control outputs from flip-flops | 168.2 MHz | 206.1 MHz |
| registered queue writes | 162.4 MHz | 194.8 MHz |
| queue sized from SLOT_CAP, no collision logic after the queue | 170.4 MHz | 196.2 MHz |

A figure can move by about 10 MHz from one build to the next with no change on its path,
which is the placement noise of a single seed.

## On the pins

A small top with the real ports of the design, host_link, both PLLs and placeholder logic
on the SDRAM, flash and QSPI pins was placed and routed with `constr/kk_top.lpf` and packed
with ecppack. It is a check harness and is not kept in the repository. nextpnr placed the
19 gearing cells on their pads (seed 1), for example

```
Info: IOLOGIC component link.tx_gearing.clock_launch connected to PIO Bel X126/Y44/PIOA
Info: IOLOGIC component link.rx_gearing.frame_capture connected to PIO Bel X0/Y47/PIOA
Info: Promoted 'link.rx_gearing.rx_eclk' to bank 6 ECLK0.
Info: Promoted 'link.tx_gearing.edge_clock' to bank 2 ECLK0.
Info: Promoted 'link.tx_gearing.edge_clock' to bank 3 ECLK0.
Info:     Derived frequency constraint of 300.0 MHz for net link.tx_gearing.edge_clock$eclk3_0
Info:     Derived frequency constraint of 150.0 MHz for net rx_sclk
```

so one ECLKSYNCB behind the bridge drives the edge clocks of both transmit banks, and the
forwarded clock reaches bank 6 ECLK0 over dedicated routing from its PCLK pin. rx_sclk and
tx_sclk went onto global networks. With the pins fixed the link met 150 MHz with
191.0 MHz on rx_sclk and 192.0 MHz on tx_sclk. An earlier build of the same harness gave
155.8 MHz on tx_sclk, with 2.75 ns of one path spent on a net from the control
synchronizers in the middle of the die to the launch registers beside bank 2. In the full
design these registers compete with the core for placement, so that path must be watched.

The first attempt failed with `Unable to route edge clock source '$PACKER_GND_NET' to pin
'link.tx_gearing.bridge.CLK1' using dedicated routing`. Both bridge inputs now take the
PLL clock, with SEL held at 0.

nextpnr placed PLL B at EHXPLL_UR, beside the reference pin, and PLL A at EHXPLL_LR,
which fed the transmit edge clock over dedicated routing. The reference reached PLL A
through a global net, so the top should fix both sites with LOCATE rather than leave the
choice to the placer.

nextpnr passed COMPRESS_CONFIG, CONFIG_IOVOLTAGE 3.3 and MCCLK_FREQ 38.8 from the SYSCONFIG
line into the configuration, and ecppack packed it without complaint. MASTER_SPI_PORT,
SLAVE_SPI_PORT and SLAVE_PARALLEL_PORT, all at DISABLE so that the flash and QSPI pins
pass to user logic after configuration, do not appear in the configuration text, and
whether they reach the bitstream was not checked. The configuration text shows
BANK.VCCIO 2V5 with LVDSO on banks 2 and 3, and 3V3 on banks 0, 1 and 8. Bank 6 carries
only LVDS inputs, and although the LPF reader accepts BANK_VCC=2.5 on its pins, no VCCIO
setting for bank 6 appears in the configuration, so its 2.5 V is set by the board alone.

## Not checked

The source-synchronous capture and launch at the pins (300 MHz edge clocks against the
data) is not timed, because nextpnr does not analyse the IOLOGIC paths. The clock domain
crossings carry no maximum-delay constraint, since nextpnr has none, and the reported
cross-domain paths were not examined. The in-context figures come from seed 1 only.

## Lane deskew

The receiver gained a word delay per data lane, set from a training marker
(`link_deskew`), and the descriptor queue gained a plain register stage after its
block RAM. The link was timed again with `rtl/link/ooc.sh` on seeds 1 to 4 with the
same tools. The figures before come from the commit ahead of the deskew, run again on
the same day, because the earlier table above was not reproduced exactly by the
current build (seed 3 gave 172.9 MHz on rx_sclk instead of 182.2 MHz).

| Seed | rx_sclk before | rx_sclk deskew only | rx_sclk after | tx_sclk before | tx_sclk after |
|---|---|---|---|---|---|
| 1 | 166.7 MHz | 169.0 MHz | 192.3 MHz | 220.3 MHz | 212.0 MHz |
| 2 | 173.2 MHz | 166.6 MHz | 197.0 MHz | 179.7 MHz | 203.5 MHz |
| 3 | 172.9 MHz | 172.6 MHz | 166.7 MHz | 213.5 MHz | 218.8 MHz |
| 4 | 167.2 MHz | 166.6 MHz | 166.7 MHz | 208.9 MHz | 206.2 MHz |

core_clk reached 235.4 to 257.2 MHz after the change (221.4 to 253.5 MHz before) and
ref_clk 307.1 to 333.7 MHz, so both still meet 200 MHz on every seed. rx_sclk still
misses 200 MHz on every seed, and every nextpnr run therefore ends with an error.

With the deskew alone the worst rx_sclk path was the same single wire on all four
seeds, from the descriptor queue's block RAM output to the flip-flop that takes it:

```
Info:   clk-to-q  4.26  4.26 Source receiver.descriptor_queue.memory.0.0.DOB10
Info:    routing  1.74  6.00 Net receiver.descriptor_queue.fetched[28] (28,22) -> (28,5)
Info:                          Sink receiver.descriptor_queue.read_data_TRELLIS_FF_Q_27.M
```

The deskew logic does not appear in the critical path of any seed, so its 3 to
7 MHz moves are placement noise. The flip-flop after the RAM is the queue's
output register, which also feeds the crossing FIFO, and it was placed 13 to 17
rows from the RAM. The queue now copies the RAM output into a stage whose only
load is the output register, at the cost of one rx_sclk cycle of descriptor
latency and 58 flip-flops. On seeds 1 and 2 the placer put that stage 2 rows from the RAM:

```
Info:   clk-to-q  4.26  4.26 Source receiver.descriptor_queue.memory.0.0.DOB15
Info:    routing  0.94  5.20 Net receiver.descriptor_queue.fetched[33] (31,22) -> (31,20)
Info:                          Sink receiver.descriptor_queue.staged_TRELLIS_FF_Q_32.M
```

On seeds 3 and 4 it still put the stage 18 rows away (1.74 ns), so the worst
seed is unchanged at 166.7 MHz. Even beside the RAM the 4.26 ns clock-to-out
leaves under 0.75 ns for the route at 200 MHz. The remaining fix is the RAM's own
output register (REGMODE OUTREG), which Yosys does not infer.

The link takes 2,295 LUTs (TRELLIS_COMB), 1,589 flip-flops, 50 LUT RAMs and 2 block
RAMs out of context, against 1,944, 1,312, 50 and 2 before.

Not checked: the placement of the new stage in the full design, where the link
shares the left edge with the core, and the deskew logic's own slack, which no
report lists because it is never the worst path.

## Release 1.3: the block RAM output register and the receive CRC

The link was timed alone again with `rtl/link/ooc.sh` on seeds 1 to 4, with the same
tools and script as above (Yosys 0.69, nextpnr-ecp5 0.11.1, 200 MHz on every clock,
BLOCK_CAP and SLOT_CAP 256), each run taking 28 to 38 s. The figures before come from
commit 2ff4332, whose RTL is that of release 1.2, with the registered descriptor take
and block start flag. The figures after come from commit 177a4ea, and the four runs
gave the same figures again on commit 00e1122, whose RTL differs only in a comment.

| Seed | rx_sclk before | rx_sclk after | tx_sclk before | tx_sclk after | core_clk after | ref_clk after |
|---|---|---|---|---|---|---|
| 1 | 190.77 MHz | 215.80 MHz | 210.17 MHz | 202.72 MHz | 214.04 MHz | 301.93 MHz |
| 2 | 166.89 MHz | 210.00 MHz | 211.69 MHz | 205.00 MHz | 223.02 MHz | 280.19 MHz |
| 3 | 166.67 MHz | 217.63 MHz | 210.57 MHz | 207.38 MHz | 202.14 MHz | 267.02 MHz |
| 4 | 181.92 MHz | 211.24 MHz | 215.52 MHz | 208.68 MHz | 227.27 MHz | 293.43 MHz |

Every clock now meets 200 MHz on all four seeds, and no nextpnr run ends with an error.
core_clk reached 211.60 to 229.89 MHz before and ref_clk 263.50 to 309.69 MHz. The
transmit logic did not change, and its figures moved by placement alone.

### Before

On seeds 1 to 3 the worst rx_sclk path was still the single wire from the descriptor
queue's block RAM to the fabric stage beside it, 0.98 ns on seed 1 and 1.73 and 1.74 ns
on seeds 2 and 3. On seed 4 it was the queue's fetch enable, four LUTs from the crossing's flush
through advance and stage into the RAM's CEB:

```
Info:   clk-to-q  4.26  4.26 Source receiver.descriptor_queue.memory.0.0.DOB5
Info:    routing  1.74  6.00 Net receiver.descriptor_queue.fetched[23] (26,22) -> (25,5)
Info:                          Sink receiver.descriptor_queue.staged_TRELLIS_FF_Q_22.M
```

The worst tx_sclk paths, 4.64 to 4.76 ns, ran from the credit and verdict flags
(`credit_changed`, `head_valid`) and the verdict crossing's read pointer through four
or five LUTs into the launch registers and the verdict head's enable.

### Output register

Yosys 0.69 maps an inferred memory only to DP16KD with REGMODE NOREG, as its library
rules for the ECP5 show, and the synthesized netlist of release 1.2 has REGMODE_B NOREG
on both RAMs of the queue. The queue (commit 3f4bd3d) therefore instantiates PDPW16KD,
the 512 x 36 pseudo dual-port form of the block RAM, with REGMODE OUTREG, and its output
register takes the place of the fabric stage. PDPW16KD is declared in the installed
`cells_bb.v`, which the full synthesis, this script and the netlist build of the
testbench already read, while DP16KD is declared only in the installed `cells_sim.v`.
nextpnr turns each PDPW16KD into a DP16KD with REGMODE_A and REGMODE_B OUTREG, as a
packed netlist written with `--pack-only --write` shows. The queue's valid flags did not
change, so its latency did not either, and it lost the 58 flip-flops of the stage.

| Seed | rx_sclk | tx_sclk | worst rx_sclk path |
|---|---|---|---|
| 1 | 195.58 MHz | 201.65 MHz | `word` to `crc`, 5 LUTs, 5.11 ns |
| 2 | 210.26 MHz | 204.88 MHz | `word` to `crc`, 5 LUTs, 4.76 ns |
| 3 | 202.55 MHz | 216.31 MHz | `is_start` to `crc`, 5 LUTs, 4.94 ns |
| 4 | 197.43 MHz | 201.33 MHz | `word` to `crc`, 5 LUTs, 5.07 ns |

No path from the RAM remained among the worst. The receive CRC took its place, five LUTs
from the word register and the START flag through the step's XOR trees into the CRC
register, and seeds 1 and 4 still missed 200 MHz.

### Receive CRC

Each CRC bit is the XOR of 12 to 17 register bits and as many word bits, and the START
word selected all ones in place of the register in front of every tree. The register is
now set to all ones on an END word and on every word outside a frame (commit 7a245db),
so a START finds it there. An accepted START always follows such a word, because a START
after a START or after a stray DATA word is a violation and its frame is dropped. With
that change alone the CRC still mapped to five LUT levels, and the figures were 192.01,
209.38, 202.72 and 214.59 MHz on rx_sclk, with tx_sclk at 197.63 MHz on seed 4. The
worst rx_sclk paths of seeds 1 and 3 were then the queue's fetch enable (5.21 and
4.93 ns).

The step is linear, so the word's term is now computed from the deskew output a cycle
ahead, into a register beside the word register, and the loop XORs only the register's
own term with it (commit 177a4ea). That gave the figures of the table at the top of this
section. The worst rx_sclk paths are now the queue's fetch enable on seeds 2 to 4 and the
frame flag's reset on seed 1:

```
Info:   clk-to-q  0.40  0.40 Source receiver.descriptor_crossing.want_seen_TRELLIS_FF_Q.Q
Info: 1.37 ns logic, 3.39 ns routing
Info:      setup  0.26  4.76 Source receiver.descriptor_queue.banks[0].memory.CEB
```

A further change was timed and not kept: the queue's pointer compare replaced by
registered flags of the unfetched count. The fetch enable still went through the
crossing's flush, advance and stage, and seed 1 fell to 191.72 MHz on that chain (5.22
ns into CEB), with tx_sclk at 190.62 MHz on seed 4. That chain, four LUTs and about a
nanosecond of route to the RAM, is the next limit of rx_sclk, at 0.24 ns of slack on
seed 2.

### Size

| Cells, out of context | Before | After |
|---|---|---|
| LUT4 | 1,671 | 1,738 |
| PFUMX, L6MUX21 | 190, 8 | 222, 64 |
| CCU2C | 92 | 92 |
| TRELLIS_COMB after packing | 2,241 | 2,308 |
| LUT RAMs (TRELLIS_DPR16X4) | 50 | 50 |
| Flip-flops | 1,603 | 1,577 |
| Block RAMs | 2 DP16KD | 2 PDPW16KD |

The 26 flip-flops fewer are the 58 of the stage less the 32 of the word's CRC term. In
the whole design (`make synth`, flow/unit_size.py) the host link went from 1,561 to
1,546 LUT4 and from 1,594 to 1,568 flip-flops, with 50 LUT RAMs and 89 carries both
times. flow/unit_size.py counts only DP16KD cells, so it shows 0 block RAMs for the link
and 135 in all, where the netlist holds 135 DP16KD and 2 PDPW16KD. The packed design
(`make pack`) has 137 DP16KD of 208, as before.

### Checks

The testbench CI set (`TB_JOBS=3 tb/run.sh ci`) passed 70 of 70 on commit 3f4bd3d and on
commit 177a4ea, among them `link_restart`, `bad_crc`, `reset_rx`, `resets` and the three
deskew scenarios. `tb/run_icarus.sh build` built the four-state testbench on both
commits. `make synth`, `make pack`, `make pytest` (477 passed), `make pins` and
`make engine` (8 of 8 seeds) passed on the RTL of commit 177a4ea or 00e1122, and the
planted faults of tests/mutants.tsv were all caught (6 of 6, run one row at a time). In the synthesized
netlist both queue RAMs are PDPW16KD with REGMODE OUTREG. A DEPTH_LOG2 above 9 stops
elaboration, as a synthesis of the link with SLOT_CAP 1024 showed.

A bench that runs the queue of release 1.2 and the new one side by side, with random
writes, takes and one-cycle resets, found no difference in `full`, `valid` or the
output data in 2,402,394 cycles on three seeds (819,085 takes). With REGMODE NOREG
planted in the new queue it reported a difference from cycle 118 on. The bench is not
kept in the repository.

### Not checked

The RAM's output register, its enables and the order of the data bits are modelled in
sim/prims from the primitive's port roles and the installed nextpnr's lowering, not
checked on a device. The two lowerings of the 36-bit form disagree. nextpnr connects
PDPW16KD's DO[17:0] to DOB and DO[35:18] to DOA (its packed netlist shows `staged[0]`
on DOB0 and `staged[18]` on DOA0), while yosys reads bits 17:0 of an inferred 36-bit
RAM from DOA. Both write bits 17:0 through DIA. On a device one of the two returns the
halves of each word exchanged, either this queue or the design's inferred 36-bit RAMs,
and which one was not found out. Both simulation models follow their own lowering, so
no simulation can show it. The netlist smoke test, coverage, the rate runs and place and route
of the whole design were not run. The testbench checks the descriptors' contents and
order, not the cycle of each descriptor. ooc.sh synthesizes with the defaults of
synth_ecp5 (abc9 and wide LUTs), while the full synthesis uses `abc -lut 4` without
wide LUTs, so the LUT levels counted here differ from the full netlist's. There the
receive CRC loop went from six levels to five (flow/netlist_levels.py). The transmit
paths keep 0.07 ns of slack on seed 1 and were not worked on.

### 18-bit block RAM ports

Because of the two lowerings above, the queue was rebuilt from four DP16KD with 18-bit
ports (commit 958ed0d), each holding 18 bits of the 58-bit descriptor in 512 of its
1,024 words. Port A writes, with the byte enables on ADA[1:0] and the word address on
ADA[13:4] as yosys drives the cell in `brams_map_16kd.v`, and port B reads through its
output register (REGMODE_B OUTREG, CEB from fetch and OCEB from stage). The Lattice
sysMEM usage guide was not found among the references at hand, so the pin roles rest on
the installed yosys library alone. The queue's latency and its fetch, stage and advance
scheme did not change. sim/prims/DP16KD.sv is now the one block RAM model of the RTL and
netlist testbenches and replaces the PDPW16KD model and netlist_block_ram.

The link was timed alone with `rtl/link/ooc.sh` on seeds 1 to 4 as before. The figures
before come from commit 1b0a159, run again on the same day, and match the table at the
top of this section. The figures after come from commit 75d9b4f.

| Seed | rx_sclk before | rx_sclk after | tx_sclk before | tx_sclk after | core_clk after | ref_clk after |
|---|---|---|---|---|---|---|
| 1 | 215.80 MHz | 211.01 MHz | 202.72 MHz | 219.44 MHz | 219.93 MHz | 288.43 MHz |
| 2 | 210.00 MHz | 205.55 MHz | 205.00 MHz | 210.44 MHz | 233.05 MHz | 263.64 MHz |
| 3 | 217.63 MHz | 205.59 MHz | 207.38 MHz | 208.33 MHz | 249.13 MHz | 267.38 MHz |
| 4 | 211.24 MHz | 205.00 MHz | 208.68 MHz | 218.25 MHz | 251.95 MHz | 286.53 MHz |

Every clock meets 200 MHz on all four seeds, and no nextpnr run ends with an error.

With the four RAMs alone the placement changed, and three seeds missed on paths that do
not touch the queue: the transmit CRC loop on seed 4 (5.43 ns, five LUTs from
`launch_word` to `crc`), the verdict crossing's read pointer into its own enable on seed
1, the credit flags into `launch_word` on seed 2, and the frame flag's reset on seed 2
for rx_sclk. The transmit CRC now takes the launched word's term into a register a
cycle ahead and XORs only the CRC register's own term in the loop, as the receive CRC
does (commit 75d9b4f). The CRC register lags a word, and the CRC slot sends the sum of
both. With that change seed 4 failed on the queue's fetch enable, which now reaches
four CEB pins:

```
Info:   clk-to-q  0.40  0.40 Source receiver.descriptor_crossing.want_seen_TRELLIS_FF_Q.Q
Info:    routing  1.01  2.21 Net receiver.crossing_flush (51,17) -> (42,13)
Info:    routing  0.40  2.80 Net receiver.descriptor_queue.advance (42,13) -> (42,13)
Info:    routing  1.19  4.93 Net receiver.descriptor_queue.fetch (41,12) -> (44,22)
Info:      setup  0.26  5.19 Source receiver.descriptor_queue.banks[0].memory.CEB
```

Fetch and stage now take the room behind them from two flip-flops of their own
(`fetch_room`, `stage_room`, commit d3ebf1c), so read_enable reaches CEB and OCEB through
one LUT. A first form that computed all three valid flags as next-state logic put a LUT
behind stage in front of `staged_valid` and gave 177.37 MHz on seed 3. It was not kept.

| Change | Seed 1 rx / tx | Seed 2 rx / tx | Seed 3 rx / tx | Seed 4 rx / tx |
|---|---|---|---|---|
| four 18-bit RAMs (958ed0d) | 206.95 / 196.50 | 198.57 / 200.00 | 210.79 / 204.79 | 210.04 / 184.30 |
| and the transmit CRC term ahead | 200.60 / 199.84 | 211.01 / 186.50 | 208.99 / 207.56 | 192.72 / 199.04 |
| and room as next-state logic, not kept | 197.82 / 218.58 | 215.15 / 203.00 | 177.37 / 199.64 | 209.03 / 205.04 |
| room flags alone (d3ebf1c) | 197.55 / 193.87 | 197.59 / 197.55 | 197.04 / 195.43 | 201.57 / 214.18 |
| room flags and CRC term (75d9b4f) | 211.01 / 219.44 | 205.55 / 210.44 | 205.59 / 208.33 | 205.00 / 218.25 |

Figures are in MHz. The 200.00 of seed 2 is a failure that rounds to the target. Neither change
meets 200 MHz without the other. The worst paths on 75d9b4f are 4.56 to 4.88 ns: the
frame flag's reset and the deskew's slip compare on seeds 1 and 2, the queue's pointer
compare into CEB and into the write pointer's enable on seeds 3 and 4, the CRC register
into `word`, and the verdict crossing's read pointer into `head_valid`'s enable.

| Cells, out of context | 1b0a159 | 75d9b4f |
|---|---|---|
| LUT4 | 1,738 | 1,684 |
| PFUMX, L6MUX21 | 222, 64 | 202, 17 |
| CCU2C | 92 | 92 |
| TRELLIS_COMB after packing | 2,308 | 2,254 |
| LUT RAMs (TRELLIS_DPR16X4) | 50 | 50 |
| Flip-flops | 1,577 | 1,613 |
| Block RAMs | 2 PDPW16KD | 4 DP16KD |

The 36 flip-flops more are the 32 of the transmit word's CRC term, its two flags and
the two room flags. In the whole design (`make synth` on 75d9b4f) the netlist holds 139
DP16KD and no PDPW16KD, and the four queue blocks have DATA_WIDTH_A and DATA_WIDTH_B 18,
REGMODE_A NOREG, REGMODE_B OUTREG and CSDECODE 0b000. flow/unit_size.py now counts the
link's block RAMs and gives it 1,576 LUT4, 1,604 flip-flops and 4 block RAMs. The
packed design (`make pack`) has 139 DP16KD of 208, 46,298 TRELLIS_COMB and 31,806
TRELLIS_FF.

The queue no longer depends on either lowering of the 36-bit form. The design's other
36-bit RAMs are inferred, and yosys lowers them with bits 17:0 on DOA. In the netlist of
75d9b4f these are the 35 DP16KD with DATA_WIDTH_A 36: the packet buffer (2) and the two
byte-class RAMs (`class_low`, `class_high`) of each of the eight engines, and the
dispatcher's tag RAM (2) and pin RAM (1). Their bit order on a device follows yosys's
lowering, which no device run here has checked.

#### Checks

`TB_JOBS=4 tb/run.sh ci` passed 70 of 70 on commit 75d9b4f, run from a clean export of
the commit, among them `bad_crc`, `link_restart`, `reset_rx` and `reset_tx`. The host
model checks the CRC of every credit and verdict record, so these runs also cover the
transmit CRC change. `tb/run_icarus.sh build`, `make lint`, `make synth`, `make pack`
and `make pytest` (477 passed) passed on the same RTL. `TB_JOBS=4 tb/run.sh netlist`
passed both scenarios on the synthesized netlist (netlist_smoke 33 checks, netlist_windows
49, testbench built in 426 s), with the netlist's DP16KD cells simulated by
sim/prims/DP16KD.sv. Verilator keeps the first of two modules of one name, so the model
is read ahead of the installed black box, and the build's MODDUP warning names the
installed file as the one dropped. The script checks that warning, and with the two
files in the other order the check failed.

The side-by-side bench of the earlier change was written again, with the queue of
release 1.2 (commit 2ff4332) beside the queue of d3ebf1c under random writes, takes and
one-cycle resets. It found no difference in `full`, `valid` or the output data in
2,400,000 cycles on three seeds, with 678,239 takes and the queue full in 402,018 of
the cycles. With REGMODE_B NOREG planted in the new queue it reported a difference from
cycle 36 on, and with only one byte enable of each block set it reported one from the
first read. The bench is not kept in the repository. The model stops at time zero under
Verilator and at elaboration under Icarus when it is given a setting it does not model
(a 36-bit port with REGMODE_B OUTREG was tried).

#### Not checked

The 18-bit pin roles, the output register and its enables are modelled from the
installed yosys library and the primitive's port names, not from the vendor's
documentation or a device. A reset of a port in OUTREG mode is not modelled, and the
model reports one as an error, which the queue never asserts. The full four-state run
(`tb/run_icarus.sh`), coverage, the rate runs, `make engine`, the planted faults and
place and route of the whole design were not run. The compressed field image grows by the two block RAMs
and its size was not measured.

### Transmit word chosen a cycle ahead

Place and route of the whole design on 611d85b, the merge of the queue above, met every
clock on seeds 2 to 4 and missed tx_sclk on seed 1 at 149.05 MHz against 150. The path
ran from `first_credit` through the record start and the priority chain of `next_word`
into `launch_word`, seven LUTs in the full synthesis (`abc -lut 4`, no wide LUTs), where
this script's synthesis gives five:

```
Info:   clk-to-q  0.40  0.40 Source link.transmitter.first_credit_TRELLIS_FF_Q.Q
Info:    routing  1.04  2.33 Net link.transmitter.start_verdict_LUT4_Z_B[0] (112,49) -> (109,44)
Info:    routing  1.09  3.60 Net link.transmitter.next_word_LUT4_Z_10_C_LUT4_Z_D[1] (109,44) -> (115,50)
Info:      setup  0.00  6.71 Source link.transmitter.launch_word_TRELLIS_FF_Q_28.DI
Info: 1.65 ns logic, 5.05 ns routing
```

A form that chose the record start last, over the word of every other case, still
mapped to seven levels in the full netlist and was not kept. The word is now chosen a
cycle ahead in two registered parts, the record word (`chosen_data`) and which constant
takes its place (`chosen_send`), so the launch register sees two levels at most (commit
7081a4a). The same commit decodes the credit counts from Gray code in two cycles,
folding each nibble first, because abc had chained the sixteen reductions into seven
levels as well. The words and the credits each leave a cycle later. In the full netlist
the transmit logic's deepest path is now the CRC loop at six levels (flow/netlist_levels.py).

Timed alone with this script on 7081a4a:

| Seed | rx_sclk | tx_sclk | core_clk | ref_clk |
|---|---|---|---|---|
| 1 | 201.65 MHz | 200.96 MHz | 197.75 MHz | 271.30 MHz |
| 2 | 205.80 MHz | 217.68 MHz | 234.03 MHz | 274.05 MHz |
| 3 | 204.58 MHz | 190.59 MHz | 216.73 MHz | 275.41 MHz |
| 4 | 211.86 MHz | 204.58 MHz | 203.62 MHz | 267.74 MHz |

rx_sclk meets 200 MHz on every seed. tx_sclk missed on seed 3 on the verdict crossing's
empty compare into `head_valid`'s enable (5.25 ns, five LUTs, 3.95 ns of it routing),
and core_clk on seed 1 on the same crossing's full compare into its LUT RAM write enable
(5.06 ns). The first was among the worst paths of 75d9b4f at 4.88 ns or less. The
logic of neither path changed in 7081a4a, whose transmit changes moved the placement.
Neither was worked on, because both are inside the shared clock-crossing FIFO and the
whole design keeps room on tx_sclk against 150 MHz and on core_clk against 90 MHz
(runs/pnr-full.md, Release 1.3).

Timed alone again on ae1606e, whose transmit word writes one branch differently with
the same logic, the link gave:

| Seed | rx_sclk | tx_sclk | core_clk | ref_clk |
|---|---|---|---|---|
| 1 | 213.40 MHz | 205.89 MHz | 213.04 MHz | 273.22 MHz |
| 2 | 202.68 MHz | 205.55 MHz | 206.78 MHz | 266.17 MHz |
| 3 | 217.58 MHz | 209.56 MHz | 216.36 MHz | 260.35 MHz |
| 4 | 207.17 MHz | 186.57 MHz | 205.80 MHz | 272.93 MHz |

tx_sclk missed on seed 4 on the word of the CRC slot, from `term_start` through the
CRC register's step, the last word's term and the two selects into `word`:

```
Info:   clk-to-q  0.40  0.40 Source transmitter.term_start_TRELLIS_FF_Q.Q
Info:    routing  1.06  1.45 Net transmitter.crc_sent_LUT4_Z_10_D_LUT4_Z_1_D[1] (48,3) -> (50,2)
Info:    routing  0.64  5.06 Net transmitter.crc_sent[14] (50,5) -> (51,5)
Info:      setup  0.00  5.36 Source transmitter.word_TRELLIS_FF_Q_14.DI
Info: 1.29 ns logic, 4.07 ns routing
```

The word of the CRC slot was then tried one register later: the words wait a cycle
more in a register of their own, so the CRC slot takes `~crc` from the CRC register,
which by then holds the same sum, and the path into `word` is one LUT. Timed alone,
tx_sclk reached 222.32, 217.58, 209.03 and 222.42 MHz on seeds 1 to 4, but the
placement moved and rx_sclk fell to 195.89 MHz on seed 3, on the queue's pointer
compare into the enable of its second block RAM (5.11 ns, four LUTs). rx_sclk gave
201.21, 201.13 and 204.37 MHz on the other seeds. The change was not kept, because it
trades a miss of one clock for a miss of the other on a single seed and would have
needed a second release run. The pointer compare is the receive link's next limit, as
the record already gives.


### Status cleared with the receive reset

Release 1.5 clears the deskew status and the trained flag asynchronously with
`rx_reset` (e5c8d84), 43 flip-flops that no longer share slices with
synchronously reset ones. Timed alone on c73c28b, and release 1.4's link on
the same seeds for comparison:

| Seed | rx_sclk | tx_sclk | core_clk | ref_clk |
|---|---|---|---|---|
| 1 | 208.42 MHz | 215.15 MHz | 235.13 MHz | 266.03 MHz |
| 2 | 220.65 MHz | 210.53 MHz | 209.07 MHz | 266.31 MHz |
| 3 | **196.85 MHz** | 218.77 MHz | 222.47 MHz | 278.09 MHz |
| 4 | **193.12 MHz** | **198.69 MHz** | 238.44 MHz | 252.72 MHz |
| 3, release 1.4 | 217.58 MHz | 209.56 MHz | 216.36 MHz | 260.35 MHz |
| 4, release 1.4 | 207.17 MHz | **186.57 MHz** | 205.80 MHz | 272.93 MHz |

rx_sclk misses 200 MHz on seeds 3 and 4, both on the descriptor queue's fetch,
from the written pointer through `fetch_room` and `fetch` into the clock
enable of a block RAM of the queue (5.08 ns on seed 3, 1.31 ns of it the hop
to the RAM):

```
Info:   clk-to-q  0.40  0.40 Source receiver.descriptor_queue.written_pointer_TRELLIS_FF_Q_2.Q
Info:    routing  1.31  4.82 Net receiver.descriptor_queue.fetch (45,14) -> (33,22)
Info:      setup  0.26  5.08 Source receiver.descriptor_queue.banks[2].memory.CEB
```

The logic of that path did not change. It is the limit the record gives above,
and the new slices moved the placement onto it. tx_sclk on seed 4 is 12 MHz
better and still short.

One change was tried on a scratch branch after the release run: the queue
kept `written_pointer != read_pointer` in a register of its own, set from the
two pointers' next values, so that `fetch` is one LUT from `read_enable`.
rx_sclk fell to 166.92, 154.34, 172.62 and 163.61 MHz on seeds 1 to 4, on the
new register's input, which now takes `read_enable` through `fetch`, the
pointer increment and the compare (6.48 ns on seed 2, thirteen LUT and carry
steps). It was dropped. The whole design meets rx_sclk at 158.93 to
172.68 MHz against 150 (runs/pnr-full.md, Release 1.5).


### Release 1.6 link timing

Release 1.6 adds the output `link_trained` to host_link. With it the placement
moved, and the link alone (`rtl/link/ooc.sh`, same tools and settings as
above) missed 200 MHz on rx_sclk on seeds 1 and 2, on tx_sclk on seeds 1 and
3, and on core_clk on seed 2 (commit 95b4238). The worst path of every clock on
every seed was read before any change, and every change below was timed on
seeds 1 to 4 from its own commit.

| Seed | rx_sclk before | rx_sclk after | tx_sclk before | tx_sclk after | core_clk before | core_clk after | ref_clk before | ref_clk after |
|---|---|---|---|---|---|---|---|---|
| 1 | **198.69 MHz** | 226.50 MHz | **198.89 MHz** | 229.20 MHz | 203.17 MHz | 240.38 MHz | 302.76 MHz | 267.52 MHz |
| 2 | **191.72 MHz** | 214.32 MHz | 216.12 MHz | 228.52 MHz | **197.67 MHz** | 214.92 MHz | 291.38 MHz | 263.78 MHz |
| 3 | 204.04 MHz | 214.59 MHz | **198.06 MHz** | 237.30 MHz | 204.04 MHz | 246.97 MHz | 312.70 MHz | 274.88 MHz |
| 4 | 209.95 MHz | 206.57 MHz | 207.99 MHz | 214.36 MHz | 223.96 MHz | 231.86 MHz | 275.94 MHz | 255.04 MHz |

The figures after come from commit e4fea38. Every clock meets 200 MHz on all
four seeds, and no nextpnr run ends with an error. Seeds 5 to 8, run on the
same commit for comparison only, gave rx_sclk 209.51 to 219.49 MHz, tx_sclk
217.39 to 239.41 MHz and core_clk 210.00 to 242.90 MHz. The link takes 2,216
TRELLIS_COMB and 1,732 flip-flops after packing, against 2,314 and 1,682
before, with 50 LUT RAMs and 4 block RAMs both times.

#### Receive framing

On seeds 2 and 3 the worst rx_sclk path ran from `spare_count` through the data
word checks into the enables of the spare block registers, and on seed 1 from
the word flags through `violation` into the reset of `in_frame`:

```
Info:   clk-to-q  0.40  0.40 Source receiver.spare_count_TRELLIS_FF_Q.Q
Info:    routing  0.86  2.01 Net free_valid_LUT4_B_Z_LUT4_Z_B[3] (31,15) -> (30,14)
Info:    routing  0.65  3.64 Net receiver.block_needed_LUT4_A_Z[1] (30,14) -> (30,16)
Info:    routing  0.64  5.22 Net receiver.spare[0]_TRELLIS_FF_Q_CE (29,17) -> (31,17)
Info:      setup  0.00  5.22 Source receiver.spare[0]_TRELLIS_FF_Q_8.CE
```

The two spare blocks now form a ring with a read and a write index, so a pop
moves only the read index and the spare registers are enabled by the free block
take alone. A violation no longer closes the frame. The link_event that it sets
stops every later word from acting until the restart, which clears `in_frame`,
so no output changes. An unknown frame code is decoded beside the word register
(commit 28fd970).

#### Descriptor queue

The queue's fetch read `written_pointer != read_pointer` in front of the clock
enables of its four block RAMs. The flag `available` now holds that compare.
Its next value is one of two compares of registers, against `read_pointer` and
against `read_ahead` (a register holding `read_pointer + 1`), chosen by fetch.
Because the read pointer never passes the written one, a pending write always
leaves an entry, so `write_pending` simply sets the flag. Fetch is then one LUT
from the flag and the take. The room flags are chosen by `read_enable` between
two values computed from registers alone (commit b7dc1e5). Simulation
assertions check that the flag equals the compare, that `read_ahead` follows
`read_pointer`, and that one address is never fetched and written in the same
cycle.

#### Transmit word

On b7dc1e5 the worst tx_sclk path of seeds 1 to 3 was the word of the CRC
slot, from the CRC register through its step and the last word's term into
`word` (4.48 to 5.01 ns, seed 2 below), and it stayed among the worst paths
after the record start was shortened:

```
Info:   clk-to-q  0.40  0.40 Source transmitter.crc_TRELLIS_FF_Q_23.Q
Info:    routing  0.91  2.19 Net transmitter.crc_sent_PFUMX_Z_4_C0_LUT4_Z_D_LUT4_D_Z_LUT4_Z_D[3] (43,15) -> (46,16)
Info:    routing  0.66  4.71 Net transmitter.crc_sent[1] (46,15) -> (46,14)
Info:      setup  0.00  5.01 Source transmitter.word_TRELLIS_FF_Q.DI
Info: 1.29 ns logic, 3.72 ns routing
```

This is the trial described in "Transmit word chosen a cycle ahead", written
again. The words wait a cycle in `late_word`, and the CRC slot takes `~crc`,
which holds the same sum by then, through one LUT (commit 6f4a1c3). Every
transmit word leaves one tx_sclk cycle later. The wire format does not change.

#### Verdict head and record start

On seeds 1 to 3 the worst tx_sclk path ran from the verdict crossing's empty
compare through `verdict_take` into the enables of `head_valid` and the 139
head flip-flops:

```
Info:   clk-to-q  0.40  0.40 Source transmitter.verdict_crossing.write_gray_at_read_TRELLIS_FF_Q_1.Q
Info:    routing  1.25  3.37 Net transmitter.verdict_crossing.read_enable_LUT4_Z_D[3] (33,11) -> (44,6)
Info:    routing  1.01  4.56 Net transmitter.verdict_take (44,6) -> (34,7)
Info:      setup  0.00  5.03 Source transmitter.head_valid_TRELLIS_FF_Q.CE
```

The take no longer waits for `start_verdict`, so the head is refilled in the
cycle after its record starts, which a six-word record leaves unseen. The head
then loads the crossing's output whenever it holds no verdict, and only
`head_valid` depends on the empty flag (commit badb394). On seed 4 the worst
path ran from `credit_changed` through the record start and the priority chain
into `chosen_data`. The record start now reads two flags kept with the record
state, `record_idle` and `credit_forced` (the first credit or the credit
interval), and the record word is chosen from those flags apart from the chain
of idle and marker words (commit eed12a8). The record word shift register is
loaded in every cycle between records instead of on `start_verdict`, a single
`start_record` replaces the pair of starts in the word choice (commit 9224689),
and the start is tested after the record states (commit f733498). Synthesis
does not know that `record_idle` follows `record`, and with the start tested
first it kept the start in the terms of `next_code` and the CRC slot.
Simulation assertions check `record_idle` against `record` and `start_record`
against the two starts.

| Commit | Seed 1 rx / tx / core | Seed 2 rx / tx / core | Seed 3 rx / tx / core | Seed 4 rx / tx / core |
|---|---|---|---|---|
| 95b4238, before | 198.69 / 198.89 / 203.17 | 191.72 / 216.12 / 197.67 | 204.04 / 198.06 / 204.04 | 209.95 / 207.99 / 223.96 |
| b7dc1e5, queue flag | 210.44 / 204.96 / 226.60 | 202.31 / 199.56 / 217.68 | 212.90 / 223.16 / 217.11 | 216.17 / 219.73 / 234.91 |
| 28fd970, framing | 218.05 / 212.09 / 222.77 | 232.77 / 199.20 / 203.38 | 211.60 / 194.97 / 225.38 | 225.02 / 209.56 / 226.96 |
| eed12a8, record flags | 228.21 / 212.86 / 245.82 | 231.05 / 201.53 / 238.49 | 234.69 / 207.21 / 238.15 | 236.07 / 202.18 / 248.51 |
| 6f4a1c3, CRC slot | 212.40 / 240.21 / 218.77 | 213.63 / 235.85 / 219.30 | 210.88 / 224.52 / 209.12 | 222.92 / 210.04 / **181.75** |
| badb394, head | 212.90 / 205.51 / 222.12 | 221.29 / 204.33 / 233.10 | 227.79 / 212.59 / 234.25 | 219.35 / 219.06 / 222.92 |
| 9224689, start_record | 223.31 / 214.59 / 228.83 | 202.68 / 205.13 / 243.19 | 219.68 / 231.70 / 237.53 | 212.45 / 214.22 / 253.04 |
| f733498, start tested last | 230.20 / 212.72 / 226.45 | 224.97 / 242.42 / 219.30 | 218.67 / 235.57 / 219.59 | 222.77 / 232.56 / 230.04 |
| e4fea38, code decode for Icarus | 226.50 / 229.20 / 240.38 | 214.32 / 228.52 / 214.92 | 214.59 / 237.30 / 246.97 | 206.57 / 214.36 / 231.86 |

Figures are in MHz. Commit e4fea38 writes the unknown code decode with plain
compares, the same logic, because Icarus rejects `inside`, and the placement
moved with it. The tx_sclk misses of b7dc1e5 and 28fd970 were on the
CRC slot and the record start, and the core_clk miss of 6f4a1c3 is the
crossing path described below.

#### Checks

On commit e4fea38, `make lint` was clean, `TB_JOBS=4 tb/run.sh ci` passed
108 of 108 (the 59 scenarios with no assertion error, among them `bad_crc`,
`link_restart`, `reset_rx`, `reset_tx`, `resets`, `restart_drain` and
`credit_crc_error`), `tb/run.sh selftest` passed 47 of 47, `make
icarus-build` passed, and after `make synth`, `TB_JOBS=4 tb/run.sh netlist`
passed both scenarios on the synthesized netlist (netlist_smoke 36 checks,
netlist_windows 52). The same CI set had passed on f733498. The first
four-state build of f733498 failed on `inside`, which e4fea38 replaces.

With `write_pending` left out of the next value of `available` (queue of
b7dc1e5), `traffic_64` reported the flag assertion 160 times, once for each
descriptor, while every check of the run still passed. With `record_idle` left
low after a credit record (link_tx of 6f4a1c3), the `record_idle` assertion
fired from 19.5 µs on and the run failed. Both files were restored. `make
formal` does not cover the link, and the shared crossing FIFO did not change.

#### Attempts not kept

A copy of fetch for each block RAM of the queue, kept with `(* keep *)` on its
wire, was in the first run. Yosys merged the four copies, and one LUT drove all
four CEB pins in the netlist, as before. It was dropped.

The first three trial runs, ahead of the commits above, also wrote the verdict crossing's write enable as
`release_valid` alone, because the crossing ignores a write while it is full.
They gave core_clk 225.99 to 257.60 MHz. The logic is the same, so the change
was dropped as placement alone, and 6f4a1c3 without it gave the 181.75 MHz
above.

`start_record` and the record word chosen from the flags, without the shift
register change, gave tx_sclk 234.41, 222.07, 199.72 and 225.48 MHz. Seed 3
missed from `record_idle` through `start_credit` into `chosen_code`. It was not
committed, and 9224689 and f733498 followed.

#### Open

The worst core_clk path on every seed of e4fea38, and of every run above, is
inside the shared crossing FIFO of the verdicts. It runs from the full compare
of the synchronized read pointer through the write accept, which drives the
write enables of 35 LUT RAMs and the write pointer's enables (seed 2):

```
Info:   clk-to-q  0.40  0.40 Source transmitter.verdict_crossing.write_gray_TRELLIS_FF_Q_3.Q
Info:    routing  1.18  3.26 Net release_ready (38,14) -> (45,7)
Info:    routing  1.21  4.65 Net release_valid_LUT4_C_Z (45,7) -> (39,13)
Info:      setup  0.00  4.65 Source transmitter.verdict_crossing.write_gray_TRELLIS_FF_Q_4.CE
Info: 1.06 ns logic, 3.59 ns routing
```

It moved from 181.75 to 257.60 MHz over these runs with no change to its logic.
The descriptor crossing's write accept is the same path on rx_sclk. It is the
worst rx_sclk path of e4fea38 on seeds 1, 3 and 4 (4.41 to 4.84 ns), and on
seed 4 the accept LUT was placed nine columns from the write pointer. On seed 2
the worst is the receive CRC compare into the descriptor's error flag
(4.67 ns). A full flag held in a register, equal to the compare, would
need the first synchronizer stage of the other side's pointer, so the shared
FIFO was not changed. In the whole design core_clk runs at 90 MHz and rx_sclk
at 150 MHz. The place and route of the whole design was not run on these
commits.
