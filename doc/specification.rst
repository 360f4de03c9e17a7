===========================================
kilikiti-dpi packet-scan coprocessor
===========================================

The kilikiti-dpi coprocessor scans the payload of every packet that a host
network processor sends it and returns one verdict record per packet, in the
order the packets arrived. Scanning is flow-stateful. The automaton state that
one packet of a flow leaves behind is the start state of the flow's next
packet, so a pattern that straddles two packets of a flow is found exactly as
if the payloads were one stream.

The device is the LFE5U-85F, speed grade 8, in the CABGA381 package. Packets
arrive over a source-synchronous LVDS link, are buffered in on-chip block RAM,
and are steered by a dispatcher to one of eight automaton engines. Flow state
lives in 64-byte contexts. 2,048 contexts are cached on chip under SECDED ECC,
and all 262,144 are held in a 128 Mbit SDR SDRAM. A reorder buffer returns the
verdicts in arrival order over a second LVDS link. A QSPI target port carries
control, status, counters and rule images.

Data path
=========

#. The receive link deserializes eight data lanes and a frame lane, checks each
   frame's CRC-32 and writes the payload into ingress blocks taken from a free
   list. At the end of every delimited frame, good or bad, it numbers the frame
   and pushes a descriptor to the core clock.
#. The dispatcher keeps the 32 oldest undispatched descriptors in a window. An
   entering descriptor is looked up in the cache tags. A miss asks the mover
   for the context and does not block the window.
#. Each cycle the dispatcher sends the oldest eligible descriptor to an engine
   (see `Dispatch rules`_). The payload copier moves the payload from the
   ingress blocks into one half of the engine's packet buffer, 8 bytes a cycle,
   and returns each block to the free list.
#. The engine loads the flow's context through cache port A, unless the
   dispatcher marked the job as a direct follower of the same flow, scans one
   byte a cycle, stores the updated context, and posts the verdict into the
   reorder buffer slot given by the frame's sequence number.
#. The reorder buffer releases verdicts in sequence order to the transmit link,
   which frames them and sends cumulative credit counts to the host.

A frame with a bad CRC is not scanned. It takes a reorder slot like any other
frame and is answered with a frame-error verdict, so the host receives exactly
one verdict per frame it sent.

Clocks
======

.. list-table::
   :header-rows: 1

   * - Domain
     - Frequency
     - Source
     - Logic
   * - ``ref``
     - 25 MHz
     - pin, GPLL input of bank 1
     - PLL inputs, power-on reset, receive clock monitor
   * - ``rx_eclk``, ``rx_sclk``
     - 300, 150 MHz
     - forwarded clock pin, ECLKSYNCB, CLKDIVF
     - receive gearing, framer, CRC, ingress write
   * - ``tx_eclk``, ``tx_sclk``
     - 300, 150 MHz
     - PLL A CLKOP, ECLKSYNCB, CLKDIVF
     - transmit framer, gearing, forwarded clock
   * - ``core``
     - 90 MHz
     - PLL B CLKOP
     - dispatcher, cache tags and port A, engines, copier, reorder buffer
   * - ``sdram``
     - 100 MHz, and a copy shifted for read capture
     - PLL A CLKOS, CLKOS2
     - SDRAM controller, mover, cache port B
   * - ``reg``
     - 50 MHz
     - PLL A CLKOS3
     - QSPI target, register file, rule staging write, counters

PLL A runs its VCO at 600 MHz and PLL B at 720 MHz. Every signal that crosses
between domains passes through one of three structures: an asynchronous FIFO
with Gray-coded pointers, a dual-clock block RAM whose ownership is handed over
by such a FIFO, or a two-flop synchronizer on a quasi-static or handshaked
signal. The crossing list is in the clock and reset plan.

Host link
=========

The host link carries frames from the host and verdict and credit records
back, each direction on eight LVDS data lanes, a frame lane and a forwarded
clock at 600 Mb/s a lane. Its word format, frame codes, records, credits,
training, lane deskew and restart are given in the interface chapter, under
Host link.

Lane deskew
-----------

Each IDDRX2F finds its lane's bit alignment by itself, so lanes skewed by a
bit time or more can leave the gearing in different words. The receiver
(``link_deskew``) puts a word delay of 0 to 2 behind every data lane and a
fixed delay of 1 behind the frame lane, and sets the data lane delays from a
marker that the sender puts on all nine lanes in one word.

A lane ``D`` bit times from the frame lane, with slip counts ``s_lane`` and
``s_frame`` between 0 and 3, leaves the gearing ``W = (D + s_lane - s_frame) / 4``
words from it, an integer because both lanes are aligned. For ``|D| <= 4``
this gives ``|W| <= 7 / 4``, so ``W`` is -1, 0 or +1 and three taps cover the
window. Conversely every lane found within a word of the frame lane has
``|D| <= 7``, and the slip counts tell the lanes at 5 to 7 bit times from
those inside. A lane one word late is inside exactly when ``s_lane >= s_frame``,
and one word early exactly when ``s_lane <= s_frame``.

Markers are ``P = 16`` words apart. A lane with ``2 <= |W| <= P - 2`` shows
no marker within a word of the frame lane's and fails. At ``|W| = P - 1`` the
marker of the next or previous period falls one word away and can be taken
for one inside the window. The smallest skew with ``|W| = P - 1`` is
``4 (P - 1) - 3 = 57`` bit times, so every lane up to 56 bit times from the
frame lane is judged correctly. Four whole markers in a row must follow the
last change of a delay before the receiver counts as trained, so a measurement
taken while a lane was still slipping cannot bring the link up.

The window test takes each ALIGNWD pulse to delay the lane's word boundary by
one bit, with four pulses bringing it back to where it started, as the
simulation model of the IDDRX2F does. That direction has not been checked
against the part. If the part moves the boundary the other way, the sign of
``s_lane - s_frame`` in both tests changes.

The deskew adds one rx_sclk cycle to the receive path.

Engine automaton
================

The engine is a runtime-configured automaton after the regular-expression
matcher of the Caribou design (Building Distributed Storage with Specialized
Hardware, section 4.2.2). Character matchers are replaced by a byte-class RAM,
and tokens are started by predecessor states instead of being matched alone
and checked later, so the automaton has no delay lines. Its whole state is the
position vector ``P`` (C = 64 bits) and the state vector ``S`` (S = 32 bits).

Configuration
-------------

.. list-table::
   :header-rows: 1

   * - Name
     - Size
     - Meaning
   * - ``class[b][c]``
     - 256 x 64 bits
     - byte ``b`` is in the class of position ``c``
   * - ``first[c]``
     - 64 bits
     - position ``c`` starts a token
   * - ``pred[c][s]``
     - 64 x 32 bits
     - state ``s`` enables the token that starts at position ``c``
   * - ``trig[s][c]``
     - 32 x 64 bits
     - a match at position ``c`` sets state ``s``
   * - ``sticky[s]``
     - 32 bits
     - state ``s`` stays set once set
   * - ``init[s]``
     - 32 bits
     - state vector of a new flow

State ``16 + r`` is the accepting state of rule ``r``, for r = 0 to 15. An
accepting state may enable tokens through ``pred`` like any other state, and is
never sticky or set in ``init``. The rule language and the compiler that builds
these tables are described in the rule language chapter.

Step
----

For each payload byte ``b``, with ``P`` and ``S`` the vectors before the byte:

.. code-block:: text

   hit[c]    = class[b][c]
   en[c]     = OR over s of (S[s] AND pred[c][s])
   P'[c]     = hit[c] AND (first[c] ? en[c] : P[c-1])        P[-1] = 0
   S'[s]     = (sticky[s] AND S[s]) OR (OR over c of (P'[c] AND trig[s][c]))
   accept[r] = S'[16 + r]

A byte matches if ``accept`` is not zero. ``rule_bitmap`` is the OR of
``accept`` over the packet, ``match_count`` counts matching bytes,
``first_offset`` is the payload offset of the first matching byte and
``first_rule`` is the lowest set bit of ``accept`` at that byte.

A new flow starts with ``P = 0`` and ``S = init``. A state that is set in
``init`` and is not sticky enables its tokens at the first byte of the flow
only, which gives flow-anchored rules.

Rule image
----------

A rule image is 709 words of 32 bits, loaded into the rule staging RAM and
broadcast to all engines at commit. Word addresses:

.. list-table::
   :header-rows: 1

   * - Words
     - Contents
   * - 0 to 511
     - ``class``: word ``2b`` is ``class[b][31:0]``, word ``2b + 1`` is ``class[b][63:32]``
   * - 512 to 575
     - ``pred``: word ``512 + c`` is ``pred[c][31:0]``
   * - 576 to 639
     - ``trig``: word ``576 + 2s`` is ``trig[s][31:0]``, word ``577 + 2s`` is ``trig[s][63:32]``
   * - 640, 641
     - ``first[31:0]``, ``first[63:32]``
   * - 642
     - ``sticky``
   * - 643
     - ``init``
   * - 644
     - event count ``n``, 0 to 32, in bits 5 to 0
   * - 645 to 676
     - event ``e`` in word ``645 + e``: position in bits 16 to 0, gated state
       in bits 20 to 17, set flag in bit 21
   * - 677 to 708
     - event ``e`` in word ``677 + e``: closed rules in bits 15 to 0

Bits that the table does not name are 0, and so are the entries from ``n``
on. An image of words 0 to 643 alone, the layout of release 1.0, is an image
without events once its count word reads 0 (see `Windows`_).

The commit sends words 512 to 708 first and then words 0 to 511, one word a
cycle, along a chain of one register stage an engine. An engine keeps
``class`` in the lower halves of its two byte-class block RAMs and ``first``,
``sticky`` and ``init`` in flip-flops. It holds ``pred`` and ``trig`` as truth
tables in 16 x 4 LUT RAM, as described under Engine size, and builds them
itself: words 512 to 639 are written into the unused upper halves of the
byte-class RAMs as they arrive, and two builders read them back a block at a
time and write the tables. Word 512 starts a new build of the enable tables
and word 576 one of the trigger tables, and the last word of a block releases
that block, so words 512 to 639 must arrive in ascending order. A byte-class
RAM is written and read through the same ports, so a builder reads only in
cycles in which its RAM is not written. The low RAM takes words 512 to 575 and
the even words below 512, and the high RAM words 576 to 639 and the odd words
below 512. The enable builder therefore reads nothing in the first 64 cycles
of the broadcast and the trigger builder nothing in the first 128, and both
read in every other cycle once the byte classes arrive. Counted from the cycle
in which word 512 is at the engine's input, the trigger tables are complete
after 275 cycles and the enable tables after 329. Both lie inside the 709
cycles of the broadcast, so the tables are complete when the broadcast ends.
The engine starts no scan until both builds have finished, and accepts, copies
and loads jobs meanwhile. A ``core`` reset writes nothing into the RAMs and
rebuilds both tables from the parked words in 266 cycles, inside the 512
cycles of the tag clear.

Windows
-------

A rule may carry a window of offset ``o`` and depth ``d``. It then reports a
match at flow byte ``i`` only if some occurrence of its pattern spans flow
bytes ``s`` to ``i`` with ``s >= o`` and ``i <= o + d - 1``. Flow bytes are
counted from the flow's start or restart, the origin of ``^``, so a window
means the same however the flow is split into packets. Offset is 0 to 65,535
and depth 1 to 65,535, and either may be absent. A rule without a window
scans exactly as in release 1.0, and the loop of the automaton is the same
for both.

The start of a window is a gated start state. The compiler gives every
distinct non-zero offset a free state of its own that is sticky, not in
``init`` and triggered by no position, and the start positions of the rules
with that offset are enabled by it instead of by the shared unanchored start
state. Each distinct offset therefore takes one of the 16 free states. The end
of a window is the closed mask ``K``, 16 bits, of rules whose depth has run
out. ``accept`` is masked by it for reporting, and the automaton keeps
running.

Both are driven by an event table of at most 32 entries in the rule image. An
entry holds a flow position ``p`` between 1 and 131,070, the gated state that
is set there if any, and the rules closed from there on. The compiler merges
the boundaries at one position into one entry, and only one distinct offset
can start at a position, so an entry names its gated state by number. Entries
are in ascending order of position. A flow keeps the index ``x`` of its next
event with ``K`` in its context.

For a byte at flow position ``q``, the step becomes:

.. code-block:: text

   P', S'     as in Step
   accept[r]  = S'[16 + r] AND NOT K[r]
   if x < n and p[x] = q + 1 (mod 2^32):
       S'[g[x]] = 1, if entry x sets a gated state
       K        = K OR closed[x]
       x        = x + 1

An event is thus taken with the step of the byte before its position. That
byte is the flow's previous byte, in the same packet or in the flow's
previous packet, so the event is part of the stored context and of the state
that a packet queued behind its own flow on the same engine takes over,
alike. A start token takes no event, and the window state does not depend on
how a packet was dispatched. No event lies at position 0, so a flow that
starts afresh needs none before its first byte. A flow that starts afresh or
restarts begins with ``x = 0`` and ``K = 0``. Every position lies below
2^17, so a flow that has passed its last event never changes its window
state again, and the wrap of the 32-bit ``flow_offset`` cannot reach an
event.

Example. Rule 2 is ``GET`` with offset 100 and depth 50 (events at 100,
setting gated state 1, and at 150, closing rule 2). A flow sends packet A of
flow bytes 0 to 99 and packet B of bytes 100 to 299 that begins ``GET``.
The step of byte 99, the last of A, takes the event at 100 and sets state 1,
and A's stored context holds ``x = 1``. Byte 100 is then enabled as a start,
the match is reported at byte 102 (payload offset 2 of B), and the step of
byte 149 closes rule 2, so a second ``GET`` at bytes 160 to 162 is not
reported. B's verdict is the same whether it loaded A's context or followed A
on the same engine.

Each engine holds the table in 16 x 4 LUT RAM and the count in flip-flops,
written from the broadcast. A unit one token stage ahead of the loop keeps
the entry ``x`` in registers and compares its position with the next byte's
flow position, one comparison a byte. A match travels with the byte's token
to the loop stage, where the gated state enters the state flip-flop through
its synchronous set with the sticky term and the context load, and the next
entry is read from the table in the same cycle. Events on consecutive bytes
are therefore taken at one a cycle, and the cycles a packet takes do not
change. The closed mask is applied in the tally stage. The staged event count
is cleared when a commit completes (see the interface chapter), so an image
that does not write the event section commits without events.

An image whose event section breaks the layout is refused at the commit, so
no engine ever holds one. Before it stops dispatch, the commit reads words 644
to 676 from the staging RAM and refuses the image if the count is above 32, if
an entry below the count has a position of 0 or above 131,070, or if the
positions of those entries do not strictly ascend. A refused commit stops no
dispatch, broadcasts nothing, leaves the generation and the staged image as
they are and reports the cause in RULE_STATUS. The compiler never writes such
an image, and the model refuses exactly the same images.

The event table is not readable from the engines. Each engine's table has one
read port, which the event unit uses on every byte, and a second port for the
host would take 20 more LUT RAM cells an engine, beyond the growth that the
windows are allowed. The staged image reads back at RULE_STAGING before the
commit, and RULE_STATUS gives the event count of the image that the engines
hold. The table itself is checked through verdicts and stored contexts.

Context
=======

A context is 64 bytes, eight 64-bit words. Context ``n`` lives at SDRAM byte
address ``64 n``.

.. list-table::
   :header-rows: 1

   * - Word
     - Bits
     - Field
   * - 0
     - 63:0
     - position vector ``P``
   * - 1
     - 31:0
     - state vector ``S``
   * - 1
     - 63:32
     - ``flow_offset``
   * - 2
     - 31:0
     - ``generation``, the rule generation the state belongs to
   * - 2
     - 32
     - ``poisoned``
   * - 2
     - 38:33
     - ``next_event``, the index ``x`` of the flow's next event
   * - 2
     - 54:39
     - ``closed``, the closed mask ``K``
   * - 2
     - 63:55
     - reserved, 0
   * - 3 to 7
     - 63:0
     - reserved, 0

Words 0 to 3 form beat 0 and words 4 to 7 beat 1 of a cache line. After
configuration every context is cleared to zero, which is generation 0, a value
that the rule generation never takes.

At the start of a packet the engine takes its start state as follows, in order:

#. ``flow_start`` in the header: initial state, status ``FLOW_START``.
#. ``poisoned`` set, or an uncorrectable ECC error in the load: initial state,
   status ``CONTEXT_ERROR``.
#. ``generation`` different from the current rule generation: initial state,
   status ``RESTARTED``.
#. Otherwise the stored ``P``, ``S`` and ``flow_offset``.

The initial state is ``P = 0``, ``S = init``, ``flow_offset = 0``,
``next_event = 0`` and ``closed = 0``. The
stored context after the packet carries the current generation and
``poisoned = 0``. Exactly one of ``FLOW_START``, ``CONTEXT_ERROR`` and
``RESTARTED`` is set when the flow starts afresh, in the order above.
``ECC_CORRECTED`` is added whenever the load corrected a word, so it may appear
with ``RESTARTED`` or ``CONTEXT_ERROR``, never with ``FLOW_START``, which does
not load.

Verdict status
--------------

.. list-table::
   :header-rows: 1

   * - Bit
     - Name
     - Meaning
   * - 0
     - ``FRAME_ERROR``
     - bad CRC; the only bit set. Not scanned, context untouched, ``context``
       and ``length`` from the received header, ``first_offset`` all ones,
       every other field zero
   * - 1
     - ``RESTARTED``
     - the context's generation differed from the current one
   * - 2
     - ``FLOW_START``
     - the header asked for a new flow
   * - 3
     - ``CONTEXT_ERROR``
     - the context was poisoned or had an uncorrectable ECC error
   * - 4
     - ``ECC_CORRECTED``
     - a single-bit error was corrected in the context load
   * - 7:5
     - reserved
     - 0

Dispatch rules
==============

A window entry is eligible when all of these hold:

* its context's cache line is resident,
* no older entry of the same context is in the window,
* and an engine can take it, as below.

If the flow is bound to engine ``e``, and ``e`` holds only packets of this flow
and has a free buffer half, the packet goes to ``e`` with ``skip_load`` set. If
the flow is bound and ``e`` holds any other flow's packet or has no free half,
the packet waits. An unbound flow goes to the engine with the fewest occupied
buffer halves, the lowest-numbered on a tie, and becomes bound to it with
``skip_load`` clear.

A flow is bound from the dispatch of a packet until the cache acknowledges the
second beat of the context store of the flow's last packet on that engine. The
flow's cache line is pinned while any of its packets is in the window, queued
on an engine or running, and until that acknowledge. A pinned line is never
chosen as a victim. ``skip_load`` therefore holds only for a packet queued
behind the previous packet of its own flow on the same engine with the binding
held throughout, and a rule commit, which drains every engine, always ends
every binding.

Cache
=====

The cache holds 2,048 lines of 64 bytes in 512 sets of 4 ways. Context ``n``
maps to set ``n[8:0] XOR n[17:9]`` with tag ``n[17:9]``. Each way has a tag
state:

.. list-table::
   :header-rows: 1

   * - State
     - Meaning
   * - ``INVALID``
     - no context
   * - ``EVICTING``
     - the tag's context is being written back; no engine may use the line
   * - ``FILL_PENDING``
     - the tag's context is being filled; no engine may use the line
   * - ``CLEAN``, ``DIRTY``
     - resident

A miss takes an invalid way if there is one, else the least recently used way
that is resident and not pinned. A ``DIRTY`` victim goes to ``EVICTING`` and
the mover is asked to write it back. When the write-back is acknowledged the
way takes the new tag in ``FILL_PENDING`` and the mover is asked to fill it. A
``CLEAN`` victim goes straight to ``FILL_PENDING``. A lookup that hits an
``EVICTING`` way waits. A miss that finds no victim waits and retries.

The mover handles requests strictly in arrival order, so a write-back of a
context reaches the SDRAM before any later fill of the same context reads it.

Mover messages
--------------

.. list-table::
   :header-rows: 1

   * - Message
     - Direction
     - Fields
     - Action
   * - ``EVICT``
     - core to sdram
     - line, context
     - read the line on port B, write the context to SDRAM
   * - ``FILL``
     - core to sdram
     - line, context
     - read the context from SDRAM, write the line on port B with fresh ECC
   * - ``EVICT_DONE``
     - sdram to core
     - line, corrected, uncorrectable
     - the write-back is in the SDRAM, and whether its decode corrected a word
       or found an uncorrectable one
   * - ``FILL_DONE``
     - sdram to core
     - line
     - the line holds the context
   * - ``RESTARTED``
     - sdram to core
     - none
     - the sdram domain came out of reset; every request without a response is lost

A double-bit error found on an eviction read is written to the SDRAM as a
poisoned context, with ``poisoned`` set and every other field zero.

ECC
---

Every 64-bit word of a line is stored as a (72, 64) SECDED code word, with the
data in bits 63 to 0, the seven check bits of the Hamming positions in bits 70
to 64 and the overall parity in bit 71. Port A encodes engine stores and
decodes engine loads. The mover encodes fills and decodes evictions. A
single-bit error is corrected. In a load it is reported as ``ECC_CORRECTED``,
and the engine's store rewrites the word. A double-bit error in a load is
reported to the engine as uncorrectable, and in an eviction it poisons the
context written to the SDRAM. ECC_CORRECTED and ECC_UNCORRECTABLE count each
load and each eviction once, in the core domain. An eviction's flags travel
with ``EVICT_DONE`` and are counted when it is delivered.

Errors can be injected through the register map (see Error injection in the
interface chapter). Each path flips bits at its own point, after encoding and
ahead of the decoder that the line meets next:

.. list-table::
   :header-rows: 1

   * - Path
     - Bits flipped in
     - Clock
   * - engine store
     - the encoded beat on its way into the port A write register
     - ``core``
   * - write-back
     - the port B read data on its way into the eviction syndrome registers
     - ``sdram``
   * - fill
     - the encoded beat on its way into the port B write register
     - ``sdram``

The setting crosses from the ``reg`` domain by a request and acknowledge
handshake and is copied in the path's own clock, so the flip masks come from
local registers.

Rule commit and generation
==========================

The rule generation is a 32-bit counter in the core domain that is not cleared
by any reset after configuration, starts at 1 and skips 0 when it wraps. A
commit first checks the event section of the staged image (see `Windows`_),
which takes 36 core cycles. An image that passes is committed: the commit stops
dispatch, waits until every engine is idle and every store has been
acknowledged, broadcasts the staged image to all engines, and advances the
generation. Each link restart and each ``core`` reset advances it as well,
once for a restart and every event that joins it (interface document,
Training and restart).

The 36 cycles are counted from the core cycle in which the request is first
seen to the one in which dispatch is stopped, or in which a refused image is
reported done. The 33 words are read one a cycle from the staging RAM, whose
core port has one cycle of latency, and each entry takes two more register
stages to compare. Dispatch runs during the check, so the check adds nothing
to the commit term of the latency budget. A ``core`` reset during the check
starts it again, because the request is still held.

SDRAM
=====

The SDRAM is a generic 128 Mbit SDR part organised as 4 banks of 4,096 rows of
256 columns of 32 bits. Context ``n`` is at bank ``n[1:0]``, row ``n[17:6]``,
columns ``16 n[5:2]`` to ``16 n[5:2] + 15``, moved as two bursts of 8 at CAS
latency 3 with auto-precharge. The timing figures of the part are assumed and
listed in the interface budget.

Resets
======

Each domain has its own reset, asserted at once and released through a
synchronizer in its own clock. After configuration a power-on counter in the
``ref`` domain holds both PLLs in reset for 16 reference cycles and every domain
for 256. A domain leaves reset once its PLL has locked. The RESET register can
reset any one domain alone. No port accepts a transfer while the logic behind it
is in reset. The crossing FIFOs flush on a reset of either side and show full or
empty until both sides are out of reset and the flush is over, the link sends
TRAIN, and the QSPI target ignores a transaction that starts during its reset.

.. list-table::
   :header-rows: 1

   * - Domain reset alone
     - Effect
   * - ``rx`` (register, loss of the forwarded clock, loss of alignment)
     - Frames in reception are lost and the descriptor FIFO is flushed. The card
       restarts the link.
   * - ``tx`` (register, PLL A unlocked)
     - Verdicts in the transmit FIFO are lost. The card restarts the link.
   * - ``core`` (register, PLL B unlocked)
     - Window, scoreboard, engines, copier and reorder buffer are cleared, the
       tags are invalidated over 512 cycles, and dirty lines are lost. The
       generation advances, so no flow resumes from an SDRAM context older than
       its last packet. Responses to mover requests from before the reset are
       never delivered. The card restarts the link.
   * - ``sdram`` (register, PLL A unlocked)
     - The controller reinitialises the part without clearing it, so contexts
       survive. Requests without a response are lost and the mover sends
       ``RESTARTED``, and the core issues every one of them again: ``EVICT``
       for ``EVICTING`` lines and ``FILL`` for ``FILL_PENDING`` lines. Traffic
       continues without a link restart. Verdicts are only delayed. A reset
       during the clear after configuration starts the clear again from
       context 0.
   * - ``reg`` (register, PLL A unlocked)
     - The QSPI target and the register file restart. The staging RAM keeps
       its contents and a running commit completes in the core domain.

A link restart in the core domain is a drain followed by a flush. Dispatch
stops, and after eight cycles, in which a job taken in the last cycle of
dispatch reaches its engine, every engine finishes its queued jobs and its
stores. Then the dispatcher, copier, reorder buffer, cache port A and the core
side of the context store are reset for 16 cycles, the ingress free list is
rebuilt, the generation advances, and the core reports the restart done to the
link. No job reaches an engine or the copier after the drain, with one
exception. The drain does not hold the dispatcher's path for frames with a bad
CRC, and the unit resets are registered, so in the first of the 16 cycles the
copier can still take the free-only job of such a frame. The flush drops that
job, and the rebuilt free list holds its blocks again.

A restart stays open until the receiver has trained again, and every event
in that time joins it. A ``core`` reset that joins resets the link control,
which raises the restart to the core once more, and runs the drain and flush
again. LINK_RESTARTS counts the restart once and the generation advances once,
because two flags without reset record both until the link control reports
the receiver trained. No frame is dispatched before then, so no context of the
advanced generation exists when a joining ``core`` reset drops the dirty
lines.

Budgets
=======

The figures below derive the main sizes. Figures of the SDRAM part are
assumed. The SDRAM rates are those measured on the controller as built, in the
rate table of the SDRAM interface timing document. A miss with its write-back
takes 58 cycles of 100 MHz, so misses can be served at 1.72 M/s, or 220 MB/s
of context traffic. That is below the 280 MB/s that the requirements expect of
the part.

Link and ingress
----------------

A link word is 32 bits at 150 MHz, 600 MB/s in each direction. A frame of
``L`` payload bytes takes ``L + 8`` bytes on the link, rounded up to a word.

.. list-table::
   :header-rows: 1

   * - Case
     - Need
     - Capacity
     - Use
   * - Link payload, 64-byte frames
     - 500 MB/s
     - 600 x 64 / 72 = 533 MB/s
     - 94 %
   * - Link payload, 512-byte frames
     - 500 MB/s
     - 600 x 512 / 520 = 591 MB/s
     - 85 %
   * - Ingress write port
     - 500 MB/s
     - 4 B x 150 MHz = 600 MB/s
     - 83 %
   * - Ingress read port
     - 500 MB/s
     - 8 B x 90 MHz = 720 MB/s
     - 69 %
   * - Verdict records, 64-byte frames
     - 7.81 Mpps x 24 B = 188 MB/s
     - 600 MB/s
     - 31 %

Engines
-------

An engine takes ``L + 4`` cycles for a packet of ``L`` bytes when the next
job's context is loaded during the current scan.

.. list-table::
   :header-rows: 1

   * - Case
     - Need
     - Capacity
     - Use
   * - 64-byte packets
     - 7.81 Mpps
     - 8 x 90 MHz / 68 = 10.6 Mpps
     - 74 %
   * - 512-byte packets
     - 0.977 Mpps
     - 8 x 90 MHz / 516 = 1.40 Mpps
     - 70 %

Cache and SDRAM
---------------

Every packet that loads and stores its context uses four beats of port A.
Every miss moves one 64-byte context in and, when the victim is dirty, one
out. Every packet stores its context, so a victim is always dirty.

.. list-table::
   :header-rows: 1

   * - Case
     - Need
     - Capacity
     - Use
   * - Port A, 64-byte packets
     - 7.81 Mpps x 4 = 31.3 M beats/s
     - 90 M beats/s
     - 35 %
   * - Port B, either rate case
     - 0.977 M misses/s x 4 = 3.9 M beats/s
     - 100 M beats/s
     - 4 %
   * - SDRAM, 64-byte packets, one in eight missing
     - 0.977 M/s x 128 B = 125 MB/s
     - 220 MB/s
     - 57 %
   * - SDRAM, 512-byte packets, every one missing
     - 0.977 M/s x 128 B = 125 MB/s
     - 220 MB/s
     - 57 %

Latency and credit caps
-----------------------

The verdict of a packet must leave within 100 µs of the packet's last byte.
The packet waits for the packets ahead of it, for at most one rule commit,
and for its own processing.

.. list-table::
   :header-rows: 1

   * - Term
     - Arithmetic
     - µs
   * - Own processing of a 2,048-byte packet
     - copy 256 + load 20 + scan 2,048 + store and verdict 40 cycles at 90 MHz, plus 0.4 µs of crossings and link
     - 26.6
   * - One rule commit
     - 738 cycles at 90 MHz with idle engines, as the rate runs measure it: the settle wait, the broadcast of 709 words, the read pipeline and the hand-over; the engine drain is work already counted as ahead
     - 8.2
   * - Packets ahead, slot cap
     - ``SLOT_CAP`` / 1.72 Mpps, the slowest packet rate (64-byte packets that all miss)
     - 37.2
   * - Bytes ahead, block cap
     - ``BLOCK_CAP`` x 64 B / 718 MB/s, the engines' byte rate for 2,048-byte packets
     - 22.8
   * - Total
     -
     - 94.8

The caps are therefore ``SLOT_CAP`` = 64 reorder slots and ``BLOCK_CAP`` = 256
ingress blocks (16 KB), which leaves 5.2 µs of margin. Both remain above what
line rate needs. At 64-byte frames 64 slots cover 8.2 µs of traffic, against a
round trip of about 4 µs through a miss. At 512-byte frames 256 blocks cover
32 packets, or 33 µs. The reorder buffer keeps the 1,024 slots and the ingress
buffer the 768 blocks of the plan, so a sequence number never aliases and the
caps can be raised if the latency limit is relaxed by the host.

The limit holds only while no flow exceeds a tenth of line rate. A flow's
packets are serialized on one engine, and in-order release makes every later
verdict wait for them. The bound is a token bucket: in any interval of length
``T`` a flow sends at most 50 MB/s x ``T`` + 2,048 bytes of payload. At 50 MB/s
against an engine's 90 MB/s, a flow's backlog never exceeds its burst and the
packet in hand, 4,096 bytes, which drains in 45.5 µs. That is inside the
65.2 µs that remain after the packet's own processing and one commit, and the
other engines drain the rest in parallel.

Block RAMs
----------

.. list-table::
   :header-rows: 1

   * - Unit
     - Block RAMs
     - Contents
   * - Engines
     - 8 x 4 = 32
     - packet buffer (2), byte classes with the parked table words (2)
   * - Dispatcher
     - 5
     - tag store (5)
   * - Cache data
     - 64
     - 2,048 lines of two 288-bit beats
   * - Ingress buffer
     - 26
     - data (24), free list (1), block links (1)
   * - Reorder buffer
     - 8
     - 1,024 verdicts of 144 bits
   * - Receive and transmit link
     - 4
     - descriptor queue (4)
   * - Context store
     - 0
     - none
   * - Register port
     - 2
     - rule staging, 1,024 words
   * - Total
     - 141
     - of 208

The counts are the block RAM cells of the synthesized netlist: 16 PDPW16KD,
two in each engine, and 125 DP16KD. Every DP16KD uses ports of 9 or 18 bits.
Its 36-bit form is not used, because yosys and nextpnr lower it with the
halves of the read word on opposite ports (yosys reads bits 17 to 0 of its
inferred 36-bit RAM from DOA, and nextpnr those of the PDPW16KD primitive from
DOB), so one of the two exchanges the halves of every word on a device. The 9-
and 18-bit forms are read alike by both tools. Synthesis stops with the names
of the cells if its netlist holds a DP16KD with a data width of 36, or a
PDPW16KD outside the engines' packet buffers.

The cache data, ingress buffer, reorder buffer and rule staging RAMs are
inferred from arrays, and yosys gives each a 9- or 18-bit shape. The other
memories are instantiated, each for its own reason:

* The engine's packet buffer is written by the copier into one half while the
  engine scans the other, so it needs a write port and a read port, and its
  64-bit word is written in one cycle. With 18-bit ports that takes four
  DP16KD, and an engine may not grow by a block RAM over release 1.0 (see
  Engine size). The buffer is therefore two instantiated PDPW16KD, the 36-bit
  pseudo dual port, which write DI[35:0] and read DO[35:0] and are lowered to
  the device by nextpnr alone. Its bit order depends on that lowering, which
  has not been compared with the vendor's tools or a device. A word read in
  the cycle it is written returns undefined data, which never happens, because
  the copier writes only a half that holds no scan.
* The engine's byte-class RAMs are written only during the broadcast of a
  commit, while the engine is idle. Each holds its 32-bit words as two halves
  of 16 bits at two addresses, one read and written through each port, so a
  word is written or read in one cycle through both ports. This keeps one
  DP16KD a table. Because a port cannot read and write in the same cycle, a
  table builder pauses its reads in the cycles in which its table is written
  (see `Rule image`_).
* The dispatcher's tag store is read in the read stage of its pipeline while
  the write stage writes another operation's set, so it needs a write port and
  a read port. Its 92-bit set word (tags, states, pins and order of the four
  ways, and the pending fill) would take six DP16KD. The store leaves out the
  last place of the order, which is restored on every read from the other
  three because the order is a permutation of the ways, and the remaining 90
  bits take five DP16KD in place of three. A read of the set written in the
  same cycle returns undefined data, and the pipeline never uses it, because
  the forwarding from the last write replaces it.
* The receive link's descriptor queue holds 18 bits of its 58-bit descriptor
  in each of four DP16KD. Port A writes and port B reads through its output
  register (REGMODE_B OUTREG). The output register is used because the route
  from the unregistered output to the next flip-flop could not be kept short
  enough for rx_sclk to keep a third in hand. It takes the place of the
  queue's fabric stage, so the queue's latency is unchanged.

Yosys maps an inferred memory to DP16KD only without the output register,
which nextpnr times at 4.26 ns from clock to output, so a unit that needs the
data sooner copies it into a fabric register beside the RAM. The instantiated
RAMs of the engines and the dispatcher also read without the output register,
as their inferred forms did, so no pipeline changed its latency. The tag store
takes two block RAMs more than its 36-bit form, and its RAMs stay fixed beside
the dispatcher's logic (see the floorplan document).

Engine size
-----------

The step is built around 16 x 4 LUT RAMs (TRELLIS_DPR16X4) that hold ``pred``
and ``trig`` as truth tables, so that no product of the two OR trees needs a
gate or a configuration flip-flop of its own.

An enable table serves positions ``4q`` to ``4q + 3`` and states ``4g`` to
``4g + 3``. It is read at ``S[4g + 3:4g]``, and bit ``j`` of its entry ``a``
is set when ``a`` and ``pred[4q + j][4g + 3:4g]`` share a set bit, which is
the OR of the four products of those states. A position ORs the outputs of its
8 tables. A trigger table serves states ``4k`` to ``4k + 3`` and positions
``4g`` to ``4g + 3``, is read at ``P'[4g + 3:4g]`` and is built the same way
from ``trig``, and a state ORs the outputs of its 16 tables. The sticky term
and a context load enter each state flip-flop through its synchronous set, so
neither widens a tree.

.. list-table::
   :header-rows: 1

   * - Part
     - Arithmetic
     - LUTs
   * - Enable tables
     - 16 x 8 = 128 tables
     - 128 LUT RAMs
   * - Trigger tables
     - 8 x 16 = 128 tables
     - 128 LUT RAMs
   * - Positions
     - 64 x 4 (two ORs of four table outputs, then the class hit with the chain or the enable)
     - 256
   * - States
     - 32 x 5 (four ORs of four table outputs and one of the four)
     - 160
   * - Table builders, match tracking, context, verdict, control
     -
     - about 1,300
   * - Event unit
     - 32 entries of 22 bits and 32 masks of 16 bits, two banks of 16 each
     - about 80 and 20 LUT RAMs
   * - Engine
     -
     - about 1,780 and 276 LUT RAMs

A LUT RAM takes the four LUTs of two slices and a third slice for its write
port, so the 256 of the step occupy about 1,500 LUT sites. An engine therefore takes
about 3,300 LUT sites, and eight engines about 26,500 against the estimate of
30,400. The loop is a table read and two LUT levels on each side of the
position register. With C = 128 the position half of the tables and the
trigger reads would double, and with S = 64 the enable tables would double and
every state OR would widen, so C = 64, S = 32 and R = 16 remain the sizes of
the plan. The configuration takes 128 flip-flops (``first``, ``sticky`` and
``init``) and 2,048 LUT-RAM entries of four bits an engine.

The event unit may grow an engine by at most a tenth of release 1.0 in LUT
sites and flip-flops, as ``flow/unit_size.py`` counts them in the full
synthesis (2,826 LUT sites and 2,131 flip-flops an engine), and by no block
RAM. The table is in LUT RAM because 32 comparators of 17 bits would alone
exceed that, and the byte-class RAMs' one read port is busy on every byte.
