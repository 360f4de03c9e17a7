# SDRAM rates

`make sdram-rates` runs the context store alone with the cache's port B, the
SDRAM model and clock_gen's PLLs, and times it at its core ports and on the
SDRAM pins. It replaced the rate table of the SDRAM interface timing document,
which still gave the 56 cycles a miss and 22 cycles a context of the two-cycle
tRCD and tRP.

Run on f284405 (the mover of release 1.5), and with the same figures on
62e88a0 (the mover of release 1.4):

```
clear of 2048 contexts: 49376 sdram cycles from first to last ACTIVE, 31 refreshes, 24.12 cycles a context, 63.2 ms for 262,144
one FILL, request to response at the core: 366.7 ns, 36.7 sdram cycles
one EVICT, request to response at the core: 366.7 ns, 36.7 sdram cycles
  ACTIVE to ACTIVE on one bank, no refresh between: 25 cycles, 62 times
  ACTIVE to ACTIVE on one bank, no refresh between: 33 cycles, 63 times
misses with write-back back to back on one bank: 57.8 sdram cycles a miss (median of 62), 57.8 to 66.7, 2 refreshes
  ACTIVE to ACTIVE on four banks, no refresh between: 25 cycles, 64 times
  ACTIVE to ACTIVE on four banks, no refresh between: 33 cycles, 61 times
misses with write-back back to back on four banks: 57.8 sdram cycles a miss (median of 62), 57.8 to 66.7, 2 refreshes
refresh to the next ACTIVE: 8 sdram cycles at least
context_store_rates : passed
pass context_store_rates +expect_clear=2047 fails as it must
```

| Case | Table before | Measured |
|---|---|---|
| miss with write-back, back to back | 56 cycles, 1.79 M/s, 228 MB/s | 58 cycles (25 + 33 on the pins), 1.72 M/s, 220 MB/s |
| one EVICT, idle store | 44 | 37 |
| one FILL, idle store | 45 | 37 |
| refresh overhead | 7 of 1,560 | 8 of 1,560 |
| clear of 262,144 contexts | 22 a context, about 58 ms | 24 a context, about 63 ms |

The miss figure is taken from the pins. At the core it is quantized to the
11.1 ns core cycle, hence 57.8. The single-request latencies are from the
cycle in which the context store takes the request to its response, so the
figures are lower than the earlier table's, whose starting point is not
recorded. A first version of the bench looked at `request_ready` on the
rising edge that takes the request, which let the simulator's order of two
processes decide whether one request went in once or twice. It now looks on
the falling edge.
