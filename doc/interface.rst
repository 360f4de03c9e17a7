=========
Interface
=========

This chapter gives what can be observed at the pins and registers of the
coprocessor, in enough detail to verify the design from it. The automaton, the
rule image and the context are in the specification, under Engine automaton
and Context.

Ports
=====

Every port is placed by the LPF, and a check of the LPF against the device
database confirms each site's bank, the A/B pair of every LVDS output and the
clock-capable pin of the forwarded clock. An LVDS port names the true pin of
its pair. Banks 2, 3 and 6 run at 2.5 V and banks 0, 1 and 8 at 3.3 V, set by
the board.

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Pins
     - Bank
     - I/O standard
     - Function
   * - ``ref_clk``
     - in
     - A19
     - 1
     - LVCMOS33
     - 25 MHz reference, GPLL input
   * - ``rx_clk``
     - in
     - H2
     - 6
     - LVDS, 100 ohm on-chip termination
     - forwarded clock from the host, 300 MHz, centred in the data eye
   * - ``rx_frame``
     - in
     - G2
     - 6
     - LVDS, 100 ohm
     - frame lane from the host
   * - ``rx_data[7:0]``
     - in
     - J4, J3, K2, H1, K4, L4, M4, N4
     - 6
     - LVDS, 100 ohm
     - data lanes from the host, 600 Mb/s each
   * - ``tx_clk``
     - out
     - J19
     - 2
     - LVDS
     - forwarded clock to the host, 300 MHz, edge-aligned with the data
   * - ``tx_frame``
     - out
     - L20
     - 3
     - LVDS
     - frame lane to the host
   * - ``tx_data[7:0]``
     - out
     - G19, E20, C20, K16, L16, N16, N17, N19
     - 2, 3
     - LVDS
     - data lanes to the host
   * - ``sdram_clk``
     - out
     - A9
     - 0
     - LVCMOS33
     - SDRAM clock, 100 MHz
   * - ``sdram_cke``, ``sdram_cs_n``, ``sdram_ras_n``, ``sdram_cas_n``, ``sdram_we_n``
     - out
     - C10, C9, D10, E10, B9
     - 0
     - LVCMOS33
     - SDRAM command
   * - ``sdram_ba[1:0]``
     - out
     - D9, E9
     - 0
     - LVCMOS33
     - SDRAM bank address
   * - ``sdram_a[11:0]``
     - out
     - E6, D6, E7, D7, C6, C7, E8, D8, C8, B8, A7, A8
     - 0
     - LVCMOS33
     - SDRAM address
   * - ``sdram_dqm[3:0]``
     - out
     - B10, A10, A11, B11
     - 0
     - LVCMOS33
     - SDRAM byte masks
   * - ``sdram_dq[31:0]``
     - inout
     - D11, E11, B12, C12, D12, E12, A12, A13, B13, C13, D13, E13, A14, C14,
       D14, E14, A15, B15, C15, D15, E15, A16, B16, C16, D16, B17, C17, A17,
       B18, A18, B19, B20
     - 1
     - LVCMOS33
     - SDRAM data
   * - ``flash_cs_n``
     - out
     - R2 (CSSPIN)
     - 8
     - LVCMOS33
     - configuration flash select
   * - ``flash_io[3:0]``
     - inout
     - W2, V2, Y2, W1
     - 8
     - LVCMOS33
     - configuration flash data; its clock leaves through USRMCLK
   * - ``qspi_sck``
     - in
     - T3
     - 8
     - LVCMOS33
     - register port clock, up to 10 MHz
   * - ``qspi_cs_n``
     - in
     - U2
     - 8
     - LVCMOS33
     - register port select
   * - ``qspi_io[3:0]``
     - inout
     - V1, U1, T1, R1
     - 8
     - LVCMOS33
     - register port data

Host link
=========

Each direction has eight data lanes, a frame lane and a forwarded clock. A lane
carries 600 Mb/s, DDR on a 300 MHz forwarded clock. The gearing collects four
bits of every lane per 150 MHz word, so one link word is 32 data bits and a
4-bit frame code. Lane ``i`` carries word bits ``4i+3`` down to ``4i``, most
significant bit first.

Frame codes
-----------

.. list-table::
   :header-rows: 1

   * - Code
     - Name
     - Meaning
   * - ``1100``
     - IDLE
     - no frame word; the data lanes carry the idle pattern
   * - ``1110``
     - START
     - first word of a frame or record
   * - ``1010``
     - DATA
     - inner word
   * - ``1000``
     - END
     - last word of a frame or record
   * - ``0000``
     - MARK
     - training marker; the framing treats it as an IDLE word

Word alignment is found and watched on IDLE words. Every rotation of ``1100``
other than itself is a distinct code, so an IDLE word seen as ``0110``,
``0011`` or ``1001`` means the word boundary has slipped. MARK is not a
rotation of any other code. Any code outside the table, a START inside a
frame, or a DATA or END outside one is a framing violation.

Idle patterns
-------------

.. list-table::
   :header-rows: 1

   * - Pattern
     - Data lanes
     - Sent while
   * - TRAIN
     - ``32'hCCCC_CCCC`` (``1100`` on every lane)
     - the sender's receiver is not trained
   * - SYNC
     - ``32'hFFFF_FFFF``
     - the sender's receiver is trained and the peer's is not known to be
   * - READY
     - ``32'h0000_0000``
     - the sender is up and has nothing to send
   * - MARK
     - ``32'hAAAA_AAAA`` (``1010`` on every lane), frame code ``0000``
     - in place of every sixteenth word while TRAIN is sent

TRAIN and MARK together make up the training pattern. The sender counts words
from its reset and sends MARK on the words whose count is a multiple of 16.
While it sends TRAIN and SYNC in turn, TRAIN goes on the even words, so MARK
always takes a TRAIN turn.

The frame lane is aligned on every word by its own ALIGNWD, whenever it shows a
rotation of ``1100``. A data lane is aligned on IDLE words by its own ALIGNWD,
whenever its nibble is none of ``1100``, ``1111``, ``0000`` and ``1010``. The
wider test is needed because a lane three bits out sees the TRAIN and SYNC
turns as ``0111`` and ``1110``, neither of which is a rotation of ``1100``.
SYNC and READY look the same in every rotation of a lane, so they are
recognised once the lanes are aligned and deskewed.

Lane deskew
-----------

The receiver aligns all nine lanes to one word when every data lane arrives
within 4 bit times of the frame lane, either side. Bit alignment leaves each
data lane up to one word ahead of or behind the frame lane. The frame lane is
read one word behind the gearing and every data lane zero, one or two words
behind, as set by the deskew.

While the receiver is not trained, every MARK on the frame lane that comes
between two IDLE words is measured. For each data lane the receiver looks for
the nibble ``1010`` in the word before the frame lane's MARK, in the same word
and in the word after it, and takes the lane's word offset ``W`` as -1, 0 or
+1 (positive when the lane arrives later). Every ALIGNWD pulse delays its lane
by one bit, and the receiver counts the pulses of each lane modulo 4 from the
gearing reset (``s``). The lane's skew against the frame lane is then

``D = 4 W - (s_lane - s_frame)`` bit times,

and the lane is inside the window when ``|D| <= 4``. A lane inside the window
gets the delay that lines its marker up with the frame lane's. A lane whose
marker is not found exactly once, or that lies outside the window, keeps its
delay and fails the measurement. Each measurement replaces the last, so a lane
that comes back inside the window lets training go on. The result is shown
in LINK_STATUS and LINK_SKEW.

A lane is judged correctly when ``|D|`` is at most 56 bit times (93 ns). Once
the receiver is trained the delays hold still, and a MARK whose data lanes are
not all ``1010`` is a loss of word alignment.

The sampling point is fixed, with each lane's input delay in ``ECLK_CENTERED``
mode. The part of each lane's skew below one bit time must fit in the data eye
with every other term of the receive budget (host link pin timing, Receive).
The testbench adds up to 240 ps.

Host receiver deskew
--------------------

The card launches all nine of its lanes from one gearing with one word
boundary, and the board and the host's own receiver can still move each lane
by whole bit times. The host receiver must line the card's lanes up from the
framing alone, and its window is the card's: every data lane within 4 bit
times of the frame lane, either side. The host receiver must

#. find the word boundary of the frame lane on IDLE codes,
#. measure each data lane against the frame lane on every MARK of the frame
   lane that comes between two IDLE words, while it is not trained,
#. delay every data lane that is inside the window so that its marker lines
   up with the frame lane's, and
#. count itself trained only under the three conditions of Training and
   restart, with its own window and its own four whole markers.

The skew ``D`` of a data lane is the number of bit times by which its marker
nibble ``1010`` follows the frame lane's MARK, negative when it leads. A host
that aligns each lane to a word by bit slips, as the card does, gets ``D``
from the word offset and the slip counts with the formula above. A host that
keeps the bits of each lane can look for the nibble at every bit offset.
Markers are 64 bit times apart, and ``1010`` occurs at no bit offset of TRAIN
and SYNC words next to each other or to a marker. A search 28 bit times either
side of the frame lane's marker therefore finds the marker of every lane up to
28 bit times away exactly once. A lane is judged inside or outside the window
correctly up to 59 bit times, because only a lane at least 60 bit times away
can show the marker of the next or previous period within 4 bit times. A
marker next to other words, such as the first after a restart of the card,
can be measured wrongly, and the next measurement replaces it before four
whole markers can follow.

A lane whose marker is not found exactly once, or that lies outside the
window, keeps its delay, and the host must report the lane and its measured
skew. The host then stays at step 1 of Training and restart. It never sends
SYNC, so the card's transmitter keeps sending the training pattern, neither
side comes up and the card takes no frame. The card's LINK_STATUS shows its
own receiver trained.

Once the host is trained its delays hold. A data lane that moves by a bit
time after that breaks the CRC of the records that follow, and a frame lane
that moves breaks the framing, so the host restarts the link on the first
verdict that fails its CRC or on the framing violation. The new skew is
measured on the markers that the restarted card sends. The part of each lane's skew below one bit time must fit
in the host's sampling window of the transmit budget (host link pin timing,
Transmit), and the budget of the whole-bit part is in the same chapter under
Transmit lane skew.

Frames from the host
--------------------

A frame is a header word, the payload padded with zero bytes to a whole word,
and a CRC word.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 31
     - ``flow_start``: the context belongs to a new flow and is not loaded
   * - 30
     - reserved, sent as 0 and ignored
   * - 29:12
     - ``context``, the flow context number
   * - 11:0
     - ``length``, payload bytes, 1 to 2,048

The first payload byte is bits 31:24 of the second word. The CRC word is
CRC-32 as in IEEE 802.3 (reflected polynomial ``0xEDB88320``, initial value
and final XOR ``0xFFFFFFFF``, the value that ``zlib.crc32`` returns) over the
header and padded payload bytes in order of transmission, with each word sent
most significant byte first. A frame is ``2 + ceil(length / 4)`` words. A frame
whose word count disagrees with its length, or whose length is 0 or above
2,048, is a framing violation. A frame with a bad CRC is delimited correctly
and is answered with a frame-error verdict.

Records to the host
-------------------

The card sends verdict records and credit records, each framed by START, DATA
and END codes. Bits 31:28 of the first word give the record type. The last
word of every record is the CRC-32 of the words before it, computed as for
host frames.

Verdict record, six words:

.. list-table::
   :header-rows: 1

   * - Word
     - Bits
     - Field
   * - 0
     - 31:28
     - type, ``4'h1``
   * - 0
     - 27:24
     - reserved, 0
   * - 0
     - 23:16
     - ``status``, as in the specification under Verdict status
   * - 0
     - 15:0
     - ``sequence``, the frame's number since the last link restart, modulo 65,536
   * - 1
     - 31
     - ``first_valid``, a rule matched in this packet
   * - 1
     - 30:28
     - reserved, 0
   * - 1
     - 27:24
     - ``first_rule``, the lowest rule that matched at the first matching byte
   * - 1
     - 23:18
     - reserved, 0
   * - 1
     - 17:0
     - ``context``
   * - 2
     - 31:16
     - ``rule_bitmap``, bit ``r`` set if rule ``r`` matched anywhere in the packet
   * - 2
     - 15:0
     - ``first_offset``, payload offset of the first matching byte, ``16'hFFFF`` if none
   * - 3
     - 31:16
     - ``match_count``, payload bytes at which any rule matched, saturating at 65,535
   * - 3
     - 15:12
     - reserved, 0
   * - 3
     - 11:0
     - ``length``, the header's payload length
   * - 4
     - 31:0
     - ``flow_offset``, bytes scanned in the flow after this packet, modulo 2\ :sup:`32`
   * - 5
     - 31:0
     - CRC-32 of words 0 to 4

Credit record, two words:

.. list-table::
   :header-rows: 1

   * - Word
     - Bits
     - Field
   * - 0
     - 31:28
     - type, ``4'h2``
   * - 0
     - 27:14
     - ``block_credits``, cumulative ingress blocks granted, modulo 16,384
   * - 0
     - 13:0
     - ``slot_credits``, cumulative reorder slots granted, modulo 16,384
   * - 1
     - 31:0
     - CRC-32 of word 0

The host ignores a credit record with a bad CRC, because the next one repairs
it. A verdict record with a bad CRC, or any framing violation seen by the host,
makes the host restart the link.

Credits
-------

The host may send a frame of ``length`` bytes only while it holds
``ceil(length / 64)`` block credits and one slot credit. Both counts start at 0
after a link restart. The card grants the initial allowance (``BLOCK_CAP`` and
``SLOT_CAP``, derived in the specification under Latency and credit caps) in its first credit
record, and each freed ingress block or released reorder slot adds one. The
card sends a credit record whenever a count has changed and no verdict is
waiting, and at least once every 64 words in any case. It repeats unchanged
counts only for that keep-alive, never sooner than 48 words after the previous
credit record.

Training and restart
--------------------

Each side trains its own receiver on the peer's training pattern and tells the
peer when it has done so. In this section a TRAIN word is either TRAIN or MARK.
A receiver is trained once all three of these hold:

* it has seen 256 aligned TRAIN words since its last reset or link restart,
  counting TRAIN words only,
* the last marker measured put every data lane inside the deskew window,
* four MARK words in a row have arrived whole after the deskew, counted again
  from zero whenever the deskew changes a delay or finds a lane outside.

#. While its receiver is not trained, a side sends TRAIN.
#. Once its receiver is trained, it sends TRAIN and SYNC in turn, so that a
   peer that is still training keeps seeing TRAIN words.
#. Once it has received 16 SYNC or READY words and its own restart work is
   done, it sends READY.
#. It is up once it sends READY and has received 16 consecutive READY words.
   Only then may it send frames or records. The card sends its first credit
   record at that point.

Neither side waits for the other to come out of reset first, because a side
that is already trained goes on sending TRAIN words until it hears SYNC or
READY.

A card whose receiver finds a lane outside the window stays at step 1. It
never sends SYNC, so neither side comes up, the host holds no credits and the
card takes no frame. LINK_STATUS shows the failure and the lanes.

The card restarts the link on any of these events: a framing violation, a lost
word alignment, a loss of the forwarded clock, a reset of the ``rx``, ``core``
or ``tx`` domain, or 16 consecutive TRAIN words received while up. The host
restarts it on a framing violation, a bad verdict CRC, or 16 consecutive TRAIN
words received while up. A restarting side resets its receiver's trained state
and begins again at step 1. A restarting card stops accepting frames, lets frames
already dispatched to engines finish, discards the rest without verdicts,
rebuilds the ingress free list, and sends TRAIN for at least 1,024 words.
Sequence numbers and both credit counts restart from 0 at both ends. The host
fails every frame that has no verdict. Every link restart advances the rule
generation (see the specification under Rule commit and generation), so every flow restarts from its
initial state on its next packet, with the restart flag in its verdict.
An event that would restart the link while the card is already restarting,
before it trains again, joins that restart, so LINK_RESTARTS and GENERATION
advance once.

A loss of the forwarded clock is found by counting ``rx_sclk`` edges in the
``ref`` domain. No edge in 16 reference cycles (640 ns) is a loss. Either a
loss of clock or of alignment holds the ``rx`` domain in reset and restarts its
ECLKSYNCB and CLKDIVF.

Register port
=============

The register port is a QSPI target clocked by the 50 MHz ``reg`` clock. SCK,
CS_N and IO pass through two-flop synchronizers and are sampled in the ``reg``
clock, so SCK may run at up to 10 MHz. SCK idles low. The target samples IO on
the rising edge of SCK and the host drives new IO after the falling edge. Read
data is launched by the target on the detected rising edge and is sampled by
the host on the next rising edge, because a nibble launched on the falling edge
would reach the pins after the host samples.

A transaction starts when CS_N falls and ends when it rises. Every field is
sent four bits at a time on IO3 to IO0, most significant nibble first.

.. list-table::
   :header-rows: 1

   * - Field
     - Nibbles
     - Contents
   * - Command
     - 2
     - ``8'h02`` write, ``8'h0B`` read
   * - Address
     - 4
     - word address of a 32-bit register
   * - Turnaround (read only)
     - 2
     - the host releases IO, the target starts driving
   * - Data
     - 8 per word
     - any number of words; the address increments after each word and wraps
       from ``16'hFFFF`` to ``16'h0000``

A partial word at the end of a write is discarded. An unknown command is
ignored until CS_N rises. SCK high, SCK low and CS_N high must each last at
least 40 ns (two ``reg`` cycles), so that the synchronizers see every level.

Read data must cross the synchronizer and reach the host within one SCK
period. The first synchronizer flop takes the SCK rising edge that launches a
nibble on the next ``reg`` edge, or one edge later when it resolves late, and
the target's IO flops change two ``reg`` cycles after that, 40 to 80 ns after
the edge reached the pin. The host samples the nibble on the next rising edge,
one SCK period later at its own pin.

.. list-table::
   :header-rows: 1

   * - Term
     - Value
     - Source
   * - SCK from the host's pin to the card's pin
     - 1 ns
     - assumed
   * - SCK edge to read data in the target's IO flops, latest
     - 80 ns
     - derived, up to four ``reg`` cycles
   * - IO flop to pin, fabric routing and LVCMOS33 output buffer
     - 10 ns
     - assumed
   * - IO from the card's pin to the host's pin
     - 1 ns
     - assumed
   * - host input setup
     - 5 ns
     - assumed
   * - sum, the shortest SCK period
     - 97 ns
     -

The port therefore supports SCK up to 10 MHz (100 ns, 3 ns of margin) with
SCK high and SCK low each at least 40 ns. A nibble holds at the host's pin for
at least 40 ns after the next rising edge, which covers the hold time of any
common host.

A write to RESET holds each domain whose bit is set in reset for 32 ``reg``
cycles (640 ns), after which the domain leaves reset through its own
synchronizer. A ``reg`` reset requested this way ends within 1 µs of the last
rising SCK edge of the RESET word. The target does not drive IO while it is in
reset, and the words that follow the RESET word in the same transaction are
not written. Bits written together reset their domains together, with one
link restart and one advance of GENERATION.

Register map
============

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Contents
   * - ``16'h0000``
     - ID
     - RO
     - ``32'h4B4B_4450``
   * - ``16'h0001``
     - VERSION
     - RO
     - ``32'h0001_0006``, release 1.6
   * - ``16'h0002``
     - STATUS
     - RO
     - [0] ``store_ready``, contexts cleared after configuration; [1]
       ``link_up``; [2] ``commit_busy``; [3] ``staging_write_dropped``, sticky
   * - ``16'h0003``
     - CONTROL
     - WO
     - [0] write 1 to commit the staged rule image; [1] write 1 to clear
       ``staging_write_dropped``
   * - ``16'h0004``
     - GENERATION
     - RO
     - current rule generation, see Rule generation
   * - ``16'h0005``
     - SCRATCH
     - RW
     - no effect, 0 after configuration
   * - ``16'h0006``
     - RESET
     - WO
     - write 1 to bit ``d`` to reset one domain alone: [0] ``rx``, [1]
       ``tx``, [2] ``core``, [3] ``sdram``, [4] ``reg``
   * - ``16'h0007``
     - LINK_STATUS
     - RO
     - receive training and deskew, see Link status
   * - ``16'h0008``
     - INJECT_CONTROL
     - RW
     - [0] ``ARM``, write 1 to arm and 0 to cancel, reads 1 while armed; [2:1]
       ``KIND``; [3] ``SECOND``, flip the second position as well. See Error
       injection
   * - ``16'h0009``
     - INJECT_FIRST
     - RW
     - [9:7] word of the line, [6:0] bit of its stored word
   * - ``16'h000A``
     - INJECT_SECOND
     - RW
     - as INJECT_FIRST
   * - ``16'h000B``
     - RULE_STATUS
     - RO
     - outcome of the last commit request, see Rule staging
   * - ``16'h0010``
     - LINK_SKEW
     - RO
     - skew of each data lane at the last marker, see Link status
   * - ``16'h0100`` to ``16'h010A``
     - counters
     - RO
     - see Counters
   * - ``16'h0200`` to ``16'h027F``
     - flash master
     - see the field image chapter
     - configuration flash access
   * - ``16'h1000`` to ``16'h12C4``
     - RULE_STAGING
     - RW
     - rule image words 0 to 708, see Rule staging; 0 after configuration

Reads of unmapped addresses return 0 and writes to them are ignored.
Write-only registers and the bits that a register does not define also read 0,
and undefined bits ignore writes. No read has a side effect.

A ``reg`` reset clears SCRATCH, ``staging_write_dropped`` and the injection
registers. RULE_STAGING, GENERATION, RULE_STATUS, the counters, LINK_STATUS
and LINK_SKEW keep their values.

Rule staging
------------

RULE_STAGING holds the rule image that the next commit broadcasts, one word an
address, in the layout of the specification under Rule image. It keeps its
contents across commits, with one exception: when a commit completes, word
644, the event count, is written 0 in the last ``reg`` cycle of
``commit_busy``, which is held one cycle longer for it. An image staged afterwards that leaves words 644 to
708 unwritten, such as one in the 644-word layout of release 1.0, therefore
commits without events, and never with the event table of the image before
it. The clear happens also when a ``reg`` reset falls in the middle of the
commit. The host reads word 644 as 0 once ``commit_busy`` is clear.

A commit request first has the event section of the staged image checked, as
the specification describes under Windows. An image that fails the check is
refused. Nothing is broadcast, dispatch is not stopped, GENERATION does not
advance, and the staged image keeps every word, word 644 included, so the host
can read it back and correct it. ``commit_busy`` is set from the CONTROL write
until the outcome is known, for a commit and a refusal alike, and RULE_STATUS
holds the outcome from the first read after ``commit_busy`` clears until the
next commit request completes.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Contents
   * - [5:0]
     - ``event_count``
     - event count of the image that the engines hold, 0 after configuration
   * - [8]
     - ``refused``
     - the last commit request was refused
   * - [9]
     - ``count_above_32``
     - the refused image had an event count above 32
   * - [10]
     - ``position_out_of_range``
     - an entry below the count had a position of 0 or above 131,070
   * - [11]
     - ``positions_not_ascending``
     - the positions of the entries below the count did not strictly ascend

Bits 9 to 11 are set only together with ``refused``, and all that apply are
set. A commit that is taken clears bits 8 to 11 and sets ``event_count``. A
refusal leaves ``event_count`` as it was. A host stages the image, writes
CONTROL bit 0, waits until ``commit_busy`` is clear, and then reads
RULE_STATUS and GENERATION.

Because a refusal keeps word 644, an image in the 644-word layout staged after
a refused one is checked against the refused event section and refused again.
A host that falls back to such an image must write word 644 as 0 first.

A card of release 1.0 reads VERSION as ``32'h0001_0000`` and ignores writes
to words 644 to 708 as unmapped. With a windowed image it never reports a
rule with a non-zero offset, because nothing sets the rule's gated start
state, and it reports a rule with a depth alone beyond its window. A host
must therefore read VERSION before it stages an image with events.

Rule generation
---------------

GENERATION is the counter described in the specification under Rule commit
and generation. Its configuration value is 1. The restart of the ``core``
domain at configuration advances it once before the link can first come up,
so the host reads 2 once ``link_up`` is first set. A commit advances it by 1
before ``commit_busy`` clears. A link restart advances it by 1, and so does a
``core`` reset together with the link restart that it causes. An event that
joins a restart under way (see Training and restart) advances it no further.
Until the receiver first trains, every event joins the restart of
configuration. A link restart after that but before the link first comes up
advances it as well, and LINK_RESTARTS does not count it.

Link status
-----------

Both registers come from the ``rx`` domain and read 0 while it is in reset.
While the receiver trains they change at most once per marker, and once it is
trained they hold until the next link restart.

.. list-table::
   :header-rows: 1

   * - Register
     - Bits
     - Field
   * - LINK_STATUS
     - 0
     - ``trained``, the receiver is trained
   * - LINK_STATUS
     - 1
     - ``measured``, a marker has been measured since the ``rx`` reset
   * - LINK_STATUS
     - 2
     - ``deskew_failed``, the last marker found a data lane outside the window
   * - LINK_STATUS
     - 15:8
     - ``lanes_outside``, bit ``i`` set if data lane ``i`` was outside the
       window at the last marker
   * - LINK_SKEW
     - 4i+3:4i
     - ``D`` of data lane ``i`` in bit times, two's complement, positive when
       the lane arrives after the frame lane; ``4'b1000`` (-8) when no marker
       was found within a word of the frame lane's

Counters
--------

Every counter is 32 bits, wraps, and is cleared only by configuration, so the
host takes differences modulo 2\ :sup:`32`. An event is counted in its own
clock domain and reaches the register within 1 µs.

.. list-table::
   :header-rows: 1

   * - Address
     - Counter
     - Counted at
   * - ``16'h0100``
     - FRAMES_RECEIVED
     - every delimited frame, good or bad
   * - ``16'h0101``
     - FRAMES_BAD_CRC
     - every frame with a bad CRC
   * - ``16'h0102``
     - VERDICTS_SENT
     - every verdict record sent
   * - ``16'h0103``
     - LINK_RESTARTS
     - every link restart after the link first came up
   * - ``16'h0104``
     - ECC_CORRECTED
     - every context load or write-back with a corrected word
   * - ``16'h0105``
     - ECC_UNCORRECTABLE
     - every context load or write-back with an uncorrectable word
   * - ``16'h0106``
     - LOOKUPS
     - every descriptor that the dispatcher takes, a frame-error one included
   * - ``16'h0107``
     - FILLS
     - every fill asked of the mover, including those issued again after an
       ``sdram`` reset, counted when the mover takes the request, so one lost
       to a link restart or a ``core`` reset is counted as well
   * - ``16'h0108``
     - EVICTIONS
     - every write-back asked of the mover, including those issued again
       after an ``sdram`` reset, counted when the mover takes the request, so
       one lost to a link restart or a ``core`` reset is counted as well
   * - ``16'h0109``
     - SDRAM_REFRESHES
     - every AUTO REFRESH command, those of the initialization after configuration and after an ``sdram`` reset included
   * - ``16'h010A``
     - MOVER_RESTARTS
     - every initialisation of the SDRAM that completes: 1 after
       configuration, and one for each ``sdram`` reset, where a reset during
       an earlier reset's reinitialisation adds one for both

MOVER_RESTARTS reads 1 once ``store_ready`` is set.

The miss rate is FILLS divided by LOOKUPS, except across a reset or a link
restart. A load or a write-back counts once in the ECC counters however many
of its words had errors. There a write-back is counted when its acknowledge
reaches the core, so one whose acknowledge is lost to a reset is not counted.

Error injection
---------------

The injection registers flip one or two bits of the next cache line that is
written by the chosen path, after its ECC has been computed, so the error is
found by the decoder that the path normally meets.

.. list-table::
   :header-rows: 1

   * - ``KIND``
     - Line flipped
     - Where it is decoded
   * - 0
     - the next engine store, as port A writes it
     - the next load of that context by an engine
   * - 1
     - the next write-back, as the mover reads it on port B
     - the write-back itself, which writes a poisoned context to the SDRAM on
       an uncorrectable word
   * - 2
     - the next fill, as the mover writes it on port B
     - the load of that context by the engine that missed
   * - 3
     - reserved, a write that sets ``ARM`` with this kind is ignored
     -

A line is 8 stored words of 72 bits. Words 0 to 3 are beat 0 and words 4 to 7
beat 1. Within a stored word, bits 63 to 0 are the data, bits 70 to 64 the
check bits and bit 71 the overall parity. A bit number of 72 or more flips
nothing. One position in a word gives a corrected word. Two positions in the
same word give an uncorrectable word, and two positions in different words give
two corrected words. A position named in both INJECT_FIRST and INJECT_SECOND
is flipped once.

Writing INJECT_CONTROL with ``ARM`` set copies INJECT_FIRST, INJECT_SECOND,
``KIND`` and ``SECOND`` and arms the injection. The copy is used, so the
position registers can be rewritten at once. ``ARM`` reads 1 until the line has
been written and the write has been acknowledged back to the ``reg`` domain,
which takes under 0.2 µs. A write that sets ``ARM`` while it reads 1 is
ignored, and so is one that sets ``ARM`` with ``KIND`` 3. Writing 0 to ``ARM``
cancels an injection that has not been applied. Every write that is not
ignored stores ``KIND`` and ``SECOND``, which read back as written.
A line is flipped whole or not at all, and only a line whose first beat is
written after the injection is armed. The injection is a single shot, so
further lines are written unchanged.

Where requests meet
===================

.. list-table::
   :header-rows: 1

   * - Requests
     - Outcome
   * - Two packets of one flow
     - Scanned in arrival order. The second starts from the state that the
       first left. Their verdicts leave in arrival order.
   * - Two flows in one cache set
     - Both can be resident, because a set has four ways. When every way of
       the set is pinned, the miss waits in the window and later packets of
       other flows go on. The order in which the two flows are scanned is free.
       Verdicts leave in arrival order.
   * - An engine store and the mover on one line
     - Never at the same time. The line stays pinned until port A acknowledges
       the second beat of the store, and the mover only evicts unpinned lines
       and only fills lines in ``FILL_PENDING``, which no engine may use.
   * - An eviction and a later fill of the same context
     - The write-back reaches the SDRAM first, because the mover serves
       requests in arrival order and the fill is requested only after the
       eviction is acknowledged.
   * - A register write during a rule commit
     - A write to RULE_STAGING is dropped and sets ``staging_write_dropped``.
       A second commit request is ignored. Every other register behaves as
       usual.
   * - A commit request for an image that fails the event check
     - Refused with the cause in RULE_STATUS. The engines keep the image they
       hold, and traffic is scanned with it without a pause. A later request
       for a corrected image is taken as usual.
   * - A ``reg`` reset and the end of a commit
     - The commit completes in the core domain whatever the cycle of the
       reset, word 644 is cleared, and a register access in the first
       ``reg`` cycle after the reset is served as usual.
   * - A commit request and a ``core`` reset, a link restart, or an ``rx`` or
       ``tx`` reset
     - The commit completes once. GENERATION advances once for it and once for
       the restart, and every engine holds the new image.
   * - A write to RULE_STAGING word 644 and the clear at the end of a commit
     - Never in one cycle, because the clear is made while ``commit_busy``
       is set and writes are dropped then. A write accepted after the commit
       is kept.
   * - A packet whose first byte is a window boundary, and the flow's
       previous packet
     - The event was taken with the previous packet's last byte, so the
       verdict is the same whether the packet follows on the same engine or
       loads the context, from the cache or after a refill.
   * - Frames in flight during a rule commit
     - Frames dispatched before the commit are scanned with the old image, and
       later frames with the new one. Which frames fall on which side is free.
       Every flow restarts on its first packet after the commit.
   * - A credit record and a verdict record
     - Their order on the link is free.
   * - A read of LINK_STATUS or LINK_SKEW while the receiver trains or the
       ``rx`` domain enters reset
     - Each bit crosses into the ``reg`` clock on its own, so a read taken
       while a marker changes the result, or in the two or three ``reg``
       cycles in which the reset's clear crosses, can mix the old and new
       fields. The
       fields hold still while every marker gives the same result and once
       the receiver is trained.
   * - The first QSPI transaction after a ``reg`` reset
     - A transaction whose CS_N falls after the reset is released is served
       in full. One already under way when the reset ends is ignored until
       CS_N rises.
   * - The first frame after a link restart
     - The card accepts frames once it sends READY and has received 16 READY
       words, and grants its first credits then. A frame sent before the
       host holds credits is a protocol error of the host.
   * - A frame word in the first ``rx`` cycle after an ``rx`` reset
     - Ignored. The receiver is untrained and the link is restarting, so no
       frame is delimited, no ingress block is written and no descriptor is
       queued until the link is up again. The host fails the frame when it
       restarts.
   * - A verdict offered to the transmit crossing in the first core cycle
       after a ``tx`` reset
     - Refused while the crossing is flushed. Once taken, the verdict is
       dropped by the transmitter because the link is down, so it never
       reaches the host, which fails its frame when it restarts.
   * - The first core cycle after a ``core`` reset
     - No descriptor, mover response or verdict is accepted until the tags are
       cleared and the link restart is done.
   * - The first sdram cycle after an ``sdram`` reset
     - No mover request is taken until the part is reinitialised and
       ``RESTARTED`` is sent.
   * - A push or a pop that meets a crossing flush
     - The flush reaches each side of an asynchronous FIFO at an edge of that
       side's clock, and ``full`` or ``empty`` is high from that edge. A push
       while ``full`` is high is not taken. An entry pushed before the flush
       reaches the write side is lost unless the read side pops it before the
       flush reaches the read side. Such a pop returns the whole entry, in
       order. No entry pushed before a flush is popped after it, and no entry
       pushed after it is lost unless another flush follows. The edges that
       each side takes are in the clock and reset plan (Asynchronous FIFO
       flush).
   * - Arming an injection while a line of its kind is being written
     - The line under way is never flipped. The first line whose first beat
       is written five or more cycles of the path's clock after the write to
       ``ARM`` ends is flipped. Whether a line that starts sooner is flipped is
       free.
   * - Cancelling an injection while its line is being written
     - Either the whole line is flipped or no line is. Which one is free.
   * - A reset of the domain that applies an armed injection (``core`` or a
       link restart for an engine store, ``sdram`` for a write-back or a
       fill)
     - The injection is dropped without flipping a line, and ``ARM`` clears.
   * - A ``reg`` reset while an injection is armed
     - The injection is dropped and the injection registers read 0. A line
       that was already being flipped is flipped whole.
