# ============================================================================
# floorplan.py — nextpnr pre-place script holding the shell regions
# ============================================================================
# Used both before placement and after routing. `ctx` comes from nextpnr.

import json
import os
import re

# ----------------------------------------------------------------------------
# Regions, in tile coordinates (X 0..126, Y 0..95)
# ----------------------------------------------------------------------------
REGIONS = {
    "shell_left":        [(1, 1, 28, 94)],
    "shell_upper_right": [(96, 1, 125, 45)],
    "shell_sram":        [(29, 1, 95, 10), (96, 70, 125, 94)],
}

# first match wins; uplink ports are split by their number
OWNERS = [
    (r"^u_core\.u_uplink\.[^.]*\[[01]\]\.", "shell_left"),
    (r"^u_core\.u_uplink\.[^.]*\[[23]\]\.", "shell_upper_right"),
    (r"^u_core\.u_downlink\.",              "shell_left"),
    (r"^u_core\.u_host\.",                  "shell_upper_right"),
    (r"^u_core\.u_sram\.",                  "shell_sram"),
]

LOGIC_TYPES = {"TRELLIS_COMB", "TRELLIS_FF", "TRELLIS_RAMW", "TRELLIS_SLICE"}

# flow/region_test.py swaps in its own regions and owners
if os.environ.get("FLOORPLAN_FILE"):
    with open(os.environ["FLOORPLAN_FILE"]) as handle:
        override = json.load(handle)
    REGIONS = {name: [tuple(box) for box in boxes] for name, boxes in override["regions"].items()}
    OWNERS = [tuple(owner) for owner in override["owners"]]

# ----------------------------------------------------------------------------
# Cell ownership
# ----------------------------------------------------------------------------
patterns = [(re.compile(pattern), region) for pattern, region in OWNERS]


def owner(name, cell):
    if cell.type not in LOGIC_TYPES:
        return None
    for pattern, region in patterns:
        if pattern.search(name):
            return region
    return None


def inside(region, loc):
    return any(x0 <= loc.x <= x1 and y0 <= loc.y <= y1 for x0, y0, x1, y1 in REGIONS[region])


def assignment():
    # Cells that the packer keeps together (a LUT with its flip-flop, a carry
    # chain, a LUT RAM) must share one region, or the legaliser finds no
    # site. Each such group takes the region of most of its named members.
    parent = {}

    def find(name):
        while parent.setdefault(name, name) != name:
            parent[name] = parent[parent[name]]
            name = parent[name]
        return name

    def join(first, second):
        parent[find(first)] = find(second)

    for _, net in ctx.nets:
        # The packer's constant drivers are logic cells too, and joining
        # through them would put every LUT RAM into one group.
        driver = net.driver.cell
        if driver is None or driver.type not in LOGIC_TYPES or driver.name.startswith("$PACKER"):
            continue
        for user in net.users:
            if user.cell is None or user.cell.type not in LOGIC_TYPES:
                continue
            carried = net.driver.port in ("FCO", "OFX") or user.port in ("FCI", "FXA", "FXB")
            # M is the fabric bypass into a flip-flop, which ties it to no LUT
            paired = user.cell.type == "TRELLIS_FF" and user.port == "DI"
            lutram = "TRELLIS_RAMW" in (driver.type, user.cell.type)
            if carried or paired or lutram:
                join(driver.name, user.cell.name)

    votes = {}
    for name, cell in ctx.cells:
        region = owner(name, cell)
        if region is not None:
            group = votes.setdefault(find(name), {})
            group[region] = group.get(region, 0) + 1

    result = {}
    for name, cell in ctx.cells:
        if cell.type not in LOGIC_TYPES:
            continue
        group = votes.get(find(name))
        if group:
            result[name] = max(sorted(group), key=lambda key: group[key])
    return result


# the cell map's iterator cannot feed a generator expression
placed = False
for name, cell in ctx.cells:
    if cell.type in LOGIC_TYPES and cell.bel is not None and str(cell.bel) != "":
        placed = True
        break

if not placed:
    # regions
    for name, rectangles in REGIONS.items():
        x0, y0, x1, y1 = rectangles[0]
        ctx.createRectangularRegion(name, x0, y0, x1, y1)
        for x0, y0, x1, y1 in rectangles[1:]:
            for bel in ctx.getBels():
                loc = ctx.getBelLocation(bel)
                if x0 <= loc.x <= x1 and y0 <= loc.y <= y1:
                    ctx.addBelToRegion(name, bel)

    counts = {region: 0 for region in REGIONS}
    for name, region in assignment().items():
        ctx.constrainCellToRegion(name, region)
        counts[region] += 1
    for region, count in counts.items():
        print(f"floorplan: {region}: {count} cells")

    # Units still missing from the netlist leave a region empty. That is a
    # floorplan that cannot be checked, so the run stops.
    empty = [region for region, count in counts.items() if count == 0]
    if empty:
        raise RuntimeError("floorplan: no cells matched region(s) " + ", ".join(empty))
else:
    bels = {}
    for name, cell in ctx.cells:
        if cell.type in LOGIC_TYPES:
            bels[name] = cell.bel
    outside = {region: 0 for region in REGIONS}
    checked = 0
    strays = []
    for name, region in assignment().items():
        checked += 1
        loc = ctx.getBelLocation(bels[name])
        if not inside(region, loc):
            outside[region] += 1
            strays.append(f"{name} at X{loc.x}/Y{loc.y}")
    print(f"floorplan check: {checked} shell cells, outside their region: {outside}")
    for stray in strays[:10]:
        print(f"floorplan check: outside: {stray}")
    if checked == 0 or any(outside.values()):
        raise RuntimeError("floorplan check failed")
