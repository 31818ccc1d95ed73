# ============================================================================
# ebr_rows.py — nextpnr pre-place script locking block RAMs to EBR rows
# ============================================================================
# Each line of the file named by EBR_SPEC holds a cell name pattern, a row
# and a mode. The block RAMs whose names match a pattern are sorted by the
# pattern's first group and locked, in that order, to free sites of the row:
# a centred run of neighbours ("center") or sites spread evenly along it
# ("spread").

import os
import re

SPEC = []
with open(os.environ["EBR_SPEC"]) as handle:
    for number, line in enumerate(handle, 1):
        fields = line.split("#", 1)[0].split()
        if not fields:
            continue
        if len(fields) != 3 or not fields[1].isdigit():
            raise RuntimeError(f"ebr_rows: line {number} of {os.environ['EBR_SPEC']} not understood")
        SPEC.append((fields[0], int(fields[1]), fields[2]))

# free EBR sites by row, left to right
sites = {}
for bel in ctx.getBels():
    if ctx.getBelType(bel) == "DP16KD":
        loc = ctx.getBelLocation(bel)
        sites.setdefault(loc.y, []).append((loc.x, str(bel)))
for row in sites:
    sites[row].sort()

taken = set()
for pattern, row, mode in SPEC:
    matcher = re.compile(pattern)
    cells = []
    for name, cell in ctx.cells:
        match = matcher.search(name)
        if match and cell.type == "DP16KD":
            order = int(match.group(1)) if match.groups() else 0
            cells.append((order, name, cell))
    cells.sort(key=lambda item: (item[0], item[1]))

    free = [site for site in sites.get(row, []) if site[1] not in taken]
    if not cells or len(cells) > len(free):
        raise RuntimeError(f"ebr_rows: {len(cells)} blocks match {pattern}, row {row} has {len(free)} free sites")

    if mode == "spread":
        chosen = [free[(index * len(free)) // len(cells)] for index in range(len(cells))]
    elif mode == "center":
        start = (len(free) - len(cells)) // 2
        chosen = free[start:start + len(cells)]
    else:
        raise RuntimeError(f"ebr_rows: unknown mode {mode}")

    for (_, name, cell), (x, bel) in zip(cells, chosen):
        cell.setAttr("BEL", bel)
        taken.add(bel)
    print(f"ebr_rows: {len(cells)} blocks into row {row}, X{chosen[0][0]} to X{chosen[-1][0]}")
