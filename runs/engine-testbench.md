# Engine testbench with drawn port A latency and gapped broadcasts

The engine testbench (tb/engine/engine_tb.sv, `make engine`) drives one
engine against the model's verdicts and stored contexts. Its cache model
granted port A after 1 to 25 cycles, with the bound redrawn every few thousand
cycles, every broadcast of a rule image was contiguous, and a stall anywhere
ended at one limit of 20,000 cycles without progress, whose line did not say
what the engine was waiting for. The testbench now draws the latency
of every access, leaves idle cycles inside most broadcasts, and bounds every
wait by the work outstanding.

## Port A latency

In the cache (rtl/mem/cache_data.sv) the arbiter acknowledges a beat at the
earliest one cycle after the request, grants the two beats of an access in
consecutive cycles, and returns load data six cycles after each acknowledge
(capture, encode, RAM read, output register, syndrome, correction). A load
therefore sees its first beat of data 7 cycles after its request at the least.
The arbiter grants two beats at a time in round-robin order, so an engine
waits behind at most the seven others, 14 cycles more, and sees data after 21
cycles at the most. Port B uses the other port of the banks and does not delay
port A. The testbench draws the latency of each access between 7 and 40
cycles, about twice the core's worst case, so the engine is checked beyond
any wait that the core produces. A store is acknowledged after the same draw
less the six cycles of the load pipeline, 1 to 34 cycles. The beat order, the
back-to-back acknowledges and the six-cycle data return stay as the cache
gives them, and the model fails an access whose request, write flag or line
changes before its second beat.

A draw is long (22 to 40 cycles) with the seed's own probability and short
otherwise, and a short draw is the least latency half of the time.

| Seeds | Long draws |
|---|---|
| 1, 5 | 5 % |
| 2, 6 | 95 % |
| 3, 7 | 30 % |
| 4, 8 | 70 % |

## Gapped broadcasts

The commit sends one word a cycle (the specification, Rule image), and so
does the first broadcast of every run. Each later broadcast is gapped with a
probability of three in four. Words then come in runs of 1 to 30 or 100 to 400,
separated by gaps of 1 to 3 idle cycles (six in ten), 4 to 40 (three in ten) or
100 to 1,000 (one in ten), and one gap of 100 to 600 cycles falls among the
table words 513 to 639 while the builders run. The address and data change
at random in every idle cycle. After each broadcast the tables must be
complete within the engine's input register and the RAM write behind it, and
the check then compares the byte classes, `first`, `sticky`, `init`, every
enable and trigger table, the event count and all 32 event entries and masks
with the words sent.

## Wait limits

Each wait has a limit in cycles. The verdict limit of a job starts when it
becomes the oldest in flight and is the sum of the most that each of its
steps can take with the testbench's own stalls: the copy with at most 8
paused cycles in a row, a load of 40 cycles, the scan of its bytes with 16
cycles of pipeline, a store that may wait for the next job's load, and a
verdict held for at most 200 cycles in a row. A wait past its limit ends the
run at once.

| Wait | Limit | FAIL line names |
|---|---|---|
| job accepted with a free buffer half | 2 cycles | the job and the engine state |
| job issued (free half or its flow's store) | the verdict limits of the jobs in flight, plus 64 | the job it waits behind and that job's stage |
| load requested by the oldest job | 16 cycles | the job and the engine state |
| store requested after the scan ended | 43 cycles | the job and the engine state |
| verdict offered after the store | 4 cycles | the job and the engine state |
| verdict of the oldest job | its verdict limit | the job, its stage and the engine state |
| tables complete after a broadcast | 2 cycles | the image and each builder's block |
| tables rebuilt after a core reset | 266 cycles | each builder's block |
| drain, and idle after the last verdict | the limits in flight, then 4 cycles | the engine state |

The stage comes from the testbench's record of the job (load requested, load
data returned, copied, tables ready, scan started and ended, store requested
and acknowledged, verdict offered), and the engine state from the engine's
slot, start register, pipeline, finish and port registers.

Two planted stalls are run by `make engine` as expected failures on seed 1,
and each passes only if its run stops without a time-out and its first FAIL
line names the stage. `+break=load_data` withholds the read data of the third
load, and again of the next load if a reset loses it. `+break=rebuild` leaves
word 639, the last word of the trigger tables, out of the broadcast, so that
build never ends.

```
pass engine +break=load_data fails as it must (FAIL at cycle 2231: no verdict for job 4 (sequence 0x4) after 836 cycles, waiting for its load data, engine waiting for load data (slots 01, started 00, copied 01, start register loading, port A idle))
pass engine +break=rebuild fails as it must (FAIL at cycle 716: table rebuild not done 2 cycles after the broadcast of image 0 ended, enable tables at block 16 of 16 with 16 received, trigger tables at block 7 of 8 with 7 received)
```

## Results

`TB_JOBS=3 tb/run.sh engine` passed 8 of 8 seeds and both planted stalls (10
passed, 0 failed) in three runs, twice with the testbench of commit e606f53
and once with that of commit dea3f69, which differs only in line breaks and the
wording of one failure line. They took 41 to 46 s of wall time, of which 23
to 25 s were the Verilator build and 5 to 7 s the runs, and all three gave the
figures below.

| Seed | Jobs | Loads | Load latency, mean (cycles) | At 7, above 21 | Store acknowledge, mean | Broadcasts gapped | Gaps, longest, idle cycles | Cycles | Longest wait against its limit |
|---|---|---|---|---|---|---|---|---|---|
| 1 | 1,918 | 889 | 7 to 40, 11.4 | 458, 40 | 1 to 34, 5.4 | 6 of 9 | 62, 977, 8,639 | 444,938 | 2,732 of 4,746 |
| 2 | 1,899 | 928 | 7 to 40, 29.3 | 36, 864 | 1 to 34, 23.7 | 6 of 9 | 82, 983, 8,302 | 310,825 | 221 of 347 |
| 3 | 1,839 | 888 | 7 to 40, 16.8 | 316, 266 | 1 to 34, 10.4 | 4 of 9 | 46, 966, 5,106 | 287,011 | 2,733 of 4,603 |
| 4 | 1,881 | 959 | 7 to 40, 25.3 | 135, 682 | 1 to 34, 18.8 | 6 of 9 | 70, 982, 6,105 | 316,654 | 2,811 of 4,689 |
| 5 | 1,969 | 934 | 7 to 40, 11.4 | 494, 51 | 1 to 34, 5.7 | 4 of 9 | 34, 596, 3,149 | 460,706 | 2,753 of 4,689 |
| 6 | 1,873 | 1,004 | 7 to 40, 29.9 | 32, 948 | 1 to 34, 24.1 | 6 of 9 | 42, 612, 2,654 | 323,534 | 2,617 of 4,667 |
| 7 | 1,842 | 950 | 7 to 40, 17.1 | 331, 296 | 1 to 34, 10.4 | 6 of 9 | 44, 870, 5,310 | 308,829 | 2,110 of 3,671 |
| 8 | 1,785 | 897 | 7 to 40, 24.7 | 146, 615 | 1 to 34, 18.8 | 8 of 9 | 103, 949, 12,456 | 335,649 | 2,377 of 3,929 |

The longest wait is that of the oldest job whose verdict came closest to its
limit in proportion. On every seed the tables were complete 270 cycles after
word 512 of a contiguous broadcast and 143 cycles after word 639 at the most,
and a rebuild after a core reset took 265 cycles. The specification gives 266
cycles for a build (Rule image). The first figure counts from the cycle that
word 512 is at the engine's port, one cycle ahead of the builders, so a build
took 269 cycles there, because it reads a block only once the block's last
word has arrived, where a rebuild finds every word in place. Either way the
build ends well inside the 512 cycles of byte classes that follow.

| | Before | After |
|---|---|---|
| Port A load latency | 7 to 31 cycles, at most 24 of wait redrawn every few thousand cycles | 7 to 40 per access, share of long draws per seed |
| Broadcasts | one word a cycle | the first contiguous, 4 to 8 of the other 8 gapped per seed |
| Event table | checked through verdicts and stored contexts | also compared word for word after every broadcast and reset |
| Word 639 left out of the first broadcast | trigger table mismatch at cycle 716, then "no verdict for 20,000 cycles" at cycle 20,715 | "table rebuild not done 2 cycles after the broadcast of image 0 ended" at cycle 716 |
| Third load's data withheld | "no verdict for 20,000 cycles" at cycle 21,373 | "no verdict for job 4 ... waiting for its load data" at cycle 2,231 |
| Planted stalls in `make engine` | none | 2, both required to fail |
| `make engine`, TB_JOBS=3 | 45 s | 41 to 46 s |

The "before" rows of the two planted stalls come from the testbench of commit
2ff4332 with the same two stalls patched into a copy outside the repository,
on the seed 1 vectors.

## Other runs

Outside `make engine`, seeds 9 to 32 passed with the same testbench (the
generator reports that the vectors of seed 11 lack a context error inside a
window, and they were run as written), and seeds 1 to 3 gave correct verdicts
and stores with every draw short and with every draw long (`+long_percent=0`
and `+long_percent=100`). Those six runs fail, as
they must, on the check that a run draws loads at the least latency and above
the core's worst case. The planted-fault rows 6 (window event unit) and 7
(engine) of tests/mutants.tsv were planted in copies of the tree and
`tb/run.sh engine` failed on both: row 6 at the new event table check
("event entry 0 is 00ffff, image word 00000000" at cycle 717 on every seed),
row 7 at the load request limit ("no load request for job 0 (sequence 0x0)
after 16 cycles" at cycle 733).

## Not checked

The cache's worst case of 21 cycles was derived from the arbiter's RTL and
was not simulated with eight engines. The gapped broadcasts check the engine
against word timing that the commit of this release never produces, and a
core reset in the middle of a broadcast is not exercised. The read beats of a
load always return in consecutive cycles, because the cache never separates
them, so an engine that relied on that would not be caught. The limits depend on
the testbench's own stall caps (8 paused copy cycles, 200 held verdict
cycles), which trim the tails of the stall draws of the earlier testbench.

## Block RAMs on 18-bit ports

The engine's byte-class RAMs are now DP16KD instances (`engine_class_ram`)
and its packet buffer a `block_ram_sdp`, so the testbench is built with the
DP16KD model of sim/prims and the shared RAM module, and the table check reads
the byte classes from the model's memory. A class RAM holds bits 15:0 of row
`r` in its 18-bit word `r` and bits 31:16 in word `512 + r`, each word as two
9-bit bytes of the model, and the check compares both halves with the image
words as before. The stimulus, the limits and the planted stalls are
unchanged.

`TB_JOBS=8 tb/run.sh engine` on commit b89d41f passed 8 of 8 seeds and both
planted stalls (10 passed, 0 failed) in 34 s. Jobs, verdicts, loads and the
longest wait of every seed are those of the results table above, because the
engine's cycle behaviour during a scan is unchanged. The build times changed,
because a builder now reads only in cycles in which its RAM is not written.

| Figure, every seed | Before | Now |
|---|---|---|
| Tables complete after word 512, contiguous broadcast | 270 cycles | 329 cycles |
| Tables complete after word 639, at most | 143 cycles | 202 cycles |
| Rebuild after a core reset | 265 cycles | 265 cycles |

A run of the same testbench with a print of each builder's done flag, in a
copy outside the repository, gave 275 cycles from word 512 for the trigger
tables and 141 cycles from a reset for the trigger rebuild. The enable tables
are the later of the two in both cases.

The two simulation checks added with the RAMs were each seen to fire on a
fault planted in a copy of the tree:

| Planted fault | Check | First message |
|---|---|---|
| the broadcast does not wait for the drain | class RAM written with a scan in the pipeline | seeds 2 to 8, for example "engine 0: byte-class RAM written with a scan in the pipeline" at 592,290 ns on seed 2. Seed 1 stopped first on its verdict limit, waiting for the table rebuild |
| `read_hold` of the enable builder tied to 0 | builder read in a cycle its RAM is written | "enable builder read the low class RAM in a cycle it was written" at 149 ns, every seed |
| `read_hold` of the trigger builder tied to 0 | as above | "trigger builder read the high class RAM in a cycle it was written" at 897 ns, every seed |

The design as a whole was also simulated on commit b89d41f. `TB_JOBS=6
tb/run.sh ci` passed 99 of 99 (the self-checks, 52 scenarios and the two
planted dispatcher faults), and no log of it holds a message of the two new
checks. `make netlist-smoke` passed both scenarios on the synthesized netlist
with the DP16KD model, and `make icarus` passed its four-state run (18
verdicts checked after the image commit, 1,142 s). The engine rows 6 and 7
of tests/mutants.tsv, run with row 4 by `flow/mutants.py run` on a table of
those three rows, were caught by `tb/run.sh engine`.

### Packet buffer on PDPW16KD

An engine may take no block RAM beyond the four of release 1.0, so the packet
buffer moved from four 18-bit banks to two instantiated PDPW16KD
(`engine_packet_ram`, commit e15335e), and the testbench is also built with
`sim/prims/PDPW16KD.sv`. `TB_JOBS=8 tb/run.sh engine` on e15335e passed 8 of 8
seeds and both planted stalls, and `TB_JOBS=8 tb/run.sh ci` passed 101 of 101.
The wrapper's unit check (`block_ram_sdp_check`) runs the packet buffer against
a plain array as a fourth lane.

A read of the packet word that the copier writes in the same cycle returns
undefined data from either block RAM form, which the inferred RAM had hidden
with its old-word logic. An assertion in the engine now fails the run if a
valid token reads the word being written. In a copy of the tree in which a
scan could start before its copy ended (the `slot_copied` term taken out of
`slot_ready`), it fired on all 8 seeds, for example "engine 0: packet word 256
read while the copier writes it" at 17,452 ns. With the read address moved
to the other half in a copy, the runs failed on wrong verdict data, but the
assertion, which checks the token's own address, did not fire.
