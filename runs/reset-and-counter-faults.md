# Reset, counter and status faults of release 1.4

Eight faults of release 1.4 were mended for release 1.5, each at its cause,
and each has a test that fails on the release 1.4 RTL and passes on the
mended one. The tests were written from the documents, apart from the code.
Both runs below use the testbench, Python tests and vectors of f284405. The
first took `rtl/` and `flow/crossing_check.py` back to release 1.4 (20e463a)
in a scratch worktree of 6d90128, and the second is the CI set on the tree of
f284405 with the mends.

| Fault | Cause | Mend | Test |
|---|---|---|---|
| LINK_STATUS and LINK_SKEW keep trained values while the forwarded clock is lost | deskew status and `trained` reset synchronously on the stopped `rx_sclk` | cleared asynchronously by `rx_reset` (e5c8d84) | scenario `clock_loss_status` |
| a due refresh waits for a core reset's flush | only IDLE started a refresh, and RESPOND waited for room in the response FIFO | RESPOND removed; IDLE takes a due refresh ahead of a waiting response (7444ec0) | `mover_refresh_core`, and the refresh gap check at the pins in every scenario |
| MOVER_RESTARTS misses an sdram reset whose RESTARTED a flush drops | counted from RESTARTED at the core, whose reset flag was cleared at the first push | counted in the sdram domain at each completed initialisation (118af64) | `mover_restart_link` |
| GENERATION advances by 3 when a core reset lands as a commit ends | the reset cleared done while the reg side's request, which survives, was still high | a served flag without reset keeps done through the reset (7b657be) | `commit_core_reset` |
| SDRAM_REFRESHES counts a refresh that an sdram reset replaced by NOP | event formed from the state, not from the command register | event taken from the command register (70a6e71) | `mover_double_reset` |
| a program at a protected address with a bad length sets command_error alone | protection tested only when the form was good | each rule sets its own bit (ec95fb7) | `flash_protect` |
| the restart flush assertion fires on a correct run | the copier can take a frame-error free-only job in the first FLUSH cycle, before its registered flush | that one job is exempt, with the reason in the specification (7592743) | `restart_drain` |
| the fixed-phase SDRAM transfers have no bound | the crossing check printed the pair with no bound | bounds of 3.77 and 5.53 ns, and a missing direction fails (22246f8) | six cases in tests/python/test_flow_checks.py |

A further cause found by the same reading: FILLS and EVICTIONS counted a
request offered in the first cycle of a reset, which the holding register
drops. They are now counted in the context store when the holding register
takes the request (9328295).

Release 1.4 RTL, `TB_JOBS=7 tb/run.sh` on the seven scenarios: 0 passed, 7
failed.

```
clock_loss_status: FAIL: LINK_STATUS 00000003 and LINK_SKEW f3d2e4c0 read 0.64 us after the last forwarded clock edge, and 40 of 40 reads from 0.64 to 150 us were not 0; both must read 0 while the rx domain is held in reset
restart_drain: %Error: kk_core.sv:369: Assertion failed in kk_tb.dut.core: kk_core: a job reached an engine or the copier after the drain of a restart
commit_core_reset: FAIL: GENERATION went from 7 to 10 over commit step 1 of commit_core_reset.image, RESET's last SCK rise 8.430 us after CONTROL's, 9 expected
flash_protect: FAIL: FLASH_STATUS 00000004 after the program of 300 bytes into the golden image, bits 3:0 6 expected
mover_refresh_core: FAIL: AUTO REFRESH 1631 cycles after the previous one, at most 1587 allowed
mover_refresh_core: FAIL: AUTO REFRESH 71 cycles after it fell due, with a core reset 100 ns before, at most 27 allowed
mover_restart_link: FAIL: MOVER_RESTARTS advanced by 0 over an sdram reset with the link restart 1960 ns later, 1 expected
mover_double_reset: FAIL: SDRAM_REFRESHES advanced by 10 over two sdram resets 1780 ns apart, 9 AUTO REFRESH commands seen on the pins
```

`mover_restart_link` also fails on release 1.4 with "AUTO REFRESH 1591 cycles
after LOAD MODE REGISTER, at most 1590 allowed": the old schedule could hold a
refresh one cycle longer behind a fill's RESPOND. The six crossing check cases
fail against release 1.4's `flow/crossing_check.py` (6 failed, 21 passed).

Mended RTL, CI set (`TB_JOBS=8 tb/run.sh ci` on f284405): 108 passed, 0
failed, scenarios 277 s of wall time, with the seven new scenarios among
them.

| Scenario | Release 1.4 | Mended |
|---|---|---|
| clock_loss_status | 136 passed, 2 failed | 138 passed |
| restart_drain | 195 passed, 1 assertion error | 195 passed |
| commit_core_reset | 499 passed, 10 failed | 509 passed |
| flash_protect | 59 passed, 7 failed | 66 passed |
| mover_refresh_core | 663 passed, 12 failed | 669 passed |
| mover_restart_link | 2,215 passed, 7 failed | 2,220 passed |
| mover_double_reset | 56 passed, 4 failed | 60 passed |

Each test is limited to what it reaches. The restart drain fault was hit at
one offset of 42 (760 ns after the short frame) and is seen only through the
design's own assertion. The commit sweep hits its window from three of five
clock phases, and its steps 11.1 ns from the end put a `reg_clk` and a
`core_clk` edge on one instant, where the simulator's event order decides.
The refresh bound leaves no margin over the derived 27 cycles, so a change that
lengthens a move by one cycle fails it, as it should.
