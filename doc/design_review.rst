=============
Design review
=============

The architecture was reviewed against the requirements before any design work,
by working concrete cases through it: rates, buffer depths, clock crossings,
resources and pins. Each row below is a fault that a case showed, with the fix
taken into the specification and the test or run that covers it. A second
review of the plan added the rows R2-1 to R2-5, the derivations of the
specification added the rows SD-1 to SD-6, and the closure of the design on
the device and its last checks added the rows CL-1 to CL-16. The review of
the rule windows added the rows WU-1 to WU-3, and their design the rows WU-4
to WU-6. The event check at commit added the rows WU-7 and WU-8, and the timing work
on the dispatcher and the reorder buffer for release 1.2 the rows CL-17 to
CL-21, and the core reset and the receive link the rows CL-22 to CL-24. A run
of release 1.4 against the interface and specification documents at its
ports added the rows CL-25 to CL-32, and a run of release 1.5 the row CL-33.
A row whose test does not exist yet says so.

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
     - Specification, Latency and credit caps; rate case ``rate_flow_limit``
       with a commit in full-load traffic (``make rates``)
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
     - Murphi message model (no binding held forever); rate case
       ``rate_nine_flows`` (``make rates``)
   * - R2-3
     - medium
     - Verdict records and credit counts carried no check. A bit error on a
       transmit lane could clear a rule bit or raise a credit count, and
       nothing would notice.
     - Every verdict and credit record ends in a CRC-32. The host ignores a
       bad credit record and restarts the link on a bad verdict.
     - Host link model checks every record CRC; testbench scenarios
       ``verdict_crc_error`` and ``credit_crc_error``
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
   * - CL-1
     - high
     - A lane skewed by a whole word or more from the frame lane was
       delivered in the wrong word, because each lane was aligned on its own
       to a pattern that repeats every word.
     - A marker on all nine lanes every sixteenth training word; each data
       lane is delayed by up to two words to line its marker up with the
       frame lane's.
     - Testbench scenarios ``deskew_drift`` and ``deskew_bound``
   * - CL-2
     - high
     - A data lane three bits out sees the TRAIN and SYNC turns as ``0111``
       and ``1110``, neither a rotation of ``1100``, so it never slipped and
       the link never trained.
     - A data lane slips on every idle nibble that no idle word can carry.
     - Testbench scenarios ``deskew_drift`` and ``deskew_bound``, which
       failed before the fix
   * - CL-3
     - medium
     - A lane 5 to 7 bits out looks like one word of offset and would pass
       the window test on its word offset alone.
     - The window test uses the skew in bits, from the word offset and the
       lane's slip count.
     - Testbench scenario ``deskew_outside``
   * - CL-4
     - medium
     - A lane two or more words out, or measured while still slipping, gave a
       wrong delay.
     - Such a lane fails training, and four whole markers must follow the
       last delay change.
     - Testbench scenarios ``deskew_outside_early`` and ``deskew_drift``
   * - CL-5
     - high
     - A reset of one side of an asynchronous FIFO raised the other side's
       ``full`` or ``empty`` between that side's clock edges.
     - The flush is a handshake that reaches each side through a
       synchronizer in its own clock.
     - FIFO testbench ``async_fifo_check``; reset scenarios
   * - CL-6
     - high
     - A flush cleared a pointer while the other side could be sampling it,
       so an entry that was never written could be popped. A three-cycle wait
       on every pop in the context store hid it.
     - A side clears its pointer only while the other side holds its copy at
       zero; the wait is removed.
     - Formal proof ``async_fifo_flush``
   * - CL-7
     - medium
     - A Gray-coded pointer or count was bounded by the receiving period, so
       a 7.0 ns path from ``rx_sclk`` to ``core_clk`` passed, though the
       count can step every 6.67 ns.
     - Every Gray-coded pair of clocks is bounded by the shorter period.
     - pytest of flow/crossing_check.py; ``make pnr``
   * - CL-8
     - medium
     - The mover's ``RESTARTED`` notice relied on the reset's length not to
       be pushed into a FIFO still being flushed.
     - The notice stays owed while the response FIFO's write side is
       flushed.
     - Testbench scenarios ``reset_core`` and ``link_restart``
   * - CL-9
     - low
     - SDRAM_REFRESHES left out the eight refreshes of every initialization,
       so after an ``sdram`` reset it read eight below the refreshes made.
     - Every REFRESH command is counted.
     - Testbench scenarios ``reset_sdram`` and ``resets`` (refresh bound)
   * - CL-10
     - low
     - A load with errors in both beats counted twice in ECC_CORRECTED, and an
       error found on a write-back was never counted.
     - One count per load; write-back flags return on ``EVICT_DONE``.
     - Testbench scenarios ``ecc_store`` and ``ecc_writeback``
   * - CL-11
     - high
     - The data sheet's setup and hold for centred DDRX2 inputs assume the
       input delay in ``ECLK_CENTERED`` mode, and the receive lanes had none,
       so the receive budget's margin did not hold for the built design.
     - A DELAYG in ``ECLK_CENTERED`` mode on every data lane and the frame
       lane.
     - Host link pin timing, Receive; ``make pack`` (nextpnr packs the
       delays into the I/O logic); not checkable in simulation
   * - CL-12
     - low
     - Two event counters read as unknown for good in four-state simulation,
       because the reg side added a difference before the synchronizers, which
       have no reset, held a value.
     - The synchronizer stages start at the sources' configuration value.
     - ``make icarus``
   * - CL-13
     - medium
     - Without a floorplan the dispatcher was placed in two halves and the
       transmitter's control register across the die, and seed 4 missed
       ``core_clk`` and ``tx_sclk``.
     - The engines' and the dispatcher's block RAMs are fixed, and the
       transmitter and receiver are held in regions beside their pins
       (floorplan).
     - ``make pnr``, runs/pnr-full.md
   * - CL-14
     - medium
     - A flip-flop that the packer puts in the slice of its driving LUT or LUT
       RAM cannot be placed when the two are held in different regions, as at
       the read side of the descriptor FIFO; and regions assigned by name held
       LUTs of the cache arbiter, which yosys names after engine port nets, in
       the engine regions, splitting the arbiter across the die.
     - Such flip-flop pairs are left out of the regions, and the engines and
       the dispatcher are placed by their fixed block RAMs instead of regions.
     - ``make pnr``, runs/pnr-full.md
   * - CL-15
     - medium
     - The path from the engines' port A requests through the arbiter's pick
       and the carry chain of the next priority mask reached 13.7 to 14.4 ns
       in the routed design.
     - The mask is taken from the grant register in the beat cycle, when no
       pick is made, so every pick sees the same mask as before.
     - ``make pnr``; every testbench scenario and the engine testbench
   * - CL-16
     - medium
     - INJECT_CONTROL, given as read/write, stored ``KIND`` and ``SECOND``
       only on a write that armed an injection.
     - Both fields are stored on every write that is not ignored.
     - Testbench scenario ``registers``, written from the interface document
   * - WU-1
     - high
     - Rule 1 ``GET`` at offset 100. Packet A of a flow holds flow bytes 0 to
       99 and packet B, starting with ``GET``, bytes 100 to 299, queued behind
       A on the same engine, so B's context is carried over and not loaded. An
       event taken only at a context load sets the gated state too late for
       byte 100, and the match is lost, while the same bytes after an
       eviction and refill match.
     - The event at position ``p`` is taken with the step of byte ``p - 1``,
       the last byte of the flow's previous packet when ``p`` starts a packet,
       so it is in the stored context and in the carried-over state alike. A
       start token takes no event.
     - pytest window reference check (hand case and random splits); engine
       testbench follower and loaded pairs; testbench scenario
       ``windows_carry``
   * - WU-2
     - medium
     - With the event table in spare rows of the byte-class block RAMs, whose
       one read port serves the next byte's class every cycle, ``[0-9]`` at
       offset 10 with depth 1 (events at 10 and 11) needs a second read in the
       next cycle, so a byte stalls or a rule closes a byte late.
     - The table is in LUT RAM with the entry after a take read from a
       register index in the same cycle, and an entry names its one gated
       state by number.
     - Engine testbench (32 events on consecutive bytes); testbench scenario
       ``windows_consecutive``
   * - WU-3
     - low
     - Staging keeps its words across commits. After an image with an event
       at 100 that sets free state 1, a host stages a 644-word image in which
       state 1 is a follow state of ``(ab|xy)cdefgh``. The old count and entry
       are committed with it, state 1 is set before byte 100, and ``cdefgh``
       at bytes 100 to 105 reports a match that the model does not.
     - The register port writes 0 to the staged event count as every commit
       ends, while ``commit_busy`` is still set.
     - Testbench scenarios ``windows_release10`` and ``registers`` (word 644
       reads 0 after every commit)
   * - WU-4
     - high
     - The routed design's bitstream with the initial contents of its 137
       block RAMs is 2,245,291 bytes uncompressed, more than the 2 MiB flash
       slot, and ``ecpmulti`` writes images uncompressed, so the field image
       of the real design could not be built. The flash flow had been run on
       small designs only.
     - Both images are packed compressed (release 1.0 takes 1,393,207 bytes)
       and placed by the flow with the jump table that ``ecpmulti`` writes.
     - ``make field-image``
   * - WU-5
     - medium
     - The timing report took each clock's target from nextpnr's own
       constraint, so a PLL set to 85 MHz instead of 90, or a clock missing
       from the report, passed.
     - Every clock is checked by name and target against the clock table of
       the clock and reset plan.
     - pytest flow checks on report excerpts with 85 MHz and a missing clock
   * - WU-6
     - low
     - A count word above 32, which no compiler writes, would index past the
       32-entry table.
     - The commit refuses such an image (WU-7), so no engine holds one. An
       engine also never takes an event at an index of 32 or more.
     - Testbench scenario ``windows_refuse_count``
   * - WU-7
     - medium
     - A host stages an image that no compiler writes, with a count of 33,
       an entry at position 0, or entries at 200 and then 100, and the commit
       takes it. The engines act on 32 of the 33 entries where the model
       stops, and take the event at 0 at flow byte 131,071 where the model
       takes it at 2^32 - 1, so the verdicts differ. Entries out of order
       stop the table at the first one that the flow has passed, and nothing
       tells the host that its windows are lost.
     - The commit reads words 644 to 676 for 36 core cycles before it stops
       dispatch and refuses the image with the cause in RULE_STATUS. Nothing
       is broadcast, and the generation and word 644 are kept. The model
       makes the same check on its own copy of the staging words.
     - Testbench scenarios ``windows_refuse_count`` and
       ``windows_refuse_position``
   * - WU-8
     - medium
     - A ``reg`` reset falls after the request has reached the core but
       before the broadcast ends. The reset clears the request, so the core
       holds done for one core cycle (11.1 ns) and the 50 MHz synchronizer
       misses it in about 45 % of phases. Word 644 is then not cleared and
       RULE_STATUS keeps the outcome of the commit before.
     - The commit request has no reset and is cleared only by the
       synchronized done, so the handshake completes across the reset.
     - Testbench scenario ``reg_reset_commit_end``
   * - CL-17
     - medium
     - In the full synthesis the tag pipeline's forwarding choice and victim
       choice formed one cone of 11 LUT levels (``pin_data`` to
       ``d_victim``), and the decide stage 11 levels into ``w_value``. Seeds 1
       and 4 of release 1.1 had this path among their worst.
     - The memory stage chooses the newest copy of the set and registers it
       (``newest``), taking the decide stage's value before its register. The
       hit way and the victim are also kept one-hot, the least recent way is
       found from an order matrix, and the decide stage is written flat. The
       pipeline reads and writes the set in the same cycles as before.
     - Equivalence with release 1.1 (``make formal``), proven for the tag
       pipeline and bounded at 28 cycles for the whole dispatcher; testbench CI
       set
   * - CL-18
     - medium
     - The eligibility took the continue flags of the tracked jobs through the
       head pointer, and the least loaded engine selected its room through its
       own number: 11 LUT levels each into ``eligible`` and ``least_room``
       from ``tracked_continues`` and ``half_busy``.
     - The continue flags are kept in job order from the head and shift on a
       pop. The first idle and first single engine are found side by side and
       selected last, and the room of the chosen engine is that of its tracked
       list, because it always has a free half.
     - Equivalence with release 1.1 (``make formal``), bounded at 28 cycles;
       testbench CI set
   * - CL-19
     - low
     - The retry choice was a priority chain over the 32 window entries, 12
       LUT levels from ``retry_last`` to ``retry_slot``, the deepest register
       input of the core.
     - The lowest waiting entry and the lowest one after the last grant are
       isolated on carry chains and encoded side by side.
     - Equivalence with release 1.1 (``make formal``), bounded at 28 cycles;
       testbench CI set
   * - CL-20
     - medium
     - The reorder buffer cleared each writer's 131-bit verdict register
       through its synchronous reset whenever the writer was not granted, so
       the round-robin grant, at the end of the engines' verdict logic, drove
       131 reset pins per writer (slack 0.651 ns on release 1.1). The write
       valid and the pointer enable took the whole grant chain, 10 levels.
     - Verdicts are registered in every cycle with the grant beside them and
       selected after the registers. The write valid and the pointer enable
       use the fact that some writer is granted whenever any is valid.
     - Equivalence with release 1.1 (``make formal``), proven; testbench CI
       set
   * - CL-21
     - low
     - The insert grant (70 loads, 3 LUT levels after the tag pipeline's
       ``clearing``) reaches the reset and enable pins of every window entry.
     - Written flat in the terms it is made of. Its depth and loads in the
       full synthesis did not change, so the path remains (Open).
     - Equivalence with release 1.1 (``make formal``), bounded at 28 cycles
   * - CL-22
     - medium
     - The last flop of the core reset synchronizer, merged by synthesis
       with every copy of the reset, drove the reset of the engines and,
       through its OR with the flush, 390 pins of the other units. On one
       seed it sat beside engine 0 and reached the reorder buffer in a 3.4 ns
       hop, and core_clk fell to 91.53 MHz.
     - The last flop is built and kept once for each engine, the restart
       sequencer, the dispatcher, the copier, the cache, the reorder buffer
       and the top, all sampling the settled second flop, and the flush once
       beside each unit it resets. The reset is released in the same cycle
       as before.
     - Testbench CI set, scenarios ``reset_core`` and ``resets``; place and
       route (runs/pnr-full.md, Release 1.2)
   * - CL-23
     - medium
     - The receive link's descriptor take tested the crossing's full flag,
       the Gray compare of the synchronized read pointer, and fed the queue's
       three prefetch enables in one chain of six LUTs into the queue's block
       RAM enable. rx_sclk missed 150 MHz on two seeds by up to 2 %.
     - The take uses the full flag of the cycle before and is allowed at most
       every other cycle, so that the flag includes the last write, and a
       flush of the crossing stops it at once. The queue's fetch is written
       without the stage and advance terms.
     - Simulation assertion in link_rx that no take meets a full crossing,
       seen to fire in ``same_flow_burst`` with the take made every cycle or
       without the every-other-cycle rule; testbench CI set
   * - CL-24
     - low
     - The compare of ``payload_index`` that marks a block's first word fed
       the enables of the spare block registers, and one seed missed rx_sclk
       at 145.56 MHz on that path.
     - ``block_needed`` is a register kept beside ``payload_index``.
     - Simulation assertion in link_rx that it equals the compare while a
       frame is open, seen to fire in ``traffic_512`` with the flag set one
       word early; testbench CI set
   * - CL-25
     - medium
     - With the forwarded clock stopped, LINK_STATUS read 3 and LINK_SKEW the
       trained skews for as long as the rx domain was held in reset, because
       their source flops were reset on the stopped ``rx_sclk``.
     - Both registers read 0 on the register side while ``rx_reset``, brought
       into the ``reg`` domain, is asserted.
     - Testbench scenario ``clock_loss_status``, 40 reads during a 150 µs stop
   * - CL-26
     - medium
     - A core reset that held the response FIFO full kept the mover in
       RESPOND, so a due refresh came up to 71 cycles late, and would wait
       for the whole of a reset held by an unlocked PLL B.
     - A move ends in IDLE with its response waiting, and IDLE takes a due
       refresh first. A refresh is at most 27 cycles late (SDRAM interface
       timing, Command and access schedule).
     - Testbench scenario ``mover_refresh_core``, and the refresh gap check
       at the SDRAM pins in every scenario
   * - CL-27
     - low
     - MOVER_RESTARTS missed an sdram reset whose RESTARTED a link restart's
       flush dropped, because the notice sent again no longer carried the
       reset flag.
     - MOVER_RESTARTS counts completed initialisations in the ``sdram``
       domain.
     - Testbench scenario ``mover_restart_link``
   * - CL-28
     - medium
     - A core reset that landed as a commit ended cleared done while the
       ``reg`` side's request was still high, so the commit ran again and
       GENERATION advanced by 3.
     - A served flag without reset keeps done through the reset once the
       commit has its outcome.
     - Testbench scenario ``commit_core_reset``, a sweep of the reset over the
       commit's end
   * - CL-29
     - low
     - SDRAM_REFRESHES counted a refresh that an sdram reset replaced by NOP
       on the pins.
     - The event is taken from the command register that drives the pins.
       FILLS and EVICTIONS, which counted a request dropped in the first cycle
       of a reset, are counted where the holding register takes it.
     - Testbench scenario ``mover_double_reset``, and SDRAM_REFRESHES compared
       with the pins wherever the counters are read
   * - CL-30
     - low
     - A program at a protected address with a bad length set
       ``command_error`` alone.
     - Each rule sets its own bit.
     - Testbench scenario ``flash_protect``
   * - CL-31
     - low
     - The assertion that no job is taken after a restart's drain fired on a
       correct run, when the copier took a frame-error job in the first FLUSH
       cycle, before the registered flush reached it.
     - That one free-only job is exempt, with the reason in the
       specification, Resets.
     - Testbench scenario ``restart_drain``, a sweep of the restart over the
       drain
   * - CL-32
     - low
     - The crossing check printed the fixed-phase SDRAM transfers with no
       bound, so it could not fail on them.
     - Both directions are held to the SDRAM interface budget, and a report
       that lacks either fails.
     - tests/python/test_flow_checks.py
   * - CL-33
     - low
     - A core reset while the link restarted raised the restart to the core
       once more, so LINK_RESTARTS advanced by 2, and by a reset after the
       sequencer's advance GENERATION by 2 as well.
     - LINK_RESTARTS counts, and the sequencer advances the generation, once
       until the link control reports the receiver trained, by two flags
       without reset.
     - Testbench scenarios ``join_core``, ``join_core_start``,
       ``join_core_end`` and ``join_controls``
