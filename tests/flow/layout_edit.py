# runs in OpenROAD's Python (openroad -python). Copies EDIT_IN to EDIT_OUT
# with the one fault named by EDIT, and prints what it changed.

import os
import re
import sys

import odb

db = odb.dbDatabase.create()
odb.read_db(db, os.environ["EDIT_IN"])
block = db.getChip().getBlock()
edit = os.environ["EDIT"]


def master(name):
    found = db.findMaster(name)
    if found is None:
        sys.exit(f"no master {name}")
    return found


def first(pattern, kind=("DFF", "SDF")):
    for inst in block.getInsts():
        if inst.getMaster().getName().startswith(kind) and re.search(pattern, inst.getName()):
            return inst
    sys.exit(f"no register matches {pattern}")


def output(inst):
    return next(iterm for iterm in inst.getITerms() if iterm.isOutputSignal())


def place_at(inst, near):
    x, y = near.getLocation()
    inst.setLocation(x, y)
    inst.setPlacementStatus("PLACED")


# floorplan core narrowed by 4%, so that the same cells fill more of it
if edit == "narrow_core":
    core = block.getCoreArea()
    narrowed = odb.Rect(core.xMin(), core.yMin(), core.xMax() - core.dx() // 25, core.yMax())
    block.setCoreArea(narrowed)
    print(f"changed: core x max {core.xMax()} -> {narrowed.xMax()}")

# unplaced copies of the bank macro added after placement, until the cells
# and macros cover 70% of the core
elif edit == "extra_macros":
    core = block.getCoreArea()
    used = sum(inst.getMaster().getWidth() * inst.getMaster().getHeight() for inst in block.getInsts()
               if not inst.getMaster().getName().startswith(("FILLER", "DECAP")))
    bank = master("fakeram_256x128")
    added = 0
    while used < 0.70 * core.dx() * core.dy():
        odb.dbInst_create(block, bank, f"extra_macro_{added}")
        used += bank.getWidth() * bank.getHeight()
        added += 1
    print(f"changed: {added} macros added")

# LVT and RVT cells swapped for their SLVT twins, in netlist order, until
# 40% of the standard cells are SLVT
elif edit == "slvt_swap":
    cells = [inst for inst in block.getInsts() if re.search(r"_ASAP7_75t_[LR]$", inst.getMaster().getName())
             and not inst.getMaster().getName().startswith(("TAPCELL", "FILLER", "DECAP"))]
    slvt = sum(inst.getMaster().getName().endswith("_SL") for inst in block.getInsts())
    total = slvt + len(cells)
    swapped = 0
    for inst in cells:
        if slvt >= 0.40 * total:
            break
        twin = db.findMaster(re.sub(r"_[LR]$", "_SL", inst.getMaster().getName()))
        if twin is not None and inst.swapMaster(twin):
            slvt += 1
            swapped += 1
    print(f"changed: {swapped} cells swapped to SLVT")

# 30 inverters on an operand register's output, behind one buffer
elif edit == "operand_loads":
    register = first(r"candidate_lane\.operand_z2_re")
    buffer = odb.dbInst_create(block, master("BUFx2_ASAP7_75t_R"), "extra_load_buffer")
    buffer.findITerm("A").connect(output(register).getNet())
    net = odb.dbNet_create(block, "extra_load_net")
    buffer.findITerm("Y").connect(net)
    place_at(buffer, register)
    for index in range(30):
        load = odb.dbInst_create(block, master("INVx1_ASAP7_75t_R"), f"extra_load_{index}")
        load.findITerm("A").connect(net)
        place_at(load, register)
    print(f"changed: register {register.getName()}")

# a clk register's clock pin moved behind a chain of 24 buffers
elif edit == "late_sink":
    register = first(r"u_lane_zone/distance")
    clock = register.findITerm("CLK")
    net = clock.getNet()
    clock.disconnect()
    for index in range(24):
        buffer = odb.dbInst_create(block, master("BUFx2_ASAP7_75t_R"), f"extra_clock_buffer_{index}")
        buffer.findITerm("A").connect(net)
        net = odb.dbNet_create(block, f"extra_clock_net_{index}")
        net.setSigType("CLOCK")
        buffer.findITerm("Y").connect(net)
        place_at(buffer, register)
    clock.connect(net)
    print(f"changed: register {register.getName()}")

# the running minima renamed, so that stage 9 has no register
elif edit == "stage_renamed":
    renamed = 0
    for inst in block.getInsts():
        if "llr_unit.running_minimum" in inst.getName():
            inst.rename(inst.getName().replace("running_minimum", "kept_minimum"))
            renamed += 1
    print(f"changed: {renamed} registers renamed")

# the running minima removed, so that stage 9 has no register left
elif edit == "stage_removed":
    removed = [inst for inst in block.getInsts() if "llr_unit.running_minimum" in inst.getName()]
    for inst in removed:
        odb.dbInst_destroy(inst)
    print(f"changed: {len(removed)} registers removed")

# one stage 5 register with its data input left open
elif edit == "open_data":
    register = first(r"candidate_lane\.stage6_error")
    register.findITerm("D").disconnect()
    print(f"changed: register {register.getName()}")

else:
    sys.exit(f"unknown edit {edit}")

odb.write_db(db, os.environ["EDIT_OUT"])
