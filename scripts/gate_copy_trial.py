# runs in OpenROAD's Python (openroad -python): copies the clock gate GATE of
# the database CHECK_DB once, moves the registers of the first clock leaf
# below the gate onto the copy, and writes the result to TRIAL_DB, for a
# trial of the sign-off's equiv and rtl checks on a cloned gate

import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from odb_loads import is_buffer, read_block  # noqa: E402

import odb  # noqa: E402

path, block = read_block("CHECK_DB", "gate copy trial")
gate = block.findInst(os.environ.get("GATE", ""))
if gate is None or not gate.getMaster().getName().startswith("ICG"):
    sys.exit(f"FAIL gate copy trial: GATE '{os.environ.get('GATE', '')}' is not a clock gate of {path}")


def is_register(inst):
    return inst.getMaster().getName().startswith(("DFF", "SDF"))


# the first net below the gate, through buffers, that clocks registers
def first_leaf(net):
    registers = [iterm for iterm in net.getITerms()
                 if iterm.isInputSignal() and iterm.getMTerm().getName() == "CLK" and is_register(iterm.getInst())]
    if registers:
        return net, registers
    for iterm in net.getITerms():
        if iterm.isInputSignal() and is_buffer(iterm.getInst().getMaster()):
            output = next(pin for pin in iterm.getInst().getITerms() if pin.isOutputSignal())
            found = first_leaf(output.getNet())
            if found:
                return found
    return None


found = first_leaf(gate.findITerm("GCLK").getNet())
if found is None:
    sys.exit(f"FAIL gate copy trial: no register below {gate.getName()}")
leaf, registers = found

copy = odb.dbInst_create(block, gate.getMaster(), f"{gate.getName()}_copy1")
x, y = registers[0].getInst().getLocation()
copy.setLocation(x, y)
copy.setPlacementStatus("PLACED")
for pin in ("CLK", "ENA", "SE"):
    copy.findITerm(pin).connect(gate.findITerm(pin).getNet())
clock = odb.dbNet_create(block, f"{gate.getName()}_copy1_gclk")
clock.setSigType("CLOCK")
copy.findITerm("GCLK").connect(clock)
for iterm in registers:
    iterm.disconnect()
    iterm.connect(clock)

odb.write_db(block.getDataBase(), os.environ["TRIAL_DB"])
print(f"{copy.getName()} clocks {len(registers)} registers taken from {leaf.getName()}, "
      f"such as {registers[0].getInst().getName()}")
