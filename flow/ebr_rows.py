# ============================================================================
# ebr_rows.py — nextpnr pre-place script locking block RAMs to EBR sites
# ============================================================================
# A store line holds a variant (access, transit or both), a name, an EBR
# row, a column range and a cell name pattern. The blocks whose names match
# are sorted by the pattern's first group, or by name, and locked in that
# order to a centred run of the free sites of the row inside the range.
# A hop line names two stores whose distance is reported in route cycles
# of the spacing line.

import math
import os
import re

VARIANTS = ("access", "transit", "both")


def read_table(path):
    stores, hops, spacing = [], [], None
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.split("#", 1)[0].split()
            if not fields:
                continue
            if (len(fields) == 6 and fields[0] in VARIANTS
                    and all(field.isdigit() for field in fields[2:5])):
                stores.append((number, fields[0], fields[1], int(fields[2]), int(fields[3]), int(fields[4]),
                               fields[5]))
            elif len(fields) == 4 and fields[0] == "hop" and fields[1] in VARIANTS:
                hops.append((number, fields[1], fields[2], fields[3]))
            elif len(fields) == 2 and fields[0] == "spacing" and fields[1].isdigit():
                spacing = int(fields[1])
            else:
                raise RuntimeError(f"ebr_rows: line {number} of {path} not understood")
    if hops and not spacing:
        raise RuntimeError(f"ebr_rows: {path} has hops but no spacing line")
    return stores, hops, spacing


def natural(name):
    return [int(part) if part.isdigit() else part for part in re.split(r"([0-9]+)", name)]


def variant_of(blocks):
    # the lookup's generate blocks name the variant
    for name in blocks:
        if ".g_access." in name:
            return "access"
        if ".g_transit." in name:
            return "transit"
    raise RuntimeError("ebr_rows: no lookup block RAM names the variant")


def distance(first, second):
    return max(abs(x0 - x1) + abs(y0 - y1) for x0, y0 in first for x1, y1 in second)


def lock(ctx, path, require_all):
    # the binding's cell map iterates in a plain loop only
    blocks = {}
    for name, cell in ctx.cells:
        if cell.type == "DP16KD":
            blocks[name] = cell
    variant = variant_of(blocks)

    sites = {}
    for bel in ctx.getBels():
        if ctx.getBelType(bel) == "DP16KD":
            loc = ctx.getBelLocation(bel)
            sites.setdefault(loc.y, []).append((loc.x, str(bel)))
    for row in sites:
        sites[row].sort()

    stores, hops, spacing = read_table(path)
    taken = set()
    locked = {}
    places = {}
    for number, wanted, store, row, first, last, pattern in stores:
        if wanted not in ("both", variant):
            continue
        matcher = re.compile(pattern)
        cells = []
        for name, cell in blocks.items():
            match = matcher.search(name)
            if match and name not in locked:
                order = int(match.group(1)) if match.groups() and match.group(1) else 0
                cells.append((order, natural(name), name, cell))
        cells.sort(key=lambda item: (item[0], item[1]))

        free = [site for site in sites.get(row, []) if first <= site[0] <= last and site[1] not in taken]
        if not cells or len(cells) > len(free):
            raise RuntimeError(f"ebr_rows: line {number}: {len(cells)} {variant} blocks match {pattern}, "
                               f"row {row} X{first}-X{last} has {len(free)} free sites")
        start = (len(free) - len(cells)) // 2
        chosen = free[start:start + len(cells)]
        for (_, _, name, cell), (x, bel) in zip(cells, chosen):
            cell.setAttr("BEL", bel)
            taken.add(bel)
            locked[name] = (x, row)
        places[store] = [(x, row) for x, _ in chosen]
        print(f"ebr_rows: {store}: {len(cells)} blocks into row {row}, X{chosen[0][0]} to X{chosen[-1][0]}")

    missing = sorted(set(blocks) - set(locked), key=natural)
    if require_all and missing:
        raise RuntimeError(f"ebr_rows: {len(missing)} block RAMs have no line in {path}, first {missing[0]}")
    print(f"ebr_rows: {variant}: {len(locked)} of {len(blocks)} block RAMs locked")

    for number, wanted, source, target in hops:
        if wanted not in ("both", variant):
            continue
        if source not in places or target not in places:
            raise RuntimeError(f"ebr_rows: hop on line {number} names a store that was not placed")
        tiles = distance(places[source], places[target])
        print(f"ebr_rows: hop {source} -> {target}: {tiles} tiles, {math.ceil(tiles / spacing)} route cycles")
    return locked


# run as its own pre-place script, where nextpnr provides ctx
if "ctx" in globals():
    lock(ctx, os.environ["EBR_SPEC"], require_all=False)
