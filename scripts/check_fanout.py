# runs in OpenROAD's Python (openroad -python) on the database in CHECK_DB

import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from odb_loads import loads, read_block  # noqa: E402

LIMIT = 24
GROUPS = ["order_r12_re_products", "order_r12_im_products", "order_r22_products", "order_z1_re", "order_z1_im",
          "order_z1_re_negated", "order_z1_im_negated", "order_z2_re", "order_z2_im", "order_r11",
          "operand_z2_re", "operand_z2_im", "operand_r11_products"]

# synthesis names each register after the wire that it drives, so the stage's
# output registers carry the port names of lane 0 (lane[0].candidate_lane.
# order_r22_products[5]) and only its internal ones keep operand_stage. The
# cloning step adds _clone<N> to the copies.
REGISTER = re.compile(r"u_lane_zone/(lane\[[0-9]+\]\.candidate_lane|operand_stage)\.(?P<group>(order|operand)_[a-z0-9_]+?)"
                      r"(\[[0-9]+\])*(\$[A-Za-z0-9_]+?)?(?P<clone>_clone[0-9]+)?")

path, block = read_block("CHECK_DB", "operand fanout")


def is_register(master):
    return master.getName().startswith(("DFF", "SDF"))


registers = []
for inst in block.getInsts():
    found = REGISTER.fullmatch(inst.getName().replace("\\", ""))
    if found and found["group"] in GROUPS and is_register(inst.getMaster()):
        outputs = [iterm for iterm in inst.getITerms() if iterm.isOutputSignal()]
        seen = set()
        registers.append((inst.getName(), found["group"], found["clone"] is not None,
                          sum(loads(iterm.getNet(), seen) for iterm in outputs)))

missing = [group for group in GROUPS if not any(register[1] == group for register in registers)]
if not registers or missing:
    print(f"FAIL operand fanout: no register found for {missing or 'any group'} in {path}")
    sys.exit(1)

clones = sum(register[2] for register in registers)
worst = max(registers, key=lambda register: register[3])
over = sorted((register for register in registers if register[3] > LIMIT), key=lambda register: -register[3])
for name, _, _, count in over:
    print(f"FAIL {name} drives {count} loads")
print(f"operand fanout: {len(registers) - clones} registers and {clones} clones, at most {worst[3]} loads ({worst[0]}), "
      f"{len(over)} over the limit of {LIMIT} (loads are input pins reached through buffers)")
print("operand fanout: FAIL" if over else "operand fanout: PASS")
sys.exit(1 if over else 0)
