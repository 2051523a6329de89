# runs in OpenROAD's Python (openroad -python) on the database in CHECK_DB

import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from odb_loads import read_block  # noqa: E402

LIMIT = 32.0
SLVT_SUFFIX = "_ASAP7_75t_SL"

path, block = read_block("CHECK_DB", "SLVT share")


# logic cells only: tap, fill and decap cells have no function and would
# dilute the share
def counted(master):
    if master.isBlock() or master.getType() in ("CORE_WELLTAP", "CORE_SPACER", "CORE_ANTENNACELL"):
        return False
    return not master.getName().startswith(("TAPCELL", "FILLER", "DECAP"))


cells = 0
slvt = 0
for inst in block.getInsts():
    master = inst.getMaster()
    if counted(master):
        cells += 1
        slvt += master.getName().endswith(SLVT_SUFFIX)
if cells == 0:
    sys.exit(f"FAIL SLVT share: {path} has no standard cells")

share = 100.0 * slvt / cells
print(f"SLVT share: {slvt} of {cells} standard cells, {share:.1f}% (tap, fill and decap cells left out), limit {LIMIT:g}%")
if share > LIMIT:
    print(f"FAIL SLVT share {share:.1f}%, above the limit of {LIMIT:g}%")
    print("SLVT share: FAIL")
    sys.exit(1)
print("SLVT share: PASS")
