=============
Rule language
=============

Scan rules are written as regular expressions over bytes, one rule per line,
and compiled into the 709-word rule image that every engine loads at a commit.
A rule reports a match at every payload byte where some occurrence of its
pattern ends. An unanchored rule may start anywhere in the flow. An anchored
rule must start at the first byte of the flow, counted from the last flow
start or restart. A rule may also carry a window, which limits the flow bytes
that its occurrences may cover. Because the automaton state and the window
state are carried in the flow context, an occurrence that spans several
packets of a flow is reported exactly as if the payloads had been one stream.

Rule files
==========

Each rule line holds three fields separated by blanks:

.. code-block:: text

   <index> <name> <pattern>

The index is 0 to 15 and selects the rule's bit in ``rule_bitmap`` and its
accepting state ``16 + index``. Every index may appear once. The name uses
letters, digits and ``_.:-`` and is used only in messages and in the map, and
it may carry a window as described below. The pattern is the rest of the line
with leading and trailing blanks removed, so a pattern that begins or ends
with a space must write it as ``\x20`` or ``[ ]``. A line whose first non-blank character is ``#`` is a comment, and
blank lines are ignored. Patterns are read as bytes, so any byte other than a
metacharacter, including one above ``0x7F``, stands for itself.

.. code-block:: text

   # web probes
   0 admin_path GET /adm
   1 shell_exe (cmd|ps)\.exe
   6 elf_magic ^\x7fELF

Windows
=======

A window is written after the name, joined to it by ``@``, with no blank
inside the field:

.. code-block:: text

   <index> <name>@offset=<o>,depth=<d> <pattern>
   <index> <name>@offset=<o> <pattern>
   <index> <name>@depth=<d> <pattern>

A rule with offset ``o`` and depth ``d`` reports a match at flow byte ``i``
only if some occurrence of its pattern covers flow bytes ``s`` to ``i`` with
``s >= o`` and ``i <= o + d - 1``. Flow bytes are counted from the flow's
start or restart, the same origin as ``^``. The offset is 0 to 65,535 and
defaults to 0. The depth is 1 to 65,535, and a rule without one has no end.
Both are decimal, each may be given once, and the offset comes first.
``offset=0`` is allowed and has no cost. An anchored rule may have a depth
but no offset other than 0, and a depth must be at least the length of the
rule's shortest match. Because ``@`` was never allowed in a name, a rule file
without windows means what it meant before windows were added.

.. code-block:: text

   1 host_header@offset=16,depth=200 Host:\x20
   2 late_magic@offset=100 \x7fELF
   4 tenth_digit@offset=10,depth=1 [0-9]
   6 short_path@depth=12 ^GET /[a-z]+

Here ``host_header`` reports ``Host:`` and a space only when all six bytes
lie in flow bytes 16 to 215, ``late_magic`` reports the ELF magic only when
it starts at flow byte 100 or later, and ``tenth_digit`` reports a digit at
flow byte 10 and nowhere else. ``short_path`` reports every byte of a
lower-case path after a ``GET /`` at the start of the flow up to flow byte 11.
A window limits reporting only, and the automaton runs on past its end.

Patterns
========

The syntax is a subset of Python's ``re`` on bytes with ``re.DOTALL``, and a
pattern that is accepted here means the same there. The compiler is checked
against ``re`` on that basis.

.. list-table::
   :header-rows: 1

   * - Construct
     - Matches
   * - ``a``
     - the byte itself
   * - ``\xHH``
     - the byte with hex value ``HH``, exactly two digits
   * - ``\n`` ``\r`` ``\t`` ``\\``
     - line feed, carriage return, tab, backslash
   * - ``\.`` and any other escaped ASCII punctuation
     - the punctuation byte itself
   * - ``.``
     - any byte, line feed included
   * - ``[abc]`` ``[a-z]`` ``[^\r\n]``
     - a byte class with ranges, negated by a leading ``^``
   * - ``\d`` ``\w`` ``\s``
     - ``[0-9]``, ``[A-Za-z0-9_]``, ``[ \t\n\r\f\v]``
   * - ``\D`` ``\W`` ``\S``
     - the complements of the three above
   * - ``(x)``
     - grouping
   * - ``x|y``
     - alternation, an empty branch is allowed
   * - ``x*`` ``x+`` ``x?``
     - zero or more, one or more, zero or one
   * - ``x{m}`` ``x{m,n}`` ``x{,n}`` ``x{m,}``
     - bounded repetition, bounds 0 to 64
   * - ``^`` as the first character
     - anchors the rule to the start of the flow

Inside a class, a ``]`` must be escaped as ``\]``, and a ``-`` is literal when
it is first or last. Class escapes (``\d`` and the others) may appear in a
class but not as the end of a range. A quantifier may not follow another
quantifier, so lazy forms such as ``a*?`` are rejected and ``(a*)?`` must be
written instead. Backreferences, lookaround, ``(?`` groups, word boundaries,
``$`` and ``^`` after the first character are not supported. A rule that can
match the empty string is rejected, because it would report a match at every
byte.

Capacity
========

.. list-table::
   :header-rows: 1

   * - Resource
     - Size
     - Shared by
   * - Positions (C)
     - 64
     - all rules
   * - Free states
     - 16 (states 0 to 15)
     - all rules
   * - Accepting states
     - 16 (state ``16 + r`` for rule ``r``)
     - one per rule
   * - Rules (R)
     - 16
     -
   * - Gated start states
     - one free state for each distinct non-zero offset
     - the rules with that offset
   * - Events
     - 32
     - all rules

The engine's state vector has S = 32 bits, the free and the accepting states
together. The event table holds the window boundaries of all rules, one entry
for each distinct non-zero offset ``o`` and each distinct end ``o + d``, with
boundaries at the same flow byte merged into one entry. A rule adds at most
two entries, so 16 rules never need more than 32. The free states are the
tighter limit, because the gated start states are taken from the same 16.

How rules are built
===================

The compiler builds the Glushkov automaton of each rule, in which every byte
class of the expanded pattern is one position and the follow relation says
which positions may match the next byte. Bounded repetitions are expanded
first. ``x{m}`` becomes ``m`` copies of ``x``, ``x{m,n}`` becomes ``m`` copies
followed by ``n - m`` nested optional copies (``x(x(x)?)?``), and ``x{m,}``
becomes ``m - 1`` copies followed by ``x+`` (``x*`` when ``m`` is 0).

A position is chained to the position before it when that position is its
only predecessor and no state enables it. A chained position has ``first``
clear and follows its neighbour through ``P[c-1]``, so a literal costs one
position a byte and no state. Every other position starts a token, with
``first`` set, and is enabled through ``pred`` by states. Each position hands
on the token starts in its follow set, apart from the one it chains to. Every
distinct set of token starts that is handed on costs one free state, which is
set through ``trig`` by all positions that hand on that set. When the
positions that hand on a set are exactly the rule's last positions, the
rule's accepting state carries the set instead, so ``(ab)+`` and ``abc.*``
need no free state. An accepting state can therefore appear in ``pred`` as
well as in ``trig``.

All unanchored rules share one sticky state that is set in ``init`` and
enables their first positions. Because that state is always set, a follow
state never needs to enable one of these positions again, so ``(ab)+c`` needs
no free state. All anchored rules share one state that is set in ``init``
and is not sticky, which enables their first positions at the first byte of
the flow only.

A ``.*`` whose dot is not a last position, and whose every entry already
enables what follows the ``.*``, needs no position. It is replaced by a
sticky state that its entries set and that enables the positions after it for
the rest of the flow. A leading ``.*`` in any rule costs nothing, because the
shared start state already covers it.

.. list-table::
   :header-rows: 1

   * - Pattern
     - Positions
     - Free states
   * - ``GET /admin``
     - 10
     - 0
   * - ``(ab|xy)cdefgh``
     - 10
     - 1
   * - ``(cmd|ps)\.exe``
     - 9
     - 1
   * - ``a{2,5}b``
     - 6
     - 1
   * - ``a{3,}``
     - 3
     - 1
   * - ``x(ab)+``
     - 3
     - 1
   * - ``(ab)+``
     - 2
     - 0
   * - ``(ab)+c``
     - 3
     - 0
   * - ``abc.*def``
     - 6
     - 1 (sticky)
   * - ``a.*b.*c``
     - 3
     - 2 (sticky)
   * - ``.*abc``
     - 3
     - 0
   * - ``UA:[^\r\n]*sqlm``
     - 8
     - 1

The shared start states come on top, one for the unanchored rules and one for
the anchored rules if there are any. Note that a class costs one position
whatever its size, so ``[a-f0-9]{4}`` costs 4 positions and no state.

A rule with a non-zero offset does not use the shared unanchored start state.
Every distinct non-zero offset gets a gated start state of its own, which is
sticky, not set in ``init`` and set by no position, and which enables the
first positions of every rule with that offset. The event at ``o`` sets it in
time to enable flow byte ``o``, and from then on it acts as the shared state
would. When
every unanchored rule has an offset, the shared state is not allocated. A
depth costs no state. The event at ``o + d`` marks the rule closed, and its
accepting state is masked out of ``accept`` from that byte on.

.. list-table::
   :header-rows: 1

   * - Rules
     - Free states
   * - ``0 a abc`` and ``1 b xyz``
     - 1 (shared start state)
   * - ``0 a@offset=40 abc`` and ``1 b@offset=40,depth=9 xyz``
     - 1 (gated start state for 40)
   * - ``0 a@offset=40 abc`` and ``1 b@offset=80 xyz``
     - 2 (gated start states for 40 and 80)
   * - ``0 a@depth=40 abc`` and ``1 b xyz``
     - 1 (shared start state)

The image layout is given in the Rule image section of the specification.
Unused positions have an empty class and ``first`` clear, unused states are
never set, and event entries past the event count are 0.

Every image that the compiler writes passes the event check of the commit.
Offset and depth are below 65,536, so every position lies between 1 and
131,070, and the merged entries are written in ascending order. The compiler
stops with an internal error instead of writing an image that the check would
refuse.

Errors
======

A rule file that cannot be compiled gives one error and no image. Errors in a
rule start with the rule's index and name, as in
``rule 7 (broken): repeat of a repeat is not supported, use a group at offset
3 of the pattern``.

.. list-table::
   :header-rows: 1

   * - Message
     - Cause
   * - ``expected '<index> <name> <pattern>'``
     - a line with fewer than three fields
   * - ``rule index ... is not 0 to 15``, ``already used on line ...``
     - a bad or repeated index
   * - ``window ... is malformed``, ``gives offset twice``, ``must give offset before depth``
     - a window field that is not one of the three forms above
   * - ``window offset ... is not 0 to 65535``, ``window depth ... is not 1 to 65535``
     - a window value out of range
   * - ``nothing to repeat``, ``repeat of a repeat is not supported``
     - a quantifier without an operand, or after another quantifier
   * - ``missing ')'``, ``unbalanced ')'``, ``missing ']'``
     - unbalanced brackets
   * - ``empty byte class``, ``byte class matches no byte``
     - ``[]``, or a negated class that covers every byte
   * - ``class range is reversed``, ``class range ends must be single bytes``
     - ``[z-a]``, or ``[\d-z]``
   * - ``escape ... is not supported``, ``'\x' needs two hex digits``
     - an escape outside the table above
   * - ``bad repeat bound``, ``repeat bound ... is above 64``, ``is reversed``
     - a malformed or out-of-range ``{m,n}``
   * - ``'^' is only supported at the start of a rule``, ``'$' is not supported``, ``'(?' group syntax is not supported``
     - unsupported anchors and groups
   * - ``pattern can match the empty string``
     - the rule is nullable, for example ``a*`` or ``(a|)``
   * - ``an anchored rule cannot have offset ...``
     - ``^`` with a non-zero offset
   * - ``depth ... is shorter than the shortest match, ... bytes``
     - a window that no occurrence fits in
   * - ``needs more than 64 positions once repeats are expanded``
     - one rule alone exceeds C
   * - ``does not fit, it needs ... positions and ... states of its own, and rules ... to ... together need ...``
     - the rule is the first, in index order, at which the positions or the free states run out, counted as if no rule had an offset
   * - ``too many gated start states: ...``
     - the rules fit, but the distinct non-zero offsets need more free states than are left
   * - ``too many events: ...``
     - the merged boundaries exceed the 32 entries of the event table

Compiler output
===============

The compiler writes the image as 709 lines of eight hex digits, word 0 first,
and on request a map. The map lists for every rule its window and its
positions with their byte classes and whether they start a token, for every
state its kind, its rules, what sets it and the positions it enables, and
then the event table.

.. code-block:: text

   PYTHONPATH=sw python3 -m kkdpi.rules tests/cases/windows.rules -o windows.image --map -

An image without windows has an event count of 0 and words 0 to 643 as
before windows were added. An image file of 644 lines, the layout without the
event table, is also read. The model stages it over words 0 to 643 as the
register port does, so it commits with no events after a commit that was
taken and is refused again after one that was refused.
Lines of the map of ``tests/cases/windows.rules``:

.. code-block:: text

   rule 4 tenth_digit unanchored: positions 28-28 (1), no free state, accept 20
     pattern [0-9]
     window offset=10,depth=1: flow bytes 10 to 10, start state 3, closed by event 3
   state  3 gated rules 4 sticky: set by event at 10 enables [28]
   event  2 at 10: sets state 3
   event  3 at 11: sets state 4, closes rules 4
   positions 55 of 64, states 13 of 16, rules 11 of 16, events 11 of 32

Test vectors
============

The vector writer produces the rule images, frames and expected verdicts that
the top-level testbench replays, and is deterministic for a given seed.

.. code-block:: text

   PYTHONPATH=sw python3 -m kkdpi.vectors --out build/vectors --seed 1 [scenario ...]

.. list-table::
   :header-rows: 1

   * - File
     - Contents
   * - ``<scenario>.image``
     - the rule image, 709 lines of eight hex digits
   * - ``<scenario>.frames``
     - one frame a line, ``<flow_start> <context, 5 hex digits> <length> <bad_crc> <payload hex>``, and phase lines
   * - ``<scenario>.verdicts``
     - one verdict record a frame in frame order, six words of eight hex digits, word 5 the CRC

A line ``phase <action> [argument]`` is performed once every verdict of the
frames before it has arrived. The actions are ``commit <image file>`` (a file
in the same directory), ``link_restart``, ``reset rx|tx|core|sdram|reg`` and
``poison <context>``. A commit, a link restart and a reset of ``rx``, ``tx``
or ``core`` advance the rule generation. All but the commit also restart the
link, so sequence numbers start again from 0. A frame with ``bad_crc`` set is
sent with a wrong CRC word.

``commit_in_traffic <image file>@<n>`` commits without stopping the traffic.
The testbench stages the image before the phase's frames go out and writes
CONTROL once ``n`` of them have started, and the model commits before frame
``n`` of the phase. Because the card holds up to ``SLOT_CAP`` frames and takes
new ones while the request crosses over and the event section is checked, the
commit can fall anywhere near
frame ``n``. The generator therefore makes every frame from ``n - 96`` to
``n + 95`` start its flow with a payload that both images scan alike, starts
each of those flows again on its next frame, and checks that the verdicts stay
the same with the commit moved to either end of that window.

Every context number is below 4,096 unless ``--contexts`` gives another
limit, because the testbench clears only that many contexts. Within that
range a cache set holds 8 contexts, twice its ways.

.. list-table::
   :header-rows: 1

   * - Scenario
     - Traffic
   * - ``short64`` (also ``traffic_64``)
     - 160 frames of 64 bytes on 6 flows, about 6% with a bad CRC
   * - ``short512`` (also ``traffic_512``)
     - 48 frames of 512 bytes on 5 flows, about 5% with a bad CRC
   * - ``mixed``
     - 80 frames of 1 to 2,048 bytes on 8 flows
   * - ``bad_crc``
     - 120 frames, about 30% with a bad CRC
   * - ``sameflow`` (also ``same_flow_burst``)
     - 96 frames on 2 flows in runs of up to 12 back-to-back frames
   * - ``oneset`` (also ``set_conflict``)
     - 160 frames on the 8 contexts of one cache set, so lines are evicted
   * - ``dr01`` (also ``split_token``)
     - split tokens of ``(ab|xy)cdefgh`` and random traffic in packets of 1 to 13 bytes
   * - ``dr02_forwarding``
     - runs of 1 to 8 byte frames on 3 flows of one set, so descriptors meet completions
   * - ``dr03_interleave``
     - 2 flows taking turns, frame by frame
   * - ``dr05_move``
     - 10 flows taking turns with frames of 16 to 1,500 bytes, so flows move between engines
   * - ``poison``
     - two poisoned contexts, answered by a normal frame and by a flow start
   * - ``commit``
     - a commit of a second image, then of the first again
   * - ``link_restart``
     - two link restarts in traffic
   * - ``reset_rx`` ... ``reset_reg``
     - one reset of the named domain between two runs of traffic
   * - ``resets``
     - 20 frames after each of the resets, a link restart, a commit and a poisoned context
   * - ``rate64``, ``rate512``
     - long runs for the rate cases, with 1 in 8 and every frame on a context from a pool larger than the cache
   * - ``rate_nine_flows``
     - 20,000 frames of 64 bytes, 9.7% of them on each of nine flows and 1 in 8 on a context used once, with a commit in traffic after 5,000
   * - ``rate_flow_limit``
     - 5,000 frames of 1 to 2,048 bytes on six flows held at the flow limit, 200 light flows and 1 in 8 on a context used once, with a commit in traffic after 2,500
   * - ``windows_edges``
     - window boundaries on the first, the last and a middle byte of packets, five of them on consecutive bytes
   * - ``windows_carry``
     - a packet that starts on a boundary queued behind its own flow on one engine, and the same bytes after an eviction
   * - ``windows_consecutive``
     - events on eight consecutive bytes, in packets of 1 to 30 bytes
   * - ``windows_release10``
     - a 644-word image committed after a windowed one, where the old event table would set a follow state
   * - ``windows_evict``
     - windowed flows evicted and refilled between their two boundaries
   * - ``windows_commit``
     - a commit in the middle of windowed flows
   * - ``windows_poison``
     - a flow start and a context error inside a window
   * - ``windows_ecc``
     - a double-bit error in the window fields of context word 2, and single-bit errors corrected there
   * - ``netlist_windows``
     - 40 frames on two windowed flows, for the netlist smoke test
   * - ``rate64_windows``, ``rate512_windows``
     - the rate cases on a rule set with windows on 13 of 16 rules, each with a commit in traffic

A flow at the flow limit sends at most 50 MB/s x ``T`` + 2,048 bytes of
payload in any interval ``T``, the tenth of line rate defined in the
specification under Latency and credit caps. The generator counts ``T`` at the
link's own pace, a frame of ``L`` bytes taking ``L + 8`` bytes rounded up to a
word at 600 MB/s. That is the shortest time the frames can take, so a flow
that keeps the bound there keeps it at the pins too. ``rate_flow_limit`` holds
each flow to the bound as it picks frames, and checks every flow again once
the traffic is written.

Before a poison phase the victim's set is filled twice over with other
contexts, because the testbench poisons the copy in the SDRAM and the line
must have been written back and evicted for the next load to see it.

Each scenario checks its own traffic and fails if it lacks what it is meant to
exercise, such as a bad frame, a match, a restart or a match that spans
packets.

Case files
==========

Hand-written cases in ``tests/cases/*.txt`` give frames with their expected
verdicts. ``rule`` lines collect a rule set, which is compiled at the first
frame and again at each ``commit``. A frame line
``frame <flow_start> <context> "<payload>" [bad_crc] [corrected] [uncorrectable]``
takes a quoted payload with ``\xHH``, ``\n``, ``\r``, ``\t``, ``\\`` and ``\"``
escapes, optionally followed by ``*N`` to repeat it, and must be followed by
an ``expect`` line that gives ``status``, ``first``, ``bitmap``, ``count`` and
``flow_offset``, and may give ``sequence``. ``first`` is ``none`` or
``<rule>@<offset>``, and ``status`` is ``0`` or status names joined by ``+``.
A ``rule`` line may give a window in the name field as in a rule file.
The lines ``link_restart``, ``reset <domain>`` and ``poison <context>`` act as
in the vector files.
