=============================
Field image and update flash
=============================

The configuration flash is a generic 128 Mbit SPI NOR part on the master SPI
pins of bank 8. It holds two configuration images. The field image is the one
that normally loads, and the golden image is the shipping image that the
configuration engine falls back to when the field image fails to configure.
The host rewrites the field image through the register port while the card
runs, and the register block refuses every erase or program that would touch
the golden image or the jump table that leads to it.

Flash layout
============

In master SPI mode the configuration engine always starts reading at address 0,
and on a failed configuration it reads a jump table in the last 256 bytes of
the flash and loads the image that the table names. The image at address 0 is
therefore the field image, and the golden image is reached only through the
jump table. This is the layout that ``ecpmulti`` writes when it is given a
golden image, and it follows the dual-boot description of the ECP5 and
ECP5-5G sysCONFIG Usage Guide.

.. list-table::
   :header-rows: 1

   * - Addresses
     - Contents
     - Next boot address
     - Flash master
   * - ``0x000000`` to ``0x1FFFFF``
     - field image: 256 bytes of ``0xFF``, then the bitstream
     - ``0x200000``
     - read, erase, program
   * - ``0x200000`` to ``0x3FFFFF``
     - golden image, laid out the same way
     - ``0x000000``
     - read only
   * - ``0x400000`` to ``0xFEFFFF``
     - erased, not used by configuration
     -
     - read, erase, program
   * - ``0xFF0000`` to ``0xFFFFFF``
     - jump table at ``0xFFFF00``, naming ``0x200000``, the rest erased
     -
     - read only

Both images are stored compressed. An uncompressed LFE5U-85F bitstream holds
13,294 configuration frames, 1,927,725 bytes with its header, and the initial
contents of every block RAM in use come on top. The 137 block RAMs of release
1.0 bring it to 2,245,291 bytes, more than a slot. Compressed, release 1.0
takes 1,393,207 bytes, and 703,693 bytes (34 %) of its slot stay spare. The
compressed size depends on the design, so the structure check reports the
spare bytes of each slot. Slots start on 64 KB boundaries because the next
boot address of a bitstream holds only address bits 23 to 16.

The next boot address is used by a reconfiguration that is requested while an
image runs, through PROGRAMN or a JTAG REFRESH. From the field image it leads
to the golden image and from the golden image back to address 0. A power-up
always starts at address 0.

Boot sequence
=============

#. After power-up the configuration engine reads from address 0 with the
   standard read command (``03h``). The field image raises the configuration
   clock to 38.8 MHz in its control register, so the 1.39 MB load of release
   1.0 takes about 0.3 s. The flash part must support ``03h`` reads at that rate.
#. Every frame is checked against its CRC-16, and the device ID in the
   bitstream must match the LFE5U-85F. A good image ends with DONE and the
   design starts.
#. If the image at address 0 is missing, is for another device or fails a
   CRC, the engine reads the jump table at ``0xFFFF00``. The table holds a
   preamble and a jump command with read opcode ``03h`` and address
   ``0x200000``, and the engine loads the golden image from there.

The fallback cannot be shown without the card. The structure check of the
image build (see `Image build`_) shows that every part that the fallback
relies on is in place, but not that the configuration engine acts on it.

Flash master
============

The flash master is a single-bit SPI master in the ``reg`` clock. It drives
select on ``flash_cs_n`` (R2), data out on ``flash_io[0]`` (W2) and holds
``flash_io[2]`` and ``flash_io[3]`` high, which are WP# and HOLD# in
single-bit mode. It reads ``flash_io[1]`` (V2). The clock reaches the CCLK pin
through the USRMCLK primitive, because the pin has no other route from the
fabric after configuration.

Registers
---------

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Contents
   * - ``16'h0200``
     - FLASH_ADDRESS
     - RW
     - [23:0] byte address in the flash. A completed read or program leaves it
       at the byte after the last one transferred. Other operations leave it
       unchanged.
   * - ``16'h0201``
     - FLASH_LENGTH
     - RW
     - [8:0] bytes to read or program, 1 to 256
   * - ``16'h0202``
     - FLASH_COMMAND
     - WO
     - [2:0] operation, see below. A write starts it.
   * - ``16'h0203``
     - FLASH_STATUS
     - RO, W1C
     - [0] ``busy``; [1] ``protect_error``, sticky; [2] ``command_error``,
       sticky; [3] ``timeout_error``, sticky; [15:8] the flash status
       register as last read. Writing 1 to bits 1 to 3 clears them.
   * - ``16'h0240`` to ``16'h027F``
     - FLASH_DATA
     - RW
     - 256-byte page buffer. Byte ``4k`` of a page is in bits 31:24 of word
       ``k``.

Writes to FLASH_ADDRESS, FLASH_LENGTH, FLASH_COMMAND or FLASH_DATA while
``busy`` is set are dropped and set ``command_error``. FLASH_DATA reads are
valid only while ``busy`` is clear, because the serial engine uses the read
port of the buffer during an operation. Addresses ``16'h0204`` to
``16'h023F`` and ``16'h0280`` to ``16'h02FF`` read as 0.

Operations
----------

.. list-table::
   :header-rows: 1

   * - Code
     - Operation
     - Flash commands
     - Accepted when
   * - 1
     - read
     - ``03h``, address, FLASH_LENGTH bytes into FLASH_DATA. The bytes after
       the last one in its last word are undefined, and later words are kept.
     - FLASH_LENGTH is 1 to 256
   * - 2
     - page program
     - ``06h``, then ``02h``, address, FLASH_LENGTH bytes from FLASH_DATA, then
       ``05h`` until the write ends
     - FLASH_LENGTH is 1 to 256, the bytes stay in one 256-byte page, and the
       address is not protected
   * - 3
     - sector erase, 4 KB
     - ``06h``, ``20h`` and address, then ``05h`` until the erase ends
     - the address is not protected
   * - 4
     - block erase, 64 KB
     - ``06h``, ``D8h`` and address, then ``05h`` until the erase ends
     - the address is not protected
   * - 5
     - read status
     - ``05h``, one byte into FLASH_STATUS[15:8]
     - always
   * - 6
     - read ID
     - ``9Fh``, three bytes into FLASH_DATA word 0, bits 31:8. Bits 7:0 of
       word 0 read 0 and the other words are kept.
     - always

A rejected operation sends nothing to the flash. A bad code, a bad length or a
program that crosses a page end sets ``command_error``. A program or erase at a
protected address sets ``protect_error``. An operation that breaks both rules
sets both bits. The master never sends a chip erase
or a status register write, so the flash's own protection bits cannot be
changed from the host either.

``busy`` stays set until the flash reports that its write or erase has ended,
so the host needs no polling of its own. A poll that goes on for 2\ :sup:`28`
``reg`` cycles (5.4 s) is abandoned and sets ``timeout_error``. This is above
the longest 64 KB erase of common 128 Mbit parts (2 s) and is reached only when
no flash answers, since a missing part reads as all ones, which is a busy
status.

After a ``reg`` reset the master first polls the status until the flash is
idle, with ``busy`` set, because a reset can cut an erase short on the pins
while the flash goes on erasing. A reset in the middle of a page program can
leave part of that page programmed.

Golden-region protection
------------------------

A program or erase is refused when bits 23 to 16 of FLASH_ADDRESS are
``8'h20`` to ``8'h3F`` (the golden image) or ``8'hFF`` (the block that holds
the jump table). No operation spans more than one 64 KB block, because a page
program stays in its page and an erase covers the aligned sector or block that
contains the address, so the block of the address decides. The protected
range is fixed in the RTL and cannot be changed through registers. The golden
image can be rewritten only through JTAG or by an external programmer.

Serial timing
-------------

One bit takes four ``reg`` cycles, so SCK runs at 12.5 MHz. SCK is low in the
first two cycles and high in the last two. MOSI changes with the falling edge,
40 ns before the rising edge at which the flash samples it. MISO is sampled at
the end of the third cycle, 60 ns after the ``reg`` edge that drives SCK low,
and the flash changes it only after the next falling edge, 20 ns later plus the
round trip. The read therefore works while the round trip stays below 60 ns.

.. list-table::
   :header-rows: 1

   * - Item
     - Delay (ns)
   * - SCK flip-flop to USRMCLK, routed out of context, worst of four seeds
     - 6.7
   * - USRMCLK and CCLK output buffer, board (assumed)
     - 8
   * - flash output valid after the falling edge (assumed)
     - 8
   * - MISO board and input buffer to the sampling flip-flop (assumed)
     - 5
   * - round trip
     - 27.7
   * - margin against 60 ns
     - 32.3

Standard reads are specified to 50 MHz or more on common parts, so 12.5 MHz
leaves the part's own timing far from its limits. The slower clock costs little,
because an erase or program takes far longer than its transfer.

Update procedure
================

The host writes a new field image from ``field_update.bin`` (see
`Image build`_) as follows.

#. Read FLASH_STATUS until ``busy`` is clear, and clear any sticky errors by
   writing ``32'hE``.
#. Optionally read the ID (operation 6) and check it against the part fitted.
#. Erase the 32 blocks from ``0x000000`` to ``0x1F0000`` with operation 4,
   waiting for ``busy`` to clear and checking FLASH_STATUS after each.
   From here until the last step the card falls back to the golden image if it
   is reconfigured.
#. Program every 256-byte page of the file that is not all ``0xFF``, except the
   one at ``0x000100``: load the page into FLASH_DATA, set FLASH_ADDRESS and
   FLASH_LENGTH to 256, write operation 2 and wait for ``busy`` to clear.
#. Read every page back with operation 1 and compare it with the file.
#. Program the page at ``0x000100`` last and read it back. This page holds the
   bitstream header and preamble, so an image cut short at any earlier step
   never has a valid start and cannot half-configure. The page at
   ``0x000000`` holds only the pad and stays erased.
#. Power-cycle the card. A PROGRAMN pulse or JTAG REFRESH from the running
   field image would load the golden image instead (see `Flash layout`_).

Any error bit after an operation ends the update, which is then started again
from the erase. The transfer of one page takes about 0.2 ms on the flash side
and 0.06 ms through the register port at an SCK of 10 MHz, against a typical
page program time of about 0.7 ms, so the 1.39 MB of release 1.0 are written
in about 5 s after an erase of a few seconds.

Upgrade to release 1.6
======================

A card of release 1.0 to 1.5 is moved to release 1.6 by the update
procedure above, run on its own flash master, whose registers are those of
this chapter in every release. Only ``field_update.bin`` of the release 1.6
build is written. The golden slot keeps the release 1.0 image that the card
shipped with, because the flash master refuses every erase or program there.

#. Read ID and VERSION. A card reads ``32'h4B4B_4450`` and, by release,
   ``32'h0001_0000``, ``32'h0001_0001``, ``32'h0001_0002``,
   ``32'h0001_0003``, ``32'h0001_0004``, ``32'h0001_0005`` or
   ``32'h0001_0006``.
#. Write ``field_update.bin`` of release 1.6 into the field slot with steps 1
   to 6 of the update procedure, which end with the page at ``0x000100`` and
   its read-back. The card goes on scanning meanwhile, because the running
   configuration does not depend on the flash.
#. Stop sending frames and power-cycle the card. The host fails every frame
   that has no verdict, as after a link restart, and every flow restarts,
   because the contexts are cleared after configuration.
#. Wait until STATUS shows ``store_ready`` and ``link_up``, then read VERSION.
#. If VERSION reads ``32'h0001_0006``, the card runs release 1.6. Stage the
   709-word rule image at ``16'h1000`` to ``16'h12C4``, read it back, commit
   it, and read RULE_STATUS once ``commit_busy`` is clear. An image written by
   the compiler is never refused.

Releases 1.2 to 1.6 take the images of release 1.1 unchanged. Release 1.2
differs for the host only in RULE_STATUS and in the check at a commit, which
refuses an event section that the compiler never writes (see the interface
document under Rule staging). A release 1.1 card reads RULE_STATUS as 0, like
every unmapped address, and commits such an image without a check. Release
1.3 changes no register, frame or image format for the host, and release
1.4 changes only VERSION. Release 1.5 keeps every format and gives the values
that the interface document states for LINK_STATUS and LINK_SKEW during a
loss of the forwarded clock, for GENERATION when a reset meets a commit, for
the SDRAM counters and for FLASH_STATUS. Release 1.6 keeps every format and
counts LINK_RESTARTS and advances GENERATION once when a core reset joins a
restart under way. A host receiver aligns the card's transmit lanes as
the interface document describes under Host receiver deskew.

Failed field image
------------------

When the field image fails to configure, the configuration engine loads
the release 1.0 golden image through the jump table, and VERSION reads
``32'h0001_0000`` after the power cycle. No register shows which slot was
loaded, so VERSION is the only sign of the fallback. The card then works as a
release 1.0 card and must be given a rule image in the release 1.0 layout, 644
words at ``16'h1000`` to ``16'h1283``. For a rule file without windows, words
0 to 643 of the compiler's output are such an image.

A card of release 1.0 does not refuse a 709-word image. Words 644 to 708 fall
on ``16'h1284`` to ``16'h12C4``, which are unmapped in release 1.0, so their
writes are ignored without an error bit and they read back as 0. The commit
broadcasts words 0 to 643 alone, and each rule scans as the table shows.

.. list-table::
   :header-rows: 1

   * - Rule in a windowed image
     - Scan on a release 1.0 card
   * - no window
     - as on release 1.1 and 1.2
   * - depth, with no offset or offset 0
     - as if it had no window, so matches after the end of the window are
       reported
   * - non-zero offset
     - no match is ever reported, because the rule starts only from its
       gated start state, which no event sets on release 1.0 and which is
       neither in ``init`` nor triggered by a position

A rule cannot keep its window on a release 1.0 card. The host either leaves
a windowed rule out of the release 1.0 image or gives it without its window.

The host should then read the field slot back with operation 1 and compare it
with ``field_update.bin``. A difference means that the write was damaged, and
the update is repeated from the erase. An equal slot will fail again on every
power-up, and the card stays on release 1.0. A power-up always tries the field
image first, so a card whose field slot fails takes the extra time of the
failed load and the jump at every start.

Block RAMs of the release 1.0 golden image
------------------------------------------

Up to release 1.3, yosys infers the engines' packet buffers and byte-class
RAMs and the dispatcher's tag and pin RAMs as DP16KD cells with 36-bit ports,
35 cells in release 1.3. Release 1.0 has 37, because its link receive
descriptor queue is inferred the same way. yosys reads bits 17:0 of such a
cell from DOA, while nextpnr lowers it as a PDPW16KD and reads them
from DOB, so one of the two tools exchanges the halves of every word read on
a device. Release 1.4 builds every DP16KD from ports of 18 bits or less, and
its synthesis refuses a netlist that still holds a 36-bit DP16KD. The
engines' packet buffers are instantiated PDPW16KD, because an engine may take
no more block RAMs than in release 1.0, and their bit order rests on
nextpnr's lowering alone. Synthesis refuses a PDPW16KD anywhere else.

The release 1.0 golden image is rebuilt from its own commit and keeps the
inferred 36-bit form. A card whose golden image is release 1.0 therefore
falls back to an image that depends on the bit order of those RAMs on the
device, on which the two tools disagree, and which has not been shown. Its golden slot can be rewritten only through JTAG or by an
external programmer (see `Golden-region protection`_). Cards that have not
shipped are given the current release in both slots (see `Flash image for
new cards`_).

Image build
===========

``flow/field_image.sh build`` takes the golden and the field image, each as a
``nextpnr-ecp5 --textcfg`` output or as a ``.bit`` file, and writes into its
output directory:

.. list-table::
   :header-rows: 1

   * - File
     - Contents
   * - ``golden.bit``, ``field.bit``
     - the packed images. A text configuration is packed compressed with a
       configuration clock of 38.8 MHz, and the field image with next boot
       address ``0x200000``. A ``.bit`` input is copied as it is.
   * - ``flash.bin``
     - the whole 16 MiB flash, for a programmer
   * - ``field_update.bin``
     - the first 2 MiB of ``flash.bin``, for the update procedure

The script places both images and the jump table itself. ``ecpmulti`` is not
used, because it writes every image uncompressed, which no longer fits a slot.
The jump table bytes are those that ``ecpmulti`` writes for a golden image at
``0x200000``.

``flow/field_image.sh check`` repeats the structure check on an existing
output directory, and ``build`` runs it at the end. It fails on the first
missing file or tool, and reports every failed item.

.. list-table::
   :header-rows: 1

   * - Item checked
     - Rule
   * - size
     - exactly 16 MiB
   * - protection
     - the blocks protected in ``rtl/reg/flash_master.sv`` are exactly the
       golden slot and the jump table block
   * - each image
     - 256 bytes of ``0xFF``, the bitstream header at the slot start plus
       256, the preamble in that page, the LFE5U-85F device ID, and the unused
       end of the slot erased
   * - each image
     - configuration clock code ``0x38`` (38.8 MHz) in control register 0,
       which ``ecpunpack`` does not show
   * - each image
     - unpacked with ``ecpunpack``, it is the configuration of its input
       bitstream apart from the next boot address
   * - next boot addresses
     - ``0x200000`` in the field image, 0 in the golden image
   * - unused space
     - ``0x400000`` to ``0xFFFEFF`` erased
   * - jump table
     - at ``0xFFFF00``: 16 bytes of ``0xFF``, the preamble, 4 bytes of
       ``0xFF``, a zero write to control register 0, the jump command with
       ``03h`` and ``0x200000``, and ``0xFF`` to the end of the flash
   * - update file
     - equal to the field slot of the image

Release 1.6 flash image
-----------------------

``make field-image`` builds the flash image of release 1.6 with the committed
seed of ``make pnr`` as the field image and release 1.0, the shipping image,
as the golden image. The golden image is rebuilt by ``make golden-image``
(``flow/golden_image.sh``) from commit
9c8455fb7f1fd8c5ba1f784ed44f72b21b5b3503 (``GOLDEN_COMMIT``) and is never
committed. A tag ``release-1.0`` is not needed, but where one exists it must
point at that commit. The commit's tree is extracted with ``git archive`` into
``build/golden/<commit>/`` and built there by its own flow. Its synthesis is
followed by place and route of seed 1, the committed seed of release 1.0, with
its own ``flow/pnr.sh`` in full mode. The release 1.0 ``pnr`` target is not
called, because its release rule needs a second seed. The extracted tree and
its results are kept, so the golden image is routed once.

Both images are passed to ``flow/field_image.sh build`` as text
configurations, so that the field image is packed with its next boot address.

.. list-table::
   :header-rows: 1

   * - Path under ``build/``
     - Contents
   * - ``golden-image/kk_top.config``
     - release 1.0, seed 1, text configuration
   * - ``golden-image/timing.txt``
     - clocks and hold violations of that run
   * - ``field-image/``
     - the outputs of ``flow/field_image.sh build`` listed above

The target fails when the commit is missing from the clone (a shallow clone,
for example), when a tag ``release-1.0`` points at another commit, when
synthesis, place and route or timing of release 1.0 fails, when the
configuration of either image is missing, and when the structure check fails.

Flash image for new cards
-------------------------

``make field-image GOLDEN=current`` builds the flash image for a card that
has not shipped, with the committed seed of ``make pnr`` in both slots. The
same text configuration is packed twice by ``flow/field_image.sh build``,
once with next boot address ``0x200000`` as the field image and once with
next boot address 0 as the golden image. The golden copy must be packed from
the text configuration, not taken from ``field.bit`` of an earlier image,
because that file names its own slot as the next boot address, which the
structure check refuses. Release 1.0 is not built. The outputs go to
``build/field-image-current/`` and are those of ``flow/field_image.sh
build``, with the same structure check. ``GOLDEN`` takes ``release-1.0``, the
default, or ``current``, and any other value stops the target.

A card programmed from this image falls back to release 1.6, which reads
VERSION ``32'h0001_0006`` and takes the rule images of release 1.1. Its field
slot is updated by the update procedure like that of any other card, and its
golden slot keeps release 1.6.
