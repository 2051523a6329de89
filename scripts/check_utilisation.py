# runs in OpenROAD's Python (openroad -python). CHECK_FLOORPLAN and CHECK_DB
# name the floorplan and the final database, PLACE_DENSITY comes from the
# settings.

import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from odb_loads import read_block  # noqa: E402

TARGET = 54.0
TOLERANCE = 1.0


def load(name):
    path, block = read_block(name, "utilisation")
    if block.getCoreArea().area() == 0:
        sys.exit(f"FAIL utilisation: {path} holds no block with a core")
    return block


# fill and decap cells take space that placement left free, so they are not
# counted. Tap cells are, as in the floorplan's own figure.
def counted(master):
    if master.isBlock():
        return True
    if master.getType() in ("CORE_SPACER", "CORE_ANTENNACELL"):
        return False
    return not master.getName().startswith(("FILLER", "DECAP"))


def utilisation(block):
    used = sum(inst.getMaster().getWidth() * inst.getMaster().getHeight()
               for inst in block.getInsts() if counted(inst.getMaster()))
    core = block.getCoreArea()
    return 100.0 * used / (core.dx() * core.dy())


density = os.environ.get("PLACE_DENSITY")
if density is None:
    sys.exit("FAIL utilisation: PLACE_DENSITY is not set")
ceiling = 100.0 * float(density)

floorplan = utilisation(load("CHECK_FLOORPLAN"))
final = utilisation(load("CHECK_DB"))
print(f"utilisation: floorplan {floorplan:.2f}%, final {final:.2f}% (standard cells with taps, no fill or decap, and macros over the core)")

failed = False
if abs(floorplan - TARGET) > TOLERANCE:
    print(f"FAIL utilisation: floorplan {floorplan:.2f}%, target {TARGET:g}% +- {TOLERANCE:g}")
    failed = True

# the flow only adds cells after the floorplan, so a final figure below it
# means cells went missing. Above the global placement density the cells
# added after placement no longer fit where the placer spread them.
if final < floorplan - TOLERANCE:
    print(f"FAIL utilisation: final {final:.2f}% is below the floorplan's {floorplan:.2f}%, cells are missing")
    failed = True
if final > ceiling:
    print(f"FAIL utilisation: final {final:.2f}% is above the placement density of {ceiling:g}%")
    failed = True

print("utilisation: FAIL" if failed else "utilisation: PASS")
sys.exit(1 if failed else 0)
