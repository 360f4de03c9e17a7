# Dispatcher unit testbench

The dispatcher is simulated alone under Verilator 5.046 (`tb/dispatcher/dispatcher_tb.sv`, built with
`--binary --timing`). Models of the units that surround it in `kk_core` drive and answer every port
the way the core does, the dispatch rule monitor (`tb/checks/dispatch_rules_monitor.sv`) watches
every job, load, store done, mover transfer and released verdict, and a reference of the tag pipeline
(`tb/dispatcher/tag_reference.sv`) checks every write stage result. `make dispatcher` runs the short
set below and is part of `make test`. `make dispatcher-full` runs the long set and is part of
`make full`. Both fail on a failed run, a run that times out, or a run whose count, dispatch rules,
events or tag reference line is missing.

## Models

Contexts are dealt in turn to the crowded sets of the run (37, 402, 118, 255, 0, 511, 300 and 61, the
first two in every run), so with two sets 5 contexts fill 3 and 2 ways and 12 or more force evictions.
Each model is a plain cycle model written from the specification and the port connections of
`kk_core`. Traffic settings are drawn again every 500 to 6,000 cycles.

| Model | Behaviour |
|---|---|
| descriptor source | one of the last three contexts with a probability of 0, 30, 60 or 90 %, else any; frame errors at 0 to 12 %, flow starts at 3 %, lengths 1 to 128 bytes (80 %), up to 1,024 (18 %) and up to 2,048; one descriptor offered through each reset and each link restart flush |
| follow phases | in half of the settings, the next packet of a flow whose last job's store done is due in 2 or 3 cycles is offered then, at 50 to 100 % of such chances, and in half of these the other offers are 20 to 80 cycles apart |
| engines | two halves; `job_ready` low only while both halves hold a job; `half_busy` from the accept to the end of the scan; a load through port A, oldest half first, unless `skip_load` or `flow_start` is set; a scan of a random length once copied and loaded; the store of both beats ahead of any load; the verdict after the store, with random back-pressure |
| cache port A | one engine at a time in turn, a grant delay of up to 13 cycles, two beats; store done 3 to 23 cycles after the second beat, in order for each engine and at least 2 cycles apart; in half of the settings one of engines 0 to 2 has its store dones 300 to 1,000 cycles later |
| payload copier | one job at a time, a dword a cycle and a block every 3 cycles for `free_only`, ready in the last cycle of a job, copy done 3 cycles after the last dword |
| context store and mover | one request taken every other cycle, requests handled in order in 8 to 330 cycles, at most one response every third cycle; after an SDRAM reset nothing is taken until `RESTARTED`, and after a core reset or a link restart flush nothing until the context store's notice, which does not pulse `mover_restarted` |
| reorder buffer | verdicts released in sequence order towards the transmit link with random back-pressure |
| rule commit | `dispatch_enable` low for 8 cycles, then until every engine is idle, then 709 cycles of broadcast, the generation advanced and 16 more cycles, as `rule_commit` and `kk_core` count them; half of the commits are short, with 2 to 8 cycles of settle, a drain until every engine is idle and no job is offered, 0 to 20 cycles of broadcast and 0 to 4 of hold; a commit every eighth to third of the packets |
| dispatch stops | in two thirds of the settings, `dispatch_enable` low for 1 cycle (half of the stops) or 2 to 8 cycles, about once every 20 to 400 cycles, with no drain and no generation change |
| link restart | dispatch stopped; from the third cycle on, a wait until every engine is idle and no job is offered; then the dispatcher, copier, cache port A, reorder buffer and the context store's core side held in reset for 16 cycles while the engines are not; the context store's notice 10 to 40 cycles later; dispatch resumes 3 to 20 cycles after `ready` with the generation advanced, and the sequence numbers start again at 0 |
| core reset | every unit model and the dispatcher reset for 2 to 20 cycles, then 2 cycles of drain and the 16-cycle flush of the restart sequencer, then the clear; dispatch resumes 3 to 20 cycles after `ready` with the generation advanced, and the sequence numbers start again at 0 |

Short stops and short commits are not made by the core, whose commit keeps dispatch stopped for at
least 733 cycles. The dispatcher's interface allows them, and the pipeline model checks them. The
core's cache port delivers store dones in store order. The testbench lets a slow engine's store dones
fall behind those of other engines, which the dispatcher's tracked lists, kept for each engine, allow.

The SDRAM reset waits for two requests without a response (or one after 3,000 cycles) from a point
25 to 40 % into the run, and the core reset for a fill in progress from 55 to 75 % (or from the
row's first restart point, if later). Link restarts come at points drawn between the row's first
restart point and 95 %. With 2 or 5 contexts every line stays resident after the first fills, so the
SDRAM reset then comes during the fills that follow the core reset.

## Checks

Every scan writes a new token of its context (context, version and generation) in place of the
flow's last one. A load must read the flow's last token from the job's line, and a skipped load must
resume that token from its own engine in the current generation. An eviction must read the flow's
last token from its line, and a fill must bring back the token of the flow's last eviction, which
must also be its last. After a core reset or a link restart the last token of every flow is the one
in the SDRAM model, because dirty lines are lost. The engines keep their own last token through a
link restart, so a skipped load after it fails the token check.

The tag reference takes every operation that enters the tag pipeline and applies it in order to a
plain copy of the sets, by the lookup outcome table, the victim rule and the mover messages of the
specification. Every write stage result must match it in kind, slot, engine, entry state, line and
mover request. The replay room is taken from the dispatcher in the decide cycle, and the line of a
retry or a fill done is not compared, because the dispatcher does not use it.

Besides the tokens, the tag reference and the dispatch rules the testbench checks:

* one job or one error verdict per descriptor, with its context, length and `flow_start`, and the
  frame-error verdict's fields as the specification gives them;
* one copy job per descriptor, to the job's engine and half, or with `free_only` for a frame error,
  and never into a half that holds another job;
* the jobs of a flow in arrival order, and no job of a flow while it has one on another engine;
* no job offered to a half that holds a job, and no job offered to two engines;
* no port active while `ready` is low, and the descriptor held through each reset taken in exactly
  the first cycle of `ready`;
* no mover request offered in the cycle of `mover_restarted`, and after it every request without a
  response sent again in its order before any new one;
* at the end, every descriptor answered and released, `window_empty`, no request without a response,
  and the identity of packets with jobs, error verdicts and descriptors ended by a core reset or a
  link restart.

Rule 3 of the monitor fails a skipped job taken after any cycle of low `dispatch_enable` since the
previous job on its engine, so a short stop is checked without a change of generation.

A run that moves no descriptor, job, store done, verdict or mover transfer for 20,000 cycles, or that
has not finished after 150 cycles a packet, fails and prints the oldest unanswered descriptors, the
busy engines, the mover and the sequencing state.

## Hazards counted

Each run prints an events line and a tag reference line. The hazards are read from the dispatcher's
own registers.

| Count | Meaning |
|---|---|
| stops with a bound entry ready | a dispatch stop whose first cycle finds a window entry ready, resolved, not waiting and bound to an engine |
| bindings ended before the take | a take whose entry was bound when its eligibility was registered and unbound in the pick cycle |
| with the least loaded engine full | of these, the least loaded engine registered with the pick had both halves occupied at the take |
| with its tracked list full | of these, that engine had a free half and 4 tracked jobs |
| FILL_PENDING hits | lookups that hit a way in `FILL_PENDING` (the pending tag is counted apart) |
| sequence wraps | descriptors numbered 0 after 65,535 within one epoch |

No run reached a binding that ended between the pick and the take while the least loaded engine had
no free half, and none can with these engines. The least loaded engine registered with the pick is
that of the cycle before the entry's eligibility, and no half is taken in between, because no
dispatch is in flight. For it to have no free half, every engine must have been full in that cycle,
the bound engine included. The bound engine's halves then held jobs that are still tracked when the
binding ends, because a job's store done follows the end of its scan. The entry is eligible only if
every one of them continues the flow, and then the store done does not end the binding. The case
that is reached, and in which the pick's engine is wrong, is the least loaded engine with a free half
and a full tracked list.

## Results

The figures below are from commit 8ac75c7. `make dispatcher` passed 8 of 8 runs of 4,000 packets in
22.8 s of wall time on 15 cores, build included. Wall time in the tables is that of the run alone.

| Seed | Contexts | Sets | Jobs | Skipped loads | Fills | Link restarts | One-cycle stops | Of them with a bound entry | Bindings ended before the take | With the tracked list full | FILL_PENDING hits | Wall time (s) |
|---|---|---|---|---|---|---|---|---|---|---|---|---|
| 1 | 2 | 2 | 3,699 | 2,873 | 6 | 1 | 628 | 620 | 0 | 0 | 72 | 1.9 |
| 2 | 5 | 2 | 3,737 | 2,424 | 15 | 1 | 438 | 438 | 6 | 0 | 59 | 1.5 |
| 3 | 12 | 2 | 3,682 | 1,987 | 391 | 1 | 219 | 213 | 45 | 10 | 148 | 1.0 |
| 4 | 24 | 2 | 3,761 | 1,807 | 844 | 1 | 344 | 325 | 20 | 0 | 177 | 0.9 |
| 5 | 40 | 2 | 3,745 | 1,663 | 1,135 | 1 | 472 | 428 | 19 | 1 | 215 | 1.2 |
| 6 | 12 | 4 | 3,740 | 1,889 | 48 | 2 | 294 | 291 | 12 | 2 | 48 | 0.8 |
| 7 | 40 | 8 | 3,760 | 1,181 | 489 | 1 | 257 | 248 | 27 | 0 | 104 | 0.8 |
| 8 | 24 | 3 | 3,723 | 1,585 | 785 | 2 | 255 | 236 | 23 | 1 | 199 | 1.4 |

`make dispatcher-full` passed 8 of 8 runs in 49.6 s of wall time, build included. The last row
places every restart after half of its packets, so its first epoch holds more than 65,536 packets and
its sequence numbers wrap once.

| Seed | Contexts | Sets | Packets | Jobs | Skipped loads | Fills | Link restarts | One-cycle stops | Bindings ended before the take | With the tracked list full | FILL_PENDING hits | Wall time (s) |
|---|---|---|---|---|---|---|---|---|---|---|---|---|
| 1 | 2 | 2 | 20,000 | 19,001 | 14,899 | 8 | 2 | 3,883 | 22 | 3 | 77 | 7.4 |
| 1 | 5 | 2 | 20,000 | 19,017 | 12,521 | 20 | 2 | 1,901 | 104 | 4 | 64 | 4.7 |
| 1 | 12 | 2 | 20,000 | 18,955 | 9,794 | 1,986 | 2 | 1,934 | 66 | 11 | 662 | 4.0 |
| 1 | 24 | 2 | 20,000 | 18,896 | 9,032 | 4,119 | 2 | 1,692 | 179 | 34 | 862 | 4.6 |
| 1 | 40 | 2 | 20,000 | 18,999 | 8,766 | 5,637 | 2 | 1,872 | 76 | 0 | 946 | 4.6 |
| 2 | 12 | 4 | 20,000 | 19,091 | 9,423 | 60 | 3 | 1,372 | 71 | 8 | 101 | 4.2 |
| 2 | 40 | 8 | 20,000 | 18,967 | 6,155 | 2,063 | 3 | 1,562 | 91 | 35 | 443 | 4.0 |
| 3 | 24 | 3 | 150,000 | 143,380 | 63,139 | 26,450 | 2 | 12,960 | 736 | 185 | 5,246 | 29.6 |

```
pass seed3.contexts24.packets150000.sets3: 150000 packets, 143380 jobs, 63139 skipped loads, 26450 fills, 26403 evictions, 6524 error verdicts; dispatch rules: 143380 dispatches, 77852 loads, 63139 skipped loads, 26450 fills, 26403 evictions, 149790 verdicts checked, 0 violations; 29.6 s
    events: 2 link restarts, 1 sequence wraps, 1 short commits, 25713 stops (12960 of one cycle), 24883 stops with a bound entry ready (12528 of one cycle), 736 bindings ended before the take (0 with the least loaded engine full, 185 with its tracked list full)
    tag reference: 1640538 operations, 82065 ready hits, 5246 FILL_PENDING hits, 29699 pending tag hits, 34590 EVICTING hits, 26451 allocations, 1300852 retries, 0 mismatches
```

Every run had one SDRAM reset and one core reset, and 4 to 6 commits in the short set. The monitor and
the tag reference found nothing in any run. The counts differ from those of the earlier record of
commit b129d5a, whose set had neither stops nor link restarts.

## Planted faults

Four faults that escaped the earlier testbench are planted by `tb/dispatcher/faults.sh`, each in its
own copy of the tracked tree, and run there on the short set. The script fails unless every fault
fails at least one run. `TB_JOBS=4 tb/dispatcher/faults.sh` on commit 8ac75c7 caught all four in
84 s. The earlier testbench is that of commit 041a0b5.

| Fault | Change | Runs failed before | Runs failed now | Caught by |
|---|---|---|---|---|
| eligibility kept while `dispatch_enable` is low (MC-3) | `dispatch_enable` taken out of the eligibility register | 0 of 8 | 8 of 8 | rule 3, a skipped job after a one-cycle stop |
| `skip_ok` not cleared while `dispatch_enable` is low (MC-4) | the clear disabled | 0 of 8 | 8 of 8 | rule 3 in every run, and the token check (a skipped load of an old generation) in 6 |
| the pick's bindings not held until the take (TB-2) | `skip_binding` loaded in every cycle | 0 of 8 | 4 of 8 | the dispatcher's assertion on the order of store dones in all 4, and rules 1 to 3 and the token check in 3 |
| a hit on a `FILL_PENDING` way taken as ready | the way's `FILL_PENDING` flag held low in the decide stage | 0 of 8 | 8 of 8 | the tag reference in every run, and rule 5 and the token check in 2 |

```
dispatch rules: VIOLATION rule 3, skip_load after a dispatch stop: context 00791, engine 0, sequence number 556, at 316640.500 ns
dispatch rules: VIOLATION rule 3, skip_load after a job of context 01a28 on the engine: context 00791, engine 0, sequence number 39, at 1317596.500 ns
FAIL tag reference: write stage result differs from the cache rules; operation 0 set 402 way 0 tag 3 slot 1, expected state 2 line 1608 push 0, got state 3 line 1608 push 0
```

MC-3 is caught only by stops of one cycle, because in a longer stop `skip_ok` has been cleared
before the last eligibility of the stop is registered. With TB-2 the job goes unbound to the least
loaded engine, whose tracked list is full, and is pushed onto it as a fifth entry. The runs that
failed are those in which this case was reached. With the `FILL_PENDING` fault the earlier record
reasoned that the entry waits behind the one that started the fill. That holds only if the fill was
started by an older entry of the flow. Retries are taken in turn, so a younger entry of the flow can
make the miss. In run 4 of the short set entry 23 (sequence number 446), waiting behind entry 17
(sequence number 440) of the same context, missed on its retry and took line 149. Entry 17 then hit
the `FILL_PENDING` way on its own retry, was taken as ready and dispatched before the fill done, which
rule 5 reports (a job naming a line that holds a fill).

Row 9 of the planted-fault table, drawn with `python3 flow/mutants.py draw tests/mutants.tsv --kind
dispatcher --seed 9` before any run of it, widens `dispatch_engine` in `rtl/core/dispatcher.sv` from
3 to 4 bits. Its line is not one of the tag or pin RAM lines of the tag pipeline. It was run with
`run_row` of `flow/mutants.py` on commit 5bebb78 and survived: `tb/dispatcher/run.sh mutant` passed
8 of 8 runs. The added bit is written only with the zero extension of a 3-bit engine number at the
take, and every read of the field is qualified by `dispatch_setup`, `dispatch_ready` or
`successor_valid`, or truncated to 3 bits. `tb/dispatcher/width_equiv.sh` shows it at the sizes of
the dispatcher's formal equivalence run (8 sets, a window of 4).

| Task | Engine | Property | Result | Time (s) |
|---|---|---|---|---|
| invariant | smtbmc yices, k-induction, depth 4 | the added bit is zero while `dispatch_valid` is set, and `dispatch_setup`, `dispatch_ready` and `successor_valid` imply `dispatch_valid` | proven | 1.1 |
| miter | abc bmc3, depth 30 | every port of the widened and the unchanged dispatcher equal in every cycle from reset | no difference | 1,428 |

With the take writing a one into the added bit, the invariant task fails. The row is marked
equivalent in the table, and row 10 was drawn in its place with seed 10, before any run of it. The
invariant was proven again, in 1.6 s, on the dispatcher with the tag store of release 1.4 (commit
317e868), and the miter was run again on that commit: no difference to depth 30, in 2,779 s.

Row 10 widens `store_count`, the count of the store done queue, from 3 to 4 bits. It survived
`tb/dispatcher/run.sh mutant` (`flow/mutants.py run` on a table of rows 4, 6, 7 and 10, commit
d4c7698). The count is read only in two compares with constants below 8 (`store_count != '0` and
the overflow assertion's `store_count == 3'(STORE_QUEUE)`), and it cannot go below zero, because a
pop needs a count above zero. Where the queue never overflows, which the dispatcher asserts in every
simulation, the count stays within 0 to 4, its fourth bit is never set, and its lower bits follow
the unchanged count. `tb/dispatcher/store_count_equiv.sh` proves that bound by k-induction on the
widened copy, at the sizes above, under the assumption that no store done arrives at a full queue,
in 1.3 s. With a store done counted twice in the copy the task fails (induction, status UNKNOWN,
return code 4). The row is marked equivalent, and row 11 was drawn with seed 11: `&&` turned into
`||` in `if (error_verdict_valid && error_verdict_ready) error_verdict_done <= 1'b1;`. It was caught
by `tb/dispatcher/run.sh mutant` on the first run.

The faults below were planted by hand earlier, with the testbench and monitor of commit 041a0b5,
and are not rows of the table. They were not run again.

| Fault | Runs that failed |
|---|---|
| rows 1 and 2 of the table, for `tb/run.sh mutant` | 7 of 8 and 6 of 8 |
| a store done leaves the way `CLEAN` | 6 of 8 (none with 2 or 5 contexts, which never evict) |
| a store done does not lower the pin count | 8 of 8 |
| `descriptor_ready` without `ready` | 8 of 8 |
| `RESTARTED` does not move the send pointer back (MC-12) | 8 of 8 |
| a request offered in the cycle of `restarted` (MC-1) | 3 of 8 |

Row 8, drawn with seed 8, turns `dirty[w] = value_ways[w].state == WAY_DIRTY` into `!=` and was
caught by all 8 runs of the short set of commit b129d5a.

## Not checked

* The least loaded engine with no free half at a take whose binding has ended is not reached, for
  the reason given under Hazards counted. TB-2 is caught only through a full tracked list, in 4 of
  the 8 runs of the short set.
* The testbench's link restart drain looks at the engines from the third cycle of the stop, because
  a job taken in the last enabled cycle is offered two cycles later. The restart sequencer of
  `kk_core` leaves `DRAIN` on idle engines from the first cycle of the stop. Whether a job taken then
  can reach an engine after the flush has begun was not checked.
* Stops shorter than a commit, short commits and store dones out of store order across engines come
  from the dispatcher's interface, not from the core.
* In the first cycle that the dispatcher's reset is high, `descriptor_ready` is still high, because
  `ready` is a register that the reset clears. The testbench takes no transfer in a reset cycle, as
  the core's descriptor FIFO is reset in the same cycle. Whether the FIFO is empty or reset in the
  first cycle of the restart flush was not checked.
* At most 8 of the 512 sets are used. Sequence numbers wrap only in the last row of
  `make dispatcher-full`, once, and in none of the runs of `make dispatcher`.
* The tag reference takes the replay room from the dispatcher, so a wrong room flag is not caught
  by it.
* The engine model starts a scan only after the previous one has ended, where the RTL engine starts
  the next scan while the previous one is still in its pipeline.
* `mover_response_ready` is checked low while `ready` is low, but the mover model offers no response
  then, because the context store holds its responses until its notice after a reset.
* ECC, poisoned contexts and verdict fields other than sequence number, status, context and length
  are outside the dispatcher and not modelled.
* One seed a row, one SDRAM reset and one core reset a run, and 1 to 3 link restarts.
* Row 9's proof and miter are at reduced sizes, and the miter is bounded at 30 cycles.
