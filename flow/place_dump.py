# ============================================================================
# place_dump.py — nextpnr pre-route script writing every placed cell
# ============================================================================
# One line per cell, X Y Z TYPE NAME, into the file named by PLACE_DUMP.

import os

with open(os.environ["PLACE_DUMP"], "w") as handle:
    for name, cell in ctx.cells:
        if cell.bel is None:
            continue
        loc = ctx.getBelLocation(cell.bel)
        handle.write(f"{loc.x} {loc.y} {loc.z} {cell.type} {name}\n")
