=============
Design review
=============

The architecture was reviewed against the requirements before any design work,
by working concrete cases through it: rates, buffer depths, clock crossings,
resources and pins. Each row below is a fault that a case showed, with the fix
taken into the specification and the test or run that covers it. A second
review of the plan added the rows R2-1 to R2-5, and the derivations of the
specification added the rows SD-1 to SD-4. A row whose test does not exist yet
says so.

.. list-table::
   :header-rows: 1
   :widths: 6 6 34 30 24

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - DR-01
     - high
     - Tokens matched from the bytes alone need a delay line per state to
       check the predecessor after the token. With ``(ab|xy)cdefgh`` split as
       ``...abcde`` and ``fgh`` the predecessor is only in the delay line,
       which the 96-bit context does not carry, so the match is lost across
       packets and found within one.
     - Token starts are enabled by an active predecessor state. There are no
       delay lines, and ``P`` and ``S`` are the whole automaton state.
     - pytest split tests against Python's ``re``; testbench scenario ``split_token``
   * - DR-02
     - high
     - Tags and scoreboard are read-modify-writes in block RAM. A descriptor
       entering in the cycle that its flow's previous packet completes reads
       the old pin count, and the last write wins, so a pin is lost or leaked.
       Two back-to-back descriptors of one flow can take two ways.
     - Every tag and scoreboard write still in the pipeline is forwarded to
       the lookup stage.
     - Murphi pipeline model; testbench scenarios ``dr02_forwarding``, ``same_flow_burst`` and ``set_conflict``
   * - DR-03
     - high
     - A bound flow's next packet skipped its load even when another flow's
       packet had run on the engine in between, and started from that flow's
       state.
     - A job skips its load only when it directly follows a packet of its own
       flow on the same engine.
     - Murphi message model; testbench scenarios ``dr03_interleave`` and
       ``dr03_long``
   * - DR-04
     - high
     - 64-byte packets that all miss drain at about 2.2 Mpps. A block cap from
       the engines' rate alone allows 586 packets in flight, so the last
       verdict waits about 268 µs.
     - Slot credits are capped as well, and both caps are derived from the
       slowest service rate.
     - Specification, Latency and credit caps; testbench rate runs ``rate64``
       and ``rate512`` (``tb/run.sh rates``)
   * - DR-05
     - medium
     - The binding was released before the store landed. The flow's next
       packet went to an idle engine and loaded the line while the two store
       beats were still waiting for port A, and the mover could evict the line
       before the store.
     - Binding and pin are released when port A acknowledges the second store
       beat.
     - Murphi message model; testbench scenarios ``dr05_move`` and
       ``dr05_long``
   * - DR-06
     - medium
     - SDRAM powers up with random contents. A never-written context passes an
       8-bit generation check 1 time in 256 and starts from a random state, and
       a context number given to a new flow carries the old flow's state.
     - The mover clears every context to generation 0 after configuration,
       the generation never takes the value 0, and a header flag starts a new
       flow.
     - Testbench (the SDRAM model starts random); every scenario, with
       flow-start flags in ``traffic_64``
   * - DR-07
     - medium
     - An 8-bit generation wraps after 256 commits, and a context idle since
       then resumes against another image with a normal status.
     - The generation is 32 bits.
     - Specification, Rule commit and generation
   * - DR-08
     - medium
     - A reset of the sdram domain alone with a fill outstanding loses the
       request. The line stays fill-pending, release stops at its slot, and
       all slot credits are gone about 1 ms later.
     - Both ends of the crossings flush, the part is reinitialised without a
       clear, and the core issues every request without a response again.
     - Murphi message model; testbench scenario ``reset_sdram`` (in
       mid-traffic)
   * - DR-09
     - medium
     - A bit error that destroys a start marker leaves a frame without a
       descriptor. Every later verdict pairs with the wrong packet, and the
       host's credit counts run ahead until the link deadlocks.
     - Any framing violation, loss of clock or alignment, and any rx, core or
       tx reset restart the link, and sequence numbers and credit counts
       restart at both ends.
     - Testbench scenarios ``link_restart``, ``reset_rx``, ``reset_tx`` and
       ``reset_core``; framing-violation injection is in the link's unit test
       only
   * - DR-10
     - medium
     - A forwarded clock that stops and returns two bits off in word phase
       leaves every word rotated, because training runs only after reset.
     - The ``ref`` domain counts ``rx_sclk``, the idle pattern is watched for
       alignment, and either loss holds ``rx`` in reset and retrains.
     - Testbench scenario ``clock_loss`` (outside the CI set)
   * - DR-11
     - medium
     - A packet at the latency limit when a rule commit starts returns at about
       149 µs.
     - The latency budget reserves one commit before the caps are derived.
     - Specification, Latency and credit caps
   * - DR-12
     - medium
     - The flash select was on the slave-SPI select pin, so master-SPI boot
       could not load any image and the golden fallback could not act.
     - Flash select on R2 (CSSPIN), data on W2, V2, Y2 and W1, the QSPI target
       on V1, U1, T1, R1, T3 and U2.
     - Pin check of the LPF against the device database
   * - DR-13
     - medium
     - A double-bit error found on an eviction was written back as bad bytes,
       and the next fill gave them fresh check bits, so the flow resumed from a
       corrupt state with a normal status.
     - The mover writes a poisoned context, and the next load restarts the
       flow with ``CONTEXT_ERROR``.
     - Unit test of the context store; testbench scenario ``poison``
   * - DR-14
     - low
     - A general hash index needs the full 18-bit tag, 87 bits a set against
       the 72 bits of two tag RAMs.
     - Set ``n[8:0] XOR n[17:9]`` and tag ``n[17:9]``.
     - Testbench scenarios ``set_conflict`` and ``evict_512``
   * - DR-15
     - low
     - Read nibbles launched on the detected falling edge of SCK reach the
       pins after the host samples at 10 MHz.
     - Read data is launched on the detected rising edge.
     - Register port unit test; every register read of the testbench
   * - R2-1
     - high
     - A flow's binding ends, its next packet runs on another engine, and a
       third packet returns to the first engine, which saw nothing since the
       first packet and skips its load. The scan starts from a state two
       packets old, and across a rule commit the generation check is skipped
       as well.
     - ``skip_load`` is set by the dispatcher only for a packet queued while
       the binding from the previous packet is held and its engine holds no
       other flow. A commit ends every binding.
     - Murphi message model; testbench scenarios ``same_flow_burst`` and
       ``dr05_long``
   * - R2-2
     - medium
     - Nine flows at 9.7 % of line rate leave two flows bound to one engine
       after a commit. Each keeps the other's binding alive, the engine is
       offered 1.52 Mpps against 1.32 Mpps, and in-order release slows the
       link to about 87 %.
     - A bound flow's next packet waits in the window when its engine holds
       another flow's packet, and goes to the least loaded engine once the
       binding ends.
     - Murphi message model (no binding held forever); rate run of this case
       not yet written
   * - R2-3
     - medium
     - Verdict records and credit counts carried no check. A bit error on a
       transmit lane could clear a rule bit or raise a credit count, and
       nothing would notice.
     - Every verdict and credit record ends in a CRC-32. The host ignores a
       bad credit record and restarts the link on a bad verdict.
     - Host link model checks every record CRC; error injection on the
       transmit lanes not yet in the testbench
   * - R2-4
     - medium
     - A ring emptied out of order lets later packets wrap onto a packet that
       waits for a fill during an sdram reset, so it is scanned with another
       packet's bytes. Credits returned in ring order instead stall the link.
     - The ingress buffer is a free list of 64-byte blocks linked per packet.
       A block's credit returns only when the block is back on the list.
     - Ingress unit test; testbench scenario ``reset_sdram`` (with traffic)
   * - R2-5
     - medium
     - After a core reset, a flow whose dirty line was lost missed and filled
       a stale SDRAM context of the current generation, and continued from it
       with a good status.
     - The generation is kept outside the core reset and advances after every
       core reset, and the tags are invalidated before any credit is granted.
     - Testbench scenario ``reset_core`` (the model predicts ``RESTARTED``)
   * - SD-1
     - medium
     - The plan's latency budget had no term for the packet's own processing.
       A 2,048-byte packet alone takes 26.6 µs from its last byte to its
       verdict.
     - The caps are derived with the own-processing term and the controller's
       miss rate of 1.72 M/s, which gives 64 slots and 256 blocks.
     - Specification, Latency and credit caps
   * - SD-2
     - low
     - The plan counted a commit as the engine drain plus a 310-cycle
       broadcast. The drain is work already counted as packets ahead, and the
       rule image is 644 words.
     - The commit term is the 644-word broadcast and its hand-over, 7.3 µs.
     - Specification, Latency and credit caps
   * - SD-3
     - low
     - The ingress free list and the block link table need block RAM of their
       own, which the plan's 24 ingress RAMs did not include.
     - The ingress buffer uses 26 block RAMs.
     - Synthesis utilization report
   * - SD-4
     - low
     - Verdict records of 16 bytes with a CRC do not fit the plan's fields,
       which add up to more than 12 bytes.
     - The verdict record is six words, 24 bytes, 188 MB/s at 64-byte frames.
     - Specification, Budgets
   * - SD-5
     - medium
     - tRCD and tRP of 20 ns were given two cycles of 100 MHz. With the 25 MHz
       reference at the fast end of its tolerance, two cycles are a few
       picoseconds short, which the SDRAM model flagged in a drifting-clock
       run.
     - Three cycles each. A miss takes 58 cycles, 1.72 M misses/s, and the
       caps were derived again.
     - Testbench scenario ``drift_stalls``
   * - SD-6
     - high
     - The plan expected a loop of 3 to 4 LUT levels. The 32-term enable and
       the 64-term trigger OR need at least 7 levels of 4-input LUTs, and with
       routing the engine reaches 95.5 MHz out of context, short of 120 MHz.
     - The enable and trigger bitmaps are held in 16 x 4 LUT-RAM truth
       tables that the engine builds from the rule image, which leaves a table
       read and two LUT levels on each side of the position register. One
       engine reaches 120.8 to 126.2 MHz out of context.
     - Engine out-of-context runs; full-device place and route; every
       testbench scenario
