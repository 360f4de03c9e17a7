# nextpnr-ecp5 --pre-place script: block RAM anchors and link regions
#
# The static placer spreads cells without regard to regions and only keeps a
# cell in its region when it legalises the placement, so the engines and the
# dispatcher are placed by fixing their block RAMs, which pull their logic to
# them while the placer spreads. Regions hold only the two halves of the link,
# which the fixed I/O cells already pull to the edges.

# die: logic columns 2 to 124, logic rows 2 to 93, block RAM rows 22, 46, 70
# and 82, DSP rows 10, 34 and 58
RAM_ROWS = (22, 46, 70, 82)
LEFT_RAM_COLUMNS = (17, 19, 22, 24)
RIGHT_RAM_COLUMNS = (100, 102, 105, 107)

regions = {}
anchors = {}

# engines 0 to 3 on the left flank and 4 to 7 on the right, one to a block RAM row
for index in range(8):
    columns = LEFT_RAM_COLUMNS if index < 4 else RIGHT_RAM_COLUMNS
    anchors["core.engines[%d].engine." % index] = [(column, RAM_ROWS[index % 4]) for column in columns]

# dispatcher tag store in the middle of the die
anchors["core.dispatcher."] = [(58, 46), (60, 46), (62, 46), (64, 46), (69, 46)]

# link logic beside its pins
regions["transmit"] = ((108, 27, 124, 57), ["link.transmitter.", "link.tx_"])
regions["receive"] = ((2, 41, 26, 63), ["link.receiver.", "link.rx_"])

# clock and I/O cells have sites of their own and stay out of the regions
LOGIC = ("TRELLIS_COMB", "TRELLIS_FF", "TRELLIS_RAMW", "DP16KD")

# the tables above are read on their own by flow/placement_picture.py
if "ctx" in globals():
    # block RAM bels by location
    ram_bels = {}
    for bel in ctx.getBels():
        if ctx.getBelType(bel) == "DP16KD":
            location = ctx.getBelLocation(bel)
            ram_bels[(location.x, location.y)] = bel

    # each prefix must match cells, so that a renamed unit cannot leave its region empty
    matched = {}
    for name, (box, prefixes) in regions.items():
        ctx.createRectangularRegion(name, box[0], box[1], box[2], box[3])
        matched[name] = 0

    assigned = {}
    for cell_name, cell in ctx.cells:
        if cell.type not in LOGIC:
            continue
        for name, (box, prefixes) in regions.items():
            if any(cell_name.startswith(prefix) for prefix in prefixes):
                assigned[cell_name] = name
                break

    # The packer puts a flip-flop in the slice of the LUT or LUT RAM that drives
    # it. Where the two lie in different regions, as the read side of a crossing
    # FIFO does, neither is constrained, because no tile lies in both.
    split = 0
    for cell_name, cell in ctx.cells:
        if cell.type != "TRELLIS_FF" or "DI" not in cell.ports:
            continue
        net = cell.ports["DI"].net
        if net is None or net.driver.cell is None:
            continue
        driver = net.driver.cell.name
        if driver in assigned and cell_name in assigned and assigned[driver] != assigned[cell_name]:
            del assigned[driver]
            del assigned[cell_name]
            split += 1
    print("floorplan: %d flip-flops left unconstrained with their drivers across regions" % split)

    for cell_name, name in assigned.items():
        ctx.constrainCellToRegion(cell_name, name)
        matched[name] += 1

    anchored = {}
    for cell_name, cell in ctx.cells:
        if cell.type != "DP16KD":
            continue
        for prefix, sites in anchors.items():
            if cell_name.startswith(prefix):
                taken = anchored.setdefault(prefix, 0)
                if taken >= len(sites):
                    raise SystemExit("floorplan: more block RAMs under %s than anchor sites" % prefix)
                bel = ram_bels[sites[taken]]
                cell.setAttr("BEL", str(bel))
                anchored[prefix] = taken + 1

    for name, count in sorted(matched.items()):
        box = regions[name][0]
        print("floorplan: region %-10s x %3d-%3d y %2d-%2d, %5d cells" % (name, box[0], box[2], box[1], box[3], count))
        if count == 0:
            raise SystemExit("floorplan: region %s matches no cell" % name)
    for prefix, sites in sorted(anchors.items()):
        if anchored.get(prefix, 0) != len(sites):
            raise SystemExit("floorplan: %s has %d block RAMs for %d anchor sites" % (prefix, anchored.get(prefix, 0), len(sites)))
