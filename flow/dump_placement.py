# nextpnr --pre-route script: writes "cell x y" of every placed cell, so that the
# placement can be drawn while routing runs
import os

path = os.environ.get("RMC_PLACEMENT", "placement.txt")
with open(path, "w") as handle:
    for name, cell in ctx.cells:
        if cell.bel is not None:
            loc = ctx.getBelLocation(cell.bel)
            handle.write(f"{name} {loc.x} {loc.y}\n")
print(f"Info: placement written to {path}")
