===========================
SDRAM interface timing
===========================

The context store drives a 32-bit SDR SDRAM at 100 MHz from the ``sdram``
clock. Every SDRAM pin is registered in its I/O cell, so the only fabric paths
that reach the pins are register to register inside the device. The part's
clock is forwarded by an ODDRX1F with D0 high and D1 low, so the clock at the
pin follows ``sdram_clk`` with the same output delay as any other registered
output.

Clocking of the pins
====================

.. list-table::
   :header-rows: 1

   * - Pins
     - I/O cell
     - Clock
   * - ``sdram_clk``
     - ODDRX1F
     - ``sdram_clk``
   * - ``sdram_cke``, ``sdram_cs_n``, ``sdram_ras_n``, ``sdram_cas_n``, ``sdram_we_n``, ``sdram_ba``, ``sdram_a``, ``sdram_dqm``
     - output register
     - falling edge of ``sdram_clk``
   * - ``sdram_dq`` output and output enable
     - output and tristate registers
     - ``sdram_capture_clk``
   * - ``sdram_dq`` input
     - input register
     - ``sdram_capture_clk``

Commands are launched half a period after the clock edge, so they are centred
on the rising edge that the part samples. An ECP5 I/O cell has one clock for
its input, output and tristate registers, so a DQ pin cannot capture on the
shifted clock and launch on ``sdram_clk``. The DQ registers therefore all run
on ``sdram_capture_clk``, which is ``sdram_clk`` delayed by the phase
``PHASE`` (PLL A CLKOS2). Write data and read capture both use that phase.

nextpnr-ecp5 packs a flip-flop into the I/O cell when it carries
``syn_useioff`` and drives nothing but the pad. The tristate register must hold
the buffer's T input itself, and synthesis must run with ``synth_ecp5 -iopad``
so that the double inversion between the register and T is removed. The 32
enable registers and the four DQM registers are each written by their own
``(* keep *)`` process, because yosys otherwise merges identical flip-flops and
one register cannot pack into 32 pads.

Assumed figures
===============

No figure below is taken from a data sheet. The part's timing figures match
those of the testbench's SDRAM model, which checks every one except setup and
hold. Each must be replaced by the chosen part's data sheet value before the
board is released.

.. list-table::
   :header-rows: 1

   * - Figure
     - Symbol
     - Assumed value
   * - clock period, minimum at CAS latency 3
     - tCK
     - 7.5 ns
   * - access time from clock, CAS latency 3
     - tAC
     - 5.4 ns
   * - output hold from clock
     - tOH
     - 3.0 ns
   * - input setup, commands and data
     - tIS
     - 1.5 ns
   * - input hold, commands and data
     - tIH
     - 0.8 ns
   * - ACTIVE to READ or WRITE
     - tRCD
     - 20 ns
   * - PRECHARGE period
     - tRP
     - 20 ns
   * - ACTIVE to PRECHARGE, minimum
     - tRAS
     - 45 ns
   * - ACTIVE to ACTIVE, same bank
     - tRC
     - 65 ns
   * - write recovery
     - tWR
     - 15 ns
   * - AUTO REFRESH period
     - tRFC
     - 65 ns
   * - mode register to command
     - tMRD
     - 2 clocks
   * - refresh
     - tREF
     - 4,096 rows in 64 ms
   * - FPGA registered output to pad, LVCMOS33
     - tCO
     - 3.0 to 5.5 ns
   * - skew between any two registered outputs of banks 0 and 1
     - tSKEW
     - 0.5 ns
   * - FPGA input register setup and hold at the pad
     - tSU, tH
     - 1.0 ns, 0.5 ns
   * - board trace, each way
     - tFL
     - 0.5 ns
   * - insertion difference of two PLL A outputs on global clocks
     - tCLK
     - 0.3 ns

Budget
======

The period T is 10 ns and the nominal phase is 150 degrees, so ``PHASE`` is
4.17 ns. A 600 MHz VCO sets the phase in steps of 7.5 degrees (0.21 ns).

.. list-table::
   :header-rows: 1

   * - Path
     - Arithmetic
     - Margin
   * - command setup at the part
     - T/2 − tSKEW − tIS = 5.0 − 0.5 − 1.5
     - 3.0 ns
   * - command hold at the part
     - T/2 − tSKEW − tIH = 5.0 − 0.5 − 0.8
     - 3.7 ns
   * - write data setup at the part
     - T − PHASE − tSKEW − tIS = 10.0 − 4.17 − 0.5 − 1.5
     - 3.83 ns
   * - write data hold at the part
     - PHASE − tSKEW − tIH = 4.17 − 0.5 − 0.8
     - 2.87 ns
   * - read data setup at the FPGA
     - PHASE − (tCO max + 2 tFL + tAC − T) − tSU = 4.17 − 1.9 − 1.0
     - 1.27 ns
   * - read data hold at the FPGA
     - (tCO min + 2 tFL + tOH) − PHASE − tH = 7.0 − 4.17 − 0.5
     - 2.33 ns

For a READ sampled at the part's clock edge k, the first word is valid at the
FPGA pads from 1.9 ns to 7.0 ns after internal edge k + 3, the edge whose
forwarded copy is the part's edge k + 3. The window is 5.1 ns wide and its
centre is at 4.45 ns.
The capture edge at ``PHASE`` falls inside it, so the first word of a burst
reaches ``dq_in_q`` five edges after READ enters the command register. That
count is the ``READ_LATENCY`` parameter of ``context_store``. When the
board's real tCO moves the window, the phase is moved to its centre, and
``READ_LATENCY`` changes only if the centre crosses a clock edge.

Transfers between the two clocks
================================

The DQ registers take their data and enables from ``sdram_clk`` flip-flops and
return read data to one. These are register to register transfers between two
outputs of PLL A with a fixed phase, so they have a budget but no
synchronizer. nextpnr does not know the phase and reports them as cross-domain
paths without a requirement, so the crossing check of every place-and-route
run compares their routed delays with the budget.

.. list-table::
   :header-rows: 1

   * - Transfer
     - Budget
     - Routed delay, seeds 1 to 4 of the release 1.6 run
   * - ``sdram_clk`` to ``sdram_capture_clk`` (write data, enables)
     - PHASE − tCLK − 0.1 setup = 3.77 ns
     - 1.37 to 1.83 ns
   * - ``sdram_capture_clk`` to ``sdram_clk`` (read data)
     - T − PHASE − tCLK = 5.53 ns
     - 1.40 to 2.53 ns

Each enable and data register has a single load and no logic before its I/O
cell, so the placer keeps it next to the pin. A single shared enable with an
inverter behind it had routed to 4.76 ns, beyond the budget.

Command and access schedule
===========================

Every context move opens one row, transfers two bursts of 8 and closes the row
with auto-precharge. Steps count ``sdram`` cycles from ACTIVE. tRCD and tRP
take three cycles, not two, because the 25 MHz reference may run fast by its
tolerance, and two cycles of a fast 100 MHz clock are then shorter than the
20 ns that the part needs.

.. list-table::
   :header-rows: 1

   * - Operation
     - Commands
     - Next ACTIVE or REFRESH allowed
   * - write a context
     - ACTIVE at 0, WRITE at 3, WRITE with auto-precharge at 11, data at 3 to 18
     - step 23 (last data, tWR, tRP)
   * - read a context
     - ACTIVE at 0, READ at 3, READ with auto-precharge at 11, words captured at 9 to 24
     - step 21 (burst end, tRP)
   * - refresh
     - AUTO REFRESH due every 1,560 cycles (15.6 µs), at most 27 cycles late
     - 7 cycles later
   * - power-up
     - 200 µs of NOP with CKE high, PRECHARGE ALL, 8 AUTO REFRESH, LOAD MODE REGISTER ``12'h033``
     -
   * - reinitialisation after an ``sdram`` reset
     - 1 µs of NOP, then the same commands as power-up
     -

A refresh falls due every 1,560 cycles on a timer that keeps its phase, and
the controller takes no new move once it is due. A refresh that falls due
during a move is issued as soon as the move has ended on the pins, whatever
the core domain is doing. It is latest when it falls due in the cycle in which
the controller takes a move. A write-back then runs 4 cycles of port B read
and the 23 steps of its write, and a fill the 25 steps of its read and 2
cycles of port B write, so either holds the refresh back by 27 cycles. Two
refreshes are therefore at most 1,587 cycles (15.87 µs) apart. The timer
starts with the LOAD MODE REGISTER of an initialisation, and the first
refresh after it is due 1,563 cycles after that command. The lateness never
adds up from one refresh to the next, so every row is refreshed within
4,096 × 1,560 + 27 cycles, 63.90 ms even with the reference 100 ppm slow,
inside the 64 ms tREF.

The mode register selects bursts of 8, sequential order and CAS latency 3.
Column ``16 n[5:2] + j`` of context ``n`` holds bits ``32 (j mod 2) + 31``
down to ``32 (j mod 2)`` of context word ``j / 2``, so byte ``b`` of the
context is at SDRAM byte address ``64 n + b``. A poisoned context is written
as column 5 equal to ``32'h0000_0001`` (word 2 bit 32) and every other column
zero.

Rates
=====

The figures below were measured by ``make sdram-rates``, which runs the
context store alone on the release clocks with its cache port and the SDRAM
model (run record SDRAM rates). Latencies run from the cycle in which the
context store takes the request to the response at the core.

.. list-table::
   :header-rows: 1

   * - Case
     - SDRAM cycles
     - Rate
   * - miss with write-back (EVICT then FILL), back to back, one bank or four
     - 58 a miss, ACTIVE to ACTIVE 25 after the write and 33 after the read
     - 1.72 M misses/s, 220 MB/s of context traffic
   * - one EVICT, idle store
     - 37
     -
   * - one FILL, idle store
     - 37
     -
   * - refresh overhead
     - 8 of 1,560, REFRESH to the next ACTIVE
     - 0.51%
   * - clear of 262,144 contexts after configuration
     - 24 a context
     - about 63 ms

Both full-rate cases of the requirements need 0.98 M misses a second, each
moving 128 bytes, which is 125 MB/s and 57% of the measured rate. A miss with
write-back occupies the SDRAM for 44 of its 58 cycles, 23 for the write and 21
for the read. The other 14 cycles follow the write (2) and the read (12), in
which the capture pipeline and the port B write finish and the next job's port
B read and decode run before its row opens. They leave room to overlap
consecutive jobs if a later case needs it.

Reset of the sdram domain
=========================

A reset of the ``sdram`` domain alone drives NOP and raises DQM from the next
falling edge, and releases DQ on the next capture edge, so a write burst cut
by the reset completes with its remaining data masked and a read burst runs
out into a released bus. The controller then reinitialises the part without
clearing it. The 1 µs wait covers any tWR, tRP or tRFC still running, and the
eight refreshes make up for refreshes missed during a reset of up to 125 µs.
CKE stays high throughout, so the part never enters power-down or self
refresh.
