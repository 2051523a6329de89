# runs in OpenROAD's Python (openroad -python), the only one with odb. The
# files come from CHECK_SETTINGS, CHECK_FLOORPLAN and CHECK_PLACED, which make
# check-floorplan sets.

import os
import re
import sys

import odb

TARGET_UTILISATION = 54.0
UTILISATION_TOLERANCE = 1.0
TOP_SIGNAL_LAYER = "M7"
SUPPLY_PIN_LAYER = "M9"
CHAINS = 16
CHAIN_BALANCE = 0.10
SCAN_PORTS = ["scan_en"] + [f"scan_in[{chain}]" for chain in range(CHAINS)] + [f"scan_out[{chain}]" for chain in range(CHAINS)]

faults = []


def fault(text):
    faults.append(text)
    print(f"FAIL {text}")


def settings_of(path):
    values = {}
    for line in open(path):
        included = re.match(r"include\s+(\S+)", line)
        if included:
            values.update(settings_of(included[1]))
        found = re.match(r"\s*([A-Z_]+)\s*=\s*(.*?)\s*$", line)
        if found:
            values[found[1]] = found[2]
    return values


def layer_number(name):
    return int(re.fullmatch(r"M(\d+)", name)[1])


def load(path):
    db = odb.dbDatabase.create()
    odb.read_db(db, path)
    return db, db.getChip().getBlock()


def microns(block, value):
    return value / block.getDbUnitsPerMicron()


def utilisation(block):
    core = block.getCoreArea()
    used = 0
    for inst in block.getInsts():
        master = inst.getMaster()
        used += master.getWidth() * master.getHeight()
    return 100.0 * used / (core.dx() * core.dy())


def regions(block, settings):
    """x ranges of the four regions, west to east, in database units, as the floorplan derives them."""
    core = block.getCoreArea()
    micron = block.getDbUnitsPerMicron()
    shares = [float(value) for value in settings["REGION_SHARES"].split()]
    widths = [core.dx() * share / 100.0 for share in shares]
    macro = block.getDb().findMaster("fakeram_256x128").getWidth()
    pairs = 3 * (2 * macro + (float(settings["PIN_CHANNEL"]) + 2 * float(settings["MACRO_HALO"])) * micron)
    widths[3] -= max(0.0, pairs - widths[1])
    widths[1] = max(widths[1], pairs)
    edges = [core.xMin()]
    for width in widths:
        edges.append(edges[-1] + width)
    names = ["interface", "bank", "qr", "lanes"]
    return {name: (edges[index], edges[index + 1]) for index, name in enumerate(names)}


def check_settings(settings):
    if float(settings["UTILISATION"]) != TARGET_UTILISATION:
        fault(f"settings: UTILISATION is {settings['UTILISATION']}, the target is {TARGET_UTILISATION:g}")
    top = max(layer_number(name) for name in re.findall(r"M\d+", settings["ROUTING_LAYERS"] + " " + settings["CLOCK_LAYERS"]))
    if top > layer_number(TOP_SIGNAL_LAYER) or settings["TOP_SIGNAL_LAYER"] != TOP_SIGNAL_LAYER:
        fault(f"settings: signals reach M{top}, above {TOP_SIGNAL_LAYER}")
    if settings["SUPPLY_PIN_LAYER"] != SUPPLY_PIN_LAYER:
        fault(f"settings: supply pins on {settings['SUPPLY_PIN_LAYER']}, not {SUPPLY_PIN_LAYER}")
    for name in ("PIN_LAYER_WEST", "PIN_LAYER_NORTH_SOUTH"):
        if layer_number(settings[name]) > layer_number(TOP_SIGNAL_LAYER):
            fault(f"settings: {name} is {settings[name]}, above {TOP_SIGNAL_LAYER}")
    if int(settings["SCAN_CHAINS"]) != CHAINS:
        fault(f"settings: {settings['SCAN_CHAINS']} scan chains, not {CHAINS}")
    shares = [float(value) for value in settings["REGION_SHARES"].split()]
    if len(shares) != 4 or abs(sum(shares) - 100) > 1e-6:
        fault(f"settings: region shares {shares} do not fill the core")
    print(f"settings: utilisation {settings['UTILISATION']}%, signals up to M{top}, supply pins on {settings['SUPPLY_PIN_LAYER']}")


def check_utilisation(block):
    measured = utilisation(block)
    if abs(measured - TARGET_UTILISATION) > UTILISATION_TOLERANCE:
        fault(f"floorplan: utilisation {measured:.1f}%, target {TARGET_UTILISATION:g} +- {UTILISATION_TOLERANCE:g}")
    print(f"floorplan: utilisation {measured:.1f}% (cells, taps and macros over the core)")


def check_macros(block, settings):
    core = block.getCoreArea()
    # macros stand on rows that meet the M4 tracks, one in eight
    flush = 8 * block.getRows()[0].getSite().getHeight()
    halo = int(float(settings["MACRO_HALO"]) * block.getDbUnitsPerMicron())
    zones = regions(block, settings)
    roles = {"MACRO_GRID": ("fakeram_256x128", "bank"), "MACRO_CHANNEL": ("fakeram_256x128", "bank"),
             "MACRO_QUEUE_A": ("fakeram7_64x256", "qr"), "MACRO_QUEUE_B": ("fakeram7_64x256", "qr")}
    macros = [inst for inst in block.getInsts() if inst.getMaster().isBlock()]
    for inst in macros:
        name, master, box = inst.getName(), inst.getMaster().getName(), inst.getBBox()
        if inst.getOrient() not in ("R0", "MY"):
            fault(f"macro {name}: oriented {inst.getOrient()}, only R0 or MY keep its pins on a vertical edge")
        role = [key for key, (kind, _) in roles.items() if kind == master and fnmatch(name, settings[key])]
        if len(role) != 1:
            fault(f"macro {name}: matches {role or 'no role'} in the settings")
            continue
        west, east = zones[roles[role[0]][1]]
        if box.xMin() < west or box.xMax() > east:
            fault(f"macro {name}: x {microns(block, box.xMin()):.2f} to {microns(block, box.xMax()):.2f} lies outside its region ({roles[role[0]][1]})")
        if role[0] in ("MACRO_GRID", "MACRO_CHANNEL", "MACRO_QUEUE_B") and core.yMax() - box.yMax() >= flush:
            fault(f"macro {name}: not flush with the north core edge")
        if role[0] == "MACRO_QUEUE_A" and box.yMin() - core.yMin() >= flush:
            fault(f"macro {name}: not on the south core edge")
        if role[0].startswith("MACRO_QUEUE") and inst.getOrient() != "MY":
            fault(f"macro {name}: pins face west, away from the lane zone")
    bank = sorted((inst for inst in macros if inst.getMaster().getName() == "fakeram_256x128"), key=lambda inst: inst.getBBox().xMin())
    for west, east in zip(bank[0::2], bank[1::2]):
        channel = east.getBBox().xMin() - west.getBBox().xMax()
        if west.getOrient() != "MY" or east.getOrient() != "R0" or abs(microns(block, channel) - float(settings["PIN_CHANNEL"])) > 0.06:
            fault(f"macros {west.getName()} and {east.getName()}: not a pair facing a {settings['PIN_CHANNEL']} um pin channel")

    # keep-out: no standard cell within the halo of a macro
    for inst in block.getInsts():
        if inst.getMaster().isBlock() or inst.getPlacementStatus() not in ("PLACED", "FIRM", "LOCKED", "COVER"):
            continue
        box = inst.getBBox()
        for macro in macros:
            around = macro.getBBox()
            if box.xMin() < around.xMax() + halo and around.xMin() - halo < box.xMax() and box.yMin() < around.yMax() + halo and around.yMin() - halo < box.yMax():
                fault(f"keep-out: {inst.getName()} lies within {settings['MACRO_HALO']} um of {macro.getName()}")
    print(f"macros: {len(macros)} checked for orientation, region and keep-out")


def fnmatch(name, pattern):
    regex = "".join(".*" if char == "*" else "." if char == "?" else re.escape(char) for char in pattern.replace("\\", ""))
    return re.fullmatch(regex, name) is not None


def check_pins(block, settings):
    die = block.getDieArea()
    zones = regions(block, settings)
    lane_west, lane_east = zones["lanes"]
    bank_west, bank_east = zones["bank"]
    counts = {}
    for bterm in block.getBTerms():
        name = bterm.getName()
        if bterm.getSigType() in ("POWER", "GROUND"):
            layers = {box.getTechLayer().getName() for pin in bterm.getBPins() for box in pin.getBoxes()}
            if layers != {SUPPLY_PIN_LAYER}:
                fault(f"pin {name}: supply pins on {sorted(layers)}, not {SUPPLY_PIN_LAYER}")
            continue
        boxes = [box for pin in bterm.getBPins() for box in pin.getBoxes()]
        if not boxes:
            fault(f"pin {name}: not placed")
            continue
        box = boxes[0]
        layer = box.getTechLayer().getName()
        if layer_number(layer) > layer_number(TOP_SIGNAL_LAYER):
            fault(f"pin {name}: on {layer}, above {TOP_SIGNAL_LAYER}")
        if box.xMin() == die.xMin():
            side = "west"
        elif box.yMin() == die.yMin():
            side = "south"
        elif box.yMax() == die.yMax():
            side = "north"
        else:
            side = "east"
        middle = (box.xMin() + box.xMax()) / 2
        if name.startswith("elem_"):
            wanted, inside = "south", bank_west <= middle <= bank_east
        elif name.startswith("llr_"):
            wanted, inside = "north", lane_west <= middle <= lane_east
        else:
            wanted, inside = "west", True
        if side != wanted or not inside:
            fault(f"pin {name}: on the {side} edge{'' if inside else ' outside its region'}, wanted {wanted}")
        counts[side] = counts.get(side, 0) + 1
    missing = [name for name in SCAN_PORTS if block.findBTerm(name) is None]
    if missing:
        fault(f"scan ports missing: {missing}")
    print(f"pins: {counts}, scan ports present: {not missing}")


def clock_root(net):
    for _ in range(16):
        for bterm in net.getBTerms():
            return bterm.getName()
        drivers = [iterm for iterm in net.getITerms() if iterm.isOutputSignal()]
        if not drivers:
            return None
        inst = drivers[0].getInst()
        master = inst.getMaster().getName()
        if master.startswith("ICG"):
            net = inst.findITerm("CLK").getNet()
        elif re.match(r"(BUF|INV|CKINV|HB)", master):
            net = inst.findITerm("A").getNet()
        else:
            return None
    return None


def reached(net, depth=8):
    """Scan inputs and ports that a net reaches directly or through buffers and inverters."""
    scan_inputs, ports = [], [bterm.getName() for bterm in net.getBTerms()]
    for iterm in net.getITerms():
        inst, pin = iterm.getInst(), iterm.getMTerm().getName()
        if pin == "SI" and inst.getMaster().getName().startswith("SDFH"):
            scan_inputs.append(inst)
        elif depth and iterm.isInputSignal() and re.match(r"(BUF|INV|HB)", inst.getMaster().getName()):
            output = inst.findITerm("Y")
            if output is not None and output.getNet() is not None:
                deeper = reached(output.getNet(), depth - 1)
                scan_inputs += deeper[0]
                ports += deeper[1]
    return scan_inputs, ports


def from_port(net, depth=4):
    """Whether a port drives the net, directly or through buffers and inverters."""
    if net.getBTerms():
        return True
    for iterm in net.getITerms():
        inst = iterm.getInst()
        if iterm.isOutputSignal() and depth and re.match(r"(BUF|INV|HB)", inst.getMaster().getName()):
            return from_port(inst.findITerm("A").getNet(), depth - 1)
    return False


def check_chains(block):
    flops = {inst.getName() for inst in block.getInsts() if inst.getMaster().getName().startswith("SDFH")}
    lengths = []
    seen = set()
    for chain in range(CHAINS):
        port = block.findBTerm(f"scan_in[{chain}]")
        if port is None or block.findBTerm(f"scan_out[{chain}]") is None:
            lengths.append(0)
            continue
        net, count, domains, ports, flop = port.getNet(), 0, set(), [], None
        while net is not None:
            scan_inputs, ports = reached(net)
            if len(scan_inputs) != 1:
                break
            flop = scan_inputs[0]
            if flop.getName() in seen:
                fault(f"scan chain {chain}: {flop.getName()} is already in a chain")
                break
            seen.add(flop.getName())
            domains.add(clock_root(flop.findITerm("CLK").getNet()))
            count += 1
            net = flop.findITerm("QN").getNet()
        if f"scan_out[{chain}]" not in ports:
            fault(f"scan chain {chain}: ends after {count} flops without reaching scan_out[{chain}]")
        elif flop is not None and from_port(flop.findITerm("D").getNet()):
            fault(f"scan chain {chain}: ends on {flop.getName()}, the first stage of a synchroniser")
        wanted = {"aclk"} if chain == CHAINS - 1 else {"clk"}
        if count and domains != wanted:
            fault(f"scan chain {chain}: clocked by {sorted(map(str, domains))}, wanted {sorted(wanted)}")
        lengths.append(count)
    if flops - seen:
        fault(f"scan: {len(flops - seen)} scan flops in no chain, such as {sorted(flops - seen)[:3]}")
    core = lengths[:CHAINS - 1]
    if max(core) == 0 or (max(core) - min(core)) / max(core) > CHAIN_BALANCE:
        fault(f"scan: core chains of {min(core)} to {max(core)} flops, not balanced within {CHAIN_BALANCE:.0%}")
    print(f"scan: chains of {lengths}, {len(seen)} of {len(flops)} scan flops stitched")


settings = settings_of(os.environ["CHECK_SETTINGS"])
check_settings(settings)
_, floorplan = load(os.environ["CHECK_FLOORPLAN"])
check_utilisation(floorplan)
_, placed = load(os.environ["CHECK_PLACED"])
check_macros(placed, settings)
check_pins(placed, settings)
check_chains(placed)
if faults:
    print(f"FLOORPLAN CHECK FAILED: {len(faults)} faults")
    sys.exit(1)
print("FLOORPLAN CHECK PASSED")
