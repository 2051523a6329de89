# runs in OpenROAD's Python (openroad -python) on the database in CHECK_DB and
# counts the hold buffers by the class of path that they delay

import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from odb_loads import is_buffer, read_block  # noqa: E402

HOLD = re.compile(r"(hold[0-9]+|eco[0-9]+_hold[0-9]*)")
CLASSES = ["SRAM inputs", "scan links at leaf changes", "scan links within a leaf", "port paths", "other"]

path, block = read_block("CHECK_DB", "hold buffers")


def output_net(inst):
    return next((iterm.getNet() for iterm in inst.getITerms() if iterm.isOutputSignal()), None)


def input_net(inst):
    return next((iterm.getNet() for iterm in inst.getITerms() if iterm.isInputSignal()), None)


# the pins and ports at the far end of a chain of buffers
def ends(net, seen):
    found = []
    if net is None or net.getId() in seen:
        return found
    seen.add(net.getId())
    found += [("port", bterm.getName()) for bterm in net.getBTerms()]
    for iterm in net.getITerms():
        if not iterm.isInputSignal():
            continue
        inst = iterm.getInst()
        if is_buffer(inst.getMaster()):
            found += ends(output_net(inst), seen)
        else:
            found.append(("pin", iterm))
    return found


# the driver ahead of a chain of buffers: a port, an output pin, or nothing
def source(net):
    while net is not None:
        if net.getBTerms():
            return "port"
        drivers = [iterm for iterm in net.getITerms() if iterm.isOutputSignal()]
        if not drivers:
            return None
        inst = drivers[0].getInst()
        if not is_buffer(inst.getMaster()):
            return drivers[0]
        net = input_net(inst)
    return None


def clock_net(inst):
    pin = inst.findITerm("CLK")
    return None if pin is None or pin.getNet() is None else pin.getNet().getId()


counts = dict.fromkeys(CLASSES, 0)
for inst in block.getInsts():
    if not HOLD.fullmatch(inst.getName().rsplit("/", 1)[-1]):
        continue
    if not is_buffer(inst.getMaster()):
        sys.exit(f"FAIL hold buffers: {inst.getName()} is a {inst.getMaster().getName()}, not a buffer")
    loads = ends(output_net(inst), set())
    driver = source(input_net(inst))
    if not loads or driver is None:
        sys.exit(f"FAIL hold buffers: {inst.getName()} has no load or no driver")
    pins = [end for kind, end in loads if kind == "pin"]
    if any(pin.getInst().getMaster().isBlock() for pin in pins):
        kind = "SRAM inputs"
    elif any(pin.getMTerm().getName() == "SI" for pin in pins):
        links = [pin for pin in pins if pin.getMTerm().getName() == "SI"]
        changes = driver == "port" or any(clock_net(pin.getInst()) != clock_net(driver.getInst()) for pin in links)
        kind = "scan links at leaf changes" if changes else "scan links within a leaf"
    elif driver == "port" or any(kind == "port" for kind, _ in loads):
        kind = "port paths"
    else:
        kind = "other"
    counts[kind] += 1

print(f"hold buffers in {os.path.basename(path)}: {sum(counts.values())}")
for kind in CLASSES:
    print(f"  {kind:27} {counts[kind]:6}")
