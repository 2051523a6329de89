import argparse
import gzip
import math
import os
import re
import sys
from collections import defaultdict

import odb

parser = argparse.ArgumentParser()
parser.add_argument("--flow", default="build/flow")
parser.add_argument("--signoff", default="build/signoff/full")
parser.add_argument("--settings", default="flow/settings.mk")
arguments = parser.parse_args(sys.argv[1:] if sys.argv[0].endswith(".py") else sys.argv)

# settings
settings = {}
for line in open(arguments.settings):
    found = re.match(r"^([A-Z_]+)\s*=\s*(.*)$", line.strip())
    if found:
        settings[found.group(1)] = found.group(2)
platform = os.environ.get("PLATFORM_DIR") or os.path.join(os.environ["FLOW_HOME"], "platforms/asap7")
library = os.path.join(platform, "lib/NLDM")
period = 1e-12 * 1e6 / 1062.5
frequency = 1.0 / period
cluster_size = int(settings["CLOCK_CLUSTER_SIZE"])
cluster_diameter = float(settings["CLOCK_CLUSTER_DIAMETER"])
wire_layer = settings["CLOCK_WIRE_LAYER"]

# slew targets at SS, the limit being 320 ps
TRUNK_SLEW = 80.0
TREE_SLEW = 60.0
LEAF_SLEW = 60.0
# a gate sits at the deepest node whose region holds all its registers,
# allowing this much beyond the region's edge
GATE_REACH = 10.0
BUFFERS = ["BUFx4_ASAP7_75t_L", "BUFx6f_ASAP7_75t_L", "BUFx8_ASAP7_75t_L",
           "BUFx12f_ASAP7_75t_L", "BUFx16f_ASAP7_75t_L", "BUFx24_ASAP7_75t_L"]
GATE = "ICGx1_ASAP7_75t_R"
COPIES = ["ICGx1_ASAP7_75t_R", "ICGx2_ASAP7_75t_R", "ICGx3_ASAP7_75t_R", "ICGx4_ASAP7_75t_R", "ICGx5_ASAP7_75t_R"]
REGISTER = "SDFHx1_ASAP7_75t_L"
CLONED = ("u_lane_zone/lane_gate.u_icg", "u_lane_zone/llr_gate.u_icg")


# liberty
def tokens(text):
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S).replace("\\\n", " ")
    pattern = re.compile(r'\s*(?:(\w+)\s*\(([^)]*)\)\s*\{|(\w+)\s*:\s*("[^"]*"|[^;\n]*)\s*;?|(\w+)\s*\(((?:[^()"]|"[^"]*")*)\)\s*;|(\}))')
    position = 0
    while True:
        found = pattern.match(text, position)
        if not found or found.end() == position:
            return
        position = found.end()
        yield found.groups()


def parse_groups(text, wanted):
    root = {"type": "root", "args": "", "attrs": {}, "groups": []}
    stack = [root]
    for group, args, name, value, complex_name, complex_args, close in tokens(text):
        if group:
            node = {"type": group, "args": args.strip().strip('"'), "attrs": {}, "groups": []}
            stack[-1]["groups"].append(node)
            stack.append(node)
        elif name:
            stack[-1]["attrs"][name] = value.strip().strip('"')
        elif complex_name:
            stack[-1]["attrs"][complex_name] = complex_args
        elif close:
            stack.pop()
    cells = {}
    for top in root["groups"]:
        for cell in top["groups"]:
            if cell["type"] == "cell" and cell["args"] in wanted:
                cells[cell["args"]] = cell
        for name, value in top["attrs"].items():
            if name == "capacitive_load_unit":
                cells["_cap_unit"] = value
    return cells


def read_liberty(path, wanted):
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt") as handle:
        text = handle.read()
    keep = []
    for name in wanted:
        start = text.find("cell (%s)" % name)
        if start < 0:
            continue
        depth = 0
        index = text.index("{", start)
        while True:
            if text[index] == "{":
                depth += 1
            elif text[index] == "}":
                depth -= 1
                if depth == 0:
                    break
            index += 1
        keep.append(text[start:index + 1])
    unit = re.search(r"capacitive_load_unit\s*\(([^)]*)\)", text)
    cells = parse_groups("library (x) {\n" + "\n".join(keep) + "\n}", wanted)
    for cell in cells.values():
        if isinstance(cell, dict):
            cell["cap_scale"] = 1000.0 if unit and "pf" in unit.group(1).lower() else 1.0
    return cells


def numbers(value):
    return [float(item) for item in re.findall(r"-?[0-9.]+(?:e-?[0-9]+)?", value)]


class Table:
    def __init__(self, group):
        self.slews = numbers(group["attrs"]["index_1"])
        self.loads = numbers(group["attrs"]["index_2"])
        flat = numbers(group["attrs"]["values"])
        width = len(self.loads)
        self.values = [flat[row * width:(row + 1) * width] for row in range(len(self.slews))]

    def __call__(self, slew, load):
        def bracket(axis, value):
            index = 0
            while index < len(axis) - 2 and value > axis[index + 1]:
                index += 1
            return index, (value - axis[index]) / (axis[index + 1] - axis[index])
        row, across = bracket(self.slews, slew)
        column, down = bracket(self.loads, load)
        low = self.values[row][column] * (1 - down) + self.values[row][column + 1] * down
        high = self.values[row + 1][column] * (1 - down) + self.values[row + 1][column + 1] * down
        return low * (1 - across) + high * across


class Cell:
    def __init__(self, group, output, related):
        self.name = group["args"]
        self.pins = {}
        self.delay = self.transition = None
        self.energy = []
        self.input_energy = []
        self.leakage = 0.0
        for pin in group["groups"]:
            if pin["type"] == "leakage_power" and "when" not in pin["attrs"] and pin["attrs"].get("related_pg_pin", "VDD") == "VDD":
                self.leakage = float(pin["attrs"]["value"])
            if pin["type"] != "pin":
                continue
            if "capacitance" in pin["attrs"]:
                self.pins[pin["args"]] = float(pin["attrs"]["capacitance"]) * group["cap_scale"]
            for child in pin["groups"]:
                if child["type"] == "timing" and pin["args"] == output and child["attrs"].get("related_pin") == related:
                    for table in child["groups"]:
                        if table["type"] == "cell_rise" and self.delay is None:
                            self.delay = Table(table)
                        if table["type"] == "rise_transition" and self.transition is None:
                            self.transition = Table(table)
                if child["type"] == "internal_power":
                    tables = [Table(table) if "index_2" in table["attrs"] else numbers(table["attrs"]["values"])
                              for table in child["groups"] if table["type"] in ("rise_power", "fall_power")]
                    if pin["args"] == output and child["attrs"].get("related_pin") == related:
                        self.energy.append(tables)
                    elif pin["args"] == related:
                        self.input_energy.append(tables)

    # energy of one clock cycle at the output, rise and fall, in fJ
    def cycle_energy(self, slew, load):
        return sum(table(slew, load) if isinstance(table, Table) else sum(table) / len(table)
                   for tables in self.energy for table in tables)

    # energy of one cycle on the clock input alone, with the output held
    def input_cycle_energy(self):
        total = 0.0
        for tables in self.input_energy:
            for table in tables:
                total += table(40.0, 1.0) if isinstance(table, Table) else sum(table) / len(table)
        return total


def cells_at(corner):
    buffers = read_liberty(os.path.join(library, "asap7sc7p5t_INVBUF_LVT_%s_nldm_220122.lib.gz" % corner), BUFFERS)
    flops = read_liberty(os.path.join(library, "asap7sc7p5t_SEQ_LVT_%s_nldm_220123.lib" % corner), [REGISTER])
    gates = read_liberty(os.path.join(library, "asap7sc7p5t_SEQ_RVT_%s_nldm_220123.lib" % corner), COPIES)
    cells = {name: Cell(buffers[name], "Y", "A") for name in BUFFERS}
    for name in COPIES:
        cells[name] = Cell(gates[name], "GCLK", "CLK")
    cells[REGISTER] = Cell(flops[REGISTER], "QN", "CLK")
    return cells


corners = {corner: cells_at(corner) for corner in ("SS", "TT", "FF")}
voltage = {"SS": 0.63, "TT": 0.70, "FF": 0.77}
sram_text = open(os.path.join(library, "fakeram_256x128.lib")).read()
sram_unit = re.search(r"capacitive_load_unit\s*\(([^)]*)\)", sram_text).group(1)
sram_pin = float(re.search(r"pin\s*\(clk\)\s*\{[^}]*?capacitance\s*:\s*([0-9.]+)", sram_text).group(1))
sram_pin *= 1000.0 if "pf" in sram_unit.lower() else 1.0

# wire per um on the clock layer and for leaf nets (routed as signals)
rc = {}
for line in open(os.path.join(platform, "setRC.tcl")):
    found = re.match(r"set_layer_rc -layer (\w+) -resistance (\S+) -capacitance (\S+)", line)
    if found:
        rc[found.group(1)] = (float(found.group(2)), float(found.group(3)))
    found = re.match(r"set_wire_rc -signal -resistance (\S+) -capacitance (\S+)", line)
    if found:
        rc["signal"] = (float(found.group(1)), float(found.group(2)))
wire_r, wire_c = rc[wire_layer]
leaf_r, leaf_c = rc["signal"]


def plain(name):
    return name.replace("\\", "")


# run 29 database
database = odb.dbDatabase.create()
odb.read_db(database, os.path.join(arguments.flow, "final.odb"))
block = database.getChip().getBlock()
dbu = block.getDbUnitsPerMicron()
core = block.getCoreArea()
core_box = [core.xMin() / dbu, core.yMin() / dbu, core.xMax() / dbu, core.yMax() / dbu]
pin_found, pin_x, pin_y = block.findBTerm("clk").getFirstPinLocation()
pin_x, pin_y = pin_x / dbu, pin_y / dbu


def centre_of(inst):
    box = inst.getBBox()
    return ((box.xMin() + box.xMax()) / 2 / dbu, (box.yMin() + box.yMax()) / 2 / dbu)


nets = {}
for net in block.getNets():
    if net.getSigType() != "CLOCK":
        continue
    driver = None
    loads = []
    for iterm in net.getITerms():
        inst = iterm.getInst()
        record = (plain(inst.getName()), inst.getMaster().getName(), iterm.getMTerm().getName(), centre_of(inst))
        if iterm.isOutputSignal():
            driver = record
        elif iterm.isInputSignal():
            loads.append(record)
    nets[plain(net.getName())] = {"driver": driver, "loads": loads, "port": [b.getName() for b in net.getBTerms()]}
input_net = {}
for name, net in nets.items():
    for load in net["loads"]:
        input_net[load[0]] = name


def branch_of(name):
    while True:
        net = nets[name]
        if net["port"]:
            return net["port"][0]
        driver = net["driver"]
        if driver[1].startswith("ICG"):
            return driver[0]
        if re.match(r"clock_tap\d+$", driver[0]):
            return driver[0]
        if driver[0] not in input_net:
            return "trunk"
        name = input_net[driver[0]]


# extracted wire capacitance, fF
wire_cap = {}
name_map = {}
with open(os.path.join(arguments.flow, "final.spef")) as spef:
    for line in spef:
        if line.startswith("*D_NET"):
            _, key, total = line.split()[:3]
            name = plain(name_map.get(key, key))
            if name in nets:
                wire_cap[name] = float(total) * 1000.0
        elif line.startswith("*") and not line.startswith("*D_NET") and len(line.split()) == 2 and line[1].isdigit():
            key, name = line.split()
            name_map[key] = name

# workload activity, transitions per second
activity = {}
clock_density = None
with open(os.path.join(arguments.signoff, "activity/activity.tcl")) as handle:
    for line in handle:
        found = re.match(r'set "::so::activity\((.*)\)" \{(\S+) (\S+)\}', line)
        if found:
            activity[plain(found.group(1))] = float(found.group(2))
clock_density = activity["clk"]


def density(inst, pin):
    return activity.get(plain(inst).replace("/", ".") + "." + pin, clock_density)


gate_duty = {}
for name, net in nets.items():
    driver = net["driver"]
    if driver and driver[1].startswith("ICG"):
        gate_duty[driver[0]] = density(driver[0], "GCLK") / clock_density

# calibration on run 29
# each clock net is charged to the branch of its driver, with its
# extracted wire, its pins' Liberty capacitance and its driver's internal
# energy at the net's load, at the driver output's toggle rate
measured = {}
clock_instances = set()
with open(os.path.join(arguments.signoff, "power/clocks.log")) as handle:
    for line in handle:
        if line.startswith("GROUP clock "):
            clock_instances.add(plain(line.split()[2]))
with open(os.path.join(arguments.signoff, "power/instances.tsv")) as handle:
    next(handle)
    for line in handle:
        fields = line.rstrip("\n").split("\t")
        if fields[0] in clock_instances:
            measured[fields[0]] = float(fields[5]) * 1e3
typical = corners["TT"]


# pins of cells outside the loaded libraries count no capacitance, and are
# listed at the end
unpriced = defaultdict(int)


def pin_cap(master, pin, cells):
    if master in cells:
        return cells[master].pins[pin]
    base = re.sub(r"_(L|R|SL)$", "_L", master)
    if base in cells:
        return cells[base].pins[pin]
    if master.startswith("fakeram"):
        return sram_pin
    if master.startswith("SDF"):
        return cells[REGISTER].pins["CLK"]
    if master.startswith("ICG"):
        return cells[GATE].pins["CLK"]
    unpriced[f"{master}/{pin}"] += 1
    return 0.0


def class_of(name, branch):
    if branch == "trunk" or name.startswith(("clock_root", "clock_spine", "clock_feed")):
        return "trunk, taps and feeds"
    if name.startswith("clock_delay"):
        return "delay buffers"
    if name.startswith("sram_clock"):
        return "SRAM drivers"
    if branch == "aclk" or name.startswith("aclk_delay"):
        return "aclk tree"
    if branch.startswith("clock_tap"):
        return "free subtrees (taps)"
    if "lane_gate" in branch or "llr_gate" in branch:
        return "lane and LLR gate subtrees"
    return "other gate subtrees"


slews = {}


def net_slew(name, cells):
    if name in slews:
        return slews[name]
    net = nets[name]
    driver = net["driver"]
    if driver is None:
        slews[name] = 20.0
        return 20.0
    load = wire_cap.get(name, 0.0) + sum(pin_cap(l[1], l[2], cells) for l in net["loads"])
    master = re.sub(r"_(R|SL)$", "_L", driver[1])
    cell = cells.get(master) or (cells[GATE] if driver[1].startswith("ICG") else None)
    upstream = input_net.get(driver[0])
    slew_in = net_slew(upstream, cells) if upstream else 20.0
    slews[name] = cell.transition(slew_in, load) if cell else slew_in
    return slews[name]


sys.setrecursionlimit(10000)
estimate = defaultdict(float)
observed = defaultdict(float)
counted = set()
for name, net in nets.items():
    driver = net["driver"]
    if driver is None:
        continue
    branch = branch_of(name) if not driver[1].startswith("ICG") else driver[0]
    group = class_of(driver[0], branch)
    load = wire_cap.get(name, 0.0) + sum(pin_cap(l[1], l[2], typical) for l in net["loads"])
    toggles = density(driver[0], "GCLK" if driver[1].startswith("ICG") else "Y")
    power = 0.5 * load * voltage["TT"] ** 2 * toggles * 1e-15 * 1e3
    master = re.sub(r"_(R|SL)$", "_L", driver[1])
    cell = typical.get(master) or (typical[GATE] if driver[1].startswith("ICG") else None)
    if cell:
        upstream = input_net.get(driver[0])
        slew_in = net_slew(upstream, typical) if upstream else 20.0
        power += cell.cycle_energy(slew_in, load) * toggles / 2 * 1e-15 * 1e3
        if driver[1].startswith("ICG"):
            power += cell.input_cycle_energy() / 2 * clock_density / 2 * 1e-15 * 1e3
        power += cell.leakage * 1e-12 * 1e3
    estimate[group] += power
    if driver[0] in measured and driver[0] not in counted:
        observed[group] += measured[driver[0]]
        counted.add(driver[0])
rest = sum(value for name, value in measured.items() if name not in counted)
measured_total = sum(measured.values())
estimate_total = sum(estimate.values())
ratio = measured_total / estimate_total

# leaf wire of run 29, per register
leaf_wire = 0.0
leaf_registers = 0
for name, net in nets.items():
    registers = [l for l in net["loads"] if l[1].startswith("SDF")]
    if registers and name in wire_cap:
        leaf_wire += wire_cap[name]
        leaf_registers += len(registers)
wire_per_register = leaf_wire / leaf_registers

# registers of release 1.1
registers = []
for name, net in nets.items():
    for load in net["loads"]:
        if load[1].startswith("SDF") or load[1].startswith("fakeram"):
            registers.append({"name": load[0], "master": load[1], "x": load[3][0], "y": load[3][1],
                              "branch": branch_of(name)})
for register in registers:
    register["leaf"] = register["branch"] if register["branch"] in CLONED else "free"
clk_registers = [r for r in registers if r["branch"] != "aclk" and r["master"].startswith("SDF")]
bus_registers = [r for r in registers if r["branch"] == "aclk"]
srams = [r for r in registers if r["master"].startswith("fakeram")]
gates = sorted(gate_duty)


# wire delay and slew
def elmore(length, downstream, r=None, c=None):
    r = wire_r if r is None else r
    c = wire_c if c is None else c
    return r * length * (c * length / 2 + downstream)


def degrade(slew, delay):
    return math.sqrt(slew ** 2 + (math.log(9) * delay) ** 2)


def stage(cells, buffer, slew_in, load, far_elmore):
    cell = cells[buffer]
    delay = cell.delay(slew_in, load) + far_elmore
    return delay, degrade(cell.transition(slew_in, load), far_elmore)


# trunk
# buffers spaced evenly from the pin to the centre, the last one at the centre
centre = ((core_box[0] + core_box[2]) / 2, (core_box[1] + core_box[3]) / 2)
trunk_length = abs(centre[0] - pin_x) + abs(centre[1] - pin_y)
corner_length = trunk_length + (core_box[2] - centre[0]) + (core_box[3] - centre[1])


def trunk(cells, buffer, count, end_load):
    segment = trunk_length / count
    slew = 20.0
    total = 0.0
    worst = 0.0
    for index in range(count):
        pin = cells[buffer].pins["A"] if index < count - 1 else end_load
        load = wire_c * segment + pin
        delay, slew = stage(cells, buffer, slew, load, elmore(segment, pin))
        total += delay
        worst = max(worst, slew)
    return total, slew, worst


# H-tree regions: two splits along x, then splits along x and y together
LEVELS = [("x",), ("x",), ("x", "y"), ("x", "y")]
LEAF_REFERENCE = "BUFx8_ASAP7_75t_L"
COPY_SIZE = "ICGx2_ASAP7_75t_R"


def split(region, axes):
    parts = [region]
    for axis in axes:
        halves = []
        for x0, y0, x1, y1 in parts:
            if axis == "x":
                middle = (x0 + x1) / 2
                halves += [(x0, y0, middle, y1), (middle, y0, x1, y1)]
            else:
                middle = (y0 + y1) / 2
                halves += [(x0, y0, x1, middle), (x0, middle, x1, y1)]
        parts = halves
    return parts


def middle_of(region):
    return ((region[0] + region[2]) / 2, (region[1] + region[3]) / 2)


def inside(register, region, reach=0.0):
    return region[0] - reach <= register["x"] < region[2] + reach and region[1] - reach <= register["y"] < region[3] + reach


def clusters(members):
    if not members:
        return []
    srams = [m for m in members if m["master"].startswith("fakeram")]
    if srams:
        return [[m] for m in srams] + clusters([m for m in members if not m["master"].startswith("fakeram")])
    xs = [m["x"] for m in members]
    ys = [m["y"] for m in members]
    width, height = max(xs) - min(xs), max(ys) - min(ys)
    if len(members) <= cluster_size and width + height <= cluster_diameter:
        return [members]
    key = "x" if width >= height else "y"
    ordered = sorted(members, key=lambda m: m[key])
    half = len(ordered) // 2
    return clusters(ordered[:half]) + clusters(ordered[half:])


def spanning_length(points):
    if len(points) < 2:
        return 0.0
    joined = [points[0]]
    rest = points[1:]
    total = 0.0
    distance = [abs(p[0] - points[0][0]) + abs(p[1] - points[0][1]) for p in rest]
    while rest:
        index = min(range(len(rest)), key=lambda i: distance[i])
        total += distance[index]
        point = rest.pop(index)
        distance.pop(index)
        distance = [min(d, abs(p[0] - point[0]) + abs(p[1] - point[1])) for d, p in zip(distance, rest)]
    return total


# the leaf driver whose delay to its registers is nearest the target, among
# those that meet the slew target
def leaf_driver(cells, slew_in, members, target, fixed=None):
    count = len(members)
    pins = sum(cells[REGISTER].pins["CLK"] if m["master"].startswith("SDF") else sram_pin for m in members)
    wire = wire_per_register * count if fixed is None else fixed
    load = wire + pins
    length = wire / leaf_c
    far = leaf_r * length * (leaf_c * length / 2 + pins / max(count, 1))
    mean = far / 2
    best = None
    for buffer in BUFFERS:
        cell = cells[buffer]
        delay = cell.delay(slew_in, load)
        slew = degrade(cell.transition(slew_in, load), far)
        if slew > LEAF_SLEW and buffer != BUFFERS[-1]:
            continue
        error = abs(delay + mean - target)
        if best is None or error < best[0]:
            best = (error, buffer, delay + mean, slew, load)
    return best[1:]


class Tree:
    def __init__(self):
        self.nets = []
        self.leaves = []


# one subtree from a node at level `level` down to its leaf drivers, for the
# registers `members`. Returns the nets with their loads and the arrival of
# each leaf relative to the node buffer's input.
def grow(cells, region, level, members, buffers, slew_in, duty, tree, arrival, gate=None, leaf_target=None, copies=True):
    node = middle_of(region)
    driver = gate or buffers[min(level, len(buffers) - 1)]
    cell = cells[driver]
    if level < len(LEVELS):
        children = [(part, [m for m in members if inside(m, part, 0.01)]) for part in split(region, LEVELS[level])]
        if level == 0 or level == 1:
            children = [(part, [m for m in members if (m["x"] < (region[0] + region[2]) / 2) == (index == 0)])
                        for index, (part, _) in enumerate(children)]
        else:
            for member in members:
                if not any(member in kept for _, kept in children):
                    nearest = min(children, key=lambda child: abs(middle_of(child[0])[0] - member["x"]) + abs(middle_of(child[0])[1] - member["y"]))
                    nearest[1].append(member)
        children = [(part, kept) for part, kept in children if kept]
        below = buffers[min(level + 1, len(buffers) - 1)]
        pin = cells[below].pins["A"]
        dx = (region[2] - region[0]) / 4 if "x" in LEVELS[level] else 0.0
        dy = (region[3] - region[1]) / 4 if "y" in LEVELS[level] else 0.0
        sides = {middle_of(part)[0] > node[0] for part, _ in children}
        length = dx * len(sides) + dy * len(children)
        load = wire_c * length + pin * len(children)
        if dy:
            far = elmore(dx, wire_c * 2 * dy + 2 * pin) + elmore(dy, pin)
        else:
            far = elmore(dx, pin)
        delay, slew = stage(cells, driver, slew_in, load, far)
        tree.nets.append({"level": level + 1, "driver": driver, "load": load, "wire": wire_c * length,
                          "length": length, "duty": duty, "slew": slew, "delay": delay, "pins": len(children)})
        for part, kept in children:
            grow(cells, part, level + 1, kept, buffers, slew, duty, tree, arrival + delay, leaf_target=leaf_target, copies=copies)
        return
    # tip: the leaf drivers of the region's clusters, kept apart by branch
    groups = []
    def key(member):
        return member["leaf"] if copies else "free"
    for branch in sorted({key(m) for m in members}):
        groups += [(branch, g) for g in clusters([m for m in members if key(m) == branch])]
    points = [node] + [(sum(m["x"] for m in g) / len(g), sum(m["y"] for m in g) / len(g)) for _, g in groups]
    length = spanning_length(points)
    pins = sum(cells[COPY_SIZE].pins["CLK"] if branch != "free" else cells["BUFx8_ASAP7_75t_L"].pins["A"] for branch, _ in groups)
    load = wire_c * length + pins
    longest = max(abs(p[0] - node[0]) + abs(p[1] - node[1]) for p in points[1:])
    delay, slew = stage(cells, driver, slew_in, load, elmore(longest, pins / len(groups)))
    tree.nets.append({"level": len(LEVELS) + 1, "driver": driver, "load": load, "wire": wire_c * length,
                      "length": length, "duty": duty, "slew": slew, "delay": delay, "pins": len(groups)})
    for branch, group in groups:
        target = leaf_target if leaf_target is not None else 0.0
        if branch == "free":
            buffer, leaf_delay, leaf_slew, leaf_load = leaf_driver(cells, slew, group, target)
            leaf_duty = duty
        else:
            buffer, leaf_delay, leaf_slew, leaf_load = copy_driver(cells, slew, group, target)
            leaf_duty = gate_duty[branch]
        tree.leaves.append({"arrival": arrival + delay + leaf_delay, "registers": len(group), "driver": buffer,
                            "load": leaf_load, "duty": leaf_duty, "slew": leaf_slew, "input_slew": slew,
                            "branch": branch, "srams": sum(m["master"].startswith("fakeram") for m in group)})


# a gate copy drives its cluster itself, sized like a leaf driver
def copy_driver(cells, slew_in, members, target):
    count = len(members)
    pins = cells[REGISTER].pins["CLK"] * count
    wire = wire_per_register * count
    load = wire + pins
    length = wire / leaf_c
    far = leaf_r * length * (leaf_c * length / 2 + pins / count)
    best = None
    for name in COPIES:
        cell = cells[name]
        delay = cell.delay(slew_in, load) + far / 2
        slew = degrade(cell.transition(slew_in, load), far)
        if slew > LEAF_SLEW and name != COPIES[-1]:
            continue
        error = abs(delay - target)
        if best is None or error < best[0]:
            best = (error, name, delay, slew, load)
    return best[1:]


def gate_node(members):
    region = tuple(core_box)
    level = 0
    path = [region]
    while level < len(LEVELS):
        parts = split(region, LEVELS[level])
        holding = [part for part in parts if all(inside(m, part, GATE_REACH) for m in members)]
        if not holding:
            break
        region = holding[0]
        path.append(region)
        level += 1
    return level, region


# level buffer sizes: the smallest that meets the slew target on the heaviest
# net of its level, the tips sized for their heaviest cluster count
def choose_sizes(cells):
    sizes = []
    for level in range(len(LEVELS) + 1):
        chosen = BUFFERS[-1]
        for buffer in BUFFERS[1:]:
            trial = sizes + [buffer] + ["BUFx12f_ASAP7_75t_L"] * (len(LEVELS) - level)
            tree = Tree()
            grow(cells, tuple(core_box), 0, clk_registers + srams, trial, 30.0, 1.0, tree, 0.0)
            worst = max(n["slew"] for n in tree.nets if n["level"] == level + 1)
            if worst <= TREE_SLEW:
                chosen = buffer
                break
        sizes.append(chosen)
    return sizes


slow = corners["SS"]
sizes = choose_sizes(slow)

# trunk stage count and buffer by slew at SS
trunk_options = []
for buffer in BUFFERS[2:]:
    for count in range(1, 6):
        delay, slew, worst = trunk(slow, buffer, count, slow[sizes[0]].pins["A"])
        trunk_options.append((buffer, count, delay, worst))
feasible = [option for option in trunk_options if option[3] <= TRUNK_SLEW]
trunk_buffer, trunk_count = min(feasible, key=lambda option: (option[1], option[2]))[:2]


# the whole clk structure at a corner
def structure(corner):
    cells = corners[corner]
    delay, slew, worst = trunk(cells, trunk_buffer, trunk_count, cells[sizes[0]].pins["A"])
    free = [r for r in clk_registers if r["branch"] in CLONED or r["branch"] not in gate_duty]
    trees = {}
    # reference leaf: a full cluster on the level-5 tip slew
    # leaves aim at the delay of the fastest gate copy on a full cluster
    load = (wire_per_register + cells[REGISTER].pins["CLK"]) * cluster_size
    target = cells[COPIES[-1]].delay(TREE_SLEW / 2, load)
    tree = Tree()
    grow(cells, tuple(core_box), 0, free + srams, sizes, slew, 1.0, tree, delay, leaf_target=target)
    trees["free"] = tree
    placement = {}
    for gate in gates:
        if gate in CLONED:
            continue
        members = [r for r in clk_registers if r["branch"] == gate]
        level, region = gate_node(members)
        placement[gate] = (level, region, len(members))
        # the gate takes the place of the level's buffer, on the same input
        entry = Tree()
        grow(cells, region, level, members, sizes, slew, gate_duty[gate], entry, 0.0, gate=GATE, leaf_target=target, copies=False)
        trees[gate] = entry
    return delay, slew, trees, placement, target


results = {corner: structure(corner) for corner in ("SS", "FF", "TT")}


# arrival of a level's input along the free tree, for the gates
def level_arrivals(corner):
    delay, slew, trees, placement, target = results[corner]
    free = trees["free"]
    arrivals = [delay]
    for level in range(1, len(LEVELS) + 2):
        level_nets = [n for n in free.nets if n["level"] == level]
        arrivals.append(arrivals[-1] + sum(n["delay"] for n in level_nets) / len(level_nets))
    return arrivals


def leaf_arrivals(corner):
    delay, slew, trees, placement, target = results[corner]
    arrivals = level_arrivals(corner)
    values = []
    for name, tree in trees.items():
        offset = 0.0 if name == "free" else arrivals[placement[name][0]]
        for leaf in tree.leaves:
            values.append((leaf["arrival"] + offset, leaf["registers"], name))
    return values


def mean(values):
    return sum(a * n for a, n, _ in values) / sum(n for _, n, _ in values)


# power at TT on the workload
def tree_power(tree, cells, rate=frequency):
    total = 0.0
    for net in tree.nets:
        cell = cells[net["driver"]]
        energy = net["load"] * voltage["TT"] ** 2 + cell.cycle_energy(net["slew"], net["load"])
        total += energy * net["duty"] * rate * 1e-15 * 1e3 + cell.leakage * 1e-12 * 1e3
    for leaf in tree.leaves:
        cell = cells[leaf["driver"]]
        energy = leaf["load"] * voltage["TT"] ** 2 + cell.cycle_energy(leaf["input_slew"], leaf["load"])
        total += energy * leaf["duty"] * rate * 1e-15 * 1e3 + cell.leakage * 1e-12 * 1e3
    return total




def table(title, header, rows):
    widths = [max(len(str(item)) for item in column) for column in zip(header, *rows)]
    rule = "  ".join("=" * width for width in widths)
    print(title)
    print()
    print(rule)
    print("  ".join(str(item).ljust(width) for item, width in zip(header, widths)).rstrip())
    print(rule)
    for row in rows:
        print("  ".join(str(item).ljust(width) for item, width in zip(row, widths)).rstrip())
    print(rule)
    print()


def short(name):
    return name.split("_ASAP7")[0]


# calibration
rows = [(group, "%.2f" % estimate[group], "%.2f" % observed[group]) for group in sorted(estimate, key=lambda g: -observed[g])]
rows.append(("inverters on clock nets", "", "%.2f" % rest))
rows.append(("total", "%.2f" % estimate_total, "%.2f" % measured_total))
table("calibration, run 29, TT, mW (ratio %.3f)" % ratio, ("branch group", "estimate", "sign-off"), rows)

# trunk
rows = []
for buffer, count, delay, worst in trunk_options:
    if count <= 3:
        fast = trunk(corners["FF"], buffer, count, corners["FF"][sizes[0]].pins["A"])[0]
        rows.append((short(buffer), count, "%.0f" % (trunk_length / count), "%.1f" % worst, "%.1f" % delay, "%.1f" % fast))
table("trunk, %.1f um from the pin to the centre, %s" % (trunk_length, wire_layer),
      ("buffer", "stages", "segment um", "slew SS ps", "delay SS ps", "delay FF ps"), rows)

# levels
region_names = {1: "core to halves", 2: "halves to quarters", 3: "quarters to 16 regions", 4: "16 to 64 regions", 5: "64 regions to leaf drivers"}
rows = []
for level in range(1, len(LEVELS) + 2):
    slow_nets = [n for n in results["SS"][2]["free"].nets if n["level"] == level]
    fast_nets = [n for n in results["FF"][2]["free"].nets if n["level"] == level]
    rows.append((level, region_names[level], len(slow_nets), short(slow_nets[0]["driver"]),
                 "%.0f" % max(n["length"] for n in slow_nets), "%.0f" % max(n["load"] for n in slow_nets),
                 "%.1f" % max(n["slew"] for n in slow_nets),
                 "%.1f" % (sum(n["delay"] for n in slow_nets) / len(slow_nets)),
                 "%.1f" % (sum(n["delay"] for n in fast_nets) / len(fast_nets))))
table("levels of the free tree", ("level", "span", "nets", "buffer", "wire um", "load fF", "slew SS ps", "delay SS ps", "delay FF ps"), rows)

leaves = results["SS"][2]["free"].leaves
counts = defaultdict(int)
for leaf in leaves:
    counts[short(leaf["driver"])] += 1
print("leaf drivers:", dict(counts), "leaves", len(leaves), "registers per leaf %.1f" % (sum(l["registers"] for l in leaves) / len(leaves)))
print()

# gates
groups = defaultdict(list)
for gate in gates:
    label = re.sub(r"\[\d+\]", "[*]", gate.replace(".u_icg", ""))
    groups[label].append(gate)
rows = []
for label, members in sorted(groups.items(), key=lambda item: -sum(1 for r in clk_registers if r["branch"] in item[1])):
    registers_of = [r for r in clk_registers if r["branch"] in members]
    duties = [gate_duty[g] for g in members]
    if members[0] in CLONED:
        where = "copies at leaves"
    else:
        levels = sorted({results["SS"][3][g][0] for g in members})
        where = ", ".join(str(level) for level in levels)
    span = max(r["x"] for r in registers_of) - min(r["x"] for r in registers_of), max(r["y"] for r in registers_of) - min(r["y"] for r in registers_of)
    rows.append((label, len(members), len(registers_of), "%.0f x %.0f" % span, where,
                 "%.4f" % min(duties) if min(duties) == max(duties) else "%.4f-%.4f" % (min(duties), max(duties))))
table("gates", ("gate", "gates", "registers", "span um", "level", "duty"), rows)

# insertion
rows = []
for corner in ("SS", "FF"):
    values = leaf_arrivals(corner)
    arrivals = level_arrivals(corner)
    free_values = [v for v in values if v[2] == "free"]
    rows.append((corner, "%.1f" % arrivals[0], "%.1f" % (arrivals[-1] - arrivals[0]), "%.1f" % mean(values),
                 "%.1f" % min(a for a, _, _ in values), "%.1f" % max(a for a, _, _ in values)))
table("insertion, ideal edge", ("corner", "trunk ps", "levels ps", "mean ps", "earliest leaf ps", "latest leaf ps"), rows)
for corner in ("SS", "FF"):
    values = leaf_arrivals(corner)
    by = defaultdict(list)
    for arrival, count, name in values:
        leaf_kind = "free" if name == "free" else name
        by[leaf_kind].append((arrival, count, name))
    print(corner, {name: "%.1f" % mean(items) for name, items in by.items() if len(items) > 2})
print()


# power at TT, branch by branch
def leaf_energy(leaf, cells):
    cell = cells[leaf["driver"]]
    energy = (leaf["load"] * voltage["TT"] ** 2 + cell.cycle_energy(leaf["input_slew"], leaf["load"])) * leaf["duty"]
    if leaf["driver"] in COPIES:
        energy += cell.input_cycle_energy()
    return energy


def net_energy(net, cells):
    cell = cells[net["driver"]]
    energy = (net["load"] * voltage["TT"] ** 2 + cell.cycle_energy(net["slew"], net["load"])) * net["duty"]
    if net["driver"] in COPIES:
        energy += cell.input_cycle_energy()
    return energy


milliwatt = frequency * 1e-15 * 1e3
trees = results["TT"][2]
power = defaultdict(float)
for net in trees["free"].nets:
    power["free levels 1 to 5"] += net_energy(net, typical) * milliwatt
for leaf in trees["free"].leaves:
    if leaf["branch"] == "free":
        power["SRAM drivers" if leaf["srams"] else "free leaves"] += leaf_energy(leaf, typical) * milliwatt
    else:
        power["copies of %s" % leaf["branch"].split("/")[1].replace(".u_icg", "")] += leaf_energy(leaf, typical) * milliwatt
segment = trunk_length / trunk_count
for index in range(trunk_count):
    load = wire_c * segment + typical[trunk_buffer].pins["A"]
    power["trunk"] += (load * voltage["TT"] ** 2 + typical[trunk_buffer].cycle_energy(30.0, load)) * milliwatt
for gate, tree in trees.items():
    if gate == "free":
        continue
    label = re.sub(r"\[\d+\]", "[*]", gate.replace(".u_icg", ""))
    total = sum(net_energy(n, typical) for n in tree.nets) + sum(leaf_energy(l, typical) for l in tree.leaves)
    total += typical[GATE].pins["CLK"] * voltage["TT"] ** 2 + typical[GATE].input_cycle_energy()
    power[label] += total * milliwatt
# aclk: a replica of the clk path's stages at half the rate, and 12 leaves
replica = trunk_power_aclk = 0.0
for net in [n for n in trees["free"].nets if n["level"] <= len(LEVELS)][:len(LEVELS)]:
    replica += net_energy(net, typical) * milliwatt / 2
bus_leaves = clusters(bus_registers)
for group in bus_leaves:
    buffer, delay, slew, load = leaf_driver(typical, 30.0, group, 0.0)
    replica += (load * voltage["TT"] ** 2 + typical[buffer].cycle_energy(30.0, load)) * milliwatt / 2
power["aclk"] = replica + power["trunk"] / 2
rows = []
for name, value in sorted(power.items(), key=lambda item: -item[1]):
    rows.append((name, "%.3f" % value, "%.3f" % (value * ratio)))
total = sum(power.values())
rows.append(("total", "%.2f" % total, "%.2f" % (total * ratio)))
table("power, TT, workload, mW", ("branch", "sum", "times %.3f" % ratio), rows)

# cloning break-even: copies at the leaf clusters against the gate at its
# level with a subtree of its own
rows = []
for gate in gates:
    members = [r for r in clk_registers if r["branch"] == gate]
    level, region = gate_node(members)
    own = Tree()
    grow(typical, region, level, members, sizes, 30.0, 1.0, own, 0.0, gate=GATE, leaf_target=0.0, copies=False)
    upper = sum(net_energy(n, typical) for n in own.nets) + sum(
        typical[leaf["driver"]].cycle_energy(leaf["input_slew"], leaf["load"]) for leaf in own.leaves)
    copies = len(own.leaves)
    buffer_pin = typical["BUFx8_ASAP7_75t_L"].pins["A"]
    copy_cost = copies * ((typical[COPY_SIZE].pins["CLK"] - buffer_pin) * voltage["TT"] ** 2 + typical[COPY_SIZE].input_cycle_energy())
    single = typical[GATE].pins["CLK"] * voltage["TT"] ** 2 + typical[GATE].input_cycle_energy()
    needed = (copy_cost - single) / upper
    rows.append((gate.replace(".u_icg", ""), len(members), copies, "%.1f" % upper, "%.1f" % (copy_cost - single),
                 "%.2f" % needed, "%.4f" % gate_duty[gate], "yes" if gate_duty[gate] > needed else "no"))
rows.sort(key=lambda row: -float(row[6]))
table("cloning break-even, TT, fJ a cycle", ("gate", "registers", "copies", "subtree fJ", "copies fJ", "duty needed", "duty", "clone"), rows)
print("trunk", trunk_buffer, trunk_count, "sizes", sizes, "corner length %.1f" % corner_length,
      "leaf wire %.3f fF a register" % wire_per_register, "sram pin %.1f" % sram_pin, "bus leaves", len(bus_leaves))

for pin, count in sorted(unpriced.items()):
    print(f"no Liberty capacitance, counted as 0 fF: {pin} ({count} lookups)")
