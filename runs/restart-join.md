# Restart events joined to a restart under way

The interface document (Training and restart) says that an event which would
restart the link while the card is already restarting, before it trains
again, joins that restart, so LINK_RESTARTS and GENERATION advance once.
Release 1.5 counted a core reset in that time as a second restart.

## Cause

kk_top counted every rising edge of `link_restart`. A core reset resets the
link control, whose RESTARTING state raises `link_restart` once more for the
same restart, and that edge was counted again. The restart sequencer is reset
by the same core reset and runs its drain, flush and advance again, so a core
reset that landed after the first advance moved GENERATION twice as well. By
the same reading, a link fault in TRAINING before the receiver had trained
would have started a counted restart of its own, although the sweep below
found no such time on this testbench, where the receiver trains about 5 µs
before the card has sent its 1,024 TRAIN words.

## Mend

Two flags without reset close when the link control raises `trained`, the
point at which the card starts to send SYNC (95b4238). The one in kk_top lets
LINK_RESTARTS count an edge only while no restart is open, and the one in
kk_core lets the sequencer's ADVANCE step the generation only once. host_link
brings `trained` out as `link_trained`. No frame is dispatched before the
receiver has trained, so no context of the advanced generation exists when a
joining core reset drops the dirty lines. The restart of configuration
advances the generation and stays open until the receiver first trains.

## Test

`tb/join_checks.svh` runs a host TRAIN restart alone and a core reset alone
(each +1 and +1), then sweeps a second event over the card's restart, timed
from the end of the host's 16th TRAIN word by testbench events: the last SCK
edge of the RESET word, or the last forwarded clock edge before a stop. Each
round reads GENERATION and LINK_RESTARTS before the host's TRAIN words and
after the link is up again. A round whose event reaches the card after it has
sent SYNC fails, and so does a sweep that leaves a gap wider than its step.
The four lines are `join_core` (core reset, 20 ns to the end in steps of
100 ns), `join_core_start` (20 to 600 ns in steps of 20 ns), `join_core_end`
(the last 260 ns in steps of 2 ns) and `join_controls` (rx reset, tx reset and
a 2 µs clock stop, 200 ns to the end in steps of 600 ns).

The card's restart as the testbench logs it, in µs after the host's 16th
TRAIN word:

| Card event | µs |
|---|---|
| `link_restart` rises, drain | 0.129 |
| flush | 0.252 |
| rebuild | 0.418 |
| receiver trained | 1.812 |
| 1,024 TRAIN words sent | 6.932 |
| generation advance | 8.985 |
| restart done | 9.007 |
| SYNC decided (`trained`) | 9.029 |
| first SYNC at the host | 9.086 |

## Runs

`tb/run.sh join_core join_core_start join_core_end join_controls`, with the
testbench of c2bf3bf on the RTL of release 1.5 and then on 95b4238:

| Event | Offsets, µs | Card at the reset | Release 1.5 | 95b4238 |
|---|---|---|---|---|
| core reset | 0.020 to 0.043 | restarting, core not yet told | +1, +1 | +1, +1 |
| core reset | 0.060 to 0.180 | drain | +1, **+2** | +1, +1 |
| core reset | 0.203 to 0.363 | flush | +1, **+2** | +1, +1 |
| core reset | 0.380 to 8.917 | rebuild | +1, **+2** | +1, +1 |
| core reset | 8.913 to 8.927 | advance or restart done | **+2**, **+2** | +1, +1 |
| rx reset, tx reset, clock stop | 0.200 to 8.728 | rebuild | +1, +1 | +1, +1 |

Pairs are GENERATION, LINK_RESTARTS. On release 1.5, 169 of 172 core reset
rounds failed, eight of them with GENERATION +2 as well:

```
join_core: FAIL: GENERATION +1 and LINK_RESTARTS +2 over a host TRAIN restart with core reset (RESET bit 2) 0.123 us after the host's 16th TRAIN word (drain; rx training, reset 62 ns after), card's first SYNC or READY 9.792 us after the host's 16th TRAIN word, +1 and +1 expected
FAIL join_core (51 s, exit 1, 8 passed, 90 failed, 1 assertion errors)
FAIL join_core_start (27 s, exit 1, 9 passed, 28 failed, 1 assertion errors)
FAIL join_core_end (40 s, exit 1, 7 passed, 51 failed, 1 assertion errors)
pass join_controls (37 s, 56 passed, 0 failed)
```

On 95b4238 with the test merged (db3802b):

```
pass join_core (51 s, 98 passed, 0 failed)
pass join_core_start (28 s, 37 passed, 0 failed)
pass join_core_end (40 s, 58 passed, 0 failed)
pass join_controls (37 s, 56 passed, 0 failed)
```

## Not checked

Each sweep stops short of the SYNC decision by the time the event takes to
reach the link control (100 ns for a core reset, 300 ns for an rx or tx
reset, 900 ns for a clock stop), figures measured on this RTL, because the
documents give no bound on how soon a RESET write takes effect. In an earlier
form of the controls line, a tx reset that reached the card about 14 ns
before it decided to send SYNC gave +2 and +2, which the rule allows once the
card has trained, and an rx reset at the same point let the card send SYNC
first. A link fault in TRAINING before the receiver has trained was not
reached, for the reason given under Cause. The phase log probes design
signals by hierarchical reference. The sweep sends no frames.
