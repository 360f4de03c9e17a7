======================================
Context protocol and dispatch pipeline
======================================

The dispatcher owns the cache tags, the pin counts and the flow bindings. A
cache line is used by at most one party at a time, and the tag state of its
way says which. The engines use a line through port A only while it is
resident and pinned. The mover uses it through port B only while the way is
``EVICTING`` or ``FILL_PENDING``. Ownership changes hands only in the
dispatcher's write stage, on a lookup, a mover response or a store done.

Tags and pins
=============

Each of the 512 sets is one word of the tag RAMs and one word of the pin RAM,
read and written together as a single 92-bit value.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - ``12w + 11 : 12w``
     - way ``w`` (0 to 3): state in bits 11:9, tag ``n[17:9]`` in bits 8:0
   * - 55:48
     - LRU order, four 2-bit way numbers, most recent in bits 49:48
   * - 67:56
     - pending fill: valid in bit 67, way in bits 66:65, incoming tag in bits 64:56
   * - 91:68
     - pin count of way ``w`` in bits ``68 + 6w + 5 : 68 + 6w``

The set word is held in the tag store, five block RAMs of 18-bit ports. The
store keeps 90 of the 92 bits and leaves out the last place of the LRU order
(bits 55:54), which the dispatcher restores on every read as the exclusive or
of the other three places and the four way numbers, because the order is
always a permutation of the ways. A line is ``{set, way}``, so line ``l`` is way ``l[1:0]`` of set
``l[10:2]``.

.. list-table::
   :header-rows: 1

   * - State
     - Code
     - Line used by
     - Left on
   * - ``INVALID``
     - 0
     - nobody
     - a miss that takes the way
   * - ``EVICTING``
     - 1
     - the mover, reading for ``EVICT``
     - ``EVICT_DONE``
   * - ``FILL_PENDING``
     - 2
     - the mover, writing for ``FILL``
     - ``FILL_DONE``
   * - ``CLEAN``
     - 3
     - engines of the tag's flow
     - a store done, or a miss that takes the way
   * - ``DIRTY``
     - 4
     - engines of the tag's flow
     - a miss that takes the way

The pin count of a line is the number of window entries that have looked it
up plus the number of jobs of its flow that have been dispatched and whose
store done has not yet passed the write stage. A window entry counts from its
lookup, so a dispatch moves one count from the window to the job and leaves
the total unchanged. Only lookups add to the count and only store dones
subtract from it. A pinned line is never a victim. At most 32 entries and 4
jobs can pin one line, so 6 bits are enough.

A set has at most one write-back in flight. The victim's way keeps its old
tag in ``EVICTING``, because a re-issued ``EVICT`` needs it, and the incoming
flow's tag is held in the pending field. A lookup that matches the pending
tag pins the pending way and waits for its fill exactly as a hit on a
``FILL_PENDING`` way does. Without the pending field a second descriptor of
the incoming flow would miss again and take a second way.

Lookup outcome
--------------

.. list-table::
   :header-rows: 1

   * - Set state seen by the lookup of context ``n``
     - Result
   * - pending tag matches
     - pin the pending way, wait for the fill
   * - way with matching tag in ``CLEAN`` or ``DIRTY``
     - pin it, make it most recent, ready
   * - way with matching tag in ``FILL_PENDING``
     - pin it, wait for the fill
   * - way with matching tag in ``EVICTING``
     - retry later, because the flow's old context is still on its way out
   * - miss, victim ``INVALID`` or ``CLEAN``
     - new tag in ``FILL_PENDING``, pin count 1, ``FILL`` queued
   * - miss, victim ``DIRTY``, no pending fill in the set
     - ``EVICTING``, pending tag set, pin count 1, ``EVICT`` queued
   * - miss, no unpinned victim, a second write-back, or the replay list full
     - retry later

The victim is the first ``INVALID`` way, else the least recently used way that
is resident with a pin count of zero.

Mover link
==========

Every request that the dispatcher makes is appended to the replay list, a
32-entry queue in arrival order that holds the kind, line and context of each
request without a response. A send pointer walks the list and offers each
request on ``mover_request``. Because the mover works strictly in arrival
order, every response must match the oldest entry of the list in kind and
line, and it removes that entry. A response that does not match is a protocol
error. It is dropped, and an assertion reports it in simulation. Each miss
holds a window entry, so at most 32 requests are outstanding. A lookup that
would make a request finds no room when 29 or more are outstanding, because
the count is registered and two requests can still be in the pipeline.

``EVICT_DONE`` turns the way to ``FILL_PENDING`` with the pending tag, clears
the pending field and appends ``FILL`` for the same line. ``FILL_DONE`` turns
the way to ``CLEAN`` and marks every waiting entry of the flow ready.

``RESTARTED`` moves the send pointer back to the oldest entry, so every
request without a response is sent again in its original order, followed by
any that were never sent. No request is offered in the cycle of
``restarted``. An ``EVICTING`` line therefore gets its ``EVICT`` again and a
``FILL_PENDING`` line its ``FILL``. Both are idempotent because the line is
not used by an engine in either state.

Requirements on the context store
---------------------------------

The protocol is correct only if the context store keeps two rules. Both are
found by the message model as counterexamples when they are broken (MC-1 and
MC-2).

#. After a reset of the ``sdram`` domain, ``request_ready`` stays low until
   ``restarted`` is asserted in the core domain. A request
   accepted between the flush and ``restarted`` would reach the mover and then
   be sent a second time by the re-issue.
#. No response to a request accepted before a reset of the core side is
   delivered after that reset. The dispatcher's replay list is empty after its
   reset, and a late ``FILL_DONE`` for a line that has since been filled for
   another flow would match a new request.

Window
======

The window holds up to 32 descriptors that have not been dispatched. A
descriptor waits in an input register for one cycle, in which its context is
compared with every entry, and then enters a free slot together with its
lookup. Frame-error descriptors do not enter the window (see `Frame errors`_).

.. list-table::
   :header-rows: 1

   * - Field
     - Meaning
   * - ``state``
     - ``LOOKUP`` (in the tag pipeline), ``RETRY``, ``WAIT`` (line filling) or ``READY``
   * - ``context``
     - flow context number, compared on entry
   * - ``line``
     - cache line of the flow, valid in ``WAIT`` and ``READY``
   * - ``waiting``
     - an older entry of the same context is in the window
   * - ``tail``, ``next``
     - youngest entry of its context, and the slot of the next younger one
   * - ``binding``
     - engine the flow is bound to, one-hot, zero while unbound
   * - ``resolved``
     - the binding has been taken after the lookup

Sequence number, length, head block and context are kept in distributed RAM
and read when the entry is dispatched. Arrival order is kept in a 32 x 32 age
matrix. Row ``i`` is written one cycle after entry ``i`` enters, with the
entries present at that time, and column ``j`` is cleared when entry ``j`` is
dispatched. Each bit uses its row as clock enable and its column as
synchronous reset, so the matrix needs no logic beyond the pick.

An entering descriptor becomes the successor of the tail entry of its
context, if there is one, and is then waiting. When an entry is dispatched,
its successor stops waiting and takes the binding of the dispatch. A slot is
not reused until the dispatch register that holds it has been released.

Pins, bindings and skipped loads
================================

A flow is bound to an engine while the dispatcher tracks a job of that flow
on it. Each engine has a tracked-job list of up to 4 entries (line and a
continue bit) that is appended one cycle after a dispatch and popped by the
store done of its oldest job in the write stage. The continue bit is set when
the job was dispatched with ``skip_load``, which happens only when the
engine held nothing but the same flow. The jobs of one flow on an engine are
therefore consecutive, and an engine holds a single flow when every entry
after its oldest has the continue bit set. The binding ends when the popped
job is not followed by a continuing entry. A successor that takes the binding
of a dispatch in the same cycle keeps it.

A window entry takes its binding in the cycle after its lookup result, when
the result is ``READY``. The tracked-job lists are compared with the line in
the write stage, and a dispatch appended in that cycle or the next is taken
directly. The entry is not eligible before. A result of ``WAIT`` is unbound,
because a flow with tracked jobs keeps its line resident. A successor takes
the binding of its predecessor's dispatch, and the end of a binding clears it
in every entry whose line matches.

The release lags the cache's acknowledge of the second store beat by the
depth of the store-done queue and the pipeline, which only keeps a line pinned
and a flow bound a few cycles longer. The same lag could carry a binding over
a rule commit, which waits for idle engines only. Each engine therefore has a
``skip_ok`` flag that is set by every dispatch to it and cleared in every cycle
in which ``dispatch_enable`` is low. A bound entry is eligible only while its
engine's flag is set, so after a commit or a link restart drain the next job
of every engine loads its context.

Because of the lag, a skipped job can be offered to its engine up to 16
cycles after the acknowledge of its flow's last store there. The store done
enters the tag pipeline at most 7 cycles after the acknowledge, behind at most
three older ones that enter every other cycle, and reaches the write stage 5
cycles later. The eligibility registered in that cycle still holds the
binding, and its pick is offered 4 cycles after it. The testbench's dispatch
rule monitor allows this lag and no more.

Dispatch
--------

An entry is eligible when it is ready, resolved and not waiting,
``dispatch_enable`` is high, no pick or dispatch is in flight, and its engine
can take it.

.. list-table::
   :header-rows: 1

   * - Flow
     - Engine condition
     - Job
   * - bound to ``e``
     - ``e`` tracks only this flow, ``skip_ok[e]``, a free half, tracked list not full
     - to ``e`` with ``skip_load`` set
   * - unbound
     - the engine with the fewest occupied halves, the lowest-numbered on a tie, has a free half and room in its tracked list
     - to that engine with ``skip_load`` clear

A half is occupied while the engine reports it busy or a job chosen for it
has not yet been reported busy.

.. list-table::
   :header-rows: 1

   * - Cycle
     - Work
   * - eligibility
     - eligibility vector registered, with each entry's binding and the least loaded engine
   * - pick
     - oldest eligible entry chosen with the age matrix
   * - take
     - entry leaves the window into the dispatch register, unless ``dispatch_enable`` has fallen
   * - setup
     - half chosen and reserved, job appended to the tracked list, successor bound
   * - offer
     - engine job and copy job offered until both are taken

The eligibility register is cleared while a pick or dispatch is in flight and
while ``dispatch_enable`` is low. The next pick therefore sees the state after
the previous dispatch, and no decision made before a commit is used after it
(MC-3). The bindings used for ``skip_load`` are held with the eligibility
vector until the pick is taken, because a release in between would otherwise
send a skipped job to the wrong engine (TB-2). A taken job is offered to its
engine two cycles after the take, well within the 8-cycle wait of a rule
commit after it stops dispatch. At most one job is dispatched every three
cycles, against one every 11.5 cycles needed at full rate.

Frame errors
------------

A descriptor with ``frame_error`` set produces a verdict with only
``FRAME_ERROR`` in its status, its sequence number, context and length, a
``first_offset`` of all ones and zero match fields. It also produces a copy
job with ``free_only`` set that returns its ingress blocks. Both wait for
their own handshakes, and the copy job gives way to a dispatch.

Pipeline
========

Set operations pass through five stages. One operation enters at most every
other cycle, chosen in this order: the oldest queued store done, a mover
response, then a new descriptor or a retry, which alternate when both wait.
Retries are taken in turn, starting after the last one granted (TB-1).

.. list-table::
   :header-rows: 1

   * - Stage
     - Work
   * - read
     - set address presented to the RAMs
   * - memory
     - newest copy of the set chosen from the decide stage, the last write and the RAM output, and registered
   * - compare
     - tags, pending tag, victim and pin increments and decrements, with the hit way and victim also one-hot
   * - decide
     - outcome and new set value
   * - write
     - RAMs written, and entry state and line, wake, release, replay append and tracked-list pop
   * - resolve
     - binding of a ready lookup taken

Because operations are at least two cycles apart, no two are ever in adjacent
stages and no stall is needed. The RAM output in the memory stage was read
when the operation left the read stage, so it misses at most two writes:
that of the operation now in the decide stage and the last one. The memory
stage takes the decide stage's new set value, before its register, if that
operation holds the same set, else the last write if it was to the same set,
else the RAM output, and registers the choice for the compare stage. The last
write is the one in the write stage while there is one, and is held from
there until the next. The interval costs no throughput that matters. A
packet needs two operations (its lookup and its store done) and a miss two more (its
responses), against one packet every 11.5 cycles at full rate, which uses
less than half of one operation every other cycle.

Resets
======

A core reset, and the flush that ``kk_core`` applies during a link restart,
clear the window, the tracked-job lists, the replay list and the store-done
queue at once. The tag and pin RAMs are then cleared one set per cycle, 512
cycles, with ``descriptor_ready``, ``mover_response_ready`` and ``ready`` held
low until the last set is written. Dirty lines are dropped without
write-back. This is safe because every such reset advances the rule
generation, so no flow resumes from a context stored in an older generation.

A reset of the ``sdram`` domain alone leaves the tags, pins and bindings
intact. The dispatcher only re-issues on ``RESTARTED`` as described above.

Model checking
==============

Two Murphi models are checked with Rumur by ``make -C model``, which builds
both verifiers, runs them, prints state counts and times and fails on any
error, deadlock, liveness failure, unparsed output, missing tool or a run
longer than 5 minutes. ``make -C model faults`` sets each fault switch of the
models in turn and fails unless the switch is caught.

The message model (``context_protocol.m``) has three flows in one set of two
ways, two engines with two halves, a window of three entries, four packets, an
SDRAM reset, a core reset and a rule commit. Each step of a request is an
atomic rule: lookup, send, mover step, response, load and store beats, scan.
Data is a version per flow that every scan increments, tagged with flow and
generation, and every engine keeps its own copy for skipped loads.

The pipeline model (``dispatch_pipeline.m``) has two flows in one set of one
way, two engines with two halves, a window of two entries and three packets,
an SDRAM reset, a core reset and a rule commit. One rule is one clock cycle,
with the descriptor, store done, mover progress, scan ends and ``RESTARTED``
as inputs. It holds the RAM and its registered read data, the five stages,
the last write, the window with its bindings, the resolve stage, the
eligibility, pick and dispatch registers, the tracked-job lists, the
store-done queue and the replay list, and computes every register from the
values before the edge as the RTL does.

.. list-table::
   :header-rows: 1

   * - Property
     - Message model
     - Pipeline model
   * - no flow on two engines
     - invariant
     - invariant
   * - no flow in two ways
     - invariant
     - invariant
   * - pin count equals window entries plus tracked jobs
     - invariant
     - invariant, every cycle
   * - a pinned line is never a victim
     - assertion at victim choice
     - through the pin invariant
   * - engine and mover never on one line
     - invariant and assertions at every port access
     - assertion at every mover step
   * - a load sees the last store, no torn load, restart only without a current store
     - assertions at scan
     - no load while a job of the flow is outstanding
   * - skipped load only from the flow's own state on the same engine, with no other engine and no commit between
     - assertion at scan
     - assertion at scan
   * - packets of a flow scanned in arrival order
     - assertion at scan
     - assertion at scan
   * - a flow never on both sides of another flow in one engine
     - invariant
     - continue bits match the tracked flows
   * - every response matches the oldest request, and the tag state expects it
     - error otherwise
     - error otherwise
   * - a resolved head of a flow holds its flow's binding
     -
     - invariant
   * - no two operations in adjacent stages
     -
     - invariant
   * - every packet completes, no pin is leaked
     - liveness and deadlock check
     - liveness
   * - no RAM word used before the clear
     -
     - undefined-read check

The models leave out ECC, poisoned contexts and ``flow_start``, frame-error
descriptors, the payload copy, and the verdict contents. The pipeline model
holds one set, so the set compare of the forwarding is always true and the
path through the RAM read is used only when no write is held. It treats a
flow by identity where the RTL compares contexts and lines, and the
successor chain as the older entries of the flow. Its engines take an
offered job at once, as the RTL engines do for a half that is free, and its
replay list has exactly one place per way, where the RTL keeps a margin of
three. Window size, engine count and packet count are far below the real
ones, so it cannot show starvation among many retries (TB-1). Each kind of
reset and the rule commit happen at most once in a run, and a commit is
assumed to keep ``dispatch_enable`` low for at least one cycle. In the message
model a store done reaches the dispatcher in the same step as the second
beat.

Counterexamples
===============

Each row is a case that a model or a unit simulation of the dispatcher
produced, the fix now in the design, and the situation that repeats it on the
RTL, under a name for reference. The names are not cases of the testbenches.
The dispatcher testbench reaches the situations of MC-3, MC-4 and TB-2 in its
short runs, and tb/dispatcher/faults.sh removes each of those fixes in a copy
of the design and requires the short runs to fail. The fault switch of the
model restores the unfixed behaviour.

.. list-table::
   :header-rows: 1

   * - Name
     - Case
     - Fix
     - Situation
   * - MC-1
     - An SDRAM reset flushes a ``FILL``. The core sends a new request after the flush and before ``RESTARTED``, then re-issues the list, so the mover fills one line twice and the second ``FILL_DONE`` has no request (``REQUEST_GAP``).
     - ``request_ready`` stays low until ``restarted`` (context store), and no request is offered in the cycle of ``restarted``.
     - ``mc1_sdram_reset_mid_miss``: SDRAM reset while a miss is outstanding, with new misses queued behind it
   * - MC-2
     - A core reset while the mover writes a line. The mover's late ``FILL_DONE`` reaches a core whose replay list is empty (``STALE_RESPONSE``).
     - No response to a pre-reset request after a core-side reset (context store).
     - ``mc2_core_reset_mid_fill``: core reset during a fill, then traffic to the same set in the first cycle after ``ready``
   * - MC-3
     - Eligibility registered while a commit is starting is used after the commit, so a bound entry is dispatched with ``skip_load`` and resumes an old-generation state (``STALE_ELIGIBLE``).
     - The eligibility register is cleared while ``dispatch_enable`` is low.
     - ``mc3_commit_behind_flow``: two back-to-back packets of one flow with a commit between them
   * - MC-4
     - The binding release lags the store acknowledge, a commit completes on idle engines, and the next packet of the flow skips its load into the new generation (``NO_SKIP_CLEAR``).
     - ``skip_ok`` per engine, cleared while ``dispatch_enable`` is low.
     - ``mc3_commit_behind_flow``
   * - MC-5
     - A ready lookup takes its binding in the cycle that a dispatch of its flow is set up, misses the job that is not yet tracked, and is later dispatched unbound while that job is outstanding (``NO_RESOLVE_BYPASS``).
     - The dispatch of the write-stage cycle and of the resolve cycle is taken directly.
     - ``mc5_lookup_on_dispatch``: a packet of a flow whose lookup completes as the previous packet of the flow is dispatched
   * - MC-6
     - A store done ends a binding in the cycle that the flow's next packet is set up as a skipped job, and the release clears the binding that the successor has just taken, so the packet after it is dispatched unbound while the flow's job is outstanding (``RELEASE_OVER_SUCCESSOR``).
     - A successor's binding takes priority over a release in the same cycle.
     - ``mc6_store_done_on_dispatch``: three packets of one flow with the store done of the first as the second is dispatched
   * - MC-7
     - DR-02. Without forwarding from the write stage or from the last write, a lookup and a store done on one set lose one pin count update (``NO_WRITE_FORWARD``, ``NO_LAST_WRITE_FORWARD``).
     - Forwarding from both into the compare stage.
     - ``mc7_entry_on_completion``: a lookup entering with a store done and with a fill done of the same set
   * - MC-8
     - DR-02. Operations in adjacent stages, with no stall, so two descriptors of one flow both miss and allocate (``BACK_TO_BACK``).
     - One operation every other cycle.
     - ``mc8_back_to_back_flow``: two descriptors of a missing flow in consecutive cycles
   * - MC-9
     - Tags used after a reset before the clear has run (``NO_CLEAR``).
     - No transfer before ``ready``.
     - ``mc9_first_cycle_after_reset``: a descriptor offered in the first cycle after ``ready``
   * - MC-10
     - DR-03. A bound flow follows another flow on its engine with ``skip_load`` and starts from the other flow's state (``SKIP_WHEN_BOUND``).
     - The packet waits while its engine holds another flow.
     - ``mc10_shared_engine``: flows A and X alternating on a single free engine
   * - MC-11
     - DR-05. Binding and pin released at the end of the scan. The next packet loads on another engine before the store lands, or the line is evicted under the store (``EARLY_RELEASE``).
     - Release on the store done of the second beat.
     - ``mc11_release_on_second_beat``: back-to-back packets of one flow with port A held busy between the store beats
   * - MC-12
     - DR-08. ``RESTARTED`` ignored. The flushed fill is never answered and the flow's packets never complete (``NO_REISSUE``).
     - Re-issue from the oldest request.
     - ``mc1_sdram_reset_mid_miss``
   * - MC-13
     - An engine skips the load because its last job was of the same flow, although the binding had ended and a commit had come between (``SKIP_BY_ENGINE_MEMORY``).
     - ``skip_load`` only from a held binding.
     - ``mc3_commit_behind_flow``
   * - MC-14
     - A bound flow queues behind another flow on its engine with a load, and the two flows keep each other bound on one engine (``SHARED_ENGINE``).
     - The packet waits while its engine holds another flow.
     - ``mc10_shared_engine``
   * - TB-1
     - With 40 contexts on two sets, the oldest entries of several flows retry while younger entries of the same flows hold every way, and retries always chose the lowest slot, so the window stopped.
     - Retries are taken in turn after the last one granted.
     - ``tb1_retry_turns``: 40 contexts in two sets, window full
   * - TB-2
     - A binding released between the pick and the take cleared the engine of a skipped job, which went to engine 0 with ``skip_load``.
     - The bindings used by the pick are held until the take.
     - ``tb2_release_before_take``: store done of a flow's last job in the cycle after its next packet is picked

MC-3 was first reported by the pipeline model. MC-1, MC-2 and MC-4 to MC-6
are hazards that were seen while the models were written, and each model
gives a counterexample for them once the fix is removed. MC-7 to MC-14
reproduce faults of the plan that the design review had found, and show that
the checks catch them. TB-1 and TB-2 were found in a unit simulation of the
dispatcher, TB-1 because the models are too small for it and TB-2 in a change
made after the model was written. The pipeline model now holds the bindings
of the pick as the RTL does.
