# nextpnr --pre-place script: the unit regions that the Floorplan document gives
#
# Coordinates are tile columns and rows of the LFE5U-85F, both ends included.
# The PHY pins are on the left edge (rows 38 to 56) and the SDRAM pins on the
# right edge (rows 35 to 89). Only block RAMs are bound to regions. The logic
# follows them, and a LUT or flip-flop of a unit bound to a region can meet a
# partner of another unit in the packer's LUT and flip-flop pairs or carry
# chains, which stops the placer.

REGIONS = [
    # the network unit's FIFO block RAMs in the block RAM row beside the PHY pins
    ("network", 0, 40, 30, 52, "DP16KD", ["net."]),
    # the memory unit's upload buffers and scan point FIFO beside the SDRAM banks
    ("sdram", 86, 24, 126, 95, "DP16KD", ["mem.upload", "mem.scan_point_fifo"]),
]

for name, x0, y0, x1, y1, cell_type, prefixes in REGIONS:
    ctx.createRectangularRegion(name, x0, y0, x1, y1)
    count = 0
    for cell_name, cell in ctx.cells:
        if cell.type == cell_type and any(cell_name.startswith(prefix) for prefix in prefixes):
            ctx.constrainCellToRegion(cell_name, name)
            count += 1
    print(f"floorplan: {count} cells of type {cell_type} in region {name} ({x0},{y0})-({x1},{y1})")
