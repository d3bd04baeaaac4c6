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
    # the SDRAM banks, 22 sites in the rows at y = 46 and 70 for its 14 block RAMs.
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

# Receive domain beside the RGMII receive pins
#
# The static placer spreads the design without regard to regions, only its
# legaliser and the refinement test them, and the legaliser never rips up a cell
# of a pack cluster. We therefore bind only cells whose whole cluster (a LUT with the
# flip-flop it drives, a carry chain, a distributed RAM slice) is of the receive
# domain, so no bound cell drags a partner of another unit into the region. The
# region holds about four times the domain, so there is always room to move the
# other cells that the placer put there.
RECEIVE = ("receive", 0, 36, 14, 62)
RECEIVE_CLOCK = "phy_rxc"


def net_of(cell, port):
    if port not in cell.ports:
        return None
    return cell.ports[port].net


def clocked_by_receive(cell):
    for port in ("CLK", "WCK"):
        net = net_of(cell, port)
        if net is not None and RECEIVE_CLOCK in net.name:
            return True
    return False


cell_by_name = {}
for name, cell in ctx.cells:
    cell_by_name[name] = cell
domain = {name for name, cell in cell_by_name.items()
          if cell.type in ("TRELLIS_FF", "TRELLIS_COMB") and clocked_by_receive(cell)}
if not domain:
    raise SystemExit(f"floorplan: no cell on a clock net named {RECEIVE_CLOCK}, so the receive region would be empty")

# logic whose every load is in the domain joins it, block RAM pins aside
loads = {}
for name, cell in cell_by_name.items():
    if cell.type in ("TRELLIS_COMB", "TRELLIS_RAMW"):
        loads[name] = []
        for _, port in cell.ports:
            if port.net is not None and port.net.driver.cell is not None and port.net.driver.cell.name == name:
                for user in port.net.users:
                    if user.cell.type != "DP16KD":
                        loads[name].append(user.cell.name)
added = True
while added:
    added = False
    for name, users in loads.items():
        if name not in domain and users and all(user in domain for user in users):
            domain.add(name)
            added = True

# pack clusters, from the connections that the packer keeps inside one slice
parent = {}


def root(name):
    while parent.get(name, name) != name:
        name = parent[name]
    return name


def join(first, second):
    parent[root(first)] = root(second)


INSIDE_SLICE = {"DI", "FCI", "FXA", "FXB", "WD", "WAD0", "WAD1", "WAD2", "WAD3"}
for name, cell in cell_by_name.items():
    if cell.type not in ("TRELLIS_FF", "TRELLIS_COMB"):
        continue
    for port_name, port in cell.ports:
        if port_name in INSIDE_SLICE and port.net is not None and port.net.driver.cell is not None:
            driver = port.net.driver.cell
            if driver.type in ("TRELLIS_COMB", "TRELLIS_RAMW"):
                join(name, driver.name)

members = {}
for name in cell_by_name:
    if cell_by_name[name].type in ("TRELLIS_FF", "TRELLIS_COMB", "TRELLIS_RAMW"):
        members.setdefault(root(name), []).append(name)

name, x0, y0, x1, y1 = RECEIVE
ctx.createRectangularRegion(name, x0, y0, x1, y1)
bound = mixed = 0
for group in members.values():
    inside = [cell for cell in group if cell in domain]
    if not inside:
        continue
    if len(inside) < len(group):
        mixed += len(inside)
        continue
    for cell in group:
        ctx.constrainCellToRegion(cell, name)
        bound += 1
print(f"floorplan: {bound} cells of the receive domain in region {name} ({x0},{y0})-({x1},{y1}), "
      f"{mixed} left free in clusters shared with other logic")
