# Rate and latency runs at the flow limit

`make rates` (`tb/run.sh rates`) runs six full-length cases in Verilator. Every verdict is compared with the model. The payload rate is the payload sent divided by the time from the start of the first frame to the end of the last one at the pins. The latency of a frame runs from its last word at the pins to its verdict record at the host. All cases but `rate64` and `rate512` request a rule commit in mid-traffic through the phase action `commit_in_traffic`, so their figures include one commit.

| Case | Frames | Sizes (bytes) | Flows | Misses | Commit |
|---|---|---|---|---|---|
| `rate64` | 20,000 | 64 | 1,024 | 1 in 8 on a cold pool | at bring-up only |
| `rate512` | 4,000 | 512 | none | every frame | at bring-up only |
| `rate_nine_flows` | 20,000 | 64 | 9 at 9.7% of the frames each, 8 light | 1 in 8 on contexts used once | after 5,000 frames |
| `rate_flow_limit` | 5,000 | 1 to 2,048 | 6 at the flow limit, 200 light | 1 in 8 on contexts used once | after 2,500 frames |
| `rate64_windows` | 20,000 | 64 | 256 | 1 in 8 on a cold pool | after 5,000 frames |
| `rate512_windows` | 8,192 | 512 | none, the pool of 4,096 contexts is used twice | every frame | after 2,048 frames |

## Windowed rules

The two window cases scan with `tests/cases/windows_rates.rules`. Thirteen of its 16 rules carry windows, with offsets from 16 to 2,900 bytes and depths from 6 to 3,000. Two of them have an offset only and three a depth only. The set takes all 64 positions, 11 of the 16 free states and 21 of the 32 events, which lie between flow bytes 6 and 3,096. The events at 511 and 512 fall on the last byte of a flow's first 512-byte packet and on the first byte of its second. The traffic is that of the window scenarios without packet cuts, so rule examples are placed on and next to every window boundary. Each case commits the same image again after a quarter of its frames, which advances the generation, restarts every flow and puts the 709-word broadcast in full traffic.

`rate64_windows` has 256 warm flows instead of the 1,024 of `rate64`, so that they reach the late windows, and 16 flows scan up to flow byte 3,135 or further. `rate512_windows` goes through its pool of contexts twice. A context comes back after the other 4,095, seven of them in its own cache set, so every frame still misses and the second pass refills the window state from SDRAM. The generator requires every windowed rule whose window opens, or closes if it has a depth only, at least 16 bytes before that point to be reported in some frame and to be kept out of another by its window, compared with the same rules without windows. In `rate64_windows` 7,382 of the 20,000 verdicts report a match, covering all 16 rules. In `rate512_windows` 7,291 of the 8,192 do, covering all rules but 5, 9, 10 and 11, whose windows open at byte 1,024 or later. Adding the two cases left the frames and verdicts of every other scenario unchanged, compared byte for byte at seed 1.

### Results

Seed 1, `TB_JOBS=4`, commit ce9836c with the RTL as of af082e0. The target took 6 min 31 s including the build. The release 1.0 figures are those of the last table in this record.

| Case | Payload rate (Gb/s) | Release 1.0 (Gb/s) | Link capacity at this mix (Gb/s) | Worst latency (µs) | Release 1.0 (µs) | Commit hold in traffic (µs) | Fills | Wall time (s) |
|---|---|---|---|---|---|---|---|---|
| `rate64` | 4.114 | 4.114 | 4.267 | 23.24 | 22.67 | | 1 in 5.7 | 62 |
| `rate512` | 4.726 | 4.726 | 4.726 | 7.85 | 7.85 | | 1 in 1.0 | 78 |
| `rate_nine_flows` | 4.258 | 4.260 | 4.267 | 11.53 | 10.80 | 9.32 | 1 in 7.9 | 81 |
| `rate_flow_limit` | 4.746 | 4.747 | 4.755 | 58.77 | 58.05 | 38.87 | 1 in 6.0 | 185 |
| `rate64_windows` | 4.229 | | 4.267 | 15.91 | | 9.30 | 1 in 7.2 | 86 |
| `rate512_windows` | 4.726 | | 4.726 | 23.13 | | 13.89 | 1 in 1.0 | 169 |

Every case meets 4 Gb/s and 100 µs. The worst latencies of `rate64`, `rate_nine_flows` and `rate_flow_limit` are 0.57 to 0.73 µs longer than in release 1.0, and the cause was not studied.

```
rate64_windows: commit held dispatch for 9.30 us at 2968.5 us, after 5012 frames and during 61 more
rate64_windows: frames on a window event carried 87, refilled 0, cached 2334; between events carried 459, refilled 0, cached 16187
rate64_windows: 20000 frames, 1280000 payload bytes in 2421.4 us, 2781 fills (one in 7.2 frames)
rate64_windows: worst verdict latency 15.91 us (frame 109) against 100 us
rate512_windows: commit held dispatch for 13.89 us at 4124.4 us, after 2049 frames and during 16 more
rate512_windows: frames on a window event carried 0, refilled 1952, cached 0; between events carried 0, refilled 1952, cached 0
rate512_windows: 8192 frames, 4194304 payload bytes in 7099.7 us, 8192 fills (one in 1.0 frames)
rate512_windows: worst verdict latency 23.13 us (frame 2058) against 100 us
```

### Commit hold

With the engines idle, at bring-up, a commit holds dispatch for 8.20 µs in every case, which is 738 core cycles. The latency budget of the specification counts 725 cycles, 709 words and 16 cycles of hand-over. The other 13 cycles belong to the commit unit, which waits 8 cycles and then for `engines_idle` before the broadcast and empties its read pipeline after it. With them the budget totals 94.8 µs instead of 94.7 µs, still under 100 µs. In traffic the hold also covers the jobs that the engines finish first, so it was 9.30 µs at 64 bytes and 13.89 µs at 512 bytes. In `rate_nine_flows` it is 0.75 µs longer than in the run on ed2c6ab below, close to the 0.72 µs of the 65 words that the broadcast gained.

### What limits the rate

The two 512-byte cases run at the capacity of the link. `rate64_windows` runs at 99.1% of it and `rate64` at 96.4%. Every fill in these two is either a cold frame or the first frame of a warm flow (2,495 and 1,024 make the 3,519 of `rate64`, 2,525 and 256 the 2,781 of `rate64_windows`), and the first frames come at the start of the traffic, where 115 and 104 of the first 120 frames miss. Against `rate_nine_flows` and its 2,517 fills, `rate64` takes 84.2 µs longer with 1,002 more fills and `rate64_windows` 16.7 µs longer with 264 more, 63 to 84 ns a fill. The worst latencies of the two also fall in that start, at frames 101 and 109. This suggests that the burst of misses at the start holds the link back in the 64-byte cases, but where the link idles was not measured. In `rate512_windows` the worst latency is that of frame 2,058, which arrived during the commit hold.

### Window paths

The testbench sorts the frames that continue their flow by where their first byte lies, on an event or between the first and the last event, and by how their context was found: carried over from the flow's previous job on the engine, refilled from SDRAM after an eviction, or in the cache. `make rates` fails unless these counts are non-zero:

- `rate64_windows`: `event_carried`, `event_cached`, `inside_carried`, `inside_cached`
- `rate512_windows`: `event_refilled`, `inside_refilled`

Every second-pass frame of `rate512_windows` that continues its flow, 1,952 of them, starts on the event at 512 after a refill. The path check and the new generator checks were each seen to fail on a bad input:

```
kk_tb: 9466000.000 ns: FAIL: no frame took the window path event_carried
error: rate512_windows: traffic does not contain cross_packet, window_first, window_evicted
```

The first is `rate512_windows` run by hand with `+expect_window_paths=event_refilled,event_carried`, the second the same case cut to 1,000 frames, one pass of the pool. The rule check fails on hand-made traffic in `tests/python/test_vectors.py`, once for a rule that is never reported and once for a window that keeps nothing out.

### Not covered

- Seed 1 only.
- The commit brings the same image back, so the rules do not change at the commit and the engines rewrite their event tables with the same entries. The check of the frames near the commit therefore covers only their status. A table that changes in traffic is covered by the short scenarios `windows_commit` and `windows_release10` only.
- No flow of `rate512_windows` passes byte 1,023, so the windows of rules 5, 9, 10 and 11 never open there. In `rate64_windows` no frame that continues its flow finds its context by a refill, so window state goes through SDRAM at full rate only in `rate512_windows`.
- No per-frame latency spread was taken for the window cases.

## Four cases on commit ed2c6ab

Seed 1, `TB_JOBS=4`, on the RTL as of commit ed2c6ab, the last change under `rtl/` at the time, all four cases in parallel, 4 min 23 s for the whole target including the build. Wall times varied by up to a half between runs on the shared machine. The figures of `rate64` and `rate512` are the same as before the two cases were added.

| Case | Payload rate (Gb/s) | Link capacity at this mix (Gb/s) | Worst latency (µs) | Commit hold (µs) | Fills | Wall time (s) |
|---|---|---|---|---|---|---|
| `rate64` | 4.115 | 4.267 | 22.87 | | 1 in 5.7 | 49 |
| `rate512` | 4.726 | 4.726 | 7.91 | | 1 in 1.0 | 61 |
| `rate_nine_flows` | 4.259 | 4.267 | 11.49 | 8.57 | 1 in 7.9 | 59 |
| `rate_flow_limit` | 4.748 | 4.755 | 55.74 | 35.83 | 1 in 6.0 | 128 |

```
rate_nine_flows: commit held dispatch for 8.57 us at 2836.9 us, after 5012 frames and during 57 more
rate_nine_flows: 20000 frames, 1280000 payload bytes in 2404.2 us, 2517 fills (one in 7.9 frames)
rate_nine_flows: payload rate 4.259 Gb/s against 4 Gb/s
rate_nine_flows: worst verdict latency 11.49 us (frame 5021) against 100 us
rate_nine_flows: 4301 bound entries kept back by an engine holding another flow, for 83804 core cycles
rate_flow_limit: commit held dispatch for 35.83 us at 6534.8 us, after 2502 frames and during 15 more
rate_flow_limit: 5000 frames, 5082080 payload bytes in 8563.0 us, 831 fills (one in 6.0 frames)
rate_flow_limit: payload rate 4.748 Gb/s against 4 Gb/s
rate_flow_limit: worst verdict latency 55.74 us (frame 2515) against 100 us
rate_flow_limit: 265 bound entries kept back by an engine holding another flow, for 149239 core cycles
```

Both new cases were also run once by hand with vectors of seed 2.

| Case, seed 2 | Payload rate (Gb/s) | Worst latency (µs) | Commit hold (µs) | Entries kept back |
|---|---|---|---|---|
| `rate_nine_flows` | 4.261 | 10.65 | 8.44 | 4,271 |
| `rate_flow_limit` | 4.754 | 50.85 | 26.60 | 246 |

## What limits the rate

In both new cases the link limits the rate. A frame of `L` payload bytes takes `L + 8` bytes on the link rounded up to a word, so 64-byte frames carry 4.267 Gb/s of payload and the size mix of `rate_flow_limit` 4.755 Gb/s. The link was idle for 4.2 µs of the 2,404.2 µs of `rate_nine_flows` and for 13.7 µs of the 8,563.0 µs of `rate_flow_limit`. Part of that idle time falls in the commit hold, in which the host runs out of credits. It sent 57 frames in the 8.57 µs hold of `rate_nine_flows`, where the link had room for 71, and 15 frames in the 35.8 µs hold of `rate_flow_limit`, where it had room for about 21. Where the rest of the idle time falls was not measured.

`rate64` leaves 3.6% of the link unused. Its misses are more frequent (1 in 5.7 frames), and the cause was not studied here.

## Nine flows after a commit

This is the case of nine flows at 9.7% of line rate from the design review (R2-2). Each flow sends 0.81 M frames/s when the link is full, against the 1.32 M frames/s that one engine scans for a single flow, and the nine flows cannot each have an engine of their own. The commit after 5,000 frames ends every binding with the flows in full traffic. The rule that keeps a bound flow waiting while its engine holds another flow's job was in force for 83,804 of the 216,000 core cycles of traffic and kept back 4,301 entries, and the link still ran at 99.8% of its capacity.

The worst latency, 11.49 µs, belongs to the frames that arrived during the commit. Note that at the full 64-byte link rate each flow sends 51.7 MB/s, 3.5% above the flow limit of the specification, so the 100 µs limit does not strictly apply to this case. It was met nonetheless.

## Latency at the flow limit

The six heavy flows send as soon as the bound of 50 MB/s with a 2,048-byte burst allows, counted at the link's own pace. Over the run they sent 49.7 to 49.9 MB/s each at that pace, and because the link ran at 99.8% of it, they were at the bound at the pins as well. The commit held dispatch for 35.8 µs, since every engine first finished its queued jobs of up to 2,048 bytes. The worst latency, 55.74 µs, is that of a 1,989-byte frame that arrived during the hold, against 93.9 µs in the budget of the specification.

A diagnostic build with a per-frame latency print in a local copy of the host model (not committed) gave the spread below for seed 1. Frames from 200 before to 300 after the commit request are counted as near it.

| Case | Median (µs) | 99th percentile (µs) | Worst away from the commit (µs) |
|---|---|---|---|
| `rate_nine_flows` | 1.89 | 2.96 | 3.57 |
| `rate_flow_limit` | 23.95 | 40.76 | 44.72 |

The median of `rate_flow_limit` is close to the 27.6 µs of traffic that the 256-block credit cap covers at 594 MB/s, which suggests that the block cap sets the typical latency in that case.

## Checks of the generator

The flow limit is checked on every written frame of `rate_flow_limit`, separately from the scheduler that keeps to it. With the heavy flows set to 11% of line rate the generator stops:

```
error: frame 6: context 0007a exceeds 50 MB/s with a burst of 2048 bytes by 0.33 bytes
```

`rate_nine_flows` runs with `+expect_kept_back`, which fails the run when no bound entry was kept back by an engine holding another flow. Given to `rate512`, whose frames all fall on contexts used once, it failed as it must:

```
kk_tb: rates: 0 bound entries kept back by an engine holding another flow, for 0 core cycles
kk_tb: 4693100.000 ns: FAIL: no bound entry was kept back by an engine holding another flow
```

The frames within 96 of the commit request start their flows with payloads that both images scan alike, and the generator replays the traffic with the commit moved to either end of that window and requires the same verdicts. With the window widened by 40 frames the check fails, as `tests/python/test_rate_cases.py` shows.

## Not covered

- `make rates` runs seed 1 only. Seed 2 was run once by hand.
- No flow carries its state across the commit within the window, because every frame there starts its flow. In `rate_nine_flows` each heavy flow therefore restarts with `FLOW_START`, and a flow with state from before the commit restarts with `RESTARTED` only on 4 light flows (138 in `rate_flow_limit`).
- The heavy flows keep to the bound but are not timed against the commit. A search for the worst alignment of their bursts with the commit was not made.
- The count of entries kept back reads internal dispatcher signals and is left out of the netlist run.

## Release 1.0

In the run of release 1.0 at commit 9c8455f (Release 1.0 run, the table of
results), after the deskew, the error injection and the arbiter change, the
four cases gave:

| Case | Rate (Gb/s) | Worst latency |
|---|---|---|
| rate64 | 4.114 | 22.67 µs |
| rate512 | 4.726 | 7.85 µs |
| rate_nine_flows | 4.260 | 10.80 µs |
| rate_flow_limit | 4.747 | 58.05 µs |
