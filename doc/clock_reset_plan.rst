=====================
Clock and reset plan
=====================

Clocks
======

The 25 MHz reference enters on the GPLL input of bank 1 and feeds both PLLs.
PLL A runs its VCO at 600 MHz and PLL B at 720 MHz.

.. list-table::
   :header-rows: 1

   * - Clock
     - Frequency
     - Source
     - Distribution
   * - ``ref_clk``
     - 25 MHz
     - pin A19
     - global
   * - ``tx_eclk``
     - 300 MHz
     - PLL A CLKOP, divider 2
     - ECLKSYNCB, bridged to banks 2 and 3 by ECLKBRIDGECS
   * - ``tx_sclk``
     - 150 MHz
     - CLKDIVF on ``tx_eclk``
     - global
   * - ``rx_eclk``
     - 300 MHz
     - forwarded clock on bank 6, ECLKSYNCB
     - bank 6 edge clock
   * - ``rx_sclk``
     - 150 MHz
     - CLKDIVF on ``rx_eclk``
     - global
   * - ``sdram_clk``
     - 100 MHz
     - PLL A CLKOS, divider 6
     - global, forwarded to the part by ODDRX1F
   * - ``sdram_capture_clk``
     - 100 MHz, 150 degrees behind ``sdram_clk``
     - PLL A CLKOS2, divider 6, CPHASE 3, FPHASE 4
     - global, clocks the SDRAM I/O registers
   * - ``reg_clk``
     - 50 MHz
     - PLL A CLKOS3, divider 12
     - global
   * - ``core_clk``
     - 90 MHz
     - PLL B CLKOP, divider 8
     - global

90 MHz shares no VCO below 800 MHz with 300, 100 and 50 MHz, so the core has
its own PLL. Phase settings count VCO cycles from the feedback output's own
setting.

Resets
======

A power-on counter in the ``ref`` domain holds both PLLs in reset for 16
reference cycles and every domain for 256. Each domain's reset is asserted at
once and released by a three-flop synchronizer in its own clock, after its PLL
has locked. The specification gives what a reset of each domain alone does.

The third flop of the ``core_reset`` synchronizer is built 14 times: once for
each engine, for the restart sequencer, the dispatcher, the payload copier,
the cache, the reorder buffer and the rest of the top. The flush register is
likewise built once beside each of the four units that it resets. All copies
sample the same second flop, which has already settled, so they release in
the same cycle and the core behaves as with a single flop. Each copy is kept
in synthesis and drives its own unit only, so no reset crosses the die from
one flip-flop.

.. list-table::
   :header-rows: 1

   * - Reset
     - Asserted by
   * - ``core_reset``
     - power-on, PLL B unlocked, RESET bit 2
   * - ``sdram_reset``
     - power-on, PLL A unlocked, RESET bit 3
   * - ``reg_reset``
     - power-on, PLL A unlocked, RESET bit 4
   * - ``tx_reset``
     - power-on, PLL A unlocked, RESET bit 1
   * - ``rx_reset``
     - RESET bit 0, loss of the forwarded clock, loss of word alignment, link
       restart
   * - core flush
     - link restart, after every engine is idle; resets the dispatcher,
       copier, reorder buffer, cache port A and the core side of the context
       store for 16 cycles

Clock crossings
===============

Every crossing is one of three structures: an asynchronous FIFO with
Gray-coded pointers, a dual-clock block RAM whose ownership is handed over by
such a FIFO or a handshake, or a two-flop synchronizer on a quasi-static or
handshaked signal. The SDRAM clock and its capture clock come from one PLL
with a fixed phase, so their paths are bounded by the SDRAM interface budget
instead.

Routed delay bounds
-------------------

A handshaked or quasi-static level changes at most once in a period of the
receiving clock, so its routed delay must be below that period. A Gray-coded
pointer or count can step on every edge of its source clock. Its bits must
therefore arrive within one source period of each other as well, or the
receiver can sample bits of two different steps and see a value that the
count never held. Such a crossing is bounded by the shorter of the two
periods. Every place-and-route run checks the worst routed path of each pair
of clocks against the bound of the pair, which bounds every path of that pair.
The two fixed-phase transfers between ``sdram_clk`` and
``sdram_capture_clk`` are checked against the budgets of the SDRAM interface
timing document, Transfers between the two clocks (3.77 ns out, 5.53 ns back).
A pair that the check does not know is an error, and so is a Gray or
fixed-phase pair that the report lacks.

.. list-table::
   :header-rows: 1

   * - Pair (from, to)
     - Gray-coded contents
     - Bound
   * - ``rx_sclk``, ``core_clk``
     - descriptor write pointer, free-block read pointer
     - 6.67 ns
   * - ``core_clk``, ``rx_sclk``
     - free-block write pointer, descriptor read pointer
     - 6.67 ns
   * - ``core_clk``, ``tx_sclk``
     - verdict write pointer, block and slot counts
     - 6.67 ns
   * - ``tx_sclk``, ``core_clk``
     - verdict read pointer
     - 6.67 ns
   * - ``core_clk``, ``sdram_clk``
     - mover request write pointer, response read pointer
     - 10.00 ns
   * - ``sdram_clk``, ``core_clk``
     - mover response write pointer, request read pointer
     - 10.00 ns
   * - ``core_clk``, ``sdram_clk``, ``rx_sclk``, ``tx_sclk`` to ``reg_clk``
     - event counts
     - 11.11 ns, 10.00 ns, 6.67 ns, 6.67 ns

Every other pair carries only levels and keeps the period of its receiving
clock: from ``ref_clk`` to each domain (power-on and link resets), from
``reg_clk`` to ``ref_clk``, ``core_clk`` and ``sdram_clk`` (reset requests and
the commit handshake), and from ``rx_sclk`` and ``tx_sclk`` to ``ref_clk``
(the single-bit clock monitors).

Crossing list
-------------

.. list-table::
   :header-rows: 1

   * - From
     - To
     - Signals
     - Structure
   * - ``rx_sclk``
     - ``core_clk``
     - descriptors
     - asynchronous FIFO, 16 entries
   * - ``rx_sclk``
     - ``core_clk``
     - ingress payload and block links
     - dual-clock block RAM, owned by the core once the descriptor is read
   * - ``core_clk``
     - ``rx_sclk``
     - free blocks
     - asynchronous FIFO, 16 entries
   * - ``core_clk``
     - ``tx_sclk``
     - verdicts
     - asynchronous FIFO, 16 entries
   * - ``core_clk``
     - ``tx_sclk``
     - cumulative block and slot counts
     - Gray-coded counts, two-flop synchronizers
   * - ``rx_sclk``, ``tx_sclk``, ``core_clk``
     - each other
     - link restart requests and states
     - two-flop synchronizers on levels held until acknowledged
   * - ``rx_sclk``
     - ``ref_clk``
     - receive clock monitor
     - toggle, two-flop synchronizer
   * - ``core_clk``
     - ``sdram_clk``
     - mover requests
     - asynchronous FIFO, 16 entries
   * - ``sdram_clk``
     - ``core_clk``
     - mover responses with the write-back ECC flags, and the restart notice
     - asynchronous FIFO, 16 entries
   * - ``sdram_clk``
     - ``core_clk``
     - ``store_ready``
     - two-flop synchronizer, quasi-static
   * - ``sdram_clk``
     - ``core_clk``
     - ``sdram`` reset, into the core side of the context store, which drops
       the held mover request and waits for ``RESTARTED``
     - two-flop synchronizer on a level held for the whole reset
   * - ``core_clk``
     - ``sdram_clk``
     - ``core`` reset or core flush, into the mover, which stops taking
       requests and owes ``RESTARTED``
     - two-flop synchronizer on the OR of the two levels, see below
   * - ``core_clk``, ``sdram_clk``
     - each other
     - cache line data
     - dual-clock block RAM, owned through the tag states and the mover
       messages
   * - ``sdram_clk``
     - ``sdram_capture_clk``
     - SDRAM command, write data and read data
     - fixed-phase transfers within PLL A, budgets of 3.77 ns and 5.53 ns
   * - ``reg_clk``
     - ``core_clk``
     - commit request and done, generation
     - request and acknowledge levels, two-flop synchronizers; the generation
       is copied while the handshake holds it still
   * - ``core_clk``
     - ``reg_clk``
     - commit outcome, 12 bits of RULE_STATUS
     - quasi-static bus without synchronizer, sampled on the done handshake
   * - ``reg_clk``
     - ``core_clk``
     - rule staging words
     - dual-clock block RAM, written only while no commit runs
   * - ``core_clk``
     - ``reg_clk``
     - ``store_ready``, ``link_up``, commit state
     - two-flop synchronizers, quasi-static
   * - ``rx_sclk``
     - ``reg_clk``
     - LINK_STATUS and LINK_SKEW fields
     - two-flop synchronizers, quasi-static; a field changes at most once per
       marker while the receiver trains and holds once it is trained
   * - ``rx_sclk``
     - ``reg_clk``
     - ``rx_reset``
     - two-flop synchronizer and one more register; while either is set,
       LINK_STATUS and LINK_SKEW read 0, because the fields' source flip-flops
       keep their values while ``rx_sclk`` is stopped. The fields are cleared
       at least two ``rx_sclk`` cycles before ``rx_reset`` falls, so their own
       synchronizers hold 0 by the time the reset has crossed
   * - ``reg_clk``
     - ``core_clk``, ``sdram_clk``
     - ECC injection request and its 23-bit setting
     - request and acknowledge levels, two-flop synchronizers; the setting is
       copied once the request has passed the synchronizer and changes only
       after the acknowledge has dropped
   * - ``core_clk``, ``sdram_clk``
     - ``reg_clk``
     - ECC injection acknowledge
     - two-flop synchronizer on a level held until the request drops
   * - ``reg_clk``
     - every domain
     - domain reset requests
     - held for 32 ``reg_clk`` cycles into each domain's reset synchronizer
   * - every domain
     - ``reg_clk``
     - event counters
     - Gray-coded counts, two-flop synchronizers

The OR ahead of the ``core`` reset synchronizer into the ``sdram`` domain is
the only logic before a synchronizer in the design. It cannot glitch, because
its two inputs never change in opposite directions at once. The flush is a
register that a copy of the same reset clears synchronously, so it is 0
whenever ``core_reset`` falls, which happens only at a ``core_clk`` edge. A
``core_reset`` that rises while the flush is set leaves the output high. A
flush that ends shortly before a ``core_reset`` rises gives a short low, which
is a real state of the two levels, and the mover takes either outcome of
sampling it as a flush followed by a reset.

Commit handshake
----------------

The commit request is a level in the ``reg`` domain that is set by the CONTROL
write and cleared only when the synchronized done is seen. It has no reset.
A ``reg`` reset during a commit would otherwise drop the request, and the core
would then hold done for a single core cycle (11.1 ns), which a 50 MHz
synchronizer misses in about 45 % of phases. The count clear of word 644 and
the update of RULE_STATUS both depend on that done.

A ``core`` reset before the outcome of a commit starts the commit again from
the check, because the request is still held. The outcome (a refusal, or the
advance of the generation) marks the request as served in a core register that
has no reset and is cleared when the request falls. While it is set, a ``core``
reset keeps done high instead of clearing it, so a reset that lands before the
``reg`` side has taken done neither repeats the commit nor advances the
generation again. The generation then moves by 1 for the commit and by 1 for
the link restart that the reset causes, wherever the reset lands.

The core changes the outcome bus in the cycle in which it raises done, or one
cycle before when a ``core`` reset lands on the outcome, and holds it until the
next outcome. The ``reg`` side copies the bus into RULE_STATUS in the first
cycle in which the synchronized done is high, at least two ``reg`` cycles
(40 ns) after the bus last changed, and the same sample decides whether word
644 is cleared. The bus falls in the ``core_clk`` to ``reg_clk`` pair, whose
bound of 11.11 ns is far inside that margin.

Asynchronous FIFO flush
-----------------------

A reset of either side of an asynchronous FIFO flushes both sides. Each side
takes its own reset and the other side's flush state through two-flop
synchronizers in its own clock, and ``full`` and ``empty`` are formed from
registers of their own clock only. A flag therefore changes only on an edge of
its own clock.

The flush is a four-phase handshake. The write side raises ``request`` when
its own reset or the read side's flush wish (``read_wants_flush``, raised by a
read reset) is seen. The read side answers with ``acknowledge`` and clears its
pointer while it sees ``request``. The write side clears its pointer while it
sees ``acknowledge``, and drops ``request`` once neither reset is seen. Each
side holds its flag high, and its copy of the other pointer at zero, from the
edge at which it first sees the flush until the handshake is over. A pointer
is cleared only while the other side holds its copy, so the jump to zero is
never sampled. A new request waits for the previous acknowledge to fall, so an
old acknowledge is never taken for a new flush. The handshake starts from
configuration as a request already raised, because none of its registers has
a reset.

.. list-table::
   :header-rows: 1

   * - Event
     - Write side sees it after
     - Read side sees it after
   * - write reset asserted
     - 2 write edges
     - 3 write edges, then 2 read edges
   * - read reset asserted
     - 3 read edges, then 2 write edges
     - 2 read edges
   * - write reset released, alone
     - 5 write edges and 3 read edges (``full`` falls)
     - 3 write edges and 3 read edges (``empty`` falls)
   * - read reset released, alone
     - 6 read edges and 5 write edges (``full`` falls)
     - 6 read edges and 3 write edges (``empty`` falls)

Each synchronizer can add one edge of its clock when its first flop resolves
late. A read reset that arrives while an acknowledge is still falling starts a
second handshake, which repeats the release times.

The write side also gives its flush state as ``write_flush``. The context
store uses it on the response FIFO, where a ``RESTARTED`` pushed before the
flush is over would be lost with the flush. The mover owes the notice while
``write_flush`` is high and pushes it only when ``full`` is low.

The FIFO is checked by its own testbench, with random pushes and pops on two
drifting clocks and resets of either side, of both and one-cycle pulses at
random phases. It checks order, loss and duplication, and that each flag only
changes on its own clock edges. A proof over every interleaving of the two
clocks, at a depth of four, shows that a pointer jumps only while the other
side holds its copy, that neither side sees more entries or more space than
there are, and that each side leaves a flush with both pointers at zero.
