# runs in OpenROAD's Python (openroad -python) on the database in CHECK_DB
# and the clone stage's record in CLONE_RECORD, and writes the hand-off record
# to CLONE_RECORD_OUT

import csv
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from odb_loads import is_buffer, loads, read_block  # noqa: E402


def fail(message):
    sys.exit(f"FAIL clone record: {message}")


def driven(inst):
    seen = set()
    return sum(loads(iterm.getNet(), seen) for iterm in inst.getITerms() if iterm.isOutputSignal())


paths = {name: os.environ.get(name, "") for name in ("CHECK_DB", "CLONE_RECORD", "CLONE_RECORD_OUT")}
for name in ("CHECK_DB", "CLONE_RECORD"):
    if not os.path.isfile(paths[name]):
        fail(f"{name} is '{paths[name]}', which is not a file")
path, block = read_block("CHECK_DB", "clone record")

with open(paths["CLONE_RECORD"], newline="") as source:
    stage = list(csv.DictReader(source))
if not stage:
    fail(f"{paths['CLONE_RECORD']} lists no register")

# each register and its copies in the final database
rows = []
missing = []
recorded = set()
for entry in stage:
    name = entry["register"]
    count = int(entry["copies"])
    drivers = [name] + [f"{name}_clone{copy}" for copy in range(1, count)]
    found = [block.findInst(driver) for driver in drivers]
    missing += [driver for driver, inst in zip(drivers, found) if inst is None]
    if None in found:
        continue
    recorded.update(drivers)
    rows.append([name.replace("\\", ""), entry["loads_before"], count, entry["loads_after"],
                 " ".join(driver.replace("\\", "") for driver in drivers[1:]),
                 "/".join(str(driven(inst)) for inst in found)])

unrecorded = sorted(inst.getName() for inst in block.getInsts()
                    if "_clone" in inst.getName() and inst.getName() not in recorded and not is_buffer(inst.getMaster()))
if missing:
    fail(f"{len(missing)} registers or copies of the record are not in the database, such as {missing[0]}")
if unrecorded:
    fail(f"{len(unrecorded)} copies in the database are not in the record, such as {unrecorded[0]}")

with open(paths["CLONE_RECORD_OUT"], "w", newline="") as target:
    target.write(f"# written by scripts/clone_record.py from {os.path.basename(paths['CHECK_DB'])} "
                 f"and the clone stage's {os.path.basename(paths['CLONE_RECORD'])}\n")
    writer = csv.writer(target, lineterminator="\n")
    writer.writerow(["register", "loads_before", "drivers", "loads_after_cloning", "copies", "loads_final"])
    writer.writerows(rows)

copies = sum(int(row[2]) - 1 for row in rows)
worst = max(rows, key=lambda row: max(int(value) for value in row[5].split("/")))
print(f"clone record: {len(rows)} registers, {copies} copies, at most "
      f"{max(int(value) for value in worst[5].split('/'))} loads on a driver in the final database ({worst[0]})")
print(f"written to {paths['CLONE_RECORD_OUT']}")
