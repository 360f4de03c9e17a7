=========
Floorplan
=========

The LFE5U-85F has logic tiles in columns 2 to 124 and rows 2 to 93. Rows 22,
46, 70 and 82 hold the block RAMs, 52 a row, each two columns wide, and rows
10, 34 and 58 hold the DSP blocks, which the design does not use. The receive
link pins are on the left edge (bank 6, rows 47 to 56 and 83), the transmit
pins on the right edge (banks 2 and 3, rows 29 to 56 and 83), the SDRAM pins
along the top edge and the flash and QSPI pins at the bottom left.

flow/floorplan.py, which nextpnr runs before placement, fixes the block RAMs
of every engine and of the dispatcher's tag store, and holds the transmitter
and the receiver in regions beside their pins. The script stops the run if a
region or an anchor matches no cell, so a renamed unit cannot drop out of the
floorplan unnoticed. The cache, reorder buffer, ingress buffer, copier,
context store and register port are not constrained, and the placer puts them
in the top rows and the centre columns.

.. image:: ../runs/placement.png

The picture shows the committed seed of the release run (runs/pnr-full.md),
one colour a unit, with the regions outlined: engines red, dispatcher light
blue, cache yellow, context store green, reorder buffer purple, ingress buffer
pink, link dark blue and register port grey.

Block RAM anchors and regions
=============================

.. list-table::
   :header-rows: 1

   * - Unit
     - Fixed block RAMs
     - Region
   * - engines 0 to 3
     - columns 17, 19, 22 and 24 of rows 22, 46, 70 and 82, one row an engine
     - none
   * - engines 4 to 7
     - columns 100, 102, 105 and 107 of rows 22, 46, 70 and 82, one row an
       engine
     - none
   * - dispatcher
     - columns 58, 60, 62, 64 and 69 of row 46 (tag store)
     - none
   * - transmitter, its start-up logic and the ``tx_sclk`` control registers
     -
     - columns 108 to 124, rows 27 to 57 (493 tiles)
   * - receiver, deskew and receive start-up logic
     -
     - columns 2 to 26, rows 41 to 63 (525 tiles)

Engines
=======

Each engine's four block RAMs (two for the packet buffer and two for the byte
classes) are fixed in the middle of its flank on its own block RAM row, the
left flank for engines 0 to 3 and the right for 4 to 7. The byte path from the packet buffer and the engine's state feedback,
which closes through its own LUT-RAM truth tables and tally register, pull the
engine's logic to its RAMs, so every engine sits in its own band of its flank.
The flanks meet the centre columns, where the cache's block RAMs and port
logic are placed, so the wide line path from the cache reaches every engine
across at most half the die.

An engine takes 256 tiles for its truth tables, because each TRELLIS_DPR16X4
uses three of a tile's four slices, and about 200 more for its other logic
(3,170 COMB cells, 2,120 flip-flops and 256 LUT RAMs after packing), about
460 tiles in all. The four engines of one flank need about 1,840 tiles, and
grown by a tenth in LUTs and flip-flops about 2,020, of the 5,185 tiles of a
flank (columns 2 to 62 or 64 to 124). The dispatcher takes about 500 of a
flank's tiles where it spreads into the centre columns, so a grown engine
still leaves the flank under half full.

Release 1.4 moved the tag store from the 36-bit block RAM form to 18-bit
ports (see the specification, Block RAMs), which takes five RAMs in place of
three. The two new RAMs are fixed on either side of the original three, in
columns 58 and 69 of the same row, so the store reaches from column 58 to 69
in place of 60 to 64, still in the middle of the dispatcher's block. The rest
of the floorplan is that of release 1.0.

Dispatcher
==========

The dispatcher decides every core cycle from the window, the tag pipeline and
the busy scoreboard, and its grants fan out to every engine. Without a
floorplan it was placed in two halves, at the top left and along the bottom,
and the grant path crossed the whole height of the die. With its tag
RAMs fixed in row 46 in the middle of the die, 91 % of its cells fall in the
centre columns 43 to 83 below DSP row 34, in one block between the two
flanks.

Link
====

The transmitter, its start-up logic and the control bits registered again in
``tx_sclk`` are held in a block of 17 columns beside the transmit pins, so the
control register can no longer be placed across the die from the launch
logic. The receiver, the deskew and the receive start-up logic are held
beside the receive pins in the same way. The gearing cells themselves are
fixed at the pins.

A flip-flop that the packer puts in the slice of its driving LUT or LUT RAM
cannot be placed when the two are held in different regions, as at the read
side of a crossing FIFO. The script leaves every such pair out of the regions
and reports how many it found.

Why the engines and the dispatcher have no region
=================================================

nextpnr's static placer spreads cells without regard to regions and only
keeps a cell in its region when it legalises the placement. Its legaliser did
not finish when thousands of cells lay far from their regions, as with bands
of 41 columns by 16 to 22 rows for the engines and rows 35 to 69 for the
dispatcher, which would have left 22 to 66 % of the cells outside. The HeAP
placer, which keeps cells in their regions while it spreads, did not complete
one iteration in 35 minutes with the same regions. Regions drawn around where
the anchors place each unit (82 to 96 % of each engine's cells inside) did
place and route, but the prefix that assigns a cell to its region follows the
names that yosys gives, and it names some LUTs of the cache's port A arbiter
after the engines' port nets. Those LUTs were held in the engine regions on
both flanks, the arbiter was split across the die, and ``core_clk`` routed at
69.5 to 73.1 MHz. With the arbiter's mask taken off that path, the same
regions still gave 79.1 to 84.6 MHz on the arbiter, against 94.3 to
102.7 MHz with the anchors alone. Holding only flip-flops, LUT RAMs and carry
chains in the regions, with every plain LUT free, gave 90.6 and 85.1 MHz on
two seeds, the miss again on the arbiter, which the engines' port registers
in their bands pull apart. The runs are recorded in runs/pnr-full.md.

Growth
======

The field upgrade grows each engine by at most a tenth and must close on this
floorplan unchanged. The flanks keep the room derived above, and the anchors
and link regions do not change with it.
