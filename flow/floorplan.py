# nextpnr --pre-place script: the regions that the Floorplan document gives
#
# Coordinates are tile columns and rows of the LFE5U-85F, both ends included.
# The PHY pins are on the left edge (rows 38 to 56) and the SDRAM pins on the
# right edge (rows 35 to 89). Block RAMs are bound by unit. Of the logic only the
# receive domain is bound, and only where its whole pack cluster belongs to it.

REGIONS = [
    # the network unit's FIFO block RAMs in the block RAM row beside the PHY pins
    ("network", 0, 40, 30, 52, "DP16KD", ["net."]),
    # the memory unit's upload buffers and its scan point and sort-run FIFOs beside
    # the SDRAM banks, 22 sites in the rows at y = 46 and 70 for its 15 block RAMs.
    # Spare sites here stay empty, and a wider region crowds the search's block
    # RAMs and their logic into the left of the device.
    ("sdram", 98, 40, 126, 76, "DP16KD", ["mem.upload", "mem.scan_point_fifo", "mem.run_read_fifo",
                                          "mem.run_write_fifo"]),
]

# Every other block RAM is bound to the sites that no region holds. The annealing
# refinement swaps a moved cell with whatever sits at its target without testing
# the other cell's region, so a free block RAM could push a region's block RAM
# out of its region, and the refinement then looks forever for a site of that
# region next to it.
REST = "elsewhere"

taken = set()
for name, x0, y0, x1, y1, cell_type, prefixes in REGIONS:
    ctx.createRectangularRegion(name, x0, y0, x1, y1)
    count = 0
    for cell_name, cell in ctx.cells:
        if cell.type == cell_type and any(cell_name.startswith(prefix) for prefix in prefixes):
            ctx.constrainCellToRegion(cell_name, name)
            count += 1
    for bel in ctx.getBels():
        location = ctx.getBelLocation(bel)
        if str(ctx.getBelType(bel)) == cell_type and x0 <= location.x <= x1 and y0 <= location.y <= y1:
            taken.add(str(bel))
    print(f"floorplan: {count} cells of type {cell_type} in region {name} ({x0},{y0})-({x1},{y1})")

# nextpnr's Python API makes regions from rectangles only, so this one starts as
# the single corner tile, which holds no block RAM, and takes its sites one by one
ctx.createRectangularRegion(REST, 0, 0, 0, 0)
sites = 0
for bel in ctx.getBels():
    if str(ctx.getBelType(bel)) == "DP16KD" and str(bel) not in taken:
        ctx.addBelToRegion(REST, bel)
        sites += 1
count = 0
for cell_name, cell in ctx.cells:
    bound = any(cell.type == cell_type and any(cell_name.startswith(prefix) for prefix in prefixes)
                for _, _, _, _, _, cell_type, prefixes in REGIONS)
    if cell.type == "DP16KD" and not bound:
        ctx.constrainCellToRegion(cell_name, REST)
        count += 1
print(f"floorplan: {count} cells of type DP16KD in region {REST} ({sites} sites)")
