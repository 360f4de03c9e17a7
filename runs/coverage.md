# Line coverage

`make coverage` builds the top-level testbench with `verilator --coverage-line`
(Verilator 5.046), runs every scenario of tb/scenarios.txt, merges the data with
`verilator_coverage` and counts the `DA` lines of the files under rtl/ in the
LCOV output. A line counts as covered when any scenario reached it. The
figure must be at least 90 %.

## link_crc_step.sv

The release run counted 0 of the 8 lines of rtl/link/link_crc_step.sv,
although the receiver and the transmitter pass every frame and record through
it. The host model checks the CRC of every verdict and credit record, and the
bad_crc scenario sends frames with a wrong CRC.

The 8 lines are the body of the function `input_mask` (lines 11 to 19).
Verilator puts two line points and one branch point in it, but its only calls
are the initial values of the `MASK` localparams of the generate loop, which
Verilator works out while it elaborates the design. The simulation model
never calls the function, so its points stay at zero in every scenario. The
rest of the file is the continuous assignment in the loop, which Verilator
gives no line point. The two instances share their points
(`kk_tb.dut.link.*er.crc_step` in the coverage data), and the generate loop
is not the cause: cache_data_bank, placed by a generate loop in cache_data,
is counted in full.

A testbench of link_crc_step alone, written for this and not kept, showed the
same 8 lines at zero. With the function enclosed in
`/* verilator coverage_off */` and `/* verilator coverage_on */` the file had
no coverage point left and the CRC of four test words was unchanged.

No simulation can reach these lines, so they cannot be counted as covered.
They can only be left out, by that pair of pragmas around the function in the
RTL. Until the RTL carries them, the 8 lines stay in the figure as misses. A
full `make coverage` on a copy of the present tree with the pragmas added
passed every scenario and dropped the file from the count.

| Run | link_crc_step.sv | rtl/ |
|---|---|---|
| release 1.0 | 0 of 8 | 2,272 of 2,308 lines, 98.4 % |
| release 1.1 | 0 of 8 | 2,339 of 2,375 lines, 98.5 % |
| present RTL | 0 of 8 | 2,272 of 2,308 lines, 98.4 % |
| present RTL, pragmas added in a copy | no line points | 2,272 of 2,300 lines, 98.8 % |

## Files without line points

Verilator gives no line point to a function of a package or to a continuous
assignment. The files below therefore lie outside the figure, and
`tb/run.sh coverage` now names them after every run.

| File | Contents |
|---|---|
| common/kk_pkg.sv | types, sizes, and the CRC and SECDED functions |
| core/dispatch_pkg.sv | dispatcher types and the `context_of` function |
| engine/engine_table.sv | one TRELLIS_DPR16X4 instance |
| link/link_rx_gearing.sv | ECLKSYNCB, CLKDIVF, DELAYG and IDDRX2F instances |
| link/link_tx_gearing.sv | ECLKBRIDGECS, ECLKSYNCB, CLKDIVF and ODDRX2F instances |
| top/clock_gen.sv | two EHXPLLL instances |

The logic in these files is exercised all the same. The SECDED functions run
on every cache fill, read and write-back, and a pytest compares them with the
Python model under Icarus. The CRC step is checked as described above. Line
coverage shows none of this.

```
line coverage of rtl/: 2272 of 2308 lines, 98.4% against 90%
   0.0%     0 of     8  link/link_crc_step.sv
rtl/ files without line points: common/kk_pkg.sv link/link_rx_gearing.sv link/link_tx_gearing.sv core/dispatch_pkg.sv engine/engine_table.sv top/clock_gen.sv
42 passed, 0 failed
```
