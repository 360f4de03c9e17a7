# Netlist smoke test build

`make netlist-smoke` simulates the synthesized netlist of kk_top with the
ECP5 cell models of the installed Yosys, the project's primitive models and
the top-level testbench, in two scenarios: netlist_smoke (24 frames with a
plain image) and netlist_windows (40 frames with a windowed image).

## Cause

Verilator writes the model as C++ and by default joins the files into one
group per build job. In the build before the fix, six groups of the fast
code were compiled side by side. Five of them were done within nine minutes
of the start, and the sixth, which joins 13 files of the testbench top's
evaluation code, took about 83 minutes more, so the number of jobs did not
help. That the time goes into gcc's handling of very long functions with
many branches is the usual cause, and it was not measured function by
function.

## Fix

tb/run.sh now builds the netlist model with `--output-groups 0`, so that
every generated file is compiled on its own, and `--output-split-cfuncs
1000`, which cuts functions at 1,000 statements. The model now has 215 C++
files where it had 163. The run
prints the build time and Verilator's own wall time.

## Before and after

Both builds were made on the same machine (15 cores) from commit d933b61,
with `TB_JOBS=6 make netlist-smoke`, one with the two options removed from
tb/run.sh and one as committed. They ran side by side, and beside a
four-seed place and route and a testbench run, so the load average was
between 10 and 20.

| Figure | Before (one group a job) | After (split) |
|---|---|---|
| Verilator wall time | 5,101.4 s | 371.2 s |
| of which the C++ build | 4,938.8 s | 208.1 s |
| netlist_smoke | 83 s, 33 passed, 0 failed | 128 s, 33 passed, 0 failed |
| netlist_windows | 85 s, 49 passed, 0 failed | 133 s, 49 passed, 0 failed |
| `make netlist-smoke`, wall time | 91 min 12 s | 13 min 6 s |

```
netlist testbench built in 5102 s with 6 jobs
- Verilator: Walltime 5101.368 s (elab=10.538, cvt=137.772, bld=4938.790); cpu 163.569 s on 6 threads; allocated 3179.871 MB
netlist testbench built in 373 s with 6 jobs
- Verilator: Walltime 371.174 s (elab=11.277, cvt=138.592, bld=208.144); cpu 167.983 s on 6 threads; allocated 3115.973 MB
```

The split model simulated about half again as long. The two simulations ran
at different times under different loads, so this run does not say how much
of the difference the split itself causes. Both builds include the same
netlist, so synthesis time is the same and is not in the table.
