import re
import sys
from pathlib import Path

import odb

# Filler and decap cells only occupy the rows that the logic leaves free.
FILLER = re.compile(r"^sg13g2_(fill|decap)")


def main():
    if len(sys.argv) != 2:
        raise RuntimeError("usage: utilization.py DATABASE.odb")
    path = Path(sys.argv[1])
    if not path.is_file():
        raise RuntimeError(f"no database at {path}")
    db = odb.dbDatabase.create()
    if odb.read_db(db, str(path)) is None or db.getChip() is None:
        raise RuntimeError(f"cannot read {path}")
    block = db.getChip().getBlock()
    microns = block.getDbUnitsPerMicron()

    core = block.getCoreArea()
    core_area = core.dx() * core.dy() / microns**2
    if core_area <= 0:
        raise RuntimeError("the database has no core area")

    cell_area = 0.0
    macro_area = 0.0
    cells = 0
    for inst in block.getInsts():
        master = inst.getMaster()
        area = master.getWidth() * master.getHeight() / microns**2
        if master.isBlock():
            macro_area += area
        elif not FILLER.match(master.getName()):
            cell_area += area
            cells += 1
    if cells == 0:
        raise RuntimeError("the database holds no standard cells")

    ratio = (cell_area + macro_area) / core_area
    print(f"PASS utilization  {100 * ratio:.1f}% ({cells} cells {cell_area:,.0f} um2 and macros "
          f"{macro_area:,.0f} um2 in a core of {core_area:,.0f} um2; {path.name})")
    return 0


try:
    status = main()
except Exception as error:
    print(f"FAIL utilization  cannot run: {error}")
    status = 1
sys.exit(status)
